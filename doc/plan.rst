TSV data router specification
=============================

The router sits on the logic base die of a stacked DRAM and carries data
beats between the host PHY and the through-silicon vias (TSVs) for 64
pseudo-channels (PCs). It is built from eight copies of one hardened tile,
``tdr_tile``, and a top level, ``tdr_top``. Tile ``k`` serves PCs ``8k`` to
``8k+7`` and via arrays ``4k`` to ``4k+3``. The top places the tiles in two
columns with a spine between them, and the spine contains an AXI4-Lite
slave, the master of a configuration ring through the tiles, the collection
of the tiles' error counters, the clock divider and the reset
synchronizers. The kit is ASAP7 and there are no memory macros.

What is seen at the ports and registers, with the rules a testbench needs,
is given in Interface of the TSV data router. This page covers how the
design meets those rules and the specification's targets, and derives the
sizes and margins that the floorplan and the constraints use. Figures marked
as estimates are replaced by measured ones as the runs in ``runs/`` produce
them.

Names
-----

==================================  ============
item                                name
==================================  ============
levels and sign-off configurations  ``tdr_tile``, ``tdr_top``
tile instances in ``tdr_top``       ``u_tile0`` to ``u_tile7``, written out one by one
core clock                          ``clk``, from port ``clk``
AXI4-Lite clock                     ``clk_axi``, generated at the divider's clock gate and forwarded on ``clk_axi_out``
scan shift clock                    ``scan_clk`` (at the tile, a clock of that name on port ``clk`` in shift mode)
modes                               ``func``, ``shift``
resets                              ``rst_n`` (core), ``axi_aresetn`` (AXI), both active low
sizing parameter                    ``REMAP_REACH``, planned 8, allowed 4 to 8, set to 4
==================================  ============

Tiles 0 to 3 form the west column from south to north and tiles 4 to 7 the
east column.

Targets
-------

The router must meet these limits. The budgets inside the hierarchy are
derived from them in Timing budgets and Power below.

=============================================  ============
item                                           limit
=============================================  ============
core clock                                     1.125 GHz (889 ps), closed at SS (0.63 V, 100 C) with 5% OCV, hold also at FF
AXI4-Lite clock                                562.5 MHz (1.778 ns), divided from ``clk`` at the top
scan shift clock                               100 MHz
clock uncertainty                              27 ps setup, 8 ps hold, in both modes
input and output delay at the router boundary  400 ps PHY side, 355 ps TSV side, 445 ps test bus, 890 ps AXI4-Lite, minimum 0
throughput                                     288 GB/s each way for the stack (``write_gbps``, ``read_gbps``)
latency without contention                     at most 5 cycles each way, PHY port to TSV port
SLVT cells                                     at most 28% of instances
static IR drop                                 at most 3% per rail at 1.25 times peak-workload power, worst case over the eight tiles
channels between tiles                         at most 12 um wide
layers                                         tile signals M1 to M6, top signals up to M7, M8 and M9 for power only
size (estimate, not a limit)                   about 26,000 instances per tile and 12,000 at the top
=============================================  ============

Data path
---------

A PC's 256-bit prefetch word moves as four 64-bit beats. On the PHY side a
beat carries 8 DBI bits and 8 ECC bits besides its data. On the TSV side it
is 72 logical lanes (64 data, 8 ECC) placed on the 80 TSVs of one via array.
The bank group of beat 0 selects the array through the steering table, and
the array stays granted to that word until its beat 3 has left, so the beats
of two words never interleave on an array.

Write (down) direction, five register stages:

=====  ====================  ============
stage  place                 work
=====  ====================  ============
W1     west, per PC          PHY port register with a skid entry, so ``phy_wr_ready`` comes from a register
W2     west, per PC          per-byte DBI decode, steering lookup, word count for ``tsv_dn_seq``, request to the array arbiters
W3     centre, per array     round-robin word arbitration among the eight PCs and the 72-bit 8:1 crossbar
W4     east, per array       lane remap, TSV ``j`` taking lane ``j - shift(j)``, unused TSVs driven low
W5     east edge, per array  TSV port register with a skid entry
=====  ====================  ============

Read (up) direction, five register stages:

=====  ====================  ============
stage  place                 work
=====  ====================  ============
R1     east edge, per array  TSV port register with a skid entry, framing by beat count
R2     east, per array       inverse remap, lane ``i`` taking TSV ``i + shift(i)``, and the spare-TSV monitors
R3     centre, per PC        return crossbar by ``tsv_up_pc``, grant to the array whose head word carries the PC's next ``seq``
R4     west, per PC          per-byte DBI encode
R5     west edge, per PC     PHY port register with a skid entry
=====  ====================  ============

A beat taken at the PHY write port in cycle ``t`` is in W1 in cycle
``t+1`` and in W5, on the TSV port, in cycle ``t+5``. The read direction
runs the same way from R1 to R5. Ready is registered at each stage
boundary, by a skid entry at the four port stages and by credits inside, so
no combinational ready path spans more than one stage. Stages may be merged
where timing allows, but a sixth stage would break the latency limit. The
steering crossbar spans the tile from west to east and gets two stages in
each direction (W2 to W3 and W3 to W4, R2 to R3 and R3 to R4).

The throughput target needs full rate on all four arrays, so an array must pass
from beat 3 of one word to beat 0 of the next with no idle cycle. W3
therefore picks the next word while the current one is still leaving.

Ordering follows from the grants. Within one array a PC's words leave in
order. Across arrays the order is free and each down word carries
``tsv_dn_seq`` so that the far side can restore it. Two writes to one
address share a bank group, hence a steering entry and an array, and the
steering table changes only while the tile is drained, so such writes stay in
order. On the way up, R3 takes for each PC only the word with the next
expected ``seq``, so read data reaches the host in the order the far side
sent it even when one array is held back. The rules the far side must
keep for this are in Interface of the TSV data router, section Read
direction.

Lane repair
~~~~~~~~~~~

Each array and direction has an 80-bit fault mask. When a mask word is
written, the tile works out the shift of each output from the mask, one TSV
per cycle, and keeps the result in registers, so the data path never waits
on a prefix count. The down direction keeps a shift for each of the 80 TSVs
and the up direction one for each of the 72 lanes. At ``REMAP_REACH = 8`` a
shift is 0 to 8 and takes 4 bits, which gives 4 × (80 + 72) × 4 = 2,432
shift bits per tile. Each remap output is then a 9:1 multiplexer. The TSVs
that carry no lane on the way up feed the eight spare monitors of the array.
The ECC lanes are moved like data lanes and never changed.

Configuration, drain and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the tile is enabled with every PC's bank groups steered to array
``p/2``, clear masks and DBI off, so traffic can start at once. That default
is also the steering of the peak workload.

Masks, steering and DBI enables can be changed only while the tile is
drained, so no word ever sees two configurations. Clearing ``enable`` stops
each PHY write port and each TSV up port at its next word boundary. An up
port that has a word waiting in the cycle the write takes effect takes that
word as well, because its predecessor may already be inside the tile and the
host's port would otherwise wait for it forever. When the far side has
stopped and the tile cannot drain, a flush drops the beats still held and
restarts the beat and ``seq`` counts. Enable is refused while any steering
entry names a refused array, which keeps a bad map from locking the tile.
The exact rules are in Interface of the TSV data router, section Enable,
drain and flush.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

One beat per array per cycle in each direction is 4 beats per tile and 32
for the stack, and 32 × 8 B × 1.125 GHz = 288 GB/s each way. This is the
whole target, with no headroom, so the arrays must never idle during the
measured window.

Because a PC's words leave in order, a word waiting for a busy array holds
back that PC's later words as well. With uniformly random bank groups all
eight head words miss a given array with probability (3/4)^8, about 10%, and
the arrays are busy about 82% of the time (about 235 GB/s, an estimate that
the ``random`` run measures). The peak workload therefore steers PCs ``2a``
and ``2a+1`` of each tile to array ``a``, and the far side returns words on
array ``a`` to those two PCs in turn. Each PHY port then runs at half rate,
and the host must take read beats whenever they are offered. Random-traffic
throughput is reported but is not a target.

The top adds no register on PHY or TSV paths, so the tile's five stages are
the router's latency.

Top
---

The spine contains:

- the AXI4-Lite slave on ``clk_axi``, which turns each tile register access
  into a ring flit
- the ring master on ``clk``, with the ring running from the spine through
  tiles 0, 1, 2, 3, 7, 6, 5, 4 and back, one register at each tile's input
  and output
- the counter collection, which sweeps every tile's clear-on-read counters
  over the ring while it is idle and adds them into 32-bit saturating totals
- the clock divider, the scan clock multiplexer and the reset synchronizers,
  each behind a wrapper

A flit takes two cycles through each tile, so a ring access takes about 18
cycles including the ring master's own registers (estimate). The top keeps
one flit on the ring at a time. A sweep reads 33 counters in each tile, which
is 264 accesses or about 4,750 cycles (4.2 us). A stuck spare TSV fills its
16-bit counter in 65,535 cycles (58 us), so the sweep empties each counter
more than ten times before it could saturate. Note that AXI accesses go ahead
of the sweep, and a host that keeps the ring busy for tens of microseconds can
still let a counter saturate.

The totals are the largest part of the top. There are 8 × 32 × 32 = 8,192
bits of spare totals and 256 bits of flush totals, so the top holds about
9,000 registers, and with its read multiplexer it is likely to exceed the
12,000-instance estimate. The first synthesis gives the count (see ``runs/``).

Clocks
------

============  ========  ===============================================  ============
clock         period    source                                           reaches
============  ========  ===============================================  ============
``clk``       0.889 ns  port ``clk``                                     every tile and the spine, in ``func``
``clk_axi``   1.778 ns  clock gate on ``clk``                            AXI slave and ``clk_axi_out``, in ``func``
``scan_clk``  10 ns     port ``scan_clk``, through the scan multiplexer  every scanned register, in ``shift``
============  ========  ===============================================  ============

``clk_axi`` is ``clk`` through an ICG cell that opens on every second cycle.
Both clocks leave one root and are synchronous, so there is no synchronizer
between the AXI side and the core side. A clock gate is used instead of a
toggle flip-flop because its output edge coincides with a ``clk`` edge in
zero-delay simulation too, so the RTL and the silicon sample core values on
the same edge. The SDC describes it as a generated clock with ``-edges {1 2
5}`` on the gate output. Its high phase is half a ``clk`` cycle, so
``clk_axi`` has a 25% duty cycle and only its rising edge is used. It leaves
the top on ``clk_axi_out``, which clocks the AXI4-Lite master, and the AXI
port budgets count from that pin.

Core signals that the AXI side reads change only on ``clk`` edges where
``clk_axi`` does not rise, and the ring master holds a returning flit until
the AXI side takes it. Paths between the two clocks are timed as single
``clk`` cycles in both directions with no exception. This is pessimistic for
core-to-AXI paths but costs little, and it avoids a multicycle path that
would need its own proof. The clock tree must balance the sinks behind the
gate with those of ``clk``, because these paths are timed edge to edge.

``test_mode`` selects ``scan_clk``, bypasses the divider and holds the reset
synchronizers inactive. A tile sees only ``clk``. Its clock gates are ICG
cells behind a wrapper, opened by ``scan_en`` during shift.

The top's tree starts at the ``clk`` pin on the south edge of the spine and
is balanced to the tiles' clock pins, in the middle of each tile's south
edge, using the tiles' own insertion delay. Skew between tiles comes straight
out of the test-bus and ring hop margins below. Insertion delay and skew
across levels are measured after the top's clock tree (see ``runs/``).

Resets
------

``rst_n`` is asynchronous at the top. It is synchronized on ``clk`` in a
two-flop synchronizer and then sent to the tiles through a registered
pipeline of four stages. Three of them are in the spine, the third one per
tile so that it can sit at the tile's reset pin, and the fourth is the tile's
own reset register. Every branch has the same depth, so all tiles leave reset
in the same cycle. The ring master and the counter collection leave reset one
cycle after the tiles, because a flit sent earlier would be cleared in tile 0
and the AXI access waiting for it would never complete.

``axi_aresetn`` is synchronized on ``clk_axi`` and resets only the AXI slave.
It is also synchronized a second time on ``clk``, and while both synchronized
resets are asserted (the joint reset) the divider holds its gate open and
sets its phase. ``clk_axi`` therefore keeps running through either reset
alone. The AXI slave's reset is stretched by two ``clk_axi`` cycles past the
joint reset, so the slave starts only after the division has restarted.

No register has an asynchronous reset. ASAP7 scan flip-flops have none, so
every register has a synchronous reset and the synchronizers sample the reset
pins as data. Note that ``clk`` must therefore run while a reset is applied.
The synchronizer stages are the only registers outside the scan chains. The
valid and ready outputs of each tile are gated low by the tile's reset
register from the first reset cycle, so no port completes a transfer while
the logic behind it is in reset. The behaviour of each reset alone and of
both together is specified in Interface of the TSV data router, section
Resets.

The minimum lengths given there must cover the longest path from the reset
pin to the last register that the reset clears:

===============  ==========================================================  =============  ==============
reset            path                                                        cycles         minimum length
===============  ==========================================================  =============  ==============
``rst_n``        synchronizer 2, pipeline 4, ring master 1, clearing edge 1  8 ``clk``      16 ``clk``
``axi_aresetn``  synchronizer 2, stretch 2, clearing edge 1                  5 ``clk_axi``  8 ``clk_axi``
both together    synchronizer 2, phase register 1                            3 ``clk``      overlap of 4 ``clk``
===============  ==========================================================  =============  ==============

Each minimum exceeds its path by at least a cycle, which covers a
synchronizer that resolves a cycle late. ``rst_n`` has room for a further
pipeline stage if the top floorplan needs one.

Size
----

The register estimate for one tile at ``REMAP_REACH = 8`` is below. It
assumes a skid entry at the four port stages and single registers with
credits at the inner stages. A skid entry at each inner stage as well would
add about 2,900 registers (about 1,000 um2).

===========================  =============  ============
group                        registers      basis
===========================  =============  ============
write pipeline W1 to W5      3,400          8 PCs × 83 bits × 2 at W1, single stages inside, 4 arrays × 90 bits × 2 at W5
read pipeline R1 to R5       3,600          4 arrays × 90 bits × 2 at R1, single stages inside, 8 PCs × 81 bits × 2 at R5
remap shifts                 2,432          4 arrays × (80 + 72) × 4 bits
fault masks                  640            4 arrays × 2 directions × 80 bits
spare monitors               736            32 counters of 16 bits and their 7-bit TSV numbers
test bus                     288            one stage
ring, control, counts        200
total (estimate)             about 11,300
measured at first synthesis  see ``runs/``
===========================  =============  ============

About 15,000 other cells make up the tile's estimate of 26,000.
``REMAP_REACH`` moves the size most. A (R+1):1 multiplexer is about R 2:1
cells, and a tile has 4 × (80 + 72) = 608 remap outputs, so each step of
``REMAP_REACH`` adds about 600 cells. Going from 4 to 8 adds about 2,400
cells and 608 shift bits. The first synthesis counts the tile at 8, and the
parameter is then set between 4 and 8 to come nearest 26,000 per tile. Port
buffers at the top are not counted against the top's estimate.

The first synthesis measured far more than this estimate, because every one
of the ten stages was built as a main register and a skid entry, so that
every ready is registered, and the spare monitors are 80:1 multiplexers.

=================  ========  ==========  ==========  ==================
``REMAP_REACH``    cells     registers   area, um2   run
=================  ========  ==========  ==========  ==================
8                  55,675    15,525      8,357       syn-1, commit 8304bd5
4                  53,292    15,630      8,194       syn-2, commit c0959d4
=================  ========  ==========  ==========  ==================

The reach moves the tile by about 4%, far less than estimated, and 4 is the
value nearest 26,000, so ``REMAP_REACH`` is 4. A mask is then repairable
when at most four of TSVs 0 to 75 are faulty. The outline follows the
measured count (Tile outline below and the record of run place-1).

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is a 1.6:1 rectangle, taller than wide, at 52% starting
utilization. The crossbars are bound by wires rather than cells, which is
why the utilization is low. The area is counted with scan flip-flops in place.

=====================================================  ============
quantity                                               estimate
=====================================================  ============
registers as scan flip-flops (SDFHx1, 1.35 × 0.27 um)  11,300 × 0.36 um2 = 4,070 um2
other cells                                            15,000 × 0.1 um2 = 1,500 um2
cell area                                              about 5,600 um2
core at 52%                                            about 10,700 um2
core at 1.6:1                                          about 82 × 131 um
measured at first synthesis                            see ``runs/``
=====================================================  ============

The outline was then set from the synthesis of commit 3ab1d89: 8,782 um2 of
cells with 15,854 flip-flops give 9,939 um2 with SDFH in place and 74 um2 of
taps, so 19,260 um2 of core at 52%. At 1.6:1 that is a core of 2,033 sites
by 655 rows, 109.8 × 176.9 um (19,415 um2, 51.6%), in a die of 111.9 ×
179.0 um. It is about 1.4 times the estimate in each direction, because the
tile has twice the estimated cells (Size above).

Sizing with plain flip-flops (DFFHQNx1, 0.29 um2) and swapping them later
would have cost 11,300 × 0.07 um2, about 800 um2 or 8 points of
utilization. The first synthesis set the outline before the test-bus
positions and the top floorplan were fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3ab1d89, and with it the tile outline of 2,033
sites by 655 rows (core 109.8 × 176.9 um, die 111.9 × 179.0 um), which the
tile floorplan now sets as fixed numbers. A later RTL change needs a reason
from a report, a review or a failing test, and is listed here with it.

One change has been made since the freeze, for readability, and it changes
no logic. Six tile modules each wrote out the window in which their own
assertions are judged (open from the first reset after the first clock
edge). That window is now one module, ``tdr_check_window``, which each of
the six instantiates inside its simulation-only guard. Synthesis reads no
instance of it and gives both netlists byte for byte as before.

A second change repairs two faults of the tile that its bench found
(``make sim-tile``). The spare-TSV monitors and the up framing check read
each beat in the cycle after the TSV port takes it, from R1's copy of the
taken beat. They had read the beats that moved on to R2, and so missed up to
two beats an array that a flush dropped in R1. ``cfg_out_valid`` is gated by
a register of ``rst_n`` of its own, as the other valid and ready outputs are,
because it had stayed high in the first cycle of the tile's reset. The tile's
RTL gained 33 registers, and both levels were laid out again
(``runs/tile_repair.rst``).

Tile placement and pins
~~~~~~~~~~~~~~~~~~~~~~~

The W1, W2, R4 and R5 stages of each PC sit in a west strip, ordered by PC
from PC0 in the south. The crossbar stages W3 and R3 are in the centre. The
remap and TSV port stages sit in an east strip by array, array 0 in the
south. The registers that take or drive a port are held to the part of the
strip beside their own pins: W1 and R5 of each PC within 16 um of the west
edge and its 22 um pin segment, W5 and R1 of each array within 10 um of the
east edge and its 44 um segment. Left to the placer, they were drawn up to
70 um towards the crossbars, which cost the port paths about 60 ps of wire.

The test bus crosses the tile from south to north in one band on M5 at the
same x on both edges, on every fourth free track, so the band is about 61 um
wide. Its 288 registers sit at mid-height under the band at a quarter of the
row density (26 rows), and its 288 input buffers are staggered over the 16
rows above the south edge. These are the only cells that switch every cycle
of the workload, and packed at half density in a 28 um band they made the
tile's two worst spots of supply drop. Each half of the bus is about 90 um
long. The ring and scan pins are at the south-west corner, and the clock and
reset pins are in the middle of the south edge.

===================  ==================================  ======  ==================
edge                 pins                                layers  share of pin slots
===================  ==================================  ======  ==================
west, PHY            1,328 (166 per PC in about 22 um)   M4, M6  41%
east, TSV            728 (182 per array in about 44 um)  M4, M6  23%
south, test bus in   288 in a band of about 61 um        M5      25%
north, test bus out  288, at the south pins' x           M5      25%
south-west corner    98 ring, 33 scan                    M3, M5
south, middle        ``clk``, ``rst_n``                  M5
===================  ==================================  ======  ==================

The pin slots count one pin on every second track of the frozen outline.
Along 176.9 um, M4 (48 nm pitch) and M6 (64 nm) give 3,685 and 2,764 tracks,
3,224 slots in all. Along the 109.8 um south and north edges M5 gives 2,287
tracks, 1,143 slots. The west edge is the dense one, and the power straps on
M4 to M6 must leave its pin tracks free.

Top floorplan
~~~~~~~~~~~~~

The top places two columns of four tiles, all in R0, with channels of at
most 12 um between the tiles of a column and the spine between the columns.
The west column's PHY pins and the east column's TSV pins face the die's
west and east edges. The west column's TSV side and the east column's PHY
side face the spine, and their wires can leave the die only along it,
because over a tile the top has only M7, which is vertical, while M8 and M9
carry power. Tiles 0, 1, 4 and 5 take their wires to the south edge and
tiles 2, 3, 6 and 7 to the north edge.

=======================================================  ============
quantity                                                 value
=======================================================  ============
west column TSV side                                     4 × 728 = 2,912 wires
east column PHY side                                     4 × 1,328 = 5,312 wires
along each end of the spine                              8,224 / 2 = 4,112 wires
vertical tracks on M3, M5, M7                            27.8 + 20.8 + 15.6 = 64.2 per um
usable at 70%                                            about 45 per um
width for the wires                                      4,112 / 45 = about 91 um
spine, with room for the top logic, its clock and power  about 100 um
=======================================================  ============

A mirrored east column would halve this, but the specification places all
tiles in R0. The top logic, about 4,200 um2 of cells (9,000 registers and
about 10,000 other cells, estimate), fits in the spine's 59,000 um2 and
routes on the horizontal layers that the through wires leave free. At each
end of the spine the 4,112 ports need about 64% of the tracks of M3, M5 and
M7 over 100 um of die edge, so the first top pin placement may have to
spread them into the edge strips beside the spine.

The test bus enters on the south edge under tiles 0 and 4 and leaves on the
north edge over tiles 3 and 7, at the tiles' x positions. The AXI, clock,
reset and test ports are on the south edge of the spine. With about 9 um
west and east of the columns and about 17 um at the north and south edges for
the port rows, the die is about 280 × 590 um (estimate, from 82 + 100 + 82
um across and 4 × 131 + 3 × 12 um up).

In front of each tile's north and south pins (the test-bus band and the ring,
scan, clock and reset pins) the top's grid leaves M5 out, since those wires
run straight to the tile on M5, and no row stands there, since a cell there
would have no strap above it. Keep-outs less than 20 um apart are joined, so
that no narrow row piece with one or two straps is left between them. Each
end strip has an M6 pair of its own where the core pattern leaves a gap: 2 um
below the tiles in the south strip and 2 um from the edge in the north one.
The drops that led to this are in the run records (top closure).

Power
-----

VDD and VSS bumps alternate in a 50 um checkerboard over the whole router and
are its only feed, so each rail has one bump per 5,000 um2. Each bump is
modelled as a 16 um square landing pad whose sources are the M9 straps under
it. The top's grid runs on M9 and M8 with wide interleaved straps, several
under each pad, and lands through M7 on the tiles' top straps. The
tile grid is one design, used unchanged in all eight copies, with follow-pin
rails on M1 and M2 and straps up to M6. Its straps leave the west-edge pin
tracks, the remap fan-out and the test-bus band as free as the drop allows.

The peak workload is the ``workload`` bench run. It drives all 32 via arrays
with random data every cycle in both directions and toggles every test-bus
bit every cycle, and it gives the activity for power and drop at both levels.

====================================  ============
energy per cycle per tile (estimate)  pJ
====================================  ============
clock tree and flip-flops             14
logic                                 3.5
test bus                              1.6
total                                 about 19, taken as 20
measured by the ``workload`` run      see ``runs/``
====================================  ============

At 1.125 GHz, 20 pJ per cycle is 22.5 mW per tile, or about 2.1 W/mm2 over
a tile, and the router draws about 190 mW. One bump per rail then carries
about 10.5 mW, which is about 15 mA at 0.7 V.

IR drop budget
~~~~~~~~~~~~~~

Static drop is linear in current. The limit of 3% at 1.25 times the
workload's power is therefore 3% / 1.25 = 2.4% at the workload's own power,
which is what each level's sign-off run sees. The drops of the two levels add at
each cell, the top's from the bumps to the tile pins and the tile's from its
pins to the cell rails, so we share the 2.4% out between them:

===========================  =======================  ========
level                        share at workload power  at 0.7 V
===========================  =======================  ========
tile, pins to rails          0.4%                     2.8 mV
top, bumps to tile pins      2.0%                     14.0 mV
sum                          2.4%                     16.8 mV
sum at 1.25 times the power  3.0%                     21 mV
===========================  =======================  ========

The top takes the larger share because each bump's 15 mA spreads from one
16 um pad across about 5,000 um2 of M9, M8 and M7, while inside the tile the
current has only a few microns to go from an M6 strap to the rails. The
tile's 0.4% still sets its strap pitch, and that pitch is what the pin
tracks and the remap fan-out compete with.

The tile pitch (143 um up a column, 182 um across) is not a multiple of the
bump pitch, so each tile sees the bumps at a different offset and the top's
drop differs from tile to tile. Each level's sign-off IR check holds its own
share. A project script adds the top's drop at each tile to the tile's drop,
scales the sum by 1.25 and checks 3% for the worst of the eight tiles. A
grid-only drop analysis at this current density on the planned die came
before the outline was frozen (run grid-1 in ``runs/``).

Timing budgets
--------------

Each tile port that carries a router port is registered at the pin. The
tile is one design for both columns, so its port budgets are the router's
budget plus the worst share that the top adds in front of it. For PHY and
TSV ports that share covers a port buffer and up to about 340 um of spine
wire, from the far edge of tile 1 or tile 2 to the die edge.

========  ===============  ====================  ===============  ====================
ports     router boundary  top share             tile pin budget  left inside the tile
========  ===============  ====================  ===============  ====================
PHY       400 ps           250 ps                650 ps           212 ps
TSV       355 ps           250 ps                605 ps           257 ps
test bus  445 ps           155 ps                600 ps           262 ps
ring      none             register to register  600 ps           262 ps
========  ===============  ====================  ===============  ====================

The last column is 889 ps less the pin budget and 27 ps of uncertainty,
which is ample for one flip-flop and its pin wire. The valid and ready
outputs also pass the reset gate inside that time. At the router boundary
the test bus enters and leaves next to tiles 0, 4, 3 and 7, so its top share
covers only a short wire and the port buffer. The AXI4-Lite budget of 890 ps
counts from ``clk_axi_out`` and applies to the top alone. The minimum port
delay is 0 at both levels.

A test-bus hop between two tiles of a column is a flop-to-flop path from one
tile's register through its north half, across a channel, to the next tile's
register through its south half.

========================================================================  ====
part of the hop                                                           ps
========================================================================  ====
clock period                                                              889
setup uncertainty                                                         -27
tile ``k``, register to ``tbus_out`` (at most)                            -262
tile ``k+1``, ``tbus_in`` to register (at most)                           -262
left for the channel wire, OCV on the clock paths and skew between tiles  338
========================================================================  ====

Giving each half the router's own 445 ps would have left 417 ps inside each
tile and only 28 ps for the channel, against about 40 ps of derate and skew.
Ring hops are registered at both ends in the same way and get the same
budget. The longest ring hop, from tile 3 across the spine to tile 7, is
about 200 um and still fits in the 338 ps (estimate). Scan hops run at
100 MHz and are not critical. The hop paths are timed flat across the
hierarchy, with each tile's parasitics, by a project script.

Scan
----

Every register in the tiles and the spine is scanned except the reset
synchronizer stages, and no chain ends on a synchronizer's first stage. Each
tile has 16 chains of about 700 flip-flops, stitched by location after
placement. At the top, chains 0 to 15 pass through tiles 0, 1, 2 and 3 and
chains 16 to 31 through tiles 4, 5, 6 and 7, so each holds about 2,800
flip-flops. Chains 32 to 35 hold the top's own 9,000 registers, about 2,250
each, which keeps the chains close in length. One load of the longest chain
takes about 28 us at 100 MHz.

Verification
------------

One self-checking testbench at the top level checks every beat against the
reference model at the ports. The tile is tested where it stands, by the
top's bench, and also at its own ports by a tile bench (below). The top
bench's runs are:

==============  ==================
run             traffic and checks
==============  ==================
``workload``    the peak workload with the default steering, printing ``FIGURE write_gbps`` and ``FIGURE read_gbps`` over a steady-state window (beats per cycle at the TSV ports for writes or the PHY ports for reads, times 8 B and 1.125 GHz), and the activity for power
``latency``     single words without contention, printing ``FIGURE write_latency_cycles`` and ``FIGURE read_latency_cycles``, the worst over its beats
``random``      random bank groups, contention and backpressure on all ports, with its throughput reported under names of its own
``repair``      fault masks written over AXI, repairable and not, lane maps, refused arrays and enable refusal, spare monitors with a stuck spare TSV, counter totals
``axi``         all AXI registers and tile registers through the ring, error responses, a write and a read in the same cycle
``drain``       enable cleared inside a word at PHY and TSV ports, owed up words, configuration writes refused until drained
``flush``       a stopped far side, flush with partly sent and received words, the flush count, zero-filled read beats, restart at ``seq`` 0, then repair
``order``       one array held back while another returns the same PC's next word, ``tsv_dn_seq`` across arrays
``seq_split``   identity steering, with each word's array picked by the number of ones in its ``tsv_dn_seq`` in four passes, so that every PC sends every ``seq`` to every array while the ``seq`` values one bit away leave on other arrays, and a word can start only once the word 16 older with the same ``seq`` has left the tile
``reset_core``  ``rst_n`` alone in mid-traffic and inside a word, at its minimum length, with no handshake during reset and an access in the first cycle after it ends, then both resets asserted in test mode on ``scan_clk``, through which every ready output stays high and the registers written before keep their values
``reset_axi``   ``axi_aresetn`` alone in mid-traffic with a ring access in flight, at its minimum length, and an access in the first cycle after it ends
``reset_both``  both resets from a random start state at their minimum lengths, released in each ``clk`` cycle of a ``clk_axi`` period; every tile's ``FLUSH_COUNT`` and ``TOTAL_FLUSH`` read 0 after the power-up reset
==============  ==================

The tile bench (``make sim-tile``) drives one tile's ports: a far side on
``tsv_up_``, a host on ``phy_rd_`` and the ring port, with a reference of
what each TSV port takes. Every run is built at ``REMAP_REACH`` 4 and 8, the
least and the largest that the requirements accept. Its runs are:

===============  ==================
run              traffic and checks
===============  ==================
``spare_flush``  read paths filled from all four arrays with the host stopped, then a flush; every spare monitor's count, ``SPARE_TSV`` and ``FLUSH_COUNT`` against the beats the ports took
``frame_flush``  words with one tag fault, followed 0 to 2 cycles after the port takes the bad beat by a disable and flush; ``ERROR`` against the port's own framing
``timing``       the cycle in which a monitor hit or a framing error reaches its register, against clears and reads performed from ``t+1`` to ``t+5``, with and without backpressure
``ring_reset``   ``rst_n`` falling 0 to 2 cycles after a ring request enters; no valid or ready output high while the tile's reset register is set, and the response only where it is due before the reset
``flush_reset``  ``FLUSH_COUNT`` 0 after the power-up reset, and after resets whose ``rst_n`` falls 0 to 7 cycles after a flush request enters, so that the reset register is set in each cycle from before the flush to after its count reaches the register
===============  ==================

One run of ``ring_reset`` and one of ``flush_reset`` start from random
register values. ``make sim-tile-bad`` builds the tile bench on a copy of
the RTL whose register of dropped beats is not cleared by reset, and passes
only if both ``flush_reset`` runs fail on it.

The ordering and grant rules (word grants in both directions, ``seq`` order
at R3, drain and flush) are model-checked for order, lost or duplicated beats
and deadlock by ``make model``, outside CI. Ordering model, the document of
those models, says what they leave out.

The sign-off configurations are ``signoff/tdr_tile.toml`` and
``signoff/tdr_top.toml``, each including its locked limits. Project scripts
cover what the sign-off command does not measure: utilization, channel
widths, pin sides and layers, the SLVT share, the combined drop, skew and
insertion delay across levels, flat timing, a shift simulation through every
chain and a four-state reset simulation in which no control output is
unknown after reset.
