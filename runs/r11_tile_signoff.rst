r11: tile sign-off with the scan-path bench
===========================================

``signoff run signoff/dwe_tile.toml --record -j 4`` on the tile of r08 (unchanged: every tile stage's content
stamp matched its inputs), from the files of commit 3e840b7, whose tile configuration includes the scan-path
bench (``tests/scan_path_tb.sv``). The design bench in this run is the one before the stricter check of an arm
on a boundary's edge (commit 8a205b7); CI runs the newer bench on both levels.

Result: SIGNOFF PASS, 26 checks passed, none open (frozen, macros, antenna, rebuilt, levels, goals, faults and
record not applicable). The figures written to ``runs/signoff.csv`` equal those of r08.

=============================  ==========================================================
item                           r11
=============================  ==========================================================
setup at SS                    met (0 ps at the scan-input latches, which borrow time)
hold at FF                     +5.5 ps
slew                           19 of 19 items passed
bench                          11 of 11 items, the scan-path bench's two seeds among them
coverage                       100% of lines and branches
mutants                        2 of 2 items passed (96.7% of all mutants caught, 100% of control)
DRC                            0 markers outside the deck's stock rules (36 of 66 windows)
power at TT, workload          2.34 mW
IR drop                        passed (2 of 2 items)
run time                       25 minutes at 4 threads
=============================  ==========================================================
