r18: make signoff from a fresh clone of the design of r17
=========================================================

``make signoff`` ran in a fresh clone with an empty ``build/``, at the thread counts of r13, started at 08:22
on commit bbf5072 (the tile sized at 56% and the top's ECO sizing of r17) beside r17, at the lowest CPU
priority until r17 ended at 10:26. The clone was fast-forwarded to 86ca90d at 10:32, after its tile stages
and the tile's sign-off and before the top's ECO: the commits between change records, documents, the pictures,
``runs/signoff.csv`` and ``signoff/dwe_top.power.toml`` (which ``make power-sources`` writes anyway), and no
input of any build stage. The tile's sign-off had therefore compared its figures with r15's recorded ones,
and was run again on the same results afterwards.

=============================  ===========================================================================
tile                           r16's figures: 21,659 instances, 3,329.9 um2 of cells, hold +4.4 ps, power
                               2.32 mW; targets 15 of 15, cells, clock spread, four-state and the damaged
                               shift and capture checks pass
tile sign-off                  in the run, SIGNOFF FAIL on ``record`` alone (core and die areas against
                               r15's); run again on the same results with the committed ``runs/signoff.csv``
                               (``signoff run signoff/dwe_tile.toml``, every check): SIGNOFF PASS, 27 checks
top                            r17's figures: 11,869 cells, 1,865.9 um2, hold buffers 7.11%; 257 drivers
                               upsized by the ECO; targets 15 of 15
top sign-off                   SIGNOFF OPEN: 29 pass, ``record`` among them (19 of 19: every figure within
                               its margin of r17's), ``electrical`` 19 of 19; ``lvs`` open on the tool row
                               (744 tile n-wells). Func SS setup +48.3 ps, hold +5.5 ps, clock slew 48.6 ps
                               at TT, power 23.16 mW, ir 0.77%
flat timing                    every mode and corner: func SS setup +30.3 ps, hold +5.5 ps
flat clock spread, SS          clk 96.2 ps, as r17
IR maps, 1.25 times each peak  r17's figures: functional VDD 2.24%, VSS 1.94%; shift VDD 1.03%, VSS 1.05%
=============================  ===========================================================================

The run ended ``21 passed, 1 open, 1 failed``: open, the top's sign-off (lvs, the tool row); failed, the
tile's sign-off on ``record`` against r15's figures, which passes when run again as above. The design of r17 so rebuilds from the committed files with the same figures.
