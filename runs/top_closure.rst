Top: repeater chains, the drop in the end strips, hold buffers and the reset fanout
===================================================================================

Runs top-2 to top-9 took the top from the repeater chains of commit bccd157 to the layout of commit
d5b7805. Each was judged by the sign-off command's own checks on its layout (``--only slack`` and
``ir`` in a folder of its own, then a whole run for top-9), since the flow's timer reads the port
paths differently (below). Times are at SS with 5% OCV and 27 ps of setup uncertainty, drops at TT
at the workload's power against the top's 2.0% share.

What each run changed
---------------------

======  ================================================================================================
run     layout
======  ================================================================================================
top-2   commit bccd157: a placed chain of ``BUFx12f`` on every spine wire, pins by reach, tile clocks at the
        spine's mean, shift-mode hold repair
top-3   top-2 with M5 keep-outs in front of the tiles' north and south pins turned into row cuts (no cell
        may stand where the grid has no M5)
top-4   top-3 with keep-outs under 20 um apart joined, LVT hold buffers, M7 chain spacing 120 um for 145,
        and a tree with up to 200 um between its buffers, for 100
top-5   top-4 with the tree's 100 um again
top-6   top-5 with the clock port on the west edge at the middle channel (not kept)
top-7   top-5 with an M6 pair 2 um from the north edge, and the reset pipeline's last stage clocked early
top-8   top-7 with an M6 pair 2 um below the tiles in the south end strip, and the early clock taken from
        the nearest tree net within 40 ps of its aim; commit d5b7805
top-9   commit d5b7805 built by ``make signoff`` from an empty build folder: whole sign-off run with record
======  ================================================================================================

======  ==============================  ========================  ==================  ====================
run     setup SS (worst, endpoints,     output setup SS           drop VDD / VSS      tree at SS: spine
        total)                                                                        mean, tile pins
======  ==============================  ========================  ==================  ====================
top-2   -115.4 ps, 1,697, -16.6 ns      -29.6 ps on 7             21.1% / 20.6%       not read
top-3   -86.9 ps, 3,215, -41.5 ns       -36.7 ps on 10            3.07% / 3.48%       901 / 680-742 ps
top-4   -85.6 ps, 2,140, -62.4 ns       -15.1 ps on 2             2.02% / 2.10%       773 / 557-620 ps
top-5   -81.7 ps, 957, -12.0 ns         -28.4 ps on 40            pass / 2.30%        746 / 536-584 ps
top-6   -92.0 ps, 1,711, -19.0 ns       -11.7 ps on 3             2.08% / 2.39%       719 / 506-555 ps
top-7   -97.5 ps, 1,534, -24.6 ns       met                       not run             803 / 583-634 ps
top-8   -69.2 ps, 232, -5.0 ns          -11.2 ps on 2             1.62% / 1.45%       740 / (final)
top-9   -69.2 ps, 232, -5.0 ns          -11.2 ps on 2             pass (as top-8)     as top-8
======  ==============================  ========================  ==================  ====================

The tree figures are the flow's own at its final stage (late arrival at the tile clock pins). Between
top-5 and top-7 the only changes were an M6 pair and one register's clock, yet the far tiles' inputs
moved from -54 to -97 ps: the placement and routes of the spine ends shift with any change to the
floorplan, and the far tiles' wires swing by some 40 ps with them. Single runs therefore decide
only changes worth more than that.

Findings
--------

Drop in the end strips. With M5 kept out of the strip in front of each tile's test-bus band, the
cells that repair put there had no strap above them and dropped 148 mV (top-2). Cutting the rows
there left narrow row pieces between keep-outs, and the hold buffers packed into an 8 um piece
beside tile 0's band dropped 3.1% (top-3); joining keep-outs closer than 20 um removed that, and the
remaining spots were the north end's outer rows, 8.8 um beyond the core's last M6 pair, and the rows
just below the tiles in the south end, 7 um above theirs. An M6 pair of their own in each end strip
brought the worst drop to 1.62% (VDD) and 1.45% (VSS) in top-8.

Port paths carry no common-path credit. The port budgets count from a register's clock pin
(``-reference_pin``), and sign-off's timer credits no common clock path between that pin and the
tile's clock pin, where the flow's does (42 ps on one such path). Every port path thus pays 5% OCV
on the whole of both clock paths, some 80 ps at SS with the spine's registers near 900 ps, and the
flow read port paths up to 40 ps better than sign-off. A tree with 200 um between buffers cut the
latency by 130 ps (top-4), but its long wires to the tiles' clock pins came out of global routing up
to 79 ps late at tile 3 and drew 32,000 hold buffers there; the clock port at mid-height (top-6) cut
it by 28 ps without a gain at sign-off. Neither was kept.

Hold buffers at the near tiles. The tile's inputs need 137 ps of hold at FF at their pins, so the
inputs of the tiles at the die ends (0, 3, 4, 7) carry chains of hold buffers: eight RVT buffers,
257 ps at SS, on the worst input of tile 4 in top-3, which missed setup by 62 ps with 48 ps of hold
in hand at FF in func and 32 ps in shift. Over all failing tile inputs the median was 42 ps in func
and 26 ps in shift, which binds there. RVT buffers are 1.81
to 1.83 times slower at SS than at FF, LVT ones 1.65 to 1.69, so the hold repair now takes LVT
buffers alone: tile 4's PHY inputs went from -62 to -19 ps and tile 0's from -48 ps to met in top-4. SLVT ones (1.54 to 1.61)
would have put some 40,000 SLVT cells in the top, over the 28% share at that level.

Far tiles' wires. The PHY wires of tiles 5 and 6 run about 400 um up the spine. Their M7 stretches
between repeaters ran half on M5, whose dense wires there extract at 2.5 kOhm and 32 fF (27 fF of it
coupling) for 128 um, so a 145 um stretch took about 100 ps. The best spacing for that wire is about
110 um; 120 um is used for M7 wires now. These paths stay the worst class, at -57 ps in top-8.

Reset fanout. The reset pipeline's last stage drives the synchronous resets of the ring master and
the counter totals across the spine through about 800 ps of buffered wire. Its clock came from one
of the deepest leaves (842 ps at SS) while some of its loads were clocked 146 ps earlier, and it
missed by 82 ps (top-5). Its input comes straight from the stage before it, so ``early_launch.tcl``
now moves its clock pin to a tree net about 200 ps earlier, and hold repair follows. That class
met in top-7 and top-8.

What is left (top-8)
--------------------

232 endpoints miss setup at SS by up to 69 ps, 5.0 ns in total: the PHY inputs of tiles 5 and 6
(-57 ps, 190 endpoints), the test-bus inputs of tiles 4 and 0 (-66 ps, 15), whose port and hold
buffers must stand beside the rowless band in front of the pins, the scan hops from tile 4 to tile 5,
which func times through the tiles' views (-65 ps, 6), two paths from the AXI slave to the ring
master and four inside it (-69 and -55 ps), and two outputs of tile 5 (-11 ps).

Sign-off (top-9)
----------------

``make signoff`` at commit ee44b8c (layout of d5b7805, identical DEF to top-8), from an empty build
folder, about three hours in all. The tile's run gave SIGNOFF PASS again (26 passed). The top's:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.06922 ns, u_axi_slave.request_toggle to u_ring_master.total_tile[0];
              232 of 29857 endpoints miss, by 5.035 ns in all
         fail output_setup/func/SS: -0.011206 ns, u_tile5/phy_rd_valid[7] to phy_rd_valid[47]; 2 of 8813
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 89.71 ps (at most 60), u_reset_pipeline.master_stage5/CLK; 1 of 9239 pins over
         fail slew/shift/TT: the same pin
   figures: cell_area_um2=16845 power_mw=402.48 setup_slack_ns=-0.06922 hold_slack_ns=0.009694
            timed_endpoints=77338 exceptions=8
   SIGNOFF FAIL tdr_top (not signed off): 27 passed; failed: clocks; open: slack

The clocks failure comes from this layout's own change: ``early_launch.tcl`` hung the register on a tree net 170 um
away with no buffer beside it. It is now in the pending list; the fix is a clock buffer at the
register on that net, or a nearer tap. ir, drc, lvs, routing, gatesim, levels, power, electrical and
the rest passed; ``--record`` wrote the top's rows to ``runs/signoff.csv``.

The project's checks in the same call (``make check-scripts``): SLVT share PASS (tile 10.86%, top 0%,
router 9.03%); combined static drop PASS (worst 2.31% of 0.7 V at 1.25 times the workload's power,
limit 3%); scan shift PASS at both levels (16 chains, 15,854 flip-flops; 36 chains, 136,065); four-state
reset check PASS; clock arrivals across levels FAIL (spread of mean arrivals 61.9 ps at one corner,
limit 44 ps; 35.6 ps at the other); flat timing FAIL (setup func SS -99.3 ps, TNS -70.0 ns, with
test-bus hops 0 to 1 at -23.5 ps, 4 to 5 at -52.9 ps and 5 to 6 at -8.2 ps; hold met in both modes,
+1.5 ps at FF; and 4 drivers left without parasitics in each run, which fails the annotation check).

Not checked
-----------

The causes of the flat-timing and clock-across-levels failures, and of the four unannotated drivers,
were not read for this record. The flat run reads setup 30 ps worse than sign-off's view of the
top; that difference was not traced.
