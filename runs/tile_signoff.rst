Tile: first full sign-off run
=============================

The tile at RTL commit 3ab1d89, with the outline sized from that netlist (109.8 x 176.9 um core, 51.6%
at the floorplan), was taken from synthesis to the final DEF and GDS in 2.5 minutes
(``make tile-final tile-views``) and given the whole sign-off run (``signoff run
signoff/tdr_tile.toml -j 8``, 27 minutes). 23 checks passed, among them drc, lvs, routing, clocks,
gatesim, equiv, rtl, crossings, coverage and power; four failed:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.001102 ns, phy_wr_dbi[15] to g_wr[1].u_wr_port.u_w1.skid_data[73]; 5 of 31777 endpoints miss
                 hold/func/FF: -0.014013 ns, phy_wr_data[381] to g_wr[5].u_wr_port.u_w1.skid_data[63]; 7 of 31777 endpoints miss
   FAIL  ir      drop/VDD: 0.86229 % (at most 0.4), 6.04 mV at input892 (63.558, 1.89)
                 drop/VSS: 0.83257 % (at most 0.4), 5.83 mV at input783 (52.704, 1.62)
   FAIL  mutants all: 80 % (at least 85), 24 of 30 caught
   ERROR record  runs/signoff.csv has no row for tdr_tile
   figures: synth_cells=58992 core_area_um2=19415 cell_area_um2=11433 power_mw=38.714
            setup_slack_ns=-0.001102 hold_slack_ns=-0.014013

The hold misses are input-port registers clocked later than the mean arrival that the port budgets
count from. A larger hold margin in the flow made them worse (-23.5 ps at TT with 30 ps), because
the repair runs before routing at the slow and fast corners only. We added a scripted ECO on the
routed database instead (``make tile-eco``): repair at all three corners on the final parasitics,
port nets kept, only missed endpoints repaired, unchanged cells locked, changed nets rerouted.

=============================  ======================  ======================
flow's own timing              before the ECO          after the ECO
=============================  ======================  ======================
setup SS / TT / FF (ps)        +1.7 / +69.2 / +92.4    +1.7 / +66.2 / +88.8
hold SS / TT / FF (ps)         -10.6 / -16.5 / -14.3   +12.7 / +6.1 / +0.7
cells added                    none                    79, and 5 resized
routing violations             0                       0
=============================  ======================  ======================

Sign-off's slack check on the ECO layout (``--only slack,electrical``) then met hold at every corner
(SS +15.3, TT +9.6, FF +0.6 ps) and still missed setup at SS by 1.4 ps on six W1 input-port
endpoints. Those paths cross two hold buffers that the flow put between a port and its port buffer
before routing; they remain open.

The drop is over twice the tile's share. The workload's power is 38.7 mW, against the plan's 22.5 mW
estimate for a tile of half this size, and the straps on M5 and M6 at 5.4 um were sized for the
estimate. The worst places are at the south edge near the port buffers of the test bus. A denser grid
costs the west pin tracks (a trial at half the M5 pitch overflowed global route), so the fix is a
grid that is denser where the drop is and not over the west strip; it has not been tried.

Not run on the ECO layout: the whole sign-off run (only slack and electrical), drc, lvs and
equivalence. The scan shift check passed on the signed netlist (16 chains of 991, 15,854
flip-flops); the SLVT share of the ECO tile is 8.96% (``make check-slvt``).
