Integration of the TSV data router
==================================

The router is handed to chip integration as one hard block, ``tdr_top``,
about 280 × 590 um (estimate), which contains eight instances of the hard
tile ``tdr_tile`` and the spine logic between them. It is fed only by the
bump array above it and uses M1 to M9. The ports and registers are given in
Interface of the TSV data router, and the design and its budgets in TSV data
router specification. These notes cover what the chip must provide and keep
for the router to work as specified.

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
the clock gates are not timed correctly with the kit's own Liberty (run
handoff-1, ``runs/handoff.rst``).

Placement and pins
------------------

The ports leave the block on the edges below. The block is designed
unrotated, and its power grid assumes the bump array at a fixed offset from
the die's corner (see Power landing).

=======================================================  ==============================  ============
ports                                                    die edge                        layers
=======================================================  ==============================  ============
PHY ports of tiles 0 to 3                                west, beside their tiles        M4, M6
TSV ports of tiles 4 to 7                                east, beside their tiles        M4, M6
TSV ports of tiles 0 and 1, PHY ports of tiles 4 and 5   south, along the spine          M3, M5, M7
TSV ports of tiles 2 and 3, PHY ports of tiles 6 and 7   north, along the spine          M3, M5, M7
``tbus_in``                                              south, under tiles 0 and 4      M5
``tbus_out``                                             north, over tiles 3 and 7       M5
AXI4-Lite, clocks, resets, scan and ``test_mode``        south, along the spine          M3, M5, M7
=======================================================  ==============================  ============

On the west and east edges, PHY ports run in PC order and TSV ports in
via-lane order, from the south. The test-bus pins of a column sit at the tiles' own x
positions, so the DRAM test engine's bus must land at the positions in the
top's LEF. The LEF gives the exact pin positions.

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
``rst_n`` and ``axi_aresetn`` are both asserted the gate is held open and
``clk_axi_out`` runs at the full ``clk`` rate, so the AXI master must be held
in reset for that time as well.

The insertion delay from ``clk`` to the tiles' registers and to
``clk_axi_out`` is measured on the routed top (see ``runs/``). The chip's
tree should treat the ``clk`` pin as a sink with that delay.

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
the position that the router's grid assumes. M8 and M9 over the router carry
its power grid and nothing else, so no chip signal may be routed there.

The power at the peak workload (406.9 mW, 40.1 mW per tile, on top-46's
layout) and the static drop for every tile and rail, the top's and the
tile's part and their sum at 1.25 times that power against the
specification's 3%, are in the run record ``runs/ir_handoff.rst``, with the
bump plan and a drop map. If the chip rotates the block or moves the bump
array relative to it, the top's drop analysis must be rerun, because every
tile sees the bumps at a different offset.

Reset and bring-up
------------------

At power-up the chip asserts both resets with ``clk`` running, ``test_mode``
and ``scan_en`` low, and holds them for the minimum lengths and overlap
given in Interface of the TSV data router, section Resets. We recommend
holding ``axi_aresetn`` for at least 16 ``clk`` cycles, because its minimum
is given in ``clk_axi`` cycles and ``clk_axi`` runs at the full rate while
both resets are asserted. The host PHY and the far side are reset by the same
``rst_n``. While in reset they must hold their valid and ready outputs low,
and they must start again at a word boundary.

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
