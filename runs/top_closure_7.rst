Top on the repaired tile (runs top-48 to top-52)
================================================

The top was laid out again from synthesis on each tile of ``runs/tile_repair.rst``, with ``scan_en``
now timed in mode ``shift`` at both levels. Its RTL did not change.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - tile
     - change
     - sign-off setup SS
     - hold
   * - top-48
     - 764a51e
     - signoff-5
     - as top-47
     - stopped in the ECO
     - -
   * - top-49
     - 79aa36a
     - signoff-6
     - as top-47
     - stopped in the ECO, tile replaced
     - -
   * - top-50
     - 8eee8e1
     - signoff-7
     - as top-47
     - -4.8 ps, 10 of 29,857 endpoints
     - +7.8 ps
   * - top-51
     - 7afa53f
     - signoff-7
     - ports timed from sign-off's register
     - -0.5 ps, 1 endpoint
     - +6.5 ps
   * - top-52
     - 6248efd
     - signoff-7
     - trims to 2 ps of setup
     - +3.0 ps
     - +6.5 ps

The slack figures are from ``signoff run --only slack`` on each layout.

top-48. The ECO's detailed route after 26 added cells and 58 nets routed again did not converge:
its violations rose from 1,097 to 7,596 over the rounds of each pass and it stopped with 1,292
(650 shorts on M7 and 217 cut-spacing faults on V6, between spine wires at x 205 to 217 um that the
ECO had not touched). The cause was not found, because the tile was replaced before it mattered; the
ECO of top-49 and top-50 to 52 routed with none left.

top-50. Sign-off read ``fail setup/func/SS: -0.004788 ns, phy_wr_data[3173] to
u_tile6/phy_wr_data[101]; 10 of 29857 endpoints miss, by 0.01343 ns in all``. The top's port
budgets count from the register that ``at_mean_arrival`` takes as the mean clock arrival, and the router's
timer takes another one than sign-off's OpenROAD does, as at the tile. The routed stages (ECO, trims,
reroute, final) now read sign-off's register at SS from the routed top (``flow/common/
port_reference.tcl``, ``TOP_PORT_REFERENCE``; ``u_counter_totals.gen_tile[2].gen_counter[5]``
``value[11]`` on top-51 and top-52), and one endpoint was left in top-51 at -0.5 ps.

top-51. That endpoint's tile stood where its inputs and outputs balance, at +0.4 and +0.7 ps by the
trim's reading, so the trim left it and a later clock had nothing to give. The trim now works each
tile to 2 ps of setup (``TOP_TRIM_SETUP_MARGIN_PS``), and respaces the repeaters of chains on paths
under that margin as well as of those that miss. The chain of the missing input ran stretches of
48.8, 117.1, 125.9 and 101.6 um; it and one more chain were respaced, to 98.4 and 80.2 um a stretch.

top-52
------

.. code-block:: text

   trim: 0 buffers changed; levels spread over 42.0 ps (spine 866.2, u_tile0 907.5, u_tile1 889.5,
         u_tile2 878.9, u_tile3 882.3, u_tile4 904.2, u_tile5 908.1, u_tile6 903.8, u_tile7 873.0)
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.889 setup_slack_ns=0.003023 hold_slack_ns=0.006516
   scan_en in mode shift, corner slow: setup 6971.3 ps, hold 270.6 ps
   scan_en in mode shift, corner fast: setup 7465.4 ps, hold 109.1 ps

Project checks on the slack run's files (``make check-slvt check-clock-levels
TOP_RUN=build/so_slack3``):

.. code-block:: text

   tdr_tile     build/tile/eco/tdr_tile.def          7941    70252  11.30% ok
   tdr_top      build/top/final/tdr_top.def         13425    94640  14.19% ok
   router       tdr_top, blocks expanded            76953   656656  11.72% ok
   PASS SLVT share, limit 28%
   SS: FAIL spread of mean arrivals 44.2 ps (u_tile5/clk latest, spine earliest), limit 44 ps
   FF: ok spread of mean arrivals 30.1 ps (u_tile0/clk latest, spine earliest), limit 44 ps

The clock-level check stays 2.2 ps above the trims' own reading, as on top-47 (44.4 against 41.9 ps),
and stays listed in ``signoff/pending``.

The final stage's own report, on the router's extraction, reads setup -45.6 ps at SS on 151 tile
outputs to the top's PHY ports (``phy_rd_data[2867]`` worst), which sign-off's extraction reads as
met. The stages before it time on OpenROAD's extraction, as sign-off does; the gap in the final
report was not looked into.

Whole sign-off run (``signoff run signoff/tdr_top.toml -j 4 --record`` at commit e6e8909, 2 hours
32 minutes, drc ending last):

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS tdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=409.26 setup_slack_ns=0.003023 hold_slack_ns=0.006516 timed_endpoints=86843
            exceptions=9 excepted_endpoints=268 wire_length_um=2.4775e+06

A first whole run of top-52 was stopped after its crossings check read ``fail unlisted/shift: 3
crossings with no [[crossing]] entry: axi_aresetn (asynchronous) to
u_reset_pipeline.u_axi_sync.first_stage (scan_clk), rst_n (asynchronous) to
u_reset_pipeline.u_core_sync.first_stage (scan_clk)``. With ``scan_en`` timed in mode ``shift`` the
check now finds the reset pins' paths into their synchronizers there too, and the top's sign-off
configuration lists them for that mode as it did for ``func``.

The top alone read a static drop of 1.48% (VDD) and 1.70% (VSS) at the workload, with each tile drawn
at signoff-7's 39.66 mW. ``make check-ir-combined`` on the two whole runs: ``PASS combined static
drop: worst 2.34% of 0.7 V (VDD at u_tile7) at 1.25 times the workload's power, limit 3%``.

Flat timing (run flat-3, ``make check-flat-timing TOP_RUN=build/so_slack3``, on top-52's slack-run
files and signoff-7's tile): PASS in all four runs, func SS setup +3.4 ps and hold +7.6 ps, func FF
hold +2.8 ps, shift SS setup +820.4 ps and hold +7.6 ps, shift FF hold +2.8 ps. The least slack of a
hop between tiles is 6.9 ps of setup (tile 5 to tile 6) and 62.2 ps of hold (tile 2 to tile 3).
Scan shift (``make check-scan-shift``) passed on both levels' routed netlists, and the four-state
reset check (``make xcheck``) passed.

.. image:: pictures/top_52.png
   :width: 200
   :alt: routed top-52, the spine's blocks and port buffers coloured

``pictures/top_52.png`` was drawn by ``flow/top/picture.tcl`` from the final DEF and scaled down.

The stages before the ECO of top-51 were not run again for it: its SDC change reads the same without
the variable, and the outputs of top-50's floorplan to route were kept. top-52 was built again from
the floorplan (a change in the top's settings file), and the routed top gave the same reference
register and the same trim readings before the new margin acted.
