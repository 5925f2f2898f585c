read_db $::env(HANDOFF_RESULTS)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/dwe_top.lef
