read_db $::env(RESULTS_DIR)/5_route.odb

# The extraction drops the router's patches from the database in memory, so it runs in a session of its own
# and the ECO reads its parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_before.spef
