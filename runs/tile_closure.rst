Tile: port stages at the pins, test bus spread, hold ECO one corner a pass
==========================================================================

The first whole sign-off run of the tile (record ``tile_signoff.rst``) left setup 1.4 ps short
on six W1 input endpoints and the static drop at 0.86% against the tile's 0.4% share. Both had
causes in the placement, and hold closure had one in the way the ECO timed the port budgets.

Port paths
----------

The registers that take a PHY or TSV port were drawn by the placer up to 70 um from their pins,
towards the crossbars. phy_wr_data[452], for example, reached ``g_wr[7]`` W1 at y = 81 um from a
pin at y = 157 um, 15 fF of wire behind its port buffer. We now hold each PC's W1 and R5 registers
to a strip 16 um wide beside its 22 um pin segment on the west edge, and each array's W5 and R1
registers to a strip 10 um wide beside its 44 um segment on the east edge (``flow/tile/floorplan.tcl``).
The port nets are kept from the placer's repairs, so hold buffers go behind the port buffer on the
loads that need them and not ahead of it on every load.

With the port registers beside their pins, the window between setup at SS and hold at TT became the
limit on the W1 control registers (``discard``, ``port_count``, ``skid_select``, ``late_drop``):
setup at SS had 20 to 30 ps, hold at TT missed by up to 10 ps. The ECO timed all three corners in
one session, where the port budgets count from one reference register for all of them. That
register sat 15 ps late of the SS mean and 11 ps late of the TT mean, so the ECO saw setup at SS
15 ps worse and hold at TT 11 ps better than sign-off does. The ECO now runs one corner a session,
typical, fast and slow in two rounds. The typical and fast passes repair hold with a setup margin
that keeps room for the slow corner (80 and 100 ps), and write the ends they leave short, with the
pins of their short paths. The slow pass repairs setup by size and threshold first, then places
delay cells (``BUFx2_ASAP7_75t_SL``) for those ends where its own setup allows, and takes each cell
out again where it does not. The flow's own hold repair, which loads the slow and fast corners
together, now leaves misses under 8 ps to the ECO.

Supply drop
-----------

The drop map of the first run had two hot spots of 6.0 and 4.9 mV, against 2.5 mV or less over the
rest of the tile: the bottom three rows under the test-bus pins, where the 288 input buffers sat
packed beside their pins, and the middle of the tile, where the 288 test-bus registers (LVT, about
3.5 uW each) sat in a band 28 um wide with 16 leaf buffers of the clock tree among them. These are
the only cells that switch every cycle of the workload, and most of their current passed through the
few M2-to-M5 via stacks of those rows. The straps were not the limit: rows 1.5 um from an M6 strap
showed the full drop. We spread the test bus over every fourth M5 track (a band of 61 um), staggered
its input buffers over the 16 rows above the south edge, padded the test-bus port buffers and the
tree's buffers by 4 sites on each side, and placed each test-bus register under its own pins, bit i
in row i mod 43 of a band at 15% density.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup SS (ps)
     - hold TT / FF (ps)
     - drop VDD / VSS (%)
     - worst drop at
   * - signoff-1 (before)
     - 3ab1d89
     - -1.1
     - -14.0 (FF)
     - 0.86 / 0.83
     - test-bus input buffers, south edge
   * - eco-1 (before)
     - 3ab1d89 + ECO
     - -1.4
     - +9.6 / +0.6
     - not run
     -
   * - signoff-2
     - 1d0710d
     - +1.9
     - +6.2 / +2.5
     - 0.59 / 0.55
     - test-bus register band, north half
   * - signoff-3
     - 334f442
     - +1.9
     - +1.5 (worst corner)
     - 0.37 / 0.35
     - south of the register band, 2.57 mV

Sign-off lines
--------------

Run signoff-2 (commit 1d0710d, whole run, 32 minutes on 8 threads) passed every check but these:

.. code-block:: text

   FAIL  slack  pending/setup/func/SS: nothing fails under the pending row tdr_tile:slack:setup/func/SS: remove the row
   OPEN  ir     drop/VDD: 0.59329 % (at most 0.4), 4.15 mV at u_tbus.tbus_out[180]$_DFF_P_ (64.395, 92.61)
                drop/VSS: 0.55057 % (at most 0.4), 3.85 mV at clkbuf_leaf_158_clk (53.352, 92.88)
   ERROR record runs/signoff.csv has no row for tdr_tile
   figures: setup_slack_ns=0.001933 hold_slack_ns=0.002497 power_mw=39.089 cell_area_um2=11178

Run signoff-3 (layout of commit 334f442, whole run with ``--record``) failed only on the three
pending rows of the tile, which nothing failed under any more (ir and record); the rows were taken
out (commit 816774f) and the whole run was made again on the same layout:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.001941 hold_slack_ns=0.001534 ir_drop_pct=0.368 power_mw=39.5
            cell_area_um2=11261 clock_skew_ns=0.029 wire_length_um=549504

The ECO added 2,001 hold buffers and 113 delay cells over its six passes, and the flow's timing after
it read setup +3.3 ps at SS and hold +10.0, +8.4 and +3.9 ps at SS, TT and FF.

Not checked
-----------

The ECO's delay-cell counts assume what one cell adds at the typical and fast corners (8 and 6 ps);
the final single-corner timing after the ECO, and sign-off, are what show that the ends closed.
