Static drop for the hand-off, on top-46's layout
================================================

The hand-off sheet asks for the grid's static drop at 1.25 times the peak workload's power, against
3% of the supply on each rail, worst case over the eight tiles. The drop has two parts that add. The
top's grid (M7 to M9, fed only at the bumps) carries each tile's current down to the tile's M6
straps, and the tile's own grid (M1 to M6) carries it from there to its cells. Each level's sign-off
run analyses its part at the workload's power at the TT corner (0.70 V). ``make check-ir-combined``
adds the top's drop at each tile to the tile's worst drop and scales the sum by 1.25, which holds
because a static drop is linear in current. ``make ir-handoff`` prints that table with everything
the hand-off needs beside it. These figures come from top-46's layout (commit ef9d049) and the
tile's layout of signoff-3 (commit 334f442), as signed off in release-1. They will be made again
on the final layout by the same target.

Workload
--------

The requirements define the peak workload as all 32 via arrays carrying random data beats every
cycle in both directions while every test-bus bit toggles every cycle. The bench run ``workload``
does this: every PC writes without pause with random data, DBI and ECC bits, the far side returns
random words on each array to its two PCs in turn, and ``tbus_in`` is inverted every cycle. Over
1,000 cycles it measures 288 GB/s each way, which is one beat on each of the 32 arrays in every
cycle. DBI is off during the run, as after reset.

The sign-off command's power check takes its activity from one bench run, by default the run whose
name contains ``workload`` (``signoff help function``, ``[power]``), and counts toggles over the
whole of it unless ``from_ns`` and ``to_ns`` give a window. The ir check then draws each cell's
current from that power. In top-46 and signoff-3 no window was set, so both levels' activity ran
from time 0 to the run's end at 1111.9 ns (``activity/run.log.cmd`` has no window arguments). That
span holds the 20 reset cycles, the AXI polling until the core side is out of reset and the drain
at the end, so the power was the workload's diluted by about 50 cycles of lighter activity in its
1,251. The window below also leaves out the 200 cycles of traffic before the measurement starts.

We made the window explicit. The bench now prints ``FIGURE workload_from_ns`` and
``FIGURE workload_to_ns`` around the 1,000 cycles over which it measures its throughput (commit
6f46026), and both configurations name those figures under ``[power]`` (commit 0ff5455). The power
check then notes::

   note: activity is counted from 211.36 to 1100.36 ns of the run's 1111.92

What was run
------------

The power and ir checks alone, on the same tile and top files as release-1, with the bench and
configurations of commit 0ff5455, two threads each (runs ir-1 and ir-2)::

   signoff run signoff/tdr_tile.toml --only power,ir -j 2 --out build/signoff/tdr_tile
   signoff run signoff/tdr_top.toml --only power,ir -j 2 --out build/signoff/tdr_top
   signoff run build/ir_peak/tdr_top_peak.toml --only power,ir -j 2 --out build/signoff/tdr_top_peak

The top did not take the tile's power from the tile's ``--only`` run, which ends PARTIAL, where in
release-1 it took it from the tile's passing whole run. The first top run (ir-1, top) therefore drew
nothing in the tiles. It noted that its power was an estimate, gave 85.9 mW, and its ir check still passed at
1.10% VDD. We dropped it. The second (ir-2) used a scratch copy of ``signoff/tdr_top.toml``, kept
in the build folder and not committed, that differs only in these two lines and gives each tile
the 40.12 mW of the tile's windowed run::

   name = "tdr_top"
   macro_mw.tdr_tile = 40.1202796585636

The tile's Liberty states no power, so each tile drew exactly that figure (321.0 mW for the eight).
A whole ``make signoff`` needs no such copy, because the tile's passing run comes first. Since
commit c5533be the combined check fails unless the top's run drew the tile run's own power in every
tile. On the first top run it gives::

   FAIL the top's run drew 0.00 mW in its tiles, where the tile's run gives 8 x 40.12 mW

Bump plan
---------

The top's grid is built for VDD and VSS bumps alternating on a 50 um checkerboard of 16 um pads,
centred on the die (``TOP_BUMP_PITCH_UM``, ``TOP_BUMP_PAD_UM`` and the bump grid in
``flow/top/pdn.tcl``). Each pad covers three M8 and three M9 straps of its own net (1.6 um wide at
50/9 um pitch), and the nine via arrays between them are its source points in
``flow/top/power_sources.toml``. The analysis takes those points as ideal supplies, so the bumps'
own resistance and the package are left out. ``make ir-handoff`` derives the pads from the die and
the pitch and checks that every source point lies on a pad of its own net.

Results
-------

Output of ``make ir-handoff TOP_RUN=build/signoff/tdr_top_peak TILE_RUN=build/signoff/tdr_tile``
at commit c5533be (the ``power:`` line and the drop table come from ``check-ir-combined``, the rest
from ``scripts/ir_handoff.py`` and ``scripts/ir_map.py``):

.. code-block:: text

   power: tile 40.12 mW, top 406.9 mW with its 8 tiles at 40.12 mW each; at 1.25 times, 50.15 and 508.6 mW
   static drop at 1.25 times the workload's power, limit 3% of 0.7 V (21.00 mV)
   rail  tile       top mV  tile mV   sum mV  % supply
   VDD   u_tile0     10.59     3.23    13.82     1.97%
   VDD   u_tile1     10.67     3.23    13.91     1.99%
   VDD   u_tile2     10.79     3.23    14.03     2.00%
   VDD   u_tile3     11.14     3.23    14.37     2.05%
   VDD   u_tile4     12.60     3.23    15.84     2.26%
   VDD   u_tile5     12.74     3.23    15.97     2.28%
   VDD   u_tile6     12.85     3.23    16.08     2.30%
   VDD   u_tile7     13.12     3.23    16.35     2.34%
   VDD   tile's worst row at rebuffer2926, 2.59 mV at the workload's power
   VSS   u_tile0      9.68     3.11    12.79     1.83%
   VSS   u_tile1      9.24     3.11    12.35     1.76%
   VSS   u_tile2      9.04     3.11    12.15     1.74%
   VSS   u_tile3      8.97     3.11    12.07     1.72%
   VSS   u_tile4     12.79     3.11    15.90     2.27%
   VSS   u_tile5     12.44     3.11    15.54     2.22%
   VSS   u_tile6     12.27     3.11    15.38     2.20%
   VSS   u_tile7     12.16     3.11    15.27     2.18%
   VSS   tile's worst row at _063183_, 2.49 mV at the workload's power
   PASS combined static drop: worst 2.34% of 0.7 V (VDD at u_tile7) at 1.25 times the workload's power, limit 3%
   tdr_tile: build/signoff/tdr_tile
   tdr_tile: signoff 1.6d, verdict PARTIAL, power pass, ir pass
   tdr_tile: activity from run +test=workload, 211.4 to 1100.4 ns of 1111.9 ns (1000 cycles of 0.889 ns)
   tdr_tile: the run measured write_gbps 288.0, read_gbps 288.0 GB/s
   tdr_tile: power 40.1 mW, of which 40.1 mW in its own cells and 0.0 mW in hardened blocks; 35.7 pJ a cycle
   tdr_tile: power note: activity comes from a run without cell delays, so glitch power is left out
   tdr_tile: power note: activity is counted from 211.36 to 1100.36 ns of the run's 1111.92
   tdr_tile: ir drop/VDD: 0.36971 % (at most 0.4), 2.59 mV at rebuffer2926 (58.266, 118.53)
   tdr_tile: ir drop/VSS: 0.35514 % (at most 0.4), 2.49 mV at _063183_ (42.687, 84.78)
   tdr_tile: ir note: static, with ideal supplies: VDD over its 33 pin shapes on M6; VSS over its 33 pin shapes on M6
   tdr_top: build/signoff/tdr_top_peak
   tdr_top: signoff 1.6d, verdict PARTIAL, power pass, ir pass
   tdr_top: activity from run +test=workload, 211.4 to 1100.4 ns of 1111.9 ns (1000 cycles of 0.889 ns)
   tdr_top: the run measured write_gbps 288.0, read_gbps 288.0 GB/s
   tdr_top: power 406.9 mW, of which 85.9 mW in its own cells and 321.0 mW in hardened blocks; 361.7 pJ a cycle
   tdr_top: power note: activity comes from a run without cell delays, so glitch power is left out
   tdr_top: power note: activity is counted from 211.36 to 1100.36 ns of the run's 1111.92
   tdr_top: power note: the power of tdr_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   tdr_top: ir drop/VDD: 1.4991 % (at most 2), 10.5 mV at u_tile7 (276.963, 678.009)
   tdr_top: ir drop/VSS: 1.4621 % (at most 2), 10.2 mV at u_tile4 (276.963, 107.961)
   tdr_top: ir note: static, with ideal supplies: VDD at the 504 points of power.sources; VSS at the 504 points of power.sources
   bumps: 7 columns x 16 rows at 50 um, 16 um pads, on the 341.958 x 788.61 um die
   bumps: first pad centre (20.979, 19.305) um from the die's lower left corner, a VDD pad; VDD and VSS alternate along rows and columns
   bumps: VDD 56 pads, 504 source points on M9, 9 a pad
   bumps: VSS 56 pads, 504 source points on M9, 9 a pad
   PASS hand-off summary: power and ir passed at every level
   VDD: worst 10.49 mV; tiles (mV): u_tile0 8.47, u_tile1 8.54, u_tile2 8.63, u_tile3 8.91, u_tile4 10.08, u_tile5 10.19, u_tile6 10.28, u_tile7 10.49
   VSS: worst 10.23 mV; tiles (mV): u_tile0 7.75, u_tile1 7.40, u_tile2 7.23, u_tile3 7.17, u_tile4 10.23, u_tile5 9.95, u_tile6 9.82, u_tile7 9.73
   map: build/scripts_peak/ir_handoff/top_drop.png, 696 x 807 px at 1 um a pixel, 101 kB; scale 0 (blue) to 12 mV (red), ticks every mV; white dots are the rail's bump source points

The worst combined drop is 2.34% of 0.70 V (16.35 mV), on VDD at tile 7, against the limit of 3%
(21.0 mV). Each level also holds its own share at the workload's power: 1.50% at the top against
2.0%, and 0.37% in the tile against 0.4%. The east column (tiles 4 to 7) reads about 2 mV more at
the top than the west column on both rails. We have not found the cause, since the bump plan and
the tiles' landings look symmetric.

Against the sign-off runs, whose activity covered the whole workload run, the window raises the
power by under 2% and the worst combined drop from 2.30% to 2.34%:

.. list-table::
   :header-rows: 1

   * - figure
     - top-46 and signoff-3, whole run
     - ir-2 and ir-1, throughput window
   * - tile power (mW)
     - 39.50
     - 40.12
   * - top power, tiles included (mW)
     - 399.6
     - 406.9
   * - top's own cells (mW)
     - 83.7
     - 85.9
   * - tile's own drop, VDD / VSS (mV)
     - 2.57 / 2.47
     - 2.59 / 2.49
   * - top's worst drop at a tile, VDD / VSS (mV)
     - 10.33 / 10.07
     - 10.49 / 10.23
   * - worst combined drop at 1.25 times
     - 2.30% (VDD, tile 7)
     - 2.34% (VDD, tile 7)

The measured tile power is 35.7 pJ a cycle, against the plan's estimate of about 20 pJ, and the
router draws 406.9 mW against the plan's 190 mW. The grid-only analysis before the outline was
frozen had already tried tiles at 41.8 mW and found the top's drop within its share
(``top_grid_drop.rst``).

.. image:: pictures/top_46_drop.png
   :width: 400
   :alt: static drop of the top at the workload's power, VDD left and VSS right

``pictures/top_46_drop.png`` was written by ``scripts/ir_map.py`` (``make ir-handoff`` above) from
run ir-2's voltage files, at the workload's own power and not scaled. VDD is on the left and VSS on
the right, north up, from blue at 0 mV to red at 12 mV with a tick every mV on the bar below. Each
tile is filled with the colour of its one row in the voltage file, and the white dots are the
rail's bump source points.

What the sum means
------------------

OpenROAD's solver, which the ir check runs, gives a hard block one node, placed at the mean of its
pin shapes. The node is joined to the middle of each of the tile's 33 M6 pin shapes per rail by a
resistance of 1 mOhm, and the tile's whole current is drawn there. The top's row for a tile is that
node, so it lies below every strap landing in that model. The tile's own run feeds all 33 straps at
the ideal supply. The sum is therefore exact only where the top's voltage is even across one tile.
The 1 mOhm joins even out any gradient of the top's grid across a tile, which the tile's own grid
could not do as well. How much a strap in the weakest part of the top's grid would sag below the
node has not been measured, because that needs both grids in one analysis.

The scripts were seen to fail on bad inputs: the combined check on ``tests/cases/ir/top_over``
(3.12% at tile 5), ``tests/cases/ir/top_bad`` (an unparsed voltage) and
``tests/cases/ir/reports/top_no_tiles.json`` (tiles at 0 mW). The hand-off summary failed on
``tests/cases/handoff/sources_swapped.toml`` (``VDD point (66.816, 15.138) lies on VSS pad 1,0``)
and on a run folder without a power check. The map failed on ``tests/cases/ir/top_bad`` and on a
scale of 8 mV, shorter than the worst drop.

Open
----

- The figures rest on top-46's layout. They must be made again on the final layouts, after their
  whole sign-off runs, with ``make ir-handoff TOP_RUN=... TILE_RUN=...``. Those whole runs use the
  window, so their power figures will move by about 1.6% (tile) and 1.8% (top) from
  ``runs/signoff.csv`` and must be recorded again.
- The top's run here was given the tile's power through the scratch configuration above, not taken
  by the sign-off command from a passing tile run.
- The top applies the power of one tile (``u_tile0``, the instance that the tile's run names) to all
  eight. The tiles carry the same workload, but their powers were not compared.
- Glitch power is left out, because the activity comes from a simulation without cell delays. DBI,
  which is off in the workload run, would add its encode and decode switching.
- The drop is analysed at TT (0.70 V), as the ir check does. The specification names no corner for
  the limit.
- The gradient across a tile described above, and the 2 mV difference between the columns, are not
  analysed.

Commits named here are those on main. The runs were made in a separate clone holding the same
changes on top of commit 31f7971, before they were put onto main.
