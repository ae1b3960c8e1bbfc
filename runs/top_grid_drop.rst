Top: grid-only static drop before the outline is fixed
======================================================

Before the tile's outline was frozen, the top's grid (M7 landing on every tile M6 strap, M8 and M9 straps of 1.6 um lined
up with the bumps) was analysed with no logic, at the TT corner (0.70 V, 25 C), with each tile drawing its power at its M6
straps and the spine's power spread over its tap cells. The grid is fed only at 3 x 3 points under each 16 um bump pad, on
the 50 um checkerboard of VDD and VSS bumps (commit 72c866f, ``make top-ir-grid``).

=============================  =====================  ==================  ==========================
die                            tile / spine power     worst drop          worst place
=============================  =====================  ==================  ==========================
planned, 280 x 590 um          22 / 14 mW             3.50 mV, 0.50%      VSS at u_tile6 M6 straps
present tile, 336 x 770 um     22 / 14 mW             2.13 mV, 0.31%      VDD at u_tile5 straps
present tile                   41.8 / 14 mW           0.58%               u_tile5
present tile                   41.8 / 124 mW          1.14%               spine taps
planned                        22 / 124 mW            1.63%               spine rows, north edge
=============================  =====================  ==================  ==========================

The 124 mW spine case is a risk estimate of our own: the 8,224 long spine wires and about 17,800 port buffers may add about
110 mW that the plan's 190 mW does not hold. Even then the drop stays inside the top's 2.0% share. Stand-in tile abstracts
were used (the plan's size, and one written from the tile's first floorplan), so these figures are estimates. The real
tile abstract and the sign-off ir check replace them.
