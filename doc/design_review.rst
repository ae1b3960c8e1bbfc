Design review
=============

The table holds the faults found in the plan of the router and the fix taken
for each. The review was a reading of the plan against the specification, in
which concrete cases were worked through the pipeline, the floorplan and the
clock and power plans, and the budgets were recomputed.
Nothing was run for it. The first thirteen rows come from the first plan. The
last four come from a second reading of the revised plan, and their fixes are
in Interface of the TSV data router. The last column names the bench run,
sign-off check or project script that is to show each case handled, and its
results stand in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 34 18

   * - case
     - severity
     - fix
     - covered by
   * - PC5's older read word waits on array 0 behind a word for PC3, whose PHY
       port is busy. Its younger word arrives on array 2, and R3, with no tag
       to go by, delivers it first. The host takes the younger data as the
       answer to the older read.
     - high
     - Every up word carries ``tsv_up_seq``. The far side offers a PC's words
       in ``seq`` order and R3 grants only the next expected ``seq``.
     - the ordering model, ``order``
   * - Enable clears between beats 1 and 2 of a PC2 write word. The pipeline
       empties, a fault-mask write is accepted, and beats 2 and 3 leave under
       another lane map, or go to another array while array 1 stays granted
       and hangs.
     - high
     - Enable acts only at word boundaries, per PHY write port and per TSV up
       port. The tile is drained when no beat is in flight and no grant is
       open, and software can read that state.
     - the ordering model, ``drain``
   * - A mask with five faults below lane 4 at ``REMAP_REACH = 4`` refuses
       array 2 while (PC6, bank group 1) still steers to it, or the far side
       holds ``tsv_dn_ready[2]`` low. Beats stall, the tile never drains,
       each repair write is refused, and only ``rst_n`` recovers.
     - high
     - Enable is refused while any steering entry names a refused array. A
       flush drops and counts what the tile holds.
     - ``repair``, ``flush``
   * - The core reset also resets the divider, so ``clk_axi`` stops and the
       AXI registers, whose resets are synchronous, see no edge and keep
       random values. A core reset alone also drops a pending write response
       and the master hangs.
     - high
     - The divider's phase is set only while both resets are asserted.
       ``axi_aresetn`` alone resets the AXI slave, which answers ``SLVERR``
       while the core side is in reset. Each reset's minimum length is counted
       in its own clock.
     - ``reset_core``, ``reset_axi``, ``reset_both``, four-state reset
       simulation
   * - No port carries ``clk_axi`` or its phase, so an AXI master that divides
       ``clk`` itself can run a core cycle off and its inputs arrive 889 ps
       late. A toggle flip-flop divider also lets the AXI registers sample a
       new core value in zero-delay simulation one cycle earlier than in
       silicon.
     - high
     - The divider is a clock gate on ``clk`` opened every second cycle (a
       generated clock with edges 1, 2 and 5), forwarded on ``clk_axi_out``,
       and the AXI budgets count from that pin. Core signals that the AXI side
       reads change only between AXI edges.
     - sign-off timing in ``func``, ``axi`` on the netlists
   * - Each PC's words leave in order, so with random bank groups the eight
       head words all miss one array 10% of the time. The arrays are then busy
       about 82% of the time (235 GB/s), well short of 288 GB/s.
     - medium
     - The peak workload steers PCs ``2a`` and ``2a+1`` to array ``a`` and the
       far side returns words to them in turn. Random-traffic throughput is
       reported but is not a target.
     - ``workload``, ``random``
   * - The ring master leaves reset straight from the synchronizer, while the
       tiles, behind the reset pipeline, leave two or more cycles later. The
       first sweep flit is cleared in tile 0 and every later AXI access waits
       forever.
     - high
     - The ring master and the counter collection leave reset after the
       deepest tile.
     - ``reset_core`` (an access in the first cycle after the reset),
       ``reset_both``
   * - With the synchronous tile reset, a registered ``phy_wr_ready`` still
       completes a transfer in the reset cycle. Beat 2 of a word is lost and
       every later word is framed one beat off.
     - high
     - Valid and ready outputs are forced low by the tile's reset register
       from the first reset cycle. The host and the far side share ``rst_n``
       and restart at a word boundary.
     - ``reset_core``
   * - A spare TSV stuck at one fills its 16-bit counter in about 58 us, and
       nothing but ``rst_n`` clears it.
     - low
     - The sweep reads and clears each counter, and the top keeps 32-bit
       saturating totals.
     - ``repair``
   * - The 8,128 top ports of the tile edges that face the spine were placed
       inside the spine, where no layer can reach them. M7 is vertical, M8 and
       M9 carry power, and a channel holds only about 220 wires.
     - high
     - These ports go to the north and south die edges along the spine, whose
       width (about 100 um) is derived from the wire count.
     - floorplan check script (pin sides, channel widths), sign-off routing
       at the top
   * - At over 2 W/mm2 above the tiles and one bump per 5,000 um2 per rail, a
       bump carries about 15 mA. The top's share of 1.6% at workload power
       cannot hold, and the tile's 0.8% is far more than a tile grid needs.
     - high
     - Shares of 0.4% in the tile and 2.0% in the top at workload power, a
       strong top grid on M7 to M9, and a grid-only drop analysis before the
       outline is frozen.
     - sign-off IR at both levels, combined-drop script, grid-only analysis
   * - The tile took the router's own port budgets (445 ps for each test-bus
       half, 400 and 355 ps at PHY and TSV pins). The test-bus hop kept 28 ps
       against about 40 ps of derate and skew, and nothing was left for the
       top's spine wire and port buffer.
     - medium
     - The tile budgets are the router's budget plus the worst top share:
       650 ps on PHY pins, 605 ps on TSV pins and 600 ps for each test-bus
       half.
     - flat timing script (hop paths included), sign-off port budgets at each
       level
   * - About 11,000 scan flip-flops take 4,000 um2 alone, so the 5,000 um2
       guess and its 78 × 124 um core were too small. Sizing before the scan
       swap also costs about 8 points of utilization.
     - medium
     - The outline is sized with scan flip-flops in place (about 82 × 131 um)
       and set from the first synthesis.
     - first synthesis cell count, floorplan check script (utilization)
   * - With a 2-bit ``seq``, an older word of a PC still waits on a held-back
       array when the count wraps. A word four places younger carries the same
       ``seq`` on another array and is granted first.
     - high
     - ``seq`` has 4 bits in both directions, and the host's read credits keep
       at most 16 words of one PC between the far side and the host.
     - the ordering model, ``order``
   * - A PC's younger up word is already inside the tile while its
       predecessor waits at an up port. Enable clears, the closed port does
       not take the predecessor, the younger word waits forever, the tile
       never drains, and a flush would then lose the younger word.
     - high
     - An up port that is between words with valid high when enable clears
       takes that word (an owed word). With rule 2 of the read direction (beat
       0 of a PC's words raised in ``seq`` order), every waiting word's
       predecessor is then owed or inside the tile.
     - the ordering model, ``drain``
   * - A flush could not clear a word that was partly sent on a TSV port or
       partly received from a PHY port. The next word was framed off, or the
       host waited for beats that never came.
     - high
     - A flush drops all held beats and restarts the TSV beat and ``seq``
       counts at 0. A PHY write port drops the rest of its word, and a PHY read
       port completes its word with zero beats, all counted.
     - ``flush``, the ordering model
   * - Write words of one PC on two arrays can leave in either order, and
       nothing tells the far side which came first.
     - medium
     - Every down word carries ``tsv_dn_seq`` (4 bits). Order is kept within
       an array and is free across arrays.
     - ``order``
