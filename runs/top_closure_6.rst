Top on tile views from sign-off's extraction (run top-47)
=========================================================

Until now the tile's Liberty views were written from the router's own extraction, while sign-off
extracts the tile with OpenROAD's extractor. Since commit 31f7971 the views read the SPEF that
OpenROAD writes from the tile's final DEF (``flow/common/extract.tcl``, the script that the top's
ECO already used), one timing model a corner in a session of its own, from the constraints without
``set_driving_cell``. The tile's layout did not change: its DEF is byte for byte that of signoff-3.

Tile views before and after
---------------------------

The mean change on the first entry of each table (smallest slew and load), new views against
those of top-46, over the 1,373 outputs and 1,391 inputs. Single pins differ by more where the two
views' tables have different index points, so ranges are not given.

==========================  ==========  ==========
arc                         slow        fast
==========================  ==========  ==========
clock to output, rise       -3.5 ps     -0.9 ps
clock to output, fall       -3.4 ps     -0.8 ps
setup at inputs, rise       -0.4 ps     -0.6 ps
hold at inputs, rise        +0.4 ps     +0.7 ps
clock tree path, max rise   -0.7 ps     +0.4 ps
==========================  ==========  ==========

The clock pin's capacitance went from 1.68 to 1.64 fF. The tile's own timing on the new SPEF reads
setup +4.9 ps at SS and hold +0.8 ps at FF in the router's timer (+3.3 and +3.9 ps on its own
extraction); the tile's sign-off run reads +1.9 and +1.5 ps, as before.

Top rebuilt on them
-------------------

The small change in the views gave the top's clock tree builder a different tree (24,752 um of
wire in top-46, 28,617 um now), with the spine's mean arrival 31 ps later at the clock tree stage.
From there the ECO and the trims settled the tile clocks at the same spread as before (41.9 ps),
but the routed layout missed at sign-off:

.. code-block:: text

   fail setup/func/SS: -0.012956 ns, phy_wr_data[3037] to u_tile5/phy_wr_data[477]; 5 of 29857 endpoints miss
   fail output_setup/func/SS: -0.001138 ns, u_tile5/phy_rd_data[280] to phy_rd_data[2840]; 1 of 8813 endpoints miss

Tile 5 sat at the top of the spread, so its clock could not move later for its inputs, and its
outputs had nothing to give. The five inputs all run on four-stretch SLVT chains from the spine's
south end. Their wires showed the cause: the first stretch of ``phy_wr_data[3037]`` took 164 um of
wire for 106 um between its pins, jogging 28 um west on M6 beside the crowded M7 at the spine's end,
and two others took 200 and 193 um for 91 and 116 um. The output's middle stretch took 225 um for
118 um. The trim listed stretches to route again only by their slew (over 200 ps), and these had
115 to 175 ps. At fixed repeater spacing the last stretch to a tile pin was also often half as long
as the others (106, 123, 119 and 60 um on ``phy_wr_data[3037]``), where the wire's delay grows with
the square of a stretch.

Changes (commit 2d6ca7c)
------------------------

- The first trim also lists a chain stretch whose wire runs over 1.2 times the distance between its
  pins, on a path within 10 ps of missing (``TOP_TRIM_REROUTE_DETOUR``,
  ``TOP_TRIM_REROUTE_MARGIN_PS``), since the trim's reading of output paths is a few ps off
  sign-off's.
- The first trim respaces the repeaters of a chain on a path that still misses, where its longest
  stretch runs over 1.1 times an even share of its length (``TOP_TRIM_RESPACE_RATIO``). Each
  repeater keeps its x and moves along the spine. ``reroute.tcl`` places them, legalizes them
  around the cells that stay and routes their wires again with the listed stretches.

.. list-table::
   :header-rows: 1

   * - build
     - trim change
     - stretches routed again, repeaters moved
     - sign-off setup SS (worst, endpoints)
     - hold
   * - first
     - none (slew only)
     - 1, 0
     - -13.0 ps, 5 + 1 output
     - -
   * - b
     - detour over 1.3 times, on missing paths
     - 7, 0
     - -4.5 ps, 2 + 1 output (-1.6 ps)
     - +1.6 ps
   * - c
     - as b, on paths within 10 ps of missing
     - 12, 0
     - -4.5 ps, 3
     - -
   * - d
     - as c, with respacing
     - 81, 55
     - -6.5 ps, 1 (tile 6, a stretch that the reroute had pushed from 1.29 to 1.40 times)
     - +1.3 ps
   * - top-47
     - as d, detour over 1.2 times
     - 87, 55
     - +0.92 ps, 0
     - +1.1 ps

The rerouted stretches came out straight (``phy_wr_data[3037]``'s first stretch 111 um, the
output's 122 um), every reroute ended with no routing violation, and the trims kept the spread of
tile clock levels at 41.9 ps. Each build ran the stages from the first trim on (about 5 minutes),
and was judged by ``signoff run --only slack``. After the clean-up commits (8e529ef to 38c982d),
``make tile-eco tile-final`` gave the tile's ECO DEF, LEF and three Liberty files byte for byte
as before, and ``make top-final`` from the ECO stage on gave top-47's ECO and final DEF byte for
byte.

What limits the margins
-----------------------

Read with ``scripts/worst_paths.tcl`` (``make report-worst-paths``) on the netlist, parasitics and
run-time libraries of top-47's slack run, which agree with sign-off's worst figures:

.. code-block:: text

   max   slack_ps  startpoint -> endpoint          min   slack_ps  startpoint -> endpoint (FF)
   max        0.9  phy_wr_data[2083] -> u_tile4/.. min        1.1  tbus_in[424] -> u_tile4/tbus_in[136]
   max        2.6  phy_wr_data[3168] -> u_tile6/.. min        1.3  tbus_in[314] -> u_tile4/tbus_in[26]
   max        3.0  phy_wr_data[3185] -> u_tile6/.. min        1.4  tbus_in[364] -> u_tile4/tbus_in[76]
   max        3.8  tbus_in[378] -> u_tile4/tbus_..  min        1.8  phy_wr_data[2371] -> u_tile4/..
   max        7.8  phy_wr_data[2975] -> u_tile5/.. min        2.4  tsv_up_lane[154] -> u_tile0/..

Setup at SS, worst 20 (0.9 to 10.6 ps), all port inputs into tiles 4, 5 and 6, in two groups.

- Tile 4's PHY and test-bus inputs (4 of 20). Tile 4 stands next to the spine's south end, so its
  inputs are short, and its clock is delayed to the top of the spread (41.9 ps after the spine).
  ``phy_wr_data[35]`` carries six LVT hold buffers, 150 ps at SS, and has 43.1 ps of hold to spare
  at FF while its setup is 0.9 ps. The hold buffers come from the repairs at the clock tree, global
  route and ECO stages, and no later stage takes one out when the tile's clock moves. Margin would come from removing hold buffers where the
  hold slack at FF exceeds the margin by more than a buffer (about 10 ps each at FF, 20 at SS), a
  short ECO step on the final database; not done here.
- The far tiles' PHY inputs (16 of 20), on four-stretch SLVT chains of about 400 um from the
  spine's south end. A stretch costs 65 to 84 ps, and the tiles cannot be clocked later, since the
  spread of clock levels stands at 41.9 ps against the project's 44 ps. ``phy_wr_data[3168]`` (tile
  6, +2.6 ps) has stretches of 76, 128, 118 and 74 um, so respacing would buy a few ps there, but
  the trim respaces only chains on paths that miss. Respacing every chain in the spine's repeater
  step (even stretches in place of a fixed spacing with a short remainder) would buy it on all of
  them; it changes the whole top and was not tried.

Hold at FF, worst 20 (1.1 to 2.6 ps): tile 4's test-bus and PHY inputs, and one TSV input of tile
0. These are the inputs that the ECO pads to its 3 ps margin (``TOP_ECO_HOLD_MARGIN``) with the
common-path credit taken off, and sign-off reads them 1.9 ps under it. A larger margin costs setup on the same short inputs at 1.7 ps for each ps (LVT buffers), which
the setup group above cannot pay.

The 27 ps and 8 ps uncertainties stay as they are.

DRC on other windows
--------------------

Sign-off's drc check runs the kit's deck on 553 of the top's 2,765 windows, drawn by the run's
seed. On top-47's final layout it ran twice more, each with a seed of its own and its own output
folder, beside the whole sign-off run:

.. code-block:: text

   signoff run signoff/tdr_top.toml --only drc --seed 2 --out build/drc_seed2 -j 3   (92 minutes)
   signoff run signoff/tdr_top.toml --only drc --seed 3 --out build/drc_seed3 -j 3   (90 minutes)

   seed 2: PASS drc 3 of 3 items; 553 of 2765 windows; 541083 markers in 14 rules that stock blocks break too
   seed 3: PASS drc 3 of 3 items; 553 of 2765 windows; 535792 markers in 15 rules that stock blocks break too

Both passed, with no marker in a judged rule, so nothing needed a fix in the flow. The markers fall
in the same rules as in top-46's run (the via enclosure rules V2 to V7 ``AUX.2``, then ``M1.S.2``,
``LIG.S.4-5``, ``M4.S.5`` and ``M5.S.5`` by count), in about the same numbers. Which windows the
three draws share was not worked out: the window files of a run all carry the die's outline, so it
was not read from them. The three draws together cover at most 1,659 of the 2,765 windows.

Clock arrivals across levels
----------------------------

The project's check reads the tiles' mean clock arrival 44.4 ps after the spine's at SS on top-47
(tiles 4 and 5, 917.8 ps against 873.4 ps), against its 44 ps; at FF 36.9 ps. The trims hold the
spread at 42 ps by their own reading (``TOP_ECO_CLOCK_SPREAD_PS``), which had stood 1.7 ps under
the check and now stands 2.5 ps under it. The check now reads the tile views that the top was built
on; before commit a78d113 it read those from before the tile's hold ECO. In a scratch build from
top-47's routed database with the trims aimed at 41 ps (``make top-final
TOP_ECO_CLOCK_SPREAD_PS=41``, not committed), the trims read 39.4 ps and the check 41.9 ps (PASS),
but sign-off's slack check failed:

.. code-block:: text

   fail setup/func/SS: -0.001907 ns (at least 0), phy_wr_dbi[375] to u_tile5/phy_wr_dbi[55]; 1 of 29857 endpoints miss

So the far tiles' inputs and the spread limit cannot both be met by the tile clocks alone on this
layout; the chains must get faster first (the respacing of every chain above). The miss stands in
``signoff/pending``.

Sign-off runs
-------------

The tile's whole sign-off run signoff-4 (``signoff run signoff/tdr_tile.toml -j 6 --record`` at
commit a78d113, 35 minutes) gave SIGNOFF PASS with 27 checks passed, the locked die-area goal
(20,039 of 20,040 um2) among them. Its power is now taken over the workload run's throughput
window (40.12 mW, 39.50 before), which ``--record`` wrote to ``runs/signoff.csv``.

The top's whole run (``signoff run signoff/tdr_top.toml -j 4 --record``, same commit) was killed
by the kernel for memory after 32 minutes, while two drc draws, the flat check and continuous
integration ran beside it. Before that it had passed lock, size, structure, design, placement,
equiv, crossings, grid, parasitics, electrical (13 of 13), slack (36 of 36, setup +0.92 ps, hold
+1.1 ps), corners, rtl, macros, lvs, power (3 of 3, each tile counted with signoff-4's 40.12 mW)
and bench (16 of 16), so it wrote no record. The checks that it had not reached ran again in a run
of their own:

.. code-block:: text

   signoff run signoff/tdr_top.toml --only routing,ir,clocks,gatesim,sdc,constrained,exceptions,levels,goals --out build/so_b4f -j 4

   PASS  gatesim      24 of 24 items passed, 1550 s
   PASS  routing      6 of 6 items passed, 1685 s
   PASS  ir           2 of 2 items passed, 1753 s
         note: static, with ideal supplies: VDD at the 504 points of power.sources; VSS at the 504 points of power.sources

The top alone drops 10.50 mV (1.50%) on VDD and 10.26 mV (1.47%) on VSS at the workload's power,
read from the run's voltage files. The run had not ended when this record was written (clocks, sdc,
constrained, exceptions, levels and goals still running at 50 minutes), so it has no report yet,
and the combined drop (``make check-ir-combined``, which reads the tiles' power from that report)
has not run on top-47. The drc check's own draw was not rerun: the killed run had not reached it,
and the two further draws above passed.
