Testbench: first runs on the RTL
================================

The first full set of bench runs on the committed RTL (commit c0959d4, sign-off command, ``--only design,bench``) passed
workload, axi and flush and measured the peak workload at the targets:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   FAIL  bench        8 of 15 items passed, 76 s
   figures: bench_write_gbps=288 bench_read_gbps=288 bench_cycles=1251

The failing runs and what they were traced to are listed in the table; the fixes follow in later records.

============  ================================================================  =====================================
run           first failure                                                     cause
============  ================================================================  =====================================
latency       tsv_dn array 3: latency 7 cycles without contention               bench: its idle wait ignored words the
                                                                                host still had to send, so rounds overlapped
random        STATUS refused bits 0x200                                         the model still had REMAP_REACH 8
repair        STATUS refused bits 0x040                                         the model still had REMAP_REACH 8
drain         phy_rd PC 11 data differs from the model at cycle 931             bench: a word waiting at a closed up port
                                                                                kept its old placement after a repair
order         up word of PC 37 seq 1 not taken                                  bench: its far side broke read rule 2
reset_core    accesses during the core reset answered only after it ended       bench: asked for two answers inside a
                                                                                16-cycle reset; the window is now specified
reset_both    an RTL assertion fires before reset has acted (random start)      the assertion's disable term reads a
                                                                                register that itself starts random
============  ================================================================  =====================================

After the fixes
---------------

With the model at REMAP_REACH 4, the bench's reset window and far-side rules brought in line with the specification, and
the RTL's assertions judging only states after a reset, every run passed at commit f7c5ac2 (bench-2), at both levels
(the tile is tested where it stands, all eight copies):

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 77 s
   figures: bench_write_gbps=288 bench_read_gbps=288 bench_cycles=1251 bench_write_latency_cycles=5
   bench_read_latency_cycles=5 bench_random_write_gbps=158.5 bench_random_read_gbps=139.1 bench_axi_access_cycles_max=52

Random traffic with random bank groups reaches 158.5 GB/s of writes and 139.1 GB/s of reads, below the peak because each
PC's words leave in order and a word waiting for a busy array holds back its PC (head-of-line blocking), as the plan
expects. That figure is reported, not a target.
