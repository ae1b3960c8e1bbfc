Mutants at both levels
======================

The first mutant runs on the passing bench failed at both levels. A mutant changes one instance at
the top (one tile, PC or array) and every instance at the tile level, and the directed cases had
touched only some tiles.

=============================  ==================  ==================  =======================
run                            top, all / control  tile, all / control  bench change
=============================  ==================  ==================  =======================
commit 3d48461 bench           21/30, 11/20        23/30, pass         none
commit 8ef5334 bench           pass                24/30, pass         every tile, PC and array
commit after 8ef5334 (final)   pass (not rerun)    27/30, 17/20        window cases on seq 15
                                                                        and array 2
=============================  ==================  ==================  =======================

The bars are 85% of the 30 drawn over all modules and 70% of the 20 in control logic. The
remaining tile survivors are not visible at the top, where the tile is tested: the test-bus stage
inverted in every tile cancels out over the four tiles of a column, the 16-bit spare counter's
saturation needs about 65,000 hits on one counter, and one inverse-remap candidate is used only by a
shift of 6, which REMAP_REACH 4 refuses. At the top, two survivors change only test-mode reset
release and R5 data while ``phy_rd_valid`` is low, which the specification does not define.
The top's check was not rerun after the last bench change, which only added tests.
