Runs
====

One row for each run that decided something, newest last. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 27 ps setup uncertainty unless the record says otherwise. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - syn-1
     - tile
     - 8304bd5
     - synthesis, REMAP_REACH 8
     - -60 (estimate)
     - -121,005 (no wires)
     - -
     - -
     - -
     - 8,357
     - ``tile_first_synthesis.rst``
   * - syn-2
     - tile
     - c0959d4
     - synthesis, REMAP_REACH 4
     - -4.7 (estimate)
     - -11,855 (no wires)
     - -
     - -
     - -
     - 8,194
     - ``tile_first_synthesis.rst``
   * - grid-1
     - top
     - 72c866f
     - floorplan, grid-only drop
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_grid_drop.rst``
   * - bench-1
     - top
     - c0959d4
     - RTL testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_first_runs.rst``
   * - place-1
     - tile
     - c0959d4
     - global placement, 52.1% floorplan utilization
     - -81.4
     - -1,755
     - +15.1 (ideal clocks)
     - 0 (global route on the placed database)
     - -
     - 9,333 (with scan flip-flops)
     - ``tile_first_placement.rst``
   * - bench-2
     - top
     - f7c5ac2
     - RTL testbench, 11 runs
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_first_runs.rst``

   * - route-1
     - tile
     - 3d48461
     - routed, views, partial sign-off
     - -67.2
     - -92,800
     - -0.7 (FF)
     - 7
     - 0
     - 11,100
     - ``tile_route.rst``
   * - signoff-1
     - tile
     - 3ab1d89
     - routed, whole sign-off run
     - -1.1
     - -3.8
     - -14.0 (FF)
     - 0
     - 0
     - 11,433
     - ``tile_signoff.rst``
   * - eco-1
     - tile
     - 3ab1d89 + hold ECO
     - ECO on the routed tile, sign-off slack
     - -1.4
     - -5.3
     - +0.6 (FF)
     - 0
     - 0
     - 11,450
     - ``tile_signoff.rst``
   * - top-1
     - top
     - 5f18ec8
     - routed, merged GDS, partial sign-off
     - -126.7
     - -104,100
     - -93.7 (shift, SS)
     - 0
     - 0
     - 11,372
     - ``top_layout.rst``
   * - signoff-2
     - tile
     - 1d0710d
     - port strips, ECO one corner a pass, whole sign-off run
     - +1.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 11,178
     - ``tile_closure.rst``
   * - signoff-3
     - tile
     - 334f442
     - test-bus registers under their pins, whole sign-off run with record
     - +1.9
     - 0
     - +1.5
     - 0
     - 0
     - 11,261
     - ``tile_closure.rst``
   * - top-2
     - top
     - bccd157
     - routed, sign-off slack, ir and more (whole run cut off)
     - -115.4
     - -16,620
     - met
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-3
     - top
     - bccd157 + row cuts
     - routed, sign-off slack and ir
     - -86.9
     - -41,490
     - +5.3
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-4
     - top
     - top-3 + joined keep-outs, LVT hold buffers, 200 um tree
     - routed, sign-off slack and ir
     - -85.6
     - -62,370
     - +8.3
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-5
     - top
     - top-4 with the 100 um tree
     - routed, sign-off slack and ir
     - -81.7
     - -11,950
     - +2.3
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-6
     - top
     - top-5 + clock port at mid-height
     - routed, sign-off slack and ir
     - -92.0
     - -19,020
     - +9.3
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-7
     - top
     - top-5 + north M6 pair, early reset launch
     - routed, sign-off slack
     - -97.5
     - -24,580
     - +2.5
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-8
     - top
     - d5b7805
     - routed, sign-off slack and ir
     - -69.2
     - -5,035
     - +9.7
     - 0
     - 0
     - -
     - ``top_closure.rst``
   * - top-9
     - top
     - d5b7805, ``make signoff``
     - whole sign-off run with record
     - -69.2
     - -5,035
     - +9.7
     - 0
     - 0
     - 16,845
     - ``top_closure.rst``
   * - top-10
     - top
     - uncommitted, top-9 + moved chains, clock moves, scan-hop cycles
     - routed, sign-off slack
     - -366.6
     - -50,250
     - not read
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-11
     - top
     - uncommitted, top-10 + M7 kept for M7 wires
     - routed, sign-off slack
     - -67.1
     - -6,052
     - met
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-12
     - top
     - uncommitted, top-11 + hold repair without padding, late total selects
     - routed, sign-off slack
     - -63.4
     - -7,933
     - -0.8 (shift)
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-13
     - top
     - uncommitted, top-12 without moved chains
     - routed, sign-off slack
     - -59.4
     - -4,064
     - met
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-14
     - top
     - uncommitted, top-13 + near tiles not made late
     - routed, sign-off slack
     - -66.7
     - -4,016
     - -2.0 (shift)
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-15
     - top
     - uncommitted, top-14 + spaced rule on 449 far inputs
     - detailed route did not converge, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure_2.rst``
   * - top-16
     - top
     - uncommitted, top-14 + 105 um M7 spacing, shift mode after routing
     - flow final only
     - -136.6 (flow)
     - -14,918 (flow)
     - -
     - -
     - -
     - -
     - ``top_closure_2.rst``
   * - top-17
     - top
     - uncommitted, top-14 + 100 um M7 spacing, tolerance, shift margin
     - routed, sign-off slack
     - -76.3
     - -12,070
     - -11.4 (shift)
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-18
     - top
     - e60c104
     - routed, sign-off slack
     - -68.2
     - -8,049
     - +9.2
     - 0
     - -
     - -
     - ``top_closure_2.rst``
   * - top-19
     - top
     - uncommitted, top-18 + router timing aimed at sign-off
     - clock tree, stopped
     - -256 (flow)
     - -
     - -
     - -
     - -
     - -
     - ``top_closure_2.rst``
   * - top-20
     - top
     - e60c104, top steps of ``make signoff``
     - whole sign-off run with record, project checks
     - -68.2
     - -8,049
     - +9.2
     - 0
     - 0
     - 14,528
     - ``top_closure_2.rst``
   * - top-21
     - top
     - uncommitted, e2bf008 + test-bus buffers beside the keep-outs (as 6319a32)
     - routed, sign-off slack
     - -88.3
     - -12,450
     - -1.6
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-22
     - top
     - uncommitted, top-21 + twice the M7 spacing on 150 chains an end
     - detailed route diverged, stopped
     - -
     - -
     - -
     - 0
     - 323,236
     - -
     - ``top_closure_3.rst``
   * - top-23
     - top
     - uncommitted, top-22 with 250 chains an end
     - detailed route diverged, stopped
     - -
     - -
     - -
     - 0
     - 371,331
     - -
     - ``top_closure_3.rst``
   * - top-24
     - top
     - uncommitted, top-21 + 200 isolated M7 wires an end (as 8d02c1a)
     - routed, sign-off slack
     - -49.2
     - -2,480
     - +3.6
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-25
     - top
     - uncommitted, top-24 pins only + later captures
     - clock tree, stopped (mux cloned)
     - -
     - -
     - -174 (flow, shift)
     - -
     - -
     - -
     - ``top_closure_3.rst``
   * - top-26
     - top
     - uncommitted, top-21 placement + later captures, mux kept
     - routed, sign-off slack
     - -78.6
     - -8,991
     - -2.9
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-27
     - top
     - uncommitted, top-25 with the mux kept from placement
     - detailed route, stopped
     - -172 (flow, global route)
     - -
     - -
     - -
     - 60,032
     - -
     - ``top_closure_3.rst``
   * - top-28
     - top
     - uncommitted, top-21 + mux kept, later captures, outputs as sign-off reads them
     - routed, sign-off slack
     - -70.7
     - -8,817
     - -3.8
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-29
     - top
     - uncommitted, top-28 + 200 isolated wires an end
     - routed, sign-off slack
     - -70.3
     - -3,653
     - +3.9
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-30
     - top
     - uncommitted, top-28 + 150 isolated wires an end
     - routed, sign-off slack
     - -64.1
     - -6,262
     - +11.3
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-31
     - top
     - d7dcd0e, ``make top-final`` beside the top-20 tile build
     - whole sign-off run with record, project checks
     - -64.7
     - -2,534
     - +4.9
     - 0
     - 0
     - 14,385
     - ``top_closure_3.rst``
   * - top-32
     - top
     - c02a090
     - routed, sign-off slack and electrical
     - -52.0
     - -1,943
     - -1.3
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-33
     - top
     - uncommitted, top-32 with a tile clock limit of 15 ps
     - global route, stopped (clock spread)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure_3.rst``
   * - top-34
     - top
     - 5aa89ac (top-32's placement)
     - routed, sign-off slack and electrical, clock check
     - -57.9
     - -3,235
     - +1.9
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-35
     - top
     - 66a2f60 (top-32's placement)
     - routed, sign-off slack, electrical and clocks, clock check
     - -73.1
     - -2,684
     - -2.8
     - 0
     - 0
     - -
     - ``top_closure_3.rst``
   * - top-35e
     - top
     - 1d0b3b5's ECO stage on top-35's routed database
     - ECO, router's figures only
     - -95.3 (router)
     - -
     - +2.7 (router, FF)
     - 0
     - 0
     - -
     - ``top_closure_4.rst``
   * - top-36
     - top
     - 1d0b3b5, ``make top-final`` beside the top-20 tile build
     - final, sign-off slack and electrical, clock and SLVT checks; whole run stopped after 47 minutes
     - -27.5
     - -984
     - +9.5
     - 0
     - 0
     - -
     - ``top_closure_4.rst``
   * - top-37
     - top
     - uncommitted, top-36 with 90 um between M7 repeaters
     - final, sign-off slack and electrical
     - -31.7
     - -711
     - -1.1
     - 0
     - 0
     - -
     - ``top_closure_4.rst``
   * - top-38
     - top
     - 24e573e, the ECO on top-36's routed database
     - whole sign-off run with record (SIGNOFF OPEN, 28 passed), project checks
     - -14.6
     - -73
     - +0.08
     - 0
     - 0
     - 14,352
     - ``top_closure_4.rst``
   * - top-39
     - top
     - uncommitted, top-38's ECO with other tile clock targets and stretches split for setup
     - ECO stopped on 3,675 routing violations; without the splits router's figures only
     - -
     - -
     - -2.0 (router, FF)
     - 0
     - 3,675
     - -
     - ``top_closure_4.rst``
   * - top-40
     - top
     - uncommitted, ECO on OpenROAD's extraction with 12 stretches routed again first
     - ECO's detailed route stopped at 16,681 violations
     - -
     - -
     - -
     - 0
     - 16,681
     - -
     - ``top_closure_5.rst``
   * - top-41
     - top
     - uncommitted, as top-40 with 5 stretches routed again, without priority
     - ECO's detailed route ended at 3,148 violations
     - -
     - -
     - -
     - 0
     - 3,148
     - -
     - ``top_closure_5.rst``
   * - top-42
     - top
     - uncommitted, ECO and the first trim stage
     - trim, router's figures only
     - -11.7 (router)
     - -
     - -
     - 0
     - 0
     - -
     - ``top_closure_5.rst``
   * - top-43
     - top
     - uncommitted, ECO with early tiles brought up, trim
     - final, sign-off slack and electrical
     - -6.0
     - -9.3
     - +6.2
     - 0
     - 0
     - -
     - ``top_closure_5.rst``
   * - top-44
     - top
     - uncommitted, top-43's trim with two stretches routed again alone
     - final, sign-off slack and electrical, clock check
     - +1.8
     - 0
     - +0.4
     - 0
     - 0
     - -
     - ``top_closure_5.rst``
   * - top-45
     - top
     - uncommitted, the two stretches routed again within the trim, then trimmed again
     - trim, router's figures only
     - -17.9 (router)
     - -
     - -
     - 0
     - 0
     - -
     - ``top_closure_5.rst``
   * - top-46
     - top
     - ef9d049, ECO, trim, two stretches routed again, trim on top-36's routed database
     - whole sign-off run with record (SIGNOFF PASS, 29 passed), project checks
     - +0.13
     - 0
     - +4.6
     - 0
     - 0
     - 14,350
     - ``top_closure_5.rst``
   * - flat-1
     - both
     - 68ef46f, project flat timing check on top-46's layout
     - flat timing, func and shift at SS and FF
     - +1.1
     - 0
     - +1.5
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - release-1
     - tile
     - 60e150a, ``make signoff`` from a clean checkout (project checks at 68ef46f)
     - tile build, views and whole sign-off run with record (SIGNOFF PASS, 26 passed)
     - +1.9
     - 0
     - +1.5
     - 0
     - 0
     - 11,261
     - ``release.rst``
   * - release-1
     - top
     - 60e150a, ``make signoff`` from a clean checkout (project checks at 68ef46f)
     - top build on those views, whole sign-off run with record (SIGNOFF PASS, 29 passed), project checks (all PASS)
     - +0.13
     - 0
     - +4.6
     - 0
     - 0
     - 14,350
     - ``release.rst``
   * - mutants-1
     - top
     - f578afa
     - testbench, coverage and mutant check as in continuous integration (27 of 30, 20 of 20 in control logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - mutants-2
     - top
     - e02a7d1
     - the same check after the bench changes (29 of 30, 20 of 20 in control logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - mutants-2
     - tile
     - e02a7d1
     - the same check at the tile (27 of 30, 18 of 20 in control logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - ir-1
     - tile
     - 0ff5455, power and ir on signoff-3's layout
     - power and ir over the workload's throughput window (40.12 mW, 0.37% VDD)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_handoff.rst``
   * - ir-1
     - top
     - 0ff5455, power and ir on top-46's layout
     - power and ir over the window, tiles drawn at 0 mW, dropped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_handoff.rst``
   * - ir-2
     - top
     - 0ff5455 with the tile's 40.12 mW given, on top-46's layout; ``make ir-handoff`` at c5533be
     - power and ir over the window (406.9 mW, 1.50% VDD), combined drop 2.34% at 1.25 times
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir_handoff.rst``
   * - handoff-1
     - both
     - 20e50ae, ``make handoff`` on top-46's final layouts (release-1's)
     - hand-off views and their read-back (PASS), every mode and corner timed from the views
     - +0.20
     - 0
     - +1.5 in func, -678.1 in shift with the kit's clock gate model
     - -
     - -
     - -
     - ``handoff.rst``
   * - signoff-4
     - tile
     - a78d113, tile views from sign-off's extraction (layout of signoff-3)
     - whole sign-off run with record (SIGNOFF PASS, 27 passed, die 20,039 um2, 40.12 mW at the workload window)
     - +1.9
     - 0
     - +1.5
     - 0
     - 0
     - 11,261
     - ``top_closure_6.rst``
   * - top-47
     - top
     - 2d6ca7c (a78d113 for the final check), on signoff-4's views
     - trims respace chains and reroute detours; ``signoff run --only slack``
     - +0.92
     - 0
     - +1.1
     - 0
     - -
     - -
     - ``top_closure_6.rst``
   * - top-47
     - top
     - a78d113
     - whole sign-off run, killed for memory after 32 minutes with 16 checks passed
     - +0.92
     - 0
     - +1.1
     - 0
     - -
     - -
     - ``top_closure_6.rst``
   * - drc-2, drc-3
     - top
     - a78d113, top-47's layout
     - ``--only drc`` with seeds 2 and 3, 553 windows each (PASS)
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``top_closure_6.rst``
   * - flat-2
     - both
     - a78d113, top-47's slack run and signoff-4
     - flat timing, func and shift at SS and FF (PASS)
     - +1.9
     - 0
     - +1.2
     - -
     - -
     - -
     - ``flat_timing.rst``
   * - signoff-5
     - tile
     - 764a51e
     - whole sign-off run, repaired RTL (FAIL ir: VSS 0.403%)
     - +9.1
     - 0
     - +2.0
     - -
     - 0
     - 11,295
     - ``tile_repair.rst``
   * - signoff-6
     - tile
     - 79aa36a
     - whole sign-off run, M5 straps at 4.32 um (FAIL slack)
     - -6.0
     - -134.4
     - +2.8
     - -
     - 0
     - 11,251
     - ``tile_repair.rst``
   * - signoff-7
     - tile
     - 557db77
     - whole sign-off run with ``--record``, ports timed from sign-off's register (PASS)
     - +3.1
     - 0
     - +1.9
     - -
     - 0
     - 11,225
     - ``tile_repair.rst``
   * - top-48
     - top
     - 764a51e
     - on signoff-5's tile; ECO's detailed route left 1,292 violations, stopped
     - -
     - -
     - -
     - 0
     - 1,292
     - -
     - ``top_closure_7.rst``
   * - top-49
     - top
     - 79aa36a
     - on signoff-6's tile; stopped in the ECO when the tile was replaced
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_closure_7.rst``
   * - top-50
     - top
     - 8eee8e1
     - on signoff-7's tile; ``--only slack``
     - -4.8
     - -13.4
     - +7.8
     - 0
     - 0
     - -
     - ``top_closure_7.rst``
   * - top-51
     - top
     - 7afa53f
     - ports timed from sign-off's register; ``--only slack``
     - -0.5
     - -0.5
     - +6.5
     - 0
     - 0
     - -
     - ``top_closure_7.rst``
   * - top-52
     - top
     - 6248efd
     - trims to 2 ps of setup; ``--only slack``
     - +3.0
     - 0
     - +6.5
     - 0
     - 0
     - -
     - ``top_closure_7.rst``
   * - top-52
     - top
     - e6e8909
     - whole sign-off run with ``--record`` (PASS, 29 checks)
     - +3.0
     - 0
     - +6.5
     - 0
     - 0
     - 15,113
     - ``top_closure_7.rst``
   * - flat-3
     - both
     - e6e8909, top-52's slack run and signoff-7
     - flat timing, func and shift at SS and FF (PASS)
     - +3.4
     - 0
     - +2.8
     - -
     - -
     - -
     - ``top_closure_7.rst``
   * - mutants-3
     - top
     - 4f92f81
     - testbench, coverage and mutant check as in continuous integration, after the ``FLUSH_COUNT`` reads in ``reset_both`` (29 of 30, 20 of 20 in control logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
   * - mutants-3
     - tile
     - 4f92f81
     - the same check at the tile (27 of 30, 18 of 20 in control logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants.rst``
