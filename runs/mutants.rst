Mutants at both levels
======================

The first mutant runs on the passing bench failed at both levels. A mutant changes one instance at
the top (one tile, PC or array) and every instance at the tile level, and the directed cases had
touched only some tiles.

.. list-table::
   :header-rows: 1

   * - bench at commit
     - top, all / control
     - tile, all / control
     - bench change
   * - 3d48461
     - 21 of 30, 11 of 20
     - 23 of 30, passed
     - none
   * - 8ef5334
     - passed
     - 24 of 30, passed
     - every tile, PC and array exercised
   * - the commit after this record's
     - passed (not rerun)
     - 27 of 30, 17 of 20
     - window cases on seq 15 and array 2
   * - e02a7d1 (mutants-2)
     - 29 of 30, 20 of 20
     - 27 of 30, 18 of 20
     - ``seq_split`` over every array and seq bit, both resets in test mode in ``reset_core``

The bars are 85% of the 30 drawn over all modules and 70% of the 20 in control logic. The
remaining tile survivors are not visible at the top, where the tile is tested: the test-bus stage
inverted in every tile cancels out over the four tiles of a column, the 16-bit spare counter's
saturation needs about 65,000 hits on one counter, and one inverse-remap candidate is used only by a
shift of 6, which REMAP_REACH 4 refuses. At the top, two survivors change only test-mode reset
release and R5 data while ``phy_rd_valid`` is low, which the specification does not define.
The top's check was not rerun after the last bench change, which only added tests.

The top's check in runs top-46 and release-1 caught 27 of 30 (90%) and 20 of 20 in control logic,
and named three survivors. Two are those above: ``test_mode`` stuck at 0 in the core reset's
release (survivor 14) and the R5 skid buffer's ``in_valid`` stuck at 1 (survivor 19). The third
(survivor 18) inverts bit 2 of array 1's retiring sequence number at one of the comparisons with
which tile 3's write port 1 clears its words in flight, the one for some seq s that the note does
not name. Read from the RTL: when array 1 retires seq s, the flag of s is then not cleared, and it
is cleared only when array 1 retires a word with seq s XOR 4, so a later beat 0 with seq s waits
until then. With each PC's words in order on one array, that retirement should come before the next
word with seq s, which would explain why no run caught it.

The bench run ``seq_split`` was added for it. With identity steering, each PC's beat 0 picks one of
two arrays by one bit of its word's seq, so that seqs with that bit set go to one array and the
others to the next; four passes of 32 words a PC cover each array once, the second pass being array
1 with bit 2. On a build of the bench in which only tile 3's write port 1 had that bit inverted, the
run failed from cycle 1997 on the round-robin check at tile 3's array 1 (PC 1 waiting since cycle
1964), and the same build passed with the change switched off. All twelve runs passed one at a time
on the RTL, and in continuous integration at commit 54d0e82. There the sign-off command's mutant
check still listed survivor 18, so the run does not catch the mutant as the check draws it. The
hand-made build inverted the bit in the port's comparisons with every seq, while the check's mutant
inverts it at one. If that s has bit 2 clear, its
words go to array 2 in this run and the array-1 pass never holds its flag. A pass with the
polarity reversed (seqs with the bit clear to array 1) should catch it; it was not written or run.
The pairs of array and seq bit outside the four passes are not covered either.

Every array and seq bit, and test mode
--------------------------------------

Run mutants-1 repeated the top's check on commit f578afa (``signoff run signoff/tdr_top.toml
--only lock,design,bench,coverage,mutants -j 3``, as continuous integration runs it) and gave the
release-1 result with the same three survivors. It ran in an exported copy of the commit, where the
lock check found nothing to compare. Its mutated netlist shows which comparison survivor
18 changes: the one with seq 3, whose bit 2 is clear. In the first ``seq_split`` the words with seq 3
went to array 2 in the array-1 pass, as the paragraph above feared, so the flag that the mutant
leaves set was never needed.

``seq_split`` now picks each word's array by the number of ones in its seq. Beat 0 of a word with
seq s takes the bank group (base + ones in s) modulo 4, and the base is the pass number plus the PC
number. Two seqs that differ in one bit differ by one in their count of ones, so they always leave
on neighbouring arrays, and over the four passes of 32 words a PC every PC sends every seq to every
array. For any array a, seq bit b and seq s, one pass therefore sends s to array a and the seq with
bit b of s inverted to another array, and the word 16 younger than s must wait for the flag of s
alone. This covers all 16 pairs of array and seq bit, each with the bit set and with it clear. The
run also got shorter, because all four arrays carry words in each pass.

For survivor 14 we read the reset pipeline at the top. While ``test_mode`` is high, the output of
every reset synchronizer is forced released, ``scan_clk`` clocks everything and ``clk_axi`` is
``scan_clk`` undivided, so neither reset pin acts. This is the usual arrangement for scan, where
the chains set the reset pipeline, and Interface of the TSV data router, section Resets, now
specifies it. The reference model's core reset does nothing in test mode. Run ``reset_core`` ends
with a case that stops ``clk``, raises ``test_mode``, asserts both resets for 32 cycles of a 10 ns
``scan_clk`` with ``scan_en`` low and checks every ready output on each of them. It then returns to
``func`` and reads back tile 3's steering, ``SWEEP_CTRL`` and ``TOP_STATUS`` before more random
traffic. design.json now gives ``scan_clk`` its 10 ns. A first check at commit 4fdbd9e still had
``null`` there and failed the bench on ``fail clock/scan_clk: period_ns is null; the runs applied
10.0 ns``, while its mutant part already gave the figures below.

Survivor 19 changes only the data of R5 while ``phy_rd_valid`` is low. ``load_held`` loads only
the main entry's data. With ``in_valid`` high the mutant changes nothing, and with it low the
result differs only while the main and skid entries are both empty and no fill is due. The main
entry then takes a beat that is not valid and stays empty, and the edge that next sets it loads the
right beat. The interface did not say what a payload is while valid is low. It now says that the
payload has no meaning then, on outputs as on inputs (Interface of the TSV data router, opening
section), so survivor 19 stays listed for that reason. The RTL holds R5's last beat while valid is
low, but nothing specifies that, and no test asks for it.

Each change was first tried on the check's own mutated netlist, built with the new bench and run
with the check's mutant selected and with none:

.. code-block:: text

   +test=seq_split +signoff_mutant=18   BENCH FAIL seq_split cycle 1938 tsv_dn array 13: round robin:
                                        local PC 2 served after PC 6 while PC 1 had waited since cycle 1921
   +test=reset_core +signoff_mutant=14  BENCH FAIL reset_core test mode: scan_clk cycle 9: phy_wr_ready
                                        0000000000000000, tsv_up_ready 00000000, expected all ones
   either run, no mutant                BENCH PASS

A second build of the RTL bench, in which one port inverts one bit of one array's retired seq at
its comparison with one seq, chosen when the run starts, failed ``seq_split`` for all 256 choices
(4 arrays, 4 bits, 16 seqs) at tile 3's write port 1, and again at tile 6's write port 6. Neither
build is part of the repository.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - top, all / control
     - top survivors
     - ``seq_split``, ``reset_core`` cycles
   * - mutants-1
     - f578afa
     - 27 of 30, 20 of 20
     - 14, 18, 19
     - 4,154, 1,154
   * - mutants-2
     - e02a7d1
     - 29 of 30, 20 of 20
     - 19
     - 2,290, 1,674

In mutants-2 the check names survivor 14 caught by ``reset_core`` and survivor 18 by
``seq_split``. Coverage is unchanged at 797 of 799 lines and 391 of 395 branches, and the twelve
runs together take about as long as before (31.8 s against 32.9 s of simulation, 76,962 against
78,306 cycles). Not checked: the netlist runs of the new case (gatesim, which only ``make signoff``
runs), test mode with ``scan_en`` high, and a reset that is already asserted when ``test_mode``
rises (the interface says that it then ends).

The tile's check at e02a7d1 (mutants-2, same command on ``signoff/tdr_tile.toml``) caught 27 of 30
and 18 of 20 in control logic, one more than the row before. The extra one, ``u_ctrl.flush`` stuck
at 1 in an up array's ``inside_offered``, failed run ``drain``, which this change did not touch.
In the tile's mutant build with no mutant, ``drain`` now takes 1,846 cycles against 1,824 in the
bench runs, so its random stimulus there shifted with the edit. The catch is chance, and no test is
aimed at it. The tile's check was not run
at f578afa. Its survivors are the three explained above and, in control logic, W1's ``~discard``
stuck at 1 in ``w1_in_open`` and ``main_valid`` stuck at 0 in W1's ``main_held_offer``, which were
not examined here.

Commits named here are those on main. The runs were made in a separate clone holding the same
changes on top of commit f578afa, before they were put onto main.

Reset of the tile's register of dropped beats
---------------------------------------------

A fault found outside these runs survived every test in continuous integration at commit fad8e11:
in ``rtl/tile/tdr_tile.sv`` the register of dropped beats (the one-cycle sum of every unit's drop
count, which ``FLUSH_COUNT`` adds up each cycle) with the line that clears it in reset removed.
It shows at the tile's ports, at any ``REMAP_REACH``, as a ``FLUSH_COUNT`` that reads other than its
reset value 0 after a reset: the register then keeps the sum of the cycle before the reset register
was set, and ``FLUSH_COUNT`` takes it in the first cycle after reset. That sum is non-zero when the
reset register is set in the cycle after a flush's drops reach it, or from the power-up state. No
run read ``FLUSH_COUNT`` after such a reset: the tile bench's ``ring_reset`` run starts from random
register values but never reads ``FLUSH_COUNT`` and flushes nothing, and no reset in the top bench
comes just after a flush.

Two tests were added:

- Tile bench run ``flush_reset`` (commit 4af912b): ``FLUSH_COUNT`` must read 0 after the power-up
  reset and after each reset whose ``rst_n`` falls 0 to 7 cycles after a flush request enters
  ``cfg_in``, with the read paths of all four arrays holding beats (56 with seed 1). A flush with
  no reset first shows ``FLUSH_COUNT`` equal to the beats that the TSV ports took. One of its two
  runs starts from random register values. Every tile bench run is now built at ``REMAP_REACH`` 4
  and 8.
- Top bench run ``reset_both`` (commit 4f92f81), which starts from random register values, reads
  every tile's ``FLUSH_COUNT`` and then its ``TOTAL_FLUSH`` after the power-up reset and requires 0.

``make sim-tile-bad``, a step of continuous integration, builds the tile bench at ``REMAP_REACH`` 8
on a copy of the RTL without that line and passes only if both ``flush_reset`` runs end on the
bench's verdict ``BENCH FAIL`` after a failure of ``FLUSH_COUNT``; a crash or a run cut short does
not count. Built on the RTL itself instead of the copy, it reports both runs as not caught and
fails. Its output at commit 4af912b, with the verdict lines of the commit after it:

.. code-block:: text

   FAILS, as it must, on the bad copy: +test=flush_reset +seed=1
       BENCH FAIL flush_reset cycle 1331 FLUSH_COUNT after a reset whose rst_n fell 3 cycles after a flush of 56 beats entered: register 0x080 reads 0x00000030, expected 0x00000000
       BENCH FAIL flush_reset cycle 1600 FLUSH_COUNT after a reset whose rst_n fell 4 cycles after a flush of 56 beats entered: register 0x080 reads 0x00000008, expected 0x00000000
       BENCH FAIL flush_reset: 2 failures
   FAILS, as it must, on the bad copy: +test=flush_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+3
       BENCH FAIL flush_reset cycle 20 FLUSH_COUNT after the power-up reset: register 0x080 reads 0x00000059, expected 0x00000000
       (and the two failures above)

The flush's drops reach the sum in two cycles (48 beats, then 8), so the resets 3 and 4 cycles
after the request catch the fault, and the others are the window around them. A build of the top
bench with the same copy of the tile failed ``reset_both`` once: ``FLUSH_COUNT tile 6 after the
power-up reset: read of e200 gave 00000001``. The other seven tiles started with no stale count, so
the catch at the top rests on the start values of its seed; the tile's ``flush_reset`` run is the
test that does not. That top build is not part of the repository. On the RTL all 20 tile bench runs
and ``reset_both`` pass.

Run mutants-3 repeated both levels' checks at commit 4f92f81 (``signoff run signoff/tdr_top.toml
--only lock,design,bench,coverage,mutants -j 3``, and the same on ``signoff/tdr_tile.toml``, the
two side by side). Its draw does not hold this fault, and the figures are those of mutants-2: the
top caught 29 of 30 and 20 of 20 in control logic (survivor 19), the tile 27 of 30 and 18 of 20
(survivors 9, 14 and 25 over all modules, 95 and 97 in control logic). Coverage at the top is 772
of 774 lines and 385 of 389 branches. The twelve top runs took 43 s together, beside the tile's
check, and 78,428 cycles.
