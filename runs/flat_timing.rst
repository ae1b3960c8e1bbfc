Flat timing on top-46
=====================

The project's flat timing check reads both levels as netlists, each tile's netlist and parasitics
under its instance, and times the top's constraints on them at SS and FF in both modes, hop paths
included. On top-46 it failed where the sign-off command, which times the tiles by their Liberty
views, found setup and hold met:

.. code-block:: text

   FAIL setup func  SS WNS    -29.7 ps  TNS    -1510.1 ps
   FAIL hold  func  FF WNS     -0.3 ps  TNS       -0.3 ps
   FAIL hold  shift FF WNS     -0.3 ps  TNS       -0.3 ps

The worst setup paths were the outputs of tiles 5 and 6 (``phy_wr_ready[49]`` from tile 6,
``phy_rd_data[2996]`` from tile 5) and tile 6's input ``phy_wr_dbi[395]``. Every hop between tiles
met setup and hold.

Cause
-----

The check differed from sign-off in two ways besides the tiles' netlists.

First, the register that the port budgets count from. The constraints name the register nearest
the mean clock arrival, and with the tiles as views only the top's own registers count, as the
constraints intend. In the flat netlist the tiles' registers counted too, and they are most of the
registers. At SS the budgets then counted from a register of tile 1, whose clock arrives at 858.3 ps
against 836.0 ps at the top's register
(``u_counter_totals.gen_tile[2].gen_counter[16].value[30]``) that sign-off counts from. The far
tiles' inputs lost those 22.3 ps.

Second, the timer. The check ran in the router's timer, which reads an output budget given against
a reference register at the register's early clock latency, with credit for the clock path that it
shares with the launching register. OpenSTA, which the sign-off command runs, takes the reference's
late latency and gives no credit. On ``phy_wr_ready[49]``, counted from the same register in both,
the paths agree within 4 ps and the required times do not:

.. list-table::
   :header-rows: 1

   * - timer, tiles as
     - data arrival (ps)
     - reference clock (ps)
     - reconvergence credit (ps)
     - required (ps)
     - slack (ps)
   * - router's timer, netlists
     - 1286.6
     - 729.5 (early)
     - 42.1
     - 1233.6
     - -52.9
   * - OpenSTA, views (sign-off's reading)
     - 1290.6
     - 836.0 (late)
     - 0
     - 1298.0
     - +7.4

Fix
---

The check now cuts each tile's clock input (``set_disable_timing`` on the loads of ``u_tileN/clk``)
while it reads the constraints, so that the reference register is chosen among the top's registers,
and opens it again before timing. It chose the register that sign-off counted from at both corners:
``...gen_tile[2].gen_counter[16].value[30]`` at SS, as the input paths in the check's report show,
and ``...gen_tile[0].gen_counter[2].value[15]`` at FF, which a scratch run of the same cut printed. It runs in OpenSTA 3.1.0, so that it differs from sign-off only in timing the tiles as
netlists, and it reads the libraries that sign-off timed with. In the kit's own sequential library
the divider's clock gate passes no edge in OpenSTA while ``test_mode`` holds its test enable high,
so in shift mode ``clk_axi`` lost its source latency and hold read -678.1 ps at SS on the AXI
registers' scan paths. Sign-off times with run-time copies of those libraries whose gates pass the
clock, and with them the check reads +10.3 ps there, as the router's timer did. With a tile clock
name that matches nothing (``FLAT_TILE_CLOCK=clock``) the check fails:

.. code-block:: text

   FAIL flat timing: no load of u_tile0/clock

The four readings of func at SS (setup) and FF (hold), on top-46's layout and the sign-off runs'
netlists and parasitics; the second and third rows were scratch runs (the reference register named
in a copy of the constraints, and the timer changed alone):

.. list-table::
   :header-rows: 1

   * - timer
     - reference register
     - setup WNS, SS (ps)
     - TNS, SS (ps)
     - hold WNS, FF (ps)
   * - router's timer
     - all registers (the check before)
     - -29.7
     - -1,510.1
     - -0.3
   * - router's timer
     - the top's (sign-off's)
     - -52.9
     - -3,031.9
     - +1.5
   * - OpenSTA
     - all registers
     - -21.2
     - -1,353.6
     - +1.5
   * - OpenSTA
     - the top's (the check now)
     - +1.1
     - 0
     - +1.5

Result
------

``make check-flat-timing`` at commit 68ef46f, on top-46's layout with the sign-off runs' netlists
and parasitics (the tile's from its run beside top-46), passed in every mode and corner:

.. code-block:: text

   ok   setup func  SS WNS      1.1 ps  TNS        0.0 ps
   ok   hold  func  SS WNS     10.3 ps  TNS        0.0 ps
   ok   hold  func  FF WNS      1.5 ps  TNS        0.0 ps
   ok   setup shift SS WNS    821.5 ps  TNS        0.0 ps
   ok   hold  shift SS WNS     10.3 ps  TNS        0.0 ps
   ok   hold  shift FF WNS      1.5 ps  TNS        0.0 ps

The worst setup path is tile 6's input ``phy_wr_dbi[395]`` at +1.1 ps, which sign-off, with the
tile as a view, read at +1.5 ps. Tile 5's ``phy_wr_data[2960]``, sign-off's worst at +0.1 ps, reads
+3.2 ps here. On these paths the views, written from the router's extraction, stand within 3.1 ps
of the netlists, and 0.4 ps optimistic at most. The
worst hold path at FF is inside the tiles (``g_wr[0].u_wr_port.count[1]`` to
``g_entry[1].word[80]``, +1.5 ps in each of the four tiles that the report lists). Every hop met:
the least setup slack was 93.0 ps (tile 1 to tile 2) and the least hold slack 62.5 ps (tile 4 to
tile 5, at FF). The four runs took 14, 10, 12 and 9 minutes. The func runs read the same with the
kit's libraries as with sign-off's.

Open
----

The two timers' readings of an output budget lie on either side of the mean clock arrival that the
specification counts port budgets from (at SS, the reference register's early and late latencies
are 729.5 and 836.0 ps). The top was closed on sign-off's reading, and under the router's timer the
far tiles' outputs miss by up to 52.9 ps. A run of the check takes 9 to 14 minutes in OpenSTA,
against about 2 in the router's timer.

Run flat-2: top-47 on the tile views from sign-off's extraction
---------------------------------------------------------------

The same check on top-47's layout (``runs/top_closure_6.rst``), with the netlist, parasitics and
run-time libraries of top-47's slack run (``make check-flat-timing TOP_RUN=build/so_b4e``, the
same layout and extraction as its whole sign-off run) and the tile's from its sign-off run
signoff-4. The func SS run was stopped once for memory and its result kept; the other three ran
after it.

.. code-block:: text

   ok   setup func  SS WNS      1.9 ps  TNS        0.0 ps
   ok   hold  func  SS WNS      2.2 ps  TNS        0.0 ps
   ok   hold  func  FF WNS      1.2 ps  TNS        0.0 ps
   ok   setup shift SS WNS    821.6 ps  TNS        0.0 ps
   ok   hold  shift SS WNS      2.7 ps  TNS        0.0 ps
   ok   hold  shift FF WNS      1.5 ps  TNS        0.0 ps

PASS in all four runs. Every hop met, the least setup slack 87.1 ps (tile 5 to tile 4, ring) and the least hold slack
68.5 ps (tile 2 to tile 3, at FF). The worst port paths, read with the tile as its views (sign-off,
``make report-worst-paths``) and as netlists (this check), before and after the views were written
from sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - layout
     - path
     - views (ps)
     - flat (ps)
     - views minus flat
   * - top-46
     - ``phy_wr_dbi[395]`` to tile 6
     - +1.5
     - +1.1
     - +0.4
   * - top-46
     - ``phy_wr_data[2960]`` to tile 5
     - +0.1
     - +3.2
     - -3.1
   * - top-47
     - ``phy_wr_data[2083]`` to tile 4
     - +0.9
     - +1.9
     - -1.0
   * - top-47
     - ``phy_wr_data[3168]`` to tile 6
     - +2.6
     - +3.3
     - -0.7
   * - top-47
     - ``phy_wr_data[3185]`` to tile 6
     - +3.0
     - +3.2
     - -0.2
   * - top-47
     - ``tbus_in[378]`` to tile 4
     - +3.8
     - +3.9
     - -0.1
   * - top-47, hold FF
     - ``tbus_in[424]`` to tile 4
     - +1.1
     - +1.2
     - -0.1

On top-47 the views read 0.1 to 1.0 ps less slack than the netlists on the five worst port paths,
so none is optimistic; on top-46 one of two was 0.4 ps optimistic.
