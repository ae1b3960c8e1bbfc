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
latency       tsv_dn array 3: latency 7 cycles without contention               under diagnosis
random        STATUS refused bits 0x200                                         the model still had REMAP_REACH 8
repair        STATUS refused bits 0x040                                         the model still had REMAP_REACH 8
drain         phy_rd PC 11 data differs from the model at cycle 931             under diagnosis
order         up word of PC 37 seq 1 not taken                                  under diagnosis
reset_core    accesses during the core reset answered only after it ended       under diagnosis
reset_both    an RTL assertion fires before reset has acted (random start)      the assertion's disable term reads a
                                                                                register that itself starts random
============  ================================================================  =====================================
