Tile: first synthesis and the remap reach
=========================================

The first synthesis of the whole tile (commit 8304bd5, REMAP_REACH 8, ASAP7 RVT libraries at SS, 889 ps) counted 55,675
cells and 15,525 registers on 8,357 um2. That is about twice the specification's estimate of 26,000 instances. The size is
in the registers: every one of the ten stages is a main register and a skid entry (about 9,900 data bits), and the 32 spare
monitors are 80:1 multiplexers. The remap reach moves the size little, so we set REMAP_REACH to 4, the value nearest the
estimate, as the plan asks.

=================  ===========  ===========  ==========
REMAP_REACH        cells        registers    area (um2)
=================  ===========  ===========  ==========
8 (syn-1)          55,675       15,525       8,357
4 (syn-2)          53,292       15,630       8,194
=================  ===========  ===========  ==========

Synthesis missed the clock by 61 ps on its own placement estimate. The worst paths were:

- the one tile reset register, which gated every valid and ready output through a buffer tree against the 650 ps output
  budget (-60 ps);
- W2 head tags through the W3 round-robin pick back to the W2 clock-gate enable, about 18 logic levels (-29 ps);
- ``phy_rd_ready`` into 80 load enables of the R5 register (-6 ps).

The fix (commit c0959d4) replaced the reset register by copies for each port group and unit, turned W2 into a two-entry
queue with a registered request per array, so the grant no longer reaches a clock-gate enable, and selected the R5 zero fill
from registered state. The estimate went from -61 ps to -4.7 ps. The timing of the netlist without wires still shows input
ports into the flush drop counters at up to -170 ps, which the estimate (counted before the clock tree) hides; those paths
are being shortened next.
