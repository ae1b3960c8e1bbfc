make signoff at commit 60e150a (run release-1)
==============================================

``make signoff`` ran on a clean clone of commit 60e150a with an empty build folder: synthesis,
layout, ECOs and views of the tile, its whole sign-off run, the top's layout to GDS on those views,
its whole sign-off run, and the project's checks. Both sign-off runs compared their configurations
with the locked limits (``lock`` passed at both levels). Before the project's checks began, the
clone was moved to commit 68ef46f, whose changes from 60e150a are the flat timing check
(``runs/flat_timing.rst``) and ``tools/README.rst``; the layout scripts, constraints and RTL are the
same at both commits.

The run took 3 hours 48 minutes and ended with exit status 0: the tile's build and views and its
sign-off run (36 minutes together), the top's build (25 minutes), its sign-off run (2 hours 4
minutes, drc ending last) and the project's checks (42 minutes, 38 of them flat timing).

Layouts
-------

The tile's final DEF and the top's final DEF are byte for byte those of the build beside run top-46
(the tile's ECO layout and top-46's), so the pictures ``tile_eco.png`` and ``top_46.png`` show this
layout. Both sign-off runs wrote the same figures to ``runs/signoff.csv`` as before, leaving the
file unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=11261 power_mw=39.497 period_ns=0.889 setup_slack_ns=0.001941 hold_slack_ns=0.001534

   PASS  slack        36 of 36 items passed, 681 s
   PASS  clocks       16 of 16 items passed, 4997 s
   PASS  ir           2 of 2 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 7455 s
           note: the deck ran on 553 of the die's 2765 windows; --seed draws others
   SIGNOFF PASS tdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=14350 power_mw=399.63 period_ns=0.889 setup_slack_ns=0.000127 hold_slack_ns=0.004592

The top's mutant check passed (27 of 30, 20 of 20 in control logic) and named three survivors, as in
top-46; one of them is not explained yet (``runs/mutants.rst``).

Project checks
--------------

.. code-block:: text

   PASS SLVT share, limit 28%
   PASS combined static drop: worst 2.30% of 0.7 V at 1.25 times the workload's power, limit 3%
     ok spread of mean arrivals 43.6 ps (u_tile5/clk latest, spine earliest), limit 44 ps
     ok spread of mean arrivals 35.1 ps (u_tile5/clk latest, spine earliest), limit 44 ps
   PASS clock arrivals across levels
   ok   setup func  SS WNS      1.1 ps  TNS        0.0 ps
   ok   hold  func  SS WNS     10.3 ps  TNS        0.0 ps
   PASS flat timing func SS (setup hold)
   ok   hold  func  FF WNS      1.5 ps  TNS        0.0 ps
   PASS flat timing func FF (hold)
   ok   setup shift SS WNS    821.5 ps  TNS        0.0 ps
   ok   hold  shift SS WNS     10.3 ps  TNS        0.0 ps
   PASS flat timing shift SS (setup hold)
   ok   hold  shift FF WNS      1.5 ps  TNS        0.0 ps
   PASS flat timing shift FF (hold)
   PASS scan shift: 16 chains, 15854 flip-flops
   PASS scan shift: 36 chains, 136065 flip-flops
   XCHECK PASS

Every hop between tiles met setup and hold in the flat runs, with the same slacks as run flat-1.

Not checked here: the drc check ran on 553 of the top's 2765 windows, as in every top run, and the
ordering models (``make model``) are outside ``make signoff``.
