Integration of the TSV data router
==================================

The router is handed to chip integration as one hard block, ``tdr_top``,
341.958 × 788.610 um, which contains eight instances of the hard tile
``tdr_tile`` and the spine logic between them. It is fed only by the bump
array above it and uses M1 to M9. The ports and registers are given in
Interface of the TSV data router, and the design and its budgets in TSV data
router specification. These notes cover what the chip must provide and keep
for the router to work as specified. Each figure names the run that made it,
as listed in the run table in ``runs/``.

Views
-----

The hand-off views are listed below. Each level is built and signed off on
its own, the tile first.

=============  ==========================  ==========================================
view           levels                      notes
=============  ==========================  ==========================================
GDS            ``tdr_top``, ``tdr_tile``   the top's GDS contains the tiles
LEF            ``tdr_top``, ``tdr_tile``   abstracts with pins and obstructions, M1 to M9 for the top
Liberty        ``tdr_top``, ``tdr_tile``   slow, typical and fast corners
netlist        ``tdr_top``, ``tdr_tile``   routed, Verilog
SPEF           ``tdr_top``, ``tdr_tile``   one file per extraction corner
SDC            ``tdr_top``, ``tdr_tile``   one file each for ``func`` and ``shift``
=============  ==========================  ==========================================

The state of each level and the figures of its last run are in the run table
in ``runs/``. The tile's Liberty is what the top is timed with, so timing
inside a tile is read from the tile's own run and from the flat timing across
both levels.

Hand-off folder
---------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final layouts that ``make tile-eco`` and ``make top-final`` leave in
the build folder, and then reads them back. It rebuilds no layout, and it
stops where one is missing. ``LEVEL`` below is ``tdr_top`` or ``tdr_tile``.

======================  ==================================================================
file                    contents
======================  ==================================================================
``LEVEL.gds``           layout, the top's with the tiles' own layout merged in
``LEVEL.lef``           abstract, obstructions on M1 to M9 (top) or M1 to M6 (tile)
``LEVEL_CORNER.lib``    timing model in mode ``func`` at ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF)
``LEVEL.v``             routed netlist, without tap, decap and fill cells
``LEVEL_pg.v``          routed netlist with VDD and VSS, taps and decaps, for LVS
``LEVEL.spef``          parasitics, one file for all three corners
``LEVEL_MODE.sdc``      constraints of mode ``func`` or ``shift``
``README.txt``          notes on the views
======================  ==================================================================

The kit has one set of extraction rules, so one SPEF serves every corner. The
top's supply pins in its LEF are its M9 straps, and its timing models read the
tiles by their own. Each SDC is the project's, as sign-off reads it, written
out by ``write_sdc`` with the register that the port budgets count from named
in every port delay, so it loads in OpenSTA with these views and the kit's
Liberty alone.

``make check-handoff`` runs the read-back again, and ``make check-handoff
HANDOFF_CHECK_VIEWS=DIR`` runs it on another folder. It reads both LEFs and
every Liberty file in OpenROAD and holds each model's pins to its abstract's.
It then links each level's netlist, reads its SDC and SPEF, and times it in
``func`` at the slow corner and in ``shift`` at the fast corner. It fails on a
missing or empty file, a warning while linking or reading the SDC or SPEF, an
instance without a timing view and a loaded net without parasitics. Slack is
printed and not judged. Note that in OpenSTA the kit's clock gate passes no
edge while its test enable is held high, so in ``shift`` the registers behind
the divider's clock gate, whose test enable ``test_mode`` holds high, are not
timed correctly with the kit's own Liberty (run handoff-1,
``runs/handoff.rst``).

Placement and pins
------------------

The block is designed unrotated, and its power grid assumes the bump array at
a fixed offset from the die's corner (see Power landing). Coordinates are in
um from the south-west corner of each level's die, its origin in the DEF and
LEF. The figures in this section are read from the final DEF of run top-52
(top) and of run signoff-7 (tile) by ``make report-pins``.

==============  ===================  ==============================================
level           die (um)             core (rows)
==============  ===================  ==============================================
``tdr_top``     341.958 × 788.610    (0, 0) to (341.928, 788.400), 269,576 um2
``tdr_tile``    111.942 × 179.010    (1.080, 1.080) to (110.862, 177.930), 19,415 um2
==============  ===================  ==============================================

The tiles are placed in R0 with their origins at x = 9.024 (tiles 0 to 3)
and x = 220.992 (tiles 4 to 7), and at y = 19.968, 209.856, 399.744 and
589.632 from south to north. That leaves 10.878 um between the tiles of a
column and a spine of 100.026 um between the columns.

The ports leave the block on the edges below. The span runs along the edge
(y on the west and east edges, x on the south and north edges), and the pitch
is the closest spacing of two pins on one layer. On the west edge most pins
are 0.240 um (M4) or 0.256 um (M6) apart.

======================================  =====  ==========  =====  =========================  ==================================
ports                                   edge   layers      pins   span                       pitch
======================================  =====  ==========  =====  =========================  ==================================
PHY, tiles 0 to 3                       west   M4, M6      5,312  21.084 to 766.480          0.048 (M4), 0.064 (M6)
TSV, tiles 4 to 7                       east   M4, M6      2,912  21.084 to 766.224          0.048 (M4), 0.064 (M6)
TSV, tiles 0 and 1                      south  M3, M5, M7  1,456  121.977 to 156.924         0.036 (M3), 0.048 (M5), 0.064 (M7)
PHY, tiles 4 and 5                      south  M3, M5, M7  2,656  156.816 to 219.933         as above
TSV, tiles 2 and 3                      north  M3, M5, M7  1,456  121.977 to 156.717         as above
PHY, tiles 6 and 7                      north  M3, M5, M7  2,656  155.792 to 219.933         as above
``tbus_in``                             south  M5          576    33.516 to 308.652          0.192
``tbus_out``                            north  M5          576    33.516 to 308.652          0.192
AXI4-Lite                               south  M3          114    152.757 to 158.625         0.036
``axi_aresetn``, ``rst_n``              south  M3          2      153.549, 158.769
``clk``, ``clk_axi_out``, ``scan_clk``  south  M3          3      158.697, 158.733, 158.841
``scan_en``, ``scan_in``, ``scan_out``  south  M3          73     158.877 to 162.369         0.036
``test_mode``                           south  M3          1      162.441
======================================  =====  ==========  =====  =========================  ==================================

On the west and east edges, PHY ports run in PC order and TSV ports in
via-lane order, from the south, beside their tiles. The hand-off LEF gives
each pin's shape and position.

The DRAM test engine's bus must land on the test-bus pins, which sit at the
tiles' own x positions. Bit ``k`` of ``tbus_out`` leaves on the north edge
at exactly the x where bit ``k`` of ``tbus_in`` enters on the south edge.
Both are on M5, with their centres 0.042 um inside the die. Within each run
below the bits step east by 0.192 um, so bit 20, for example, is at
36.924 + 5 × 0.192 = 37.884. In the tile's own coordinates the same bit is
at x − 9.024 (west column) or x − 220.992 (east column), from 24.492 to
87.660.

===========  ===================  ===========  ===================
west column  x                    east column  x
===========  ===================  ===========  ===================
0 to 14      33.516 to 36.204     288 to 302   245.484 to 248.172
15 to 33     36.924 to 40.380     303 to 321   248.892 to 252.348
34 to 53     41.100 to 44.748     322 to 341   253.068 to 256.716
54 to 73     45.468 to 49.116     342 to 361   257.436 to 261.084
74 to 93     49.836 to 53.484     362 to 381   261.804 to 265.452
94 to 112    54.204 to 57.660     382 to 400   266.172 to 269.628
113 to 132   58.380 to 62.028     401 to 420   270.348 to 273.996
133 to 143   62.748 to 64.668     421 to 431   274.716 to 276.636
144 to 148   65.532 to 66.300     432 to 436   277.500 to 278.268
149 to 168   67.020 to 70.668     437 to 456   278.988 to 282.636
169 to 188   71.388 to 75.036     457 to 476   283.356 to 287.004
189 to 208   75.756 to 79.404     477 to 496   287.724 to 291.372
209 to 227   80.124 to 83.580     497 to 515   292.092 to 295.548
228 to 247   84.300 to 87.948     516 to 535   296.268 to 299.916
248 to 267   88.668 to 92.316     536 to 555   300.636 to 304.284
268 to 287   93.036 to 96.684     556 to 575   305.004 to 308.652
===========  ===================  ===========  ===================

Clocks and modes
----------------

======  =============  ===========  =====================================================
mode    ``test_mode``  ``scan_en``  clocks
======  =============  ===========  =====================================================
func    0              0            ``clk`` at 1.125 GHz, ``clk_axi_out`` at 562.5 MHz
shift   1              1            ``scan_clk`` at 100 MHz through every scanned register
======  =============  ===========  =====================================================

``test_mode`` may change only while ``clk`` and ``scan_clk`` are both
stopped. While it is high, neither ``rst_n`` nor ``axi_aresetn`` acts, so the
test program sets the router's state through the scan chains (Interface of
the TSV data router, section Resets).

``clk_axi_out`` is made inside the router from ``clk`` by a clock gate and
must clock the AXI4-Lite master. A master that divides ``clk`` on its own can
end up a core cycle off. The clock is high for half a ``clk`` cycle in every
two, a 25% duty cycle, so the master must use only its rising edge. While
``rst_n`` and ``axi_aresetn`` are both asserted, and until 2 or 3 ``clk``
cycles after the first of them rises, the gate is held open and
``clk_axi_out`` runs at the full ``clk`` rate, so the AXI master must be held
in reset for that time as well. As the master shares ``axi_aresetn``,
``rst_n`` must rise at least 4 ``clk`` cycles before ``axi_aresetn`` when both
resets are asserted.

The chip's tree should treat the ``clk`` pin as a sink with the insertion
delay below, and the AXI4-Lite master's clock arrives at ``clk_axi_out``
with the delay in the last column. Each figure is the earliest to the latest
arrival of the rising edge, in ps from the ``clk`` pin, over that group of
sinks, without the 5% OCV that sign-off adds. The arrival at a tile's
registers is the top's arrival at the tile's ``clk`` pin plus the tile's own
tree, which its Liberty gives (``min_clock_tree_path`` and
``max_clock_tree_path``) at the slew that reaches the pin. The spine's
registers are all 9,239 of its own, those behind the divider's gate
included. Measured by ``make report-insertion-delay`` on top-52's layout
and parasitics, with the tile views of signoff-7.

======  =================  ================  =================  ===============
corner  tiles' clock pins  tiles' registers  spine's registers  ``clk_axi_out``
======  =================  ================  =================  ===============
SS      544.4 to 590.6     800.0 to 891.3    696.2 to 930.8     826.4 to 850.3
TT      415.4 to 448.8     607.4 to 677.9    534.2 to 704.9     622.1 to 639.0
FF      341.4 to 368.2     495.2 to 555.9    441.1 to 574.7     505.6 to 518.3
======  =================  ================  =================  ===============

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Scan chains
-----------

Every register of the router is scanned except the six stages of its three
reset synchronizers. In mode ``shift`` the chains load from ``scan_in`` and
unload on ``scan_out`` on each rising edge of ``scan_clk`` while ``scan_en``
is high. At the top, chains 0 to 15 run through tiles 0 to 3, chains 16 to 31
through tiles 4 to 7, and chains 32 to 35 hold the spine's own registers (TSV
data router specification, section Scan). In mode ``shift`` ``scan_en`` is
timed as data with the same 2 ns budget as ``scan_in``, so the test program
may change it between the last shift and the capture edge in any cycle of
``scan_clk``.

============  ======  ==========  =============  ==============
level         chains  flip-flops  longest chain  shortest chain
============  ======  ==========  =============  ==============
``tdr_tile``  16      15,863      992            991
``tdr_top``   36      136,137     3,968          2,308
============  ======  ==========  =============  ==============

The top's chains 0 to 31 hold 3,964 to 3,968 flip-flops each, and chains 32
to 35 hold 2,308 or 2,309. One load of the longest chain takes 3,968 cycles,
39.7 us at 100 MHz. The scan flip-flops pass on their inverted output, so a
chain of odd length returns its data inverted, which at the top is chain 35
alone. Measured by ``make check-scan-shift``, which shifts a random pattern
through every chain of the routed netlists of top-52 and signoff-7 and finds
it at the far end (PASS at both levels).

Port timing
-----------

The port budgets are the specification's limits, given in TSV data router
specification, section Targets. Each budget is the delay that the chip may
spend outside the router, counted from the clock edge at the router's pins.
AXI4-Lite budgets count from ``clk_axi_out``. The minimum port delay is 0,
so no input may change before the clock edge that captures it reaches the
router. The router's SDC assumes that each input is driven by
``BUFx2_ASAP7_75t_R`` and that each output drives 3 fF. A stronger load or a
weaker driver on the chip's side needs the router's timing rerun with the
chip's values.

Power landing
-------------

The router has no power ring and no supply pad of its own. VDD and VSS come
only from the chip's bumps above it, which must form a 50 um checkerboard
with VDD and VSS alternating, and each bump must land on a 16 um pad on M9 at
the position that the router's grid assumes. The grid takes 7 columns and 16
rows of pads, centred on the die, with the south-west pad (VDD) centred at
(20.979, 19.305). M8 and M9 over the router carry its power grid and nothing
else, so no chip signal may be routed there.

The power at the peak workload is taken over the 1,000 cycles in which the
workload run measures its throughput, at TT.

============  ==========  =========  ===================================
level         power (mW)  layout     run
============  ==========  =========  ===================================
``tdr_tile``  39.66       signoff-7  signoff-7, the tile's sign-off run
``tdr_top``   409.26      top-52     top-52, the top's sign-off run
============  ==========  =========  ===================================

The top's figure counts its eight tiles at the tile's own figure. On top-46's
layout the router drew 406.9 mW (run ir-2). On top-52 the combined drop of
both levels is 2.34% at 1.25 times the workload's power (VDD at tile 7, ``make
check-ir-combined``). The static drop for every tile
and rail on that layout, the top's and the tile's part and their sum at 1.25
times that power against the specification's 3%, is in the run record
``runs/ir_handoff.rst``, with the bump plan and a drop map. If the chip
rotates the block or moves the bump array relative to it, the top's drop
analysis must be rerun, because every tile sees the bumps at a different
offset.

Reset and bring-up
------------------

At power-up the chip asserts both resets with ``clk`` running, ``test_mode``
and ``scan_en`` low, holds them for the minimum lengths and overlap given in
Interface of the TSV data router, section Resets, and releases ``rst_n`` at
least 4 ``clk`` cycles before ``axi_aresetn``. We recommend
holding ``axi_aresetn`` for at least 16 ``clk`` cycles, because its minimum
is given in ``clk_axi`` cycles and ``clk_axi`` runs at the full rate while
both resets are asserted. The host PHY and the far side are reset by the same
``rst_n``. While in reset they must hold their valid and ready outputs low,
and they must start again at a word boundary.

Each reset pin acts a few cycles after it changes, both when it is asserted
and when it is released unless the table says otherwise. The counts are
rising edges of the reset's own clock from the first edge that samples the
new level at the pin. ``rst_n`` passes a two-stage synchronizer, three
registers in the spine and the tile's own reset register, and reaches the
ring master and counter collection one cycle later. ``axi_aresetn`` passes a
two-stage synchronizer and a two-stage stretch, which also holds the AXI
slave for two ``clk_axi`` cycles after the joint reset ends. The two resets
asserted together must overlap by at least 4 ``clk`` cycles.

===============  ===========  ===========================================================  ==============
reset            clock        cycles from the pin                                          minimum length
===============  ===========  ===========================================================  ==============
``rst_n``        ``clk``      6 to the tiles, 7 to the ring master and counter collection  16 cycles
``axi_aresetn``  ``clk_axi``  3 until the AXI slave is in reset, 4 until it leaves it      8 cycles
===============  ===========  ===========================================================  ==============

After both resets end, the tiles leave reset together and the ring one cycle
later. Every tile starts enabled, with the default steering, clear masks and
DBI off, so traffic can start at once. Software then checks the router with
these steps:

1. Read ``ID`` at 0x0000 and expect 0x7D700001.
2. Poll ``TOP_STATUS`` until bit 0 (core side out of reset) is set. Until
   then each access answers ``SLVERR``.
3. Write the steering tables, DBI enables and fault masks where they differ
   from the defaults, following the repair steps below.

A lane repair follows the drain rules. As an example, take TSV 3 of array 1
of tile 2 as faulty in the down direction. The tile's registers start at
0x8000 + 0x1000 × 2 = 0xA000, and the mask word for direction 0, array 1,
word 0 is register 0x013, at 0xA000 + 4 × 0x013 = 0xA04C.

1. Write 0 to ``CTRL`` at 0xA000 to clear ``enable``.
2. Poll ``STATUS`` at 0xA004 until ``drained`` (bit 0) is 1.
3. Write 0x00000008 to 0xA04C.
4. Poll ``STATUS`` until ``busy`` (bit 1) is 0, then check that
   ``refused_dn`` of array 1 (bit 5) is 0.
5. Write 1 to ``CTRL`` to enable the tile again, and read ``ERROR`` at
   0xA008 to check that no write was refused.

If ``drained`` never comes because the far side has stopped, write 0x2 to
``CTRL`` (flush, with ``enable`` kept at 0). The tile then drops what it
holds, counts it and starts its ``seq`` counts again at 0. No port tells the
far side that a flush has happened, so the chip must restart the far side's
words and ``seq`` counts by its own means before the tile is enabled again.
A read word that the host had partly received is completed with zero beats,
which look like data at the PHY port, so software must treat the reads in
flight at a flush as lost.

The counter sweep runs from reset. Long bursts of back-to-back AXI accesses
to tile registers hold it back, and a counter that is not swept for about
58 us can saturate.

What the host, the far side and the test engine must keep
---------------------------------------------------------

The host PHY must:

- send each PC's words as four beats, framed by count from reset, with the
  bank group on beat 0
- keep valid and the payload stable until a beat is taken
- take read beats whenever they are offered, to reach the full read rate
- keep at most 16 words of one PC between the far side and the host, which
  its read credits must enforce because the tile does not check it

If the host counts its credits from the read command, 16 words per PC cover
a round trip of 128 cycles (114 ns) at the peak workload's rate of one word
per PC every 8 cycles. A longer round trip would limit the read rate.

The far side must keep the three rules of Interface of the TSV data router,
section Read direction, restart its words and ``seq`` counts at 0 after a
flush, and restore a PC's write order from ``tsv_dn_seq`` wherever it needs
order across arrays. Two writes to one address always use one array, so they
arrive in order without it. Fault masks are indexed by the TSV's position at
the port (``tsv_dn_lane[80a+j]`` is TSV ``j`` of array ``a``), and the far
side's own repair must use the same numbering.

The DRAM test engine drives ``tbus_in`` of each column and reads
``tbus_out``. Each tile adds one register on ``clk``, so the bus takes four
cycles from the south edge to the north edge of a column. The test bus is not
reset.

What the top keeps for the tiles
--------------------------------

The tile is one hard block used eight times, and its own sign-off holds only
while the top keeps the following:

- all tiles in R0 with the same abstract, and channels of at most 12 um
- no top signal over a tile below M7, with M8 and M9 for power only
- an M7 landing on each M6 power strap of the tiles
- the clock tree balanced to the tiles' clock pins using the tiles' own
  insertion delay
- a reset pipeline of the same depth to each tile, with the ring master
  and the counter collection one cycle behind it
- the top's share of the port budgets (250 ps in front of PHY and TSV pins,
  155 ps in front of the test-bus pins), so that the tile's pin budgets hold
- the test-bus, ring and scan hops between tiles timed flat, with each
  tile's parasitics
