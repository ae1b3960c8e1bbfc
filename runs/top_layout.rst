Top layout on the tile's views, from floorplan to GDS
=====================================================

The top was taken from the floorplan to a routed, filled database and a merged GDS on the tile's
views (``build/tile/views``, ``build/tile/final/tdr_tile.gds``). Detailed routing is clean and
hold is met at both corners, but setup misses by 147 ps at the slow corner on extracted wires.
Almost all of the misses are the spine's through-wires and the tiles' ready and valid ports.

Cause and fix
-------------

At the first global route the far tiles' wires lay on M3 as often as on M7, because the pin slots
at the spine ends were handed out by x alone. We now give the far tiles' wires M7 and an even share
of M5, and the near tiles' wires the rest of M5 and M3. That took 67 ps off the worst path.

The top's tree was built from RVT buffers, while the tile's own tree uses LVT. A tree balanced at
SS was then 24 ps off at FF, which thousands of hold buffers on the port paths paid for, and the
repeaters were slow. We now load the LVT buffers and inverters for the layout (synthesis stays
RVT) and build the tree from ``BUFx12_ASAP7_75t_L``. Placed WNS went from -282 to -118 ps.

The tree's branches to the tiles' clock pins leave the spine at its crowded ends. Their global
routes came out at up to twice the estimated length (445 ps of slew on one trunk), which moved the
tiles' clock arrivals by up to 170 ps and left hold 110 ps short. A limit of 100 um between tree
buffers fixed this. The tile pins now lie within 30 ps of each other after routing.

============================  ========  ==========  =========  =========
run (slow setup, fast hold)   stage     WNS ps      TNS ns     hold ps
============================  ========  ==========  =========  =========
interim views (028ea87)       placed    -411.8      -178.5     +18.1 ideal
real views, first pins        GR        -365.0      -678.9     +0.9
pins by reach                 GR        -297.5      -716.3     -134.5
LVT buffers and clock tree    GR        -224.5      -301.3     -111.6
tree buffers 100 um apart     GR        -170.2      -234.5     +1.5
same, routed and extracted    final     -147.0      -195.0     +1.8
============================  ========  ==========  =========  =========

Two further settings were tried at global route and dropped: a higher price on period against area
in repair (WNS -363 against -298) and evening out the tree again on the global routes (skew
unchanged at 226 ps).

Through-wires
-------------

A far wire runs up to about 440 um from its tile pin to its port. With ``BUFx12f`` repeaters at the
best spacing the wire costs 0.36 ps/um on M7 and 0.48 ps/um on M5 with LVT cells (0.41 and 0.54
with RVT), so a 440 um wire takes 158 ps on M7 and 209 ps on M5 before the port buffer and the 5%
derate. Only M7 and LVT on M5 fit in the top's 250 ps share. About 930 wires reach M7 at each end,
so some 1,130 of the 2,056 far wires at each end run on M5 at the edge of the share. The repair
built chains of ``BUFx3`` and ``BUFx4`` at about 50 ps a stage on many of them, and these miss by
120 to 170 ps. A placed repeater chain per far wire is the next step.

Some near-tile misses come from the tile itself. For example ``phy_rd_ready[2]`` into ``u_tile0``
has a setup time of -7.5 ps at the tile pin, since the tile's own worst paths start at that port.

Sign-off
--------

``signoff run signoff/tdr_top.toml --only slack,electrical,clocks,placement,routing,grid`` on the
final DEF passed placement, grid and routing. Slack, clocks and electrical stopped with an error
because the tile's typical Liberty was being rewritten by the tile flow at that minute. They were
run again on their own, against tile views newer than those the layout was made on. Electrical
passed. Slack failed with these lines among others:

    fail setup/func/SS: -0.12783 ns (at least 0), phy_wr_valid[47] to u_tile5/phy_wr_valid[7]; 2120 of 29857 endpoints miss
    fail min_period/func/SS: -0.035615 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss
    fail hold/func/FF: -0.014404 ns (at least 0), phy_wr_ecc[187] to u_tile2/phy_wr_ecc[59]; 815 of 29854 endpoints miss
    fail hold/shift/FF: -0.074184 ns (at least 0), axi_araddr[7] to u_axi_slave.ar_address[7]$_DFFE_PP_/D; 2195 of 29852 endpoints miss

The minimum period is the tile view's own (939 ps). Shift-mode hold at the AXI inputs fails
because the flow repairs only the func constraints.

Not checked
-----------

The clocks check of the rerun did not report before the run's time limit stopped it. No drc,
lvs, IR or power run at the top, and no repair in shift mode. The floorplan check was not
rerun after it was changed to read the LVT LEF. Nobody counted where the hold buffers went.

Rebuilt on the tile's ECO views
-------------------------------

With the tile outline set from the netlist of commit 3ab1d89 (111.9 x 179.0 um die), the top's die is
342.0 x 788.6 um with the same 100 um spine and 10.75 um channels. Sign-off's partial run on the
routed top before the tile's ECO (commit 5f18ec8, run top-1) read:

.. code-block:: text

   PASS  placement, grid, electrical, macros, routing
   FAIL  slack  setup/func/SS: -0.12667 ns, phy_wr_ecc[383] to u_tile5/phy_wr_ecc[63]; 2250 of 29857 endpoints miss
                output_setup/func/SS: -0.14172 ns, u_tile1/tsv_dn_lane[304] to tsv_dn_lane[624]; 709 of 8813 endpoints miss
                hold/shift/SS: -0.093662 ns, axi_araddr[9] to u_axi_slave.ar_address[9]; 76 of 29852 endpoints miss

The top was then rebuilt from the floorplan on the ECO views (``make top-final``); the flow's own
timing reads -147.6 ps of setup at SS and met hold at both corners. No sign-off run was made on that
rebuild.
