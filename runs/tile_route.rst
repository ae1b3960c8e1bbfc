Tile: clock tree, routing and views
===================================

We took the tile from placement to a routed, filled layout with its views for the top. The flow was
first proven on the placement of commit daeffc4 (RTL of c0959d4), then rerun from synthesis on the
RTL of f7c5ac2 (port input paths shortened) and of 3d48461 (flip-flop enables in place of clock
gates at the four port stages). Every run used 8 threads. From synthesis to the views and the grid
drop, the 3d48461 run took 2 min 28 s (``make tile-place tile-final tile-views tile-ir``), of which
the clock tree with its repair took 15 s, global routing with repair 14 s and detailed routing 7 s.

=============================================  ==================  ==================  ==================
figure                                         c0959d4             f7c5ac2             3d48461
=============================================  ==================  ==================  ==================
synthesis: cells                               53,292              53,954              57,306
registers                                      15,630              15,802              15,854
cell area                                      8,194 um2           8,298 um2           8,794 um2
placed setup WNS (SS, ideal clocks)            -81.4 ps            +8.4 ps             -25.6 ps
clock buffers                                  1,197               996                 929
tree latency, skew (SS, no derates)            304-334 ps, 30 ps   295-318 ps, 23 ps   325-350 ps, 24 ps
hold buffers                                   9,153               about 9,030         7,079
global route overflow (tracks)                 0                   0                   7 (M3)
detailed route violations                      0                   0                   0
wire                                           468,988 um          467,243 um          490,074 um
utilization, routed                            60.3%               61%                 63%
sign-off setup WNS SS, TT, FF (ps)             -142.5/-39.3/+17.1  -106.5/-15.6/met    -67.2/met/met
endpoints missing setup at SS                  248                 73                  3,179
sign-off hold WNS SS, TT, FF (ps)              +11.5/+10.2/+5.0    met                 met/met/-0.7
sign-off electrical                            12 of 13            13 of 13            13 of 13
grid drop at 22.5 mW                           0.344%              0.531%              0.444%
=============================================  ==================  ==================  ==================

The sign-off figures come from ``signoff run ... --only slack,electrical,clocks,placement,routing,grid``
on each final DEF. The c0959d4 column is its first route, before the port buffer change below. The
other figures come from the flow's own logs and reports.

Clock tree
----------

The tree is built of BUFx12 (LVT) at the slow corner, with clock wires estimated as M5 rather than by
the platform's average clock wire, a skew limit of 25 ps and a slew aim of 55 ps at the registers.
The constraints are read again once the tree is built, and the repair then runs at the slow and
fast corners with a hold margin of 10 ps. On the first routed DEF, sign-off measured a mean clock
arrival of 300.6 ps at SS, 33.8 ps of skew, 16.3 ps between the port registers and the mean, and
34.7 ps of clock slew at the typical corner, and passed ``clocks``. On 3d48461 the same check
passed with 312.8 ps, 25.3 ps, 12.7 ps and 35.7 ps. The enable of ``scan_en`` has its
own buffer tree (fanout 64 at most).

Port buffers
------------

The first sign-off run failed ``electrical`` on eight ports of PC7 (``phy_wr_bg[14]``,
``phy_wr_data[480]`` and others) that met logic without a buffer. The timing-driven placer had
replaced their port buffers during global placement. The flow now inserts the port buffers itself
before global placement and marks them dont_touch, and the scan stitching does the same for its
own port buffers. The placement repair can still set an inverter pair between a port and its
kept buffer, so the placement and clock tree hooks put a buffer back on any port that meets logic.
With these changes ``electrical`` passed 13 of 13 on all later runs. The inverter pair and the
second buffer still cost about 35 ps on some port paths (``phy_wr_valid[6]`` in the path below).

Setup at the port stages
------------------------

Every setup miss after the tree is a port handshake that steers the port stage in the cycle it
arrives. Two things that placement with ideal clocks does not see take time from these paths. At
SS the 5% derates put the mean clock arrival that the port budget counts from 63 ps after the
capture clock of a port register (343 ps late against 280 ps early), and on f7c5ac2 the clock pin
of each port-stage clock gate was another 150 ps ahead of its registers, with an ICG setup of about
70 ps. Of the 212 ps that the PHY budget leaves inside the tile, nothing was then left for logic.

With flip-flop enables (3d48461) the clock gates are gone, but ``phy_wr_valid``, ``phy_rd_ready``
and ``tsv_up_valid`` now drive the enables of every data bit of their stage (670 endpoints from
``phy_wr_valid`` into ``main_data`` alone), and the fanout tree takes what the gate took:

.. code-block:: text

                      650.0  993.0 v input external delay
     1    2.4   11.7   19.8 1016.0 v port_buffer10268/Y (BUFx3_ASAP7_75t_SL)
     5    4.1   16.0   24.9 1057.5 v input1329/Y (BUFx3_ASAP7_75t_SL)
    13   10.9   19.8   23.6 1158.5 v rebuffer17335/Y (BUFx6f_ASAP7_75t_SL)
                23.0    0.1 1189.2 ^ g_wr[6].u_wr_port.u_w1.main_data[73]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
                             -76.6   slack (VIOLATED)

Layout cannot recover 67 ps on 3,179 endpoints. The data registers of a port stage need an enable
that does not depend on the port's own valid or ready in that cycle (loading whenever the entry is
free, for example), so that the handshake reaches only the valid and count registers.

Hold
----

Hold takes 7,000 to 9,000 buffers, 6 to 7% of the area. About half end at a scan input (3,175 chain
ends on the c0959d4 layout) and most of the rest at port registers, whose inputs have a minimum
delay of 0 at the mean clock arrival and so must cover the derates on a 300 ps tree. A scan order
that follows the clock tree's leaf clusters would save most of the first half and has not been
tried. On 3d48461 sign-off finds one hold miss of 0.7 ps at FF (``phy_wr_ecc[20]`` to
``g_wr[2].u_wr_port.u_w1.skid_data[78]``). It was left for an ECO on the routed database once the
RTL settles.

Grid drop
---------

The drop is computed with the M6 straps fed where the top's M7 straps cross them (every 10.8 um,
320 points a net), at the typical corner. The power at the default activity (0.1 per cycle on the
inputs, 66 to 90 mW) is far above the plan's estimate of 22.5 mW, and we scale the drop to the
estimate, as static drop is linear in current. The limit of 0.4% failed on both later runs. The
worst drop sits at the centre of the tile, about (57 to 62, 90 to 91) um, over a cluster of adder
cells next to ``dropped_beats`` that the default activity makes the highest-power cells of the tile
(up to 52 uW each, twice a clock leaf buffer). In the workload these totals change only on a flush,
so the default activity overstates this spot. The workload power, which sign-off's ir check uses,
was not measured here, so the grid was left as it is.

We tried the M5 straps at half the pitch (2.7 um) on the f7c5ac2 netlist, from the floorplan on. The
drop at 22.5 mW fell to 0.281%, but global routing then ended with 11 tracks of overflow (6 on M3,
5 on M5, tightest at the west pins), where the 5.4 um pitch had none, and setup at SS moved from
-106.6 to -111.9 ps. If the workload's drop does exceed the share, a denser grid over the centre of
the tile alone would keep the west pin area free.

Outline
-------

The outline was fixed from the c0959d4 synthesis. The 3d48461 netlist is 600 um2 larger, so the
floorplan check now fails (starting utilization 55.8%, not 52% within 1.5 points), and global
routing left 7 tracks of overflow on M3 at the west pins, around (2.3, 106.0) um, although detailed
routing finished with no violation. We kept the outline until the port-stage RTL settles, as the
top's floorplan is built on it.

Files
-----

The routed and filled tile is ``build/tile/final/tdr_tile.def`` and ``.gds``. The views for the top
are in ``build/tile/views``: the abstract ``tdr_tile.lef``, a timing model and parasitics for each of
the slow, typical and fast corners (the kit has one rule set, so the parasitics are equal), and the
final netlist and constraints.

Each timing model is written in a session with only its corner loaded, from the func SDC without
its set_driving_cell lines.

Not checked
-----------

The early sign-off was not rerun on the f7c5ac2 and 3d48461 placements, while the routed sign-off
ran. The equivalence check passed on both (EQUIVALENT), and the placed checks passed. Sign-off's
power, ir, drc, lvs and antenna checks were not run, and the workload power is not known. The
``clocks`` check of the f7c5ac2 run was stopped when 3d48461 landed.
