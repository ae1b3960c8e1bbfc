Tile: first placement of the real RTL
=====================================

The tile was synthesized and placed at commit c0959d4 (``REMAP_REACH`` 4) with ``make tile-ci``,
which ran from a clean build folder in 3 min 1 s on 8 threads and passed its four checks. The
outline comes from that synthesis: 8,194 um2 of cells with 15,630 flip-flops, 9,333 um2 once they
are SDFH, and 74 um2 of taps give a core of 105.9 x 170.6 um at 52% (die 108.1 x 172.8 um, height
over width 1.599).

======================================  =========================
figure                                  placed tile
======================================  =========================
cells (without taps)                    59,408
utilization, floorplan and placed       52.1%, 54.5%
SLVT share                              3.6%
setup WNS and TNS (SS, func)            -81.4 ps, -1,755 ps
failing endpoints                       43
hold WNS (ideal clocks)                 +15.1 ps
global route overflow                   0 (558,458 um of wire)
======================================  =========================

37 of the 43 failing endpoints are flush drop counters that add a port handshake in the cycle it
arrives. The worst path, from ``phy_rd_ready``, runs through ten SLVT cells and a 3-bit adder after
the port buffer, with almost no wire, so placement cannot close it.

.. code-block:: text

   g_rd[7].u_rd_port.drop_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  835.62  916.99  -81.37 (VIOLATED)
   g_rd[2].u_rd_port.drop_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  836.95  916.40  -79.46 (VIOLATED)

==============================================================  ===========  =========
path                                                            endpoints    worst ps
==============================================================  ===========  =========
``phy_rd_ready`` to ``g_rd[*].u_rd_port.drop_count``            22           -81.4
``phy_wr_valid`` to ``g_wr[*].u_wr_port.drop_count``            14           -46.9
``tsv_dn_ready`` to ``g_dn[*].u_dn_array.drop_count``           1            -17.9
``phy_wr_valid`` to ``g_wr[*].u_wr_port.discard``               1            -8.6
``u_ctrl.request_flit`` to ``u_ctrl.cfg_out_flit`` (read mux)   1            -8.3
``phy_rd_ready`` to ``g_rd[*].u_rd_port.u_r5.main_valid``       4            -4.6
==============================================================  ===========  =========

The data ports meet their budgets with room: 64 ps on ``phy_wr_data``, 30 ps on ``phy_rd_data``,
114 ps on ``tsv_up_lane`` and 70 ps on ``tsv_dn_lane``.

Placement guides
----------------

Timing-driven placement alone puts the write stages of all eight PCs in the south half of the west
side and the read stages in the north half, next to the arrays they exchange words with, so the pin
wires of PCs 4 to 7 (write) and 0 to 3 (read) run up to about 90 um along the west edge. We tried
guides that keep each PC's and each array's stages beside its own pins, on the earlier RTL (commit
4f1b850, ``REMAP_REACH`` 8, core 106.8 x 172.3 um). The placer keeps every cell that is not in a
region out of it, so a guide is in effect a fence.

====================================================================  ========  =========  =========
placement                                                             WNS ps    TNS ps     overflow
====================================================================  ========  =========  =========
timing-driven only                                                    -92.8     -28,588    0
whole W/R and remap strips as regions                                 stopped    -          -
port-stage registers (W1, R5, W5, R1) in columns of 7.4 and 4.1 um    -79.6     -24,428    not routed
the same with the gate in front of each D, columns of 9.0 and 5.0 um  -61.2     -840       3,343
the same, columns of 12 and 7 um                                      -70.9     -11,024    2,057
====================================================================  ========  =========  =========

The columns with their D gates gave the data ports 20 to 50 ps more slack, but spreading the write and
read stages over the whole height lengthens the crossbar between them and the arrays, and the
horizontal layers (M2, M4, M6) then overflowed at global route with about 43,000 um more wire. The
TNS gained is almost all on the ``phy_rd_ready`` paths that commit c0959d4 then shortened in the RTL.
The flow therefore places the tile without guides.

Not run or still open: the guided placements were judged on the earlier RTL only, global route
was run on placement without a clock tree, and the drop counter paths above need an RTL change
(count the registered handshake one cycle later).

.. image:: pictures/tile_placed.png
   :width: 300

The picture (``make tile-picture``, reduced for the repository) colours the registers by group.
