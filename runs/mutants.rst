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
