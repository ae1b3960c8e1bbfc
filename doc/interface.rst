Interface of the TSV data router
================================

The router moves data beats between the host PHY and the through-silicon vias
(TSVs) of a stacked DRAM for 64 pseudo-channels (PCs). It is built from eight
copies of the tile ``tdr_tile`` and a top level ``tdr_top``. This page gives
every port and register as seen from outside, with the rules that a
testbench needs. The pipeline, floorplan and budgets are in the plan.

Every port is synchronous to ``clk`` unless the tables say otherwise. Every
transfer uses valid and ready: a beat moves in each cycle where both are high
at the rising edge. A sender keeps valid high and its payload stable until
the beat is taken. On every port valid may be low between the beats of a
word. While valid is low the payload has no meaning and may take any value, on
the router's outputs as on its inputs, and the receiver ignores it. Bit ranges
below are for one tile. At the top every PHY, TSV and test-bus port is the
concatenation of the eight tiles' ports, tile 0 lowest (for example
``phy_wr_data[4095:0]`` with tile ``k`` at ``[512k+511:512k]``, and
``tbus_in[575:0]`` with the west column in the low half).

Beats, words and lanes
----------------------

A word is a PC's 256-bit prefetch word and moves as four beats, numbered 0 to
3. On the PHY side a beat of PC ``p`` is 64 data bits, 8 DBI bits (bit ``b``
for byte ``b``) and 8 ECC bits. On the TSV side a beat is 72 logical lanes:
lane ``i`` for ``i < 64`` is data bit ``i`` after DBI decoding, and lanes 64
to 71 are the 8 ECC bits in order. The ECC bits are never changed.

Tile ``k`` serves PCs ``8k`` to ``8k+7`` (local PCs 0 to 7) and via arrays
``4k`` to ``4k+3`` (local arrays 0 to 3). Each array has 80 TSVs in each
direction. ``tsv_dn_lane[80a+j]`` is TSV ``j`` of local array ``a``, and
likewise for ``tsv_up_lane``.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk`` (from the top's reset pipeline), low for at least 4 ``clk`` cycles
   * - ``phy_wr_valid``, ``phy_wr_ready``
     - in, out
     - 8, 8
     - write beat handshake, bit ``p`` for PC ``p``
   * - ``phy_wr_data``
     - in
     - 512
     - ``[64p+63:64p]``: data of PC ``p``, DBI-encoded when enabled
   * - ``phy_wr_dbi``
     - in
     - 64
     - ``[8p+7:8p]``: DBI bit of each byte
   * - ``phy_wr_ecc``
     - in
     - 64
     - ``[8p+7:8p]``: ECC byte
   * - ``phy_wr_bg``
     - in
     - 16
     - ``[2p+1:2p]``: bank group, sampled with beat 0 and ignored on beats 1 to 3
   * - ``phy_rd_valid``, ``phy_rd_ready``
     - out, in
     - 8, 8
     - read beat handshake, bit ``p`` for PC ``p``
   * - ``phy_rd_data``, ``phy_rd_dbi``, ``phy_rd_ecc``
     - out
     - 512, 64, 64
     - read beat, laid out as on the write side
   * - ``tsv_dn_lane``
     - out
     - 320
     - ``[80a+79:80a]``: TSVs of array ``a``, after the lane remap
   * - ``tsv_dn_valid``, ``tsv_dn_ready``
     - out, in
     - 4, 4
     - down beat handshake, bit ``a`` for array ``a``
   * - ``tsv_dn_pc``
     - out
     - 12
     - ``[3a+2:3a]``: local PC of the word on array ``a``
   * - ``tsv_dn_beat``
     - out
     - 8
     - ``[2a+1:2a]``: beat number
   * - ``tsv_dn_seq``
     - out
     - 16
     - ``[4a+3:4a]``: the PC's word number, modulo 16
   * - ``tsv_up_lane``
     - in
     - 320
     - TSVs of each array, before the inverse remap
   * - ``tsv_up_valid``, ``tsv_up_ready``
     - in, out
     - 4, 4
     - up beat handshake
   * - ``tsv_up_pc``, ``tsv_up_beat``, ``tsv_up_seq``
     - in
     - 12, 8, 16
     - tags of the up beat, as on the down side
   * - ``tbus_in``, ``tbus_out``
     - in, out
     - 288, 288
     - test bus, south to north, one register stage
   * - ``cfg_in_valid``, ``cfg_in_flit``
     - in
     - 1, 48
     - configuration ring input
   * - ``cfg_out_valid``, ``cfg_out_flit``
     - out
     - 1, 48
     - configuration ring output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift enable and 16 chains; ``scan_out`` is tied low in the RTL and driven once the chains are stitched

Top ports
---------

The top carries the 64-PC versions of every PHY, TSV and test-bus port above,
plus the ports below.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous
   * - ``clk_axi_out``
     - out
     - 1
     - ``clk`` divided by two, the clock of every ``axi_`` port
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1, 1, 1
     - scan shift clock, test mode, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - chains 0 to 15 through tiles 0, 1, 2, 3 (chain ``k`` of each tile in turn), 16 to 31 through tiles 4, 5, 6, 7, and 32 to 35 through the top's own registers
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data

The AXI4-Lite port has no ``prot`` signals. In ``func`` mode ``test_mode``
and ``scan_en`` are low.

Write direction
---------------

The host offers a word on ``phy_wr_`` of PC ``p`` as four beats in order.
Beats of one PC are framed by count: the first beat after reset (or after the
previous word's fourth beat) is beat 0. The steering table maps (PC,
``phy_wr_bg`` of beat 0) to one local array, and the whole word leaves on
that array as four beats in order, with ``tsv_dn_pc = p``, ``tsv_dn_beat``
0 to 3 and ``tsv_dn_seq`` equal to the PC's word number modulo 16 (0 for the
first word after reset or flush). When the PC's DBI decode is enabled, every
byte whose DBI bit is 1 is inverted before the remap.

Each array is granted to one word from its beat 0 to its beat 3, so beats of
two words never interleave on an array. When several PCs have a word waiting
for one array, the array takes them in round-robin order of PC number,
starting after the PC that it served last (after reset or a flush, as if PC 7
had been served last). Within one array a PC's words
leave in order. Words of one PC on two arrays may leave in either order,
because each array stalls on its own ``tsv_dn_ready``. The far side restores
a PC's order by ``tsv_dn_seq`` (order is free across arrays). To keep that
number unambiguous, a PC's word is not granted while the same PC's word with
the same ``tsv_dn_seq`` (16 words older) is still in the tile, so the far side
must be able to hold up to 15 words of one PC while it waits for an older one.

Without contention a beat taken at the PHY port in cycle ``t`` is offered on
the TSV port from cycle ``t+5``. A word waiting for a busy array also holds
back its PC's later words, whatever their array.

Lane remap
~~~~~~~~~~

Each array and direction has an 80-bit fault mask, bit ``j`` set for a
faulty TSV ``j``. Logical lane ``i`` goes to the ``i``-th fault-free TSV in
ascending order, so its shift ``s(i)`` is the number of faulty TSVs below
it. A mask is repairable when every lane's shift is at most ``REMAP_REACH``
(the tile's parameter, from 4 to 8; the plan gives its value) and at least 72 TSVs are
fault-free. The TSVs that carry no lane (faulty ones and those above lane 71)
are driven low on ``tsv_dn_lane`` and ignored on ``tsv_up_lane``.

Example: with TSVs 3 and 10 faulty, lanes 0 to 2 sit on TSVs 0 to 2, lanes 3
to 8 on TSVs 4 to 9, lanes 9 to 71 on TSVs 11 to 73, and TSVs 3, 10 and 74
to 79 are unused.

A mask that is not repairable marks its array as refused in that direction
and leaves that direction's previous lane map in force.

Read direction
--------------

The far side offers words on ``tsv_up_`` of each array, with the same tags.
It must keep these rules:

1. The four beats of a word follow each other on one array (other arrays may
   carry other words meanwhile), with ``tsv_up_beat`` 0 to 3 and the same
   ``tsv_up_pc`` and ``tsv_up_seq`` on each.
2. The words of one PC carry ``tsv_up_seq`` 0, 1, 2 and so on, modulo 16,
   from reset or flush, and the far side raises valid on beat 0 of a PC's
   word only in the same cycle as or after it has raised it on beat 0 of
   every earlier word of that PC (on any array).
3. At most 16 words of one PC are between the far side and the host at any
   time. The host's read credits keep to this; the tile does not check it.

The tile frames each up port by count, as the PHY side does. A beat whose
``tsv_up_beat`` or (on beats 1 to 3) ``tsv_up_pc`` or ``tsv_up_seq``
differs from what the count and beat 0 give sets the array's framing error
bit and is delivered as the count frames it. The bit is set even if a flush
drops the beat, and for a beat taken in cycle ``t`` the error reaches
``ERROR`` in cycle ``t+2``, so a read that the tile performs in ``t+3`` or
later shows it.

A PC's read port takes only the word that carries the PC's next expected
``seq``, and takes it from whichever array has it at its head. An array whose
head word is not expected waits, and so do the words behind it. Rule 2
guarantees that the oldest word offered to the tile is always at the head of
its array, so a host that keeps taking read beats never deadlocks the tile.
A word out of sequence (the far side broke rule 2 or 3) waits until a flush.
If two arrays offer the expected ``seq`` for one PC at once (a broken rule
3), the lower-numbered array is taken.

Each read beat is inverse-remapped by the array's up mask, then, when the
PC's DBI encode is enabled, every data byte with more than four ones is
inverted and its DBI bit set; otherwise the DBI bits are 0. Without
contention a beat taken at the TSV port in cycle ``t`` is offered on the PHY
port from cycle ``t+5``.

Spare-TSV monitors
~~~~~~~~~~~~~~~~~~

Each array has eight up-direction monitors. Monitor ``m`` watches the
``m``-th unused TSV of the array's up lane map in ascending order (TSVs 72 to
79 for a clear mask). Its 16-bit saturating counter adds one for each beat
taken at the TSV port in which that TSV reads 1, even if a flush drops the
beat. The hit of a beat taken in cycle ``t`` reaches the counter in cycle
``t+2``, so a read that the tile performs in ``t+3`` or later returns it.

Test bus
--------

``tbus_out`` is ``tbus_in`` registered once on ``clk``. It is not reset and
ignores ``rst_n``. The top adds no register, so a column's ``tbus_out`` is
its ``tbus_in`` four cycles late.

Configuration ring
------------------

A flit has 48 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:46
     - kind
     - 1 write request, 2 read request, 3 response (0 is never sent)
   * - 45:43
     - hop
     - on a request, the number of ring nodes still to pass before the target
   * - 42:34
     - reg
     - register index in the tile
   * - 33:32
     - status
     - on a response: 0 done, 1 refused, 2 no such register
   * - 31:0
     - data
     - write data, or read data on a response

Each tile has one register on ``cfg_in`` and one on ``cfg_out``, so a flit
that passes a tile takes two cycles. A tile performs a request with hop 0 in
the cycle after it enters on ``cfg_in`` and sends a response with the same
reg field, hop 0, its status and (for reads) the data. The response leaves on
``cfg_out`` two cycles after the request entered, as a passing flit does. A
request with another hop leaves with hop one less. A response passes
unchanged. The ring runs from the top through tiles 0, 1, 2, 3, 7, 6, 5, 4 and
back, so tile ``k`` is reached with hop 0 to 7 in that order. The top keeps at
most one flit on the ring at a time.

Tile registers
--------------

Register indices are word indices. ``RW`` registers read back what was
written. Bits outside the fields are not stored and read 0. A write to a
read-only register, or a read of a write-only one, is done and has no effect
(reads give 0). An index outside the table gives status 2.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - [0] ``enable``; [1] ``flush`` (write 1 to flush, reads 0)
   * - 0x001
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``drained``; [1] ``busy`` (a lane map is being computed); [7:4] ``refused_dn`` per array; [11:8] ``refused_up`` per array
   * - 0x002
     - ``ERROR``
     - RW1C
     - 0
     - [0] write refused; [1] enable refused; [2] flush refused; [7:4] up framing error per array
   * - 0x003
     - ``DBI_EN``
     - RW, drained
     - 0
     - [7:0] write decode enable per PC; [15:8] read encode enable per PC
   * - 0x004, 0x005
     - ``STEER0``, ``STEER1``
     - RW, drained
     - see text
     - PC ``p`` of ``STEERn`` (``p = 4n + q``) at [8q+7:8q], bank group ``g`` at [8q+2g+1:8q+2g]: its array
   * - 0x010 + 12d + 3a + w
     - ``MASK``
     - RW, drained
     - 0
     - fault mask of array ``a``, direction ``d`` (0 down, 1 up), word ``w``: bits [32w+31:32w] of the mask (word 2 holds bits 79:64 in [15:0]; its bits 31:16 are not stored and read 0)
   * - 0x040 + 8a + m
     - ``SPARE_COUNT``
     - RO, clear on read
     - 0
     - [15:0] counter of monitor ``m`` of array ``a``
   * - 0x060 + 8a + m
     - ``SPARE_TSV``
     - RO
     - 72 + m
     - [6:0] the TSV that monitor ``m`` of array ``a`` watches
   * - 0x080
     - ``FLUSH_COUNT``
     - RO, clear on read
     - 0
     - [15:0] beats dropped by flushes, saturating

After reset every PC's bank groups steer to array ``p/2`` (``STEER0`` and
``STEER1`` read 0x55550000 and 0xFFFFAAAA), all masks are clear, DBI is off
and the tile is enabled, so traffic can start at once.

A write marked "drained" is done only while ``enable`` is 0, ``drained`` is
1 and ``busy`` is 0; otherwise it is refused (status 1, ``ERROR[0]`` set) and
changes nothing. A ``MASK`` write that is done starts the computation of
that array's lane map in that direction, which holds ``busy`` for 82 cycles
(2 cycles when the mask is refused). When it ends, ``refused_dn`` or ``refused_up`` of that array shows
whether the mask just written (with the other words of that mask) is
repairable, and a repairable map is in force. ``SPARE_TSV`` follows the new
up map, and the array's spare counters keep their counts.

A clear-on-read register returns its value and clears it in one access. A
monitor hit that reaches the counter in the cycle of that clear is kept, so
the counter reads 1 afterwards, and a count that reaches ``FLUSH_COUNT`` in
the cycle of the clearing read likewise stays in ``FLUSH_COUNT``. In
``ERROR`` an event that reaches a bit in the cycle of a write-1-to-clear of
that bit leaves the bit set. A write response carries data 0. A refused
``CTRL`` write sets only ``ERROR[1]`` or ``ERROR[2]``, not ``ERROR[0]``.
Each ``MASK`` word is judged on its own when it is written, with the other two
words as they stand, so a fault list that needs several words can pass through
an intermediate map on the way.

Enable, drain and flush
~~~~~~~~~~~~~~~~~~~~~~~

Writing ``CTRL`` with ``enable`` 1 is refused (``ERROR[1]``) while ``busy``
is 1 or any steering entry names an array that is refused in either
direction. Writing ``CTRL`` with ``flush`` 1 is refused (``ERROR[2]``) unless
``enable`` is 0 and the write keeps it 0. A refused ``CTRL`` write changes
nothing.

When ``enable`` is cleared:

- each PHY write port takes the rest of the word it is in and then takes no
  beat 0 (because ``phy_wr_ready`` is registered, a port between words may
  still take a beat 0 in the cycle that the write takes effect, and it then
  takes that whole word);
- each TSV up port takes the rest of the word it is in; if it is between
  words and its ``tsv_up_valid`` is high in the cycle that the write takes
  effect, it also takes that whole word; then it takes no beat 0;
- everything already in the tile moves on as usual.

``drained`` is 1 when no beat is held anywhere in the tile, no array or PC
is granted, every port is between words and no up port owes a word. Rule 2
of the read direction makes sure that an up word which waits for its
``seq`` always has its predecessor already owed or inside the tile, so a
drain with a working host and far side always completes.

A flush drops every beat held in the tile in the cycle that it takes effect,
the cycle in which its response leaves on ``cfg_out``. Their number is in
``FLUSH_COUNT`` for a read that enters ``cfg_in`` three or more cycles later,
and so is each later dropped or zero beat (below) for a read that enters
three or more cycles after its transfer at the PHY port. In the same cycle the
flush closes every grant, clears every owed word, and restarts every ``seq``
count and every TSV port's beat count at 0 in both directions. The far side
must restart its words and ``seq`` counts at 0 as well before the tile is
enabled again; a far side that has lost a word part-way sees ``tsv_dn_beat``
restart at 0. The PHY side keeps its framing: a PHY write port that is inside
a word takes the rest of that word's beats and drops them (counted), and a PHY
read port that has delivered part of a word completes it with beats of all
zeros (data, DBI and ECC), also counted.

While ``enable`` is 0, a beat 0 that waits at an up port which takes no beat
0 may change: the far side places it again on its own new lane map during a
repair. This and the flush below are the only exceptions to the valid and
ready rule.

A flush is the other exception to the valid and ready rule. In the cycle that
it takes effect the tile may lower ``tsv_dn_valid`` and ``phy_rd_valid``, or
replace an offered ``phy_rd_`` beat by the zero beat, without a transfer. The
far side may withdraw a word that it offers on ``tsv_up_`` when it restarts,
and the host's read credits restart as well. ``FLUSH_COUNT`` counts every
beat that a flush drops and every zero beat that completes a read word, so a
read word that was partly delivered and partly held counts in both ways.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every tile, the ring, the ring master and the counter collection
   * - ``axi_aresetn``
     - 8 ``clk_axi`` cycles
     - the AXI4-Lite slave
   * - both together
     - both of the above, overlapping by at least 4 ``clk`` cycles
     - everything, and the clock divider's phase

The top synchronizes each reset in its own clock. The tiles leave reset 4
cycles after the top's core reset synchronizer releases, all in the same
cycle, and the ring master and counter collection one cycle after the
tiles. Every valid and ready output of a tile is low from the first cycle in
which the tile's own reset register is set, so no port takes or offers a beat
while the logic behind it is in reset. The host and the far side are reset
by the same ``rst_n`` and restart at a word boundary.

During a core reset alone ``clk_axi`` keeps running, and the AXI slave
answers every access with ``SLVERR`` until the core side has left reset. As
seen at the AXI port, an access whose address and data handshakes both fall
between 4 ``clk`` cycles after ``rst_n`` is low and 4 cycles after it is high
again answers ``SLVERR`` (read data 0); nearer those edges either answer may
come, and an access whose handshakes come more than 8 ``clk`` cycles after
``rst_n`` rises answers as usual. An access already in flight when the reset
starts answers ``OKAY`` or ``SLVERR``, at the latest 8 ``clk`` cycles after
``rst_n`` rises. During an AXI reset alone the core side runs on; a ring
access in flight completes on the core side and its response is dropped. While
both resets are asserted together, the divider's clock gate is held open, so
``clk_axi`` (and ``clk_axi_out``) equals ``clk`` and every register on it
sees edges during the reset; the division by two restarts with a known phase
when either reset ends, and the AXI slave leaves reset only afterwards.
The AXI master shares ``axi_aresetn`` and must be held in reset while
``clk_axi_out`` runs at the full rate, which lasts until 2 or 3 ``clk``
cycles after the first of the two pins rises. When both resets are asserted,
``rst_n`` must therefore rise at least 4 ``clk`` cycles before
``axi_aresetn``.

While ``test_mode`` is high, every register of the router runs on
``scan_clk``, ``clk_axi_out`` follows ``scan_clk`` without division, and
neither ``rst_n`` nor ``axi_aresetn`` has any effect. The top holds the
output of each reset synchronizer released, so that the scan chains alone
set the reset pipeline and the logic behind it. With ``scan_en`` low the
router therefore keeps its state and its ready outputs while either reset is
asserted. A reset that is in progress when ``test_mode`` rises ends as if
its pin had risen then. ``test_mode`` may change only while ``clk`` and
``scan_clk`` are both stopped, and once it is low again both resets act as
described above.

AXI4-Lite registers
-------------------

Addresses are byte addresses on 16 bits; every access is one 32-bit word.
Bits outside the fields are not stored and read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x7D700001
   * - 0x0004
     - ``TOP_STATUS``
     - RO
     - [0] core side out of reset; [1] a sweep read is on the ring or being added (0 between two sweep reads, even while ``SWEEP_CTRL[0]`` is 1)
   * - 0x0008
     - ``SWEEP_CTRL``
     - RW, reset 1 by ``rst_n``; an AXI reset alone keeps it
     - [0] sweep enable
   * - 0x1000 + 0x100k + 0x20a + 4m
     - ``TOTAL_SPARE``
     - RW
     - 32-bit saturating total of tile ``k``'s ``SPARE_COUNT`` of array ``a``, monitor ``m``; any write clears it
   * - 0x1000 + 0x100k + 0x80
     - ``TOTAL_FLUSH``
     - RW
     - 32-bit saturating total of tile ``k``'s ``FLUSH_COUNT``; any write clears it
   * - 0x8000 + 0x1000k + 4r
     - tile register
     - as the tile's
     - register ``r`` (``r`` below 0x200) of tile ``k``, through the ring

An access whose ``wstrb`` is not 0xF, whose address is not a multiple of 4
or names no register, a tile access whose ring status is not 0, and any
access while the core side is in reset, answers ``SLVERR`` (read data 0).
The others answer ``OKAY``. A write to ``ID`` or ``TOP_STATUS`` answers
``OKAY`` and has no effect.

The slave takes one access at a time, in the order that they arrive; when a
write (address and data) and a read arrive in the same cycle, the write goes
first. A write arrives with the first of its address and data handshakes. A
write's response is sent only when it is done, so a read that follows a write
to the same address returns the written value. If a total is cleared in the
same cycle as the sweep adds to it, the total becomes the added amount.

The sweep runs while ``SWEEP_CTRL[0]`` is 1 and no AXI access is waiting for
the ring. It reads (and so clears) every tile's ``SPARE_COUNT`` and
``FLUSH_COUNT`` registers in turn, tile 0 to 7, and adds each value to its
total. An AXI access waits for at most the sweep access in flight. Because AXI
accesses go first, software that keeps the ring busy without pause delays the
sweep, and a counter can then saturate before it is read.
