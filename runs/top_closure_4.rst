Top: SLVT repeater chains, and an ECO stage that trims the tile clocks
======================================================================

Runs top-36 to top-39 started from commit e68f14a, whose layout (run top-35) missed setup at SS by
73.1 ps, and ended at commit 1ef5e0b. Each layout was built by ``make top-final`` into a build
folder of its own beside the tile build of run top-20, whose inputs had not changed, from the
netlist that top-35's synthesis wrote (synthesis inputs unchanged), and judged by the sign-off
command's slack and electrical checks (``signoff run`` with ``--only slack,electrical`` in a folder
of its own, from a copy of the configuration pointed at that build, so the pending rows, which
carry the name ``tdr_top``, did not apply) and the project's clock check, except where the list
says otherwise. Times are at SS with 5% OCV and 27 ps of setup uncertainty.

What each run changed
---------------------

- top-35e: the ECO stage of commit 1d0b3b5 run on top-35's routed database, router's figures only.
- top-36: commit 1d0b3b5. SLVT ``BUFx12f`` for the repeaters and input port buffers of the 3,888
  chains longer than 240 um (commit 4fbc557), and the ECO stage on the routed database
  (``flow/top/eco.tcl``). Its whole sign-off run was started and stopped after 47 minutes for
  top-38's (the checks it had passed by then are listed below).
- top-37: top-36 with a repeater spacing of 90 um on M7 in place of 120 (``make`` variable
  ``TOP_REPEATER_SPACING_M7=90``, not committed).
- top-38: commit 24e573e. top-36's routed database with the ECO that trims the tile clocks and
  repairs hold behind them; then the whole sign-off run with ``--record`` and ``make -k
  check-scripts``.
- top-39: top-38's ECO with three changes, not committed: tile 4 brought up to the spine's mean
  rather than made later for its inputs (the router read them at -5.3 ps, sign-off at +7.2 in
  top-36), a
  spread of 42 ps in place of 40 for the trim, and chain stretches on paths that still missed setup
  split at 200 ps of slew.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (worst, endpoints, total)
     - output setup SS
     - hold
     - electrical
     - clock arrivals across levels (SS)
   * - top-35
     - -73.1 ps, 157, -2.68 ns
     - -17.6 ps on 5
     - -2.8 ps (FF)
     - 1 pin over
     - 42.1 ps
   * - top-35e (router)
     - -95.3 ps (router's reading)
     - -
     - -6.7 -> +2.7 ps at FF (router's reading)
     - -
     - -
   * - top-36
     - -27.5 ps, 112, -0.98 ns
     - met
     - +9.5 ps
     - PASS
     - 31.4 ps, PASS
   * - top-37
     - -31.7 ps, 93, -0.71 ns
     - -0.2 ps on 2
     - -1.1 ps on 2 (FF)
     - PASS
     - -
   * - top-38
     - -14.6 ps, 16, -0.073 ns
     - met
     - +0.08 ps
     - PASS
     - 37.1 ps, PASS
   * - top-39
     - flow only: with the splits the ECO's detailed route ended at 3,675 violations and the stage
       stopped; without them the router read hold at -2.0 ps at FF after routing; not judged
     - -
     - -
     - -
     - -

Findings
--------

SLVT chains. On sign-off's parasitics of run top-34, a typical far input of three 120 um
stretches (tile 6's ``phy_wr_data[98]``) took 274 ps from the end of its port budget to the tile
pin, where the required time left it 234 ps: per stretch 31 to 37 ps of wire (about 1.9 kOhm and
33 fF, up to 117 ps of slew at the next input) and 40 to 45 ps in the ``BUFx12f`` LVT repeater.
With ``BUFx12f_ASAP7_75t_SL`` in the chains of the 189 failing inputs, on the same parasitics, the
worst went from -57.9 to -38.9 ps and 51 missed; that path from -40.1 to -14.8 ps. Built (top-36),
the far tiles' inputs came to -24.2 ps (tile 5) and -27.5 ps (tile 6), with their outputs at +46.4
and +40.1 ps, and nothing else missed. The SLVT share rose to 15.54% at the top and 11.48% over the
router (``make check-slvt``), against 28%.

Closer repeaters. With 90 um between M7 repeaters (top-37; 20,724 repeaters against 18,657) the
router read setup at -24.1 ps on the global route against -37.6 ps, but at sign-off the per-tile
medians of the change were mixed (tile 6: inputs +4.0 ps, outputs -16.7 ps; tile 5: +4.8 and +2.7
ps), the worst input came out at -31.7 ps, and hold and one output missed. It was not taken.

What the chains leave. In top-36 the far tiles' failing inputs have two kinds of chain: most have
regular stretches of about 1.9 kOhm and 33 fF, and the worst of tile 5 (``phy_wr_data[390]``,
``phy_wr_ecc[32]``) have one stretch of 3.6 to 4.2 kOhm: that of ``phy_wr_data[390]`` spans 140 um
between its repeaters and was routed as 96 um of M7, 42 um of M6, 31 um of M5 and 9 um of M3, with
249 ps of slew at the next repeater.

ECO on the routed database. The repair after detailed routing left the router's own hold misses at
the fast corner (-6.7 ps on tile 0's test-bus inputs of top-35's layout, where the router credits
no common path on them either) and one stretch over the slew limit. The ECO stage (``eco.tcl``)
reads the routed layout on extracted wires with both modes loaded. On top-35's database (top-35e) it
put 89 delay cells before the tile pins of port paths and split two stretches, and the router then
read hold at +2.7 ps at FF, with no routing violation.

Tile clocks in the ECO. In top-36 the far tiles' inputs and outputs together had room (tile 6: -27.5
and +40.1 ps) and the clock arrivals across levels spread over 31.4 ps of the project's 44 ps. The
ECO reads each tile's port slacks as the clock tree step does, brings the tiles that stand before
the spine's mean with room on both sides up to it, and gives a far tile whose inputs miss one
``BUFx2`` in front of its clock pin, of the threshold that comes nearest the time wanted, within a
spread of 40 ps as the project's check reads it (late arrivals, the tile's late insertion). In
top-38 tiles 4, 5, 6 and 7 came out 30.5, 21.4, 26.6 and 19.6 ps later (tile 7 brought up to the
spine's mean; tile 4 made later for its inputs, which the router read at -5.3 ps where sign-off had
read +7.2 in top-36); the flow's hold repair behind them added 73 buffers, and the levels spread
over 38.3 ps in the router's reading and 37.1 ps in the project's check. At sign-off the inputs of
tile 5 stood at -14.6 ps (outputs +30.6) and those of tile 6 at -10.3 ps (outputs +20.6): the 16
failing endpoints. In the project's check the spine's registers are now the earliest level (835.6
ps) and tiles 4, 5 and 6 the latest (872.7, 870.8 and 866.5 ps), so within its 44 ps tile 5 could
stand at most 8.8 ps later and tile 6 13.1 ps, against the 14.6 and 10.3 ps that their inputs miss
by; the smallest delay buffer adds about 20 ps.

Splitting stretches. A repeater put midway in a stretch that still missed setup broke the detailed
route each time: 17 stretches beside tile 6 split before the tile clocks were trimmed left 2,738
violations, mostly M7 corner spacing between spine wires, and the extraction refused the layout
(RCX-0577); 7 split after it (top-39) left 3,675. The ECO now stops on any violation that its
detailed route leaves (commit 1ef5e0b), which it did in top-39, and it splits stretches only over
290 ps of slew (none in top-36 and top-38, two in top-35e).

Whole sign-off run (top-38)
---------------------------

.. image:: pictures/top_38.png
   :width: 250
   :alt: top of run top-38, the spine's blocks and port buffers coloured

Commit 24e573e's layout (top-36's routed database through that commit's ECO and final stages), then
``signoff run signoff/tdr_top.toml -j 4 --record`` (2 hours 16 minutes) and ``make -k
check-scripts``. ``--record`` wrote the run's figures to ``runs/signoff.csv``. At commit 1ef5e0b,
``make top-final`` in an empty build folder, synthesis included, gave the same placement and clock
tree DEF, routed database, and ECO and final DEF files byte for byte.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.014611 ns (at least 0), phy_wr_data[2950] to u_tile5/phy_wr_data[390];
              16 of 29857 endpoints miss, by 0.07268 ns in all [open: ... (run top-38) ...]
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed (553 of the die's 2765 windows, as the deck draws them)
   PASS  lock, size, structure, design, placement, crossings, equiv, grid, rtl, parasitics,
         corners, coverage, lvs, bench, macros, power, ir, routing, gatesim, exceptions,
         constrained, sdc, mutants, levels, goals
   SIGNOFF OPEN tdr_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna,
         rebuilt, faults, record
   figures: cell_area_um2=14352 power_mw=399.61 setup_slack_ns=-0.014611 hold_slack_ns=7.7e-05

The static drop is 1.48% (VDD) and 1.44% (VSS). The project's checks on this run:

.. code-block:: text

   PASS SLVT share, limit 28% (tile 10.86%, top 15.53%, router 11.48%)
   PASS combined static drop: worst 2.30% of 0.7 V at 1.25 times the workload's power, limit 3%
   PASS clock arrivals across levels (37.1 ps at SS, the spine earliest and tile 4 latest; 28.3 ps at FF)
   FAIL flat timing func SS (setup -34.2 ps, TNS -3985.6 ps; hold +10.3 ps; every hop met)
   FAIL flat timing func FF (hold -5.5 ps, TNS -52.5 ps, on five phy_rd_data outputs of tile 2)
   PASS flat timing shift SS
   FAIL flat timing shift FF (hold -5.5 ps, the same five outputs)
   PASS scan shift: 16 chains, 15854 flip-flops; 36 chains, 136065 flip-flops
   XCHECK PASS

Flat timing reads the far tiles' inputs about 20 ps worse than the sign-off command, which times the
tiles by their Liberty views, as it did before (top-34: -82.6 against -57.9 ps). Its hold misses at
FF are new: five outputs of tile 2 that leave the die on its west edge, where the sign-off command
finds hold met; they were not looked into further.

Top-36's whole run, stopped after 47 minutes for top-38's, had passed lock, size, structure, design,
crossings, equiv, placement, grid, parasitics, corners, macros, lvs, bench, rtl, power, coverage, ir
and gatesim. Electrical met all 13 of its own items and failed on the six pending rows of slew,
which no longer failed; slack failed on setup (-27.5 ps) and on three pending rows (output setup,
hold in both modes) that no longer failed. The routing, drc, clocks, sdc, constrained, exceptions,
levels and goals checks had not ended.
