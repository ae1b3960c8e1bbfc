Ordering model
==============

The tile's ordering and grant rules are checked with two small Murphi
models, one for each direction, before the crossbar RTL is trusted. Both are
message models: every handshake is one step, and a beat, tag or grant that
the receiving side does not expect in its current state is an assertion
failure. ``make model`` installs rumur if it is missing, generates and
compiles each verifier and runs it, and fails if any model fails or runs
longer than five minutes. ``make model-variants`` runs the variants below,
each of which must fail with its own message. Neither target runs in CI.

What is modelled
----------------

The write model (``model/write_path.m``) has the host sending words on each
PC's PHY write port, the W1 and W2 beats of each PC as one queue, the W3 word
grant of each array with its round-robin choice, the W4 and W5 beats of each
array as one queue, and a far side that takes beats at will. The host picks
the array of each word at its beat 0, which stands for the bank group and
the steering table. The far side checks that beats of one word arrive in
order with nothing between them, that each array carries a PC's words in
order, that no word arrives twice, and that it can place every word by
``tsv_dn_seq`` alone.

The read model (``model/read_path.m``) has a far side that offers words on
each array under rules 1 to 3 of the interface specification (section Read
direction), the R1 and R2 beats of each array as one queue, the R3 grant of
each PC's port to the head word that carries the next expected ``seq``, the
R4 and R5 beats of each PC as one queue, and a host that takes beats at
will. The host checks every beat against the word and beat that it expects
next, and R3 asserts that the word it grants is the oldest one of its PC.

Both models include the enable bit with its word-boundary stop (and the owed
word of the up ports), drain, flush and a new enable. Each word carries its
true number since reset or flush, modulo a range wide enough to tell every
outstanding word apart, next to the ``seq`` tag that the hardware sees. This
is how a word that carries the right tag but is the wrong word gets caught.
Idle fields (an empty queue slot, a port between words, an open grant) are
undefined so that they do not multiply the states.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - PCs per tile
     - 8
     - 2
   * - arrays per tile
     - 4
     - 2
   * - beats per word
     - 4
     - 2
   * - ``seq`` modulus
     - 16
     - 2
   * - read words outstanding per PC (rule 3)
     - 16
     - 2
   * - beats held per PC queue and per array queue
     - about 3
     - 2

Two PCs on two arrays is the smallest size at which two words meet on one
array and a PC's words are split over two arrays. The credit bound is scaled
with the modulus, as in the design. A run with three PCs in the write model
was stopped after 280 s with over 35 million states and a growing queue, so
the round-robin order among more than two waiting PCs is left to the
testbench.

Properties
----------

Order. The host receives each PC's read words in ``seq`` order, each array
carries a PC's write words in order, and ``tsv_dn_seq`` numbers them so that
the far side can restore each PC's order.

No lost or duplicated beat. Every beat is checked against its expected
successor at the far side and at the host, and once the tile is drained every
write word that the host sent has reached the far side. Beats dropped by a
flush are only counted in the design, so the model drops them and restarts
the numbering.

No interleaving. An array carries one word from its first beat to its last,
in both directions, and no two PCs hold a grant of one array.

Deadlock freedom. Rumur's ``liveness`` checks that from every reachable
state a goal state can be reached. A step that stops all later control
writes is always enabled, and the goal requires it, so the check asks for
progress with no further flush or enable change. In the write model the goal
is a drained tile. In the read model it is a drained tile and, with the enable
set, every offered word delivered to the host. The read model also checks the
interface specification's own argument as an invariant: a word that waits
for its ``seq`` always has its predecessor inside the tile, owed, or on a
port that will take it.

Results
-------

Figures are from ``make model`` and ``make model-variants`` with rumur
2025.02.02, the models on two threads and the variants on one (so that each
trace is a shortest one). Times are the checking time of the verifier. Each
verifier takes about 10 s more to generate and compile, and both targets
together take about 95 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - write_path
     - 674,776
     - 3,122,814
     - 20 s
     - no error
   * - read_path
     - 381,096
     - 1,850,056
     - 9 s
     - no error

Each variant changes one or more constants of its model and brings back a
rule of the plan before it was fixed, or leaves out a rule that the model
adds (``SEQ_WINDOW``). Every one fails, and each trace is a testbench case.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - failure
     - trace
   * - write_seq_alias
     - ``SEQ_WINDOW`` off
     - far side cannot place a word by ``tsv_dn_seq``
     - PC 0 sends word 0 to array 0, whose far side takes nothing. Words 1
       and 2 go to array 1, and the far side takes word 1 and then beat 0 of
       word 2, which carries the ``seq`` of word 0, still missing.
   * - write_mid_word
     - enable stops a PHY port inside a word
     - liveness, the tile never drains
     - A PC's beat 0 is taken and the enable clears before its beat 1. The
       port takes no more beats, so the word's first beat waits in W2, or
       its array stays granted, and ``drained`` never rises.
   * - read_no_seq_grant
     - R3 takes any head word of the PC
     - word granted out of order
     - PC 0 offers word 0 on array 0 and word 1 on array 1. Array 0's port
       is slow, array 1 takes word 1, and R3 grants it first.
   * - read_seq_alias
     - 3 words outstanding, ``seq`` modulo 2
     - word granted out of order
     - PC 0's word 0 enters on array 1 and word 1 waits behind it. Word 2
       (``seq`` 0) enters on array 0, both heads carry the expected ``seq``,
       and R3 takes the lower array, so word 2 goes first.
   * - read_seq_alias_4
     - 5 words outstanding, ``seq`` modulo 4, 3 words per array queue
     - word granted out of order
     - The same case at the plan's first numbers: words 0 to 2 enter on
       array 1, word 3 waits on its port, and word 4 (``seq`` 0) enters on
       array 0 and is taken before word 0.
   * - read_no_owed_word
     - no owed word
     - a waiting word's predecessor can never enter
     - PC 0 offers word 0 on array 0 and word 1 on array 1. Array 1 takes
       beat 0 of word 1, and the enable clears while array 0 is between
       words with its valid high. Array 0 takes nothing more, word 1 waits
       for word 0, and the drain never completes.
   * - read_mid_word
     - enable stops an up port inside a word
     - liveness, the tile never drains
     - The enable clears after beat 0 of a word is taken on an array. The
       port stops, the word's last beat never enters, and ``drained`` never
       rises.

Before the main runs were trusted, each check was also seen to fail once on
a deliberately broken copy of its model: an array grant released after
beat 0 (write, ``tsv_dn_beat`` out of order), no restart of the write word
count at a flush (write, the drained tile has not delivered every word), an
R3 grant released after beat 0 (read, the waiting-word invariant), and no
restart of R3's expected ``seq`` at a flush (read, word granted out of
order). These copies are not kept. Reachability probes on the same runs
showed that the models reach a flush inside a PHY write word, a word held
back by ``SEQ_WINDOW``, two PCs waiting for one array, a write word received
ahead of an older one, a PHY read word completed with zero beats, an owed
up word, a head word waiting for its ``seq``, and a PC with all its read
credits out while the enable is clear.

What the model decides
----------------------

The write model found that the interface specification puts no bound on how
far a PC's words on one array can run ahead of an older word of the same PC
that is stalled on another. With one array held back by its far side, the
PC's later words keep leaving on the others, and after 16 words ``tsv_dn_seq``
names two of them at once, so the far side cannot restore the order by
``seq`` as the specification requires. The model therefore adds this rule,
and the write model passes only with it: W3 does not grant a PC's word while
the word of the same PC 16 numbers older (the one with the same
``tsv_dn_seq``) is still held in W4 or W5 of any array. The far side then
needs room to reorder at most 15 words of a PC. Until the specification
takes this rule or another bound, the write model's pass rests on it.

The model also takes these choices, which the specification leaves open:

- each array's round-robin choice starts as if PC 7 had been served last,
  after reset and again after a flush;
- the far side and the host restart in the same step as the flush. Nothing
  enters the tile between a flush and the next enable, so a restart at any
  point before that enable reaches the same states;
- a new enable ends any owed word, which is then taken as an ordinary word.

What the model leaves out
-------------------------

The models do not contain DBI, the lane remap, ECC, the spare monitors, the
steering table, configuration writes with their refusals and ``busy``,
resets other than the start state, cycle timing and latency, or throughput.
They hold no far side that breaks rules 1 to 3 of the read direction, so
framing errors are not modelled, and no far side that stops for good, so the
recovery of a stuck tile by flush is left to the testbench. Each direction
has its own enable and drain, although the tile shares one enable bit and
one ``drained`` flag between them. There is no cycle-level model of the
pipeline, because the state that orders words (the ``seq`` counts, the grants
and the round-robin choices) is read and written within one stage, W3 or R3.
