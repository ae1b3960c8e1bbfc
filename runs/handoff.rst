Hand-off views of top-46 (run handoff-1)
========================================

``make handoff`` ran at commit 20e50ae on copies of the final files of top-46, which release-1
rebuilt byte for byte: the tile's ECO layout with its views, and the top's final DEF and GDS. The
tile's OpenROAD extraction (``build/tile/eco/rcx/tdr_tile.spef``), which those copies lacked, was
made first with the tile flow's own command line. The hand-off folders were empty, and every session ran on one or two
threads while other runs shared the machine (load average about 13).

The run took 12 minutes 5 seconds and passed its read-back. Most of it is the four sessions that
write the SDC, each with three corners loaded.

=====================================================  ==========
step                                                   wall time
=====================================================  ==========
copies, tile netlists                                  1 s
tile SDC, func and shift                               3 min 42 s
top netlists and abstract, GDS copy                    2 s
top extraction                                         52 s
top timing models, three corners                       32 s
top SDC, func and shift                                3 min 33 s
read-back (views, four timing runs)                    3 min 22 s
=====================================================  ==========

The top's SDC session peaked at 3.2 GB.

What the views hold
-------------------

Both SPEF files are sign-off's extraction of the same layouts (the tile's ECO layout and top-46)
byte for byte, except for the date line. The tile's netlist equals the one that sign-off wrote, and the
top's differs only in the order of the tile instances' pin connections. The top's abstract is
341.958 × 788.610 um with 17,793 signal pins, VDD and VSS each on 61 M9 straps, and obstructions
on M1 to M9. The tile's is 111.942 × 179.010 um with 2,765 signal pins and obstructions on M1 to
M6. Every Liberty file has exactly its abstract's signal pins, in the same directions.

The SDC names one register for each mode's port budgets, the one nearest the mean clock arrival
over the three corners together. Sign-off's sessions, one corner each, name their own:

=====  =====  ===========================================================  ====================================
level  mode   hand-off SDC                                                 sign-off at SS
=====  =====  ===========================================================  ====================================
tile   func   ``g_rd[5].u_rd_port.u_r4.skid_data[23]``                     ``u_ctrl.flush``
tile   shift  ``g_wr[7].u_wr_port.in_flight[5]``                           ``u_ctrl.flush``
top    func   ``u_counter_totals.gen_tile[2].gen_counter[9].value[23]``    ``...gen_tile[2].gen_counter[16].value[30]``
top    shift  ``u_counter_totals.tile_read[7][29]``                        ``...gen_tile[2].gen_counter[16].value[30]``
=====  =====  ===========================================================  ====================================

A scratch session of the same script with the slow corner alone named sign-off's register at SS
for the top's func mode, so the two differ only in the corners loaded. In shift mode the kit's
clock gates keep the gated registers out of the mean (see below), which sign-off counts in.

Read-back
---------

``make check-handoff`` with every mode and corner (``HANDOFF_CHECK_RUNS`` set to all twelve runs)
gave the slacks below, against sign-off's figures for signoff-3 (tile) and top-46 (top). Every
run linked with no warning, read its SDC and SPEF with no warning, and found every loaded net
annotated.

=====  =====  ======  =====================  ===================  =============
level  mode   corner  setup, ps (sign-off)   hold, ps (sign-off)  unconstrained
=====  =====  ======  =====================  ===================  =============
tile   func   SS      +1.17 (+1.94)          +8.01 (+9.03)        0
tile   func   TT      +61.40 (+61.60)        +7.76 (+7.76)        0
tile   func   FF      +95.71 (+95.83)        +1.53 (+1.53)        0
tile   shift  SS      +5777.17 (+5769.51)    +4.98 (+9.03)        11,013
tile   shift  TT      +5838.21 (+5835.12)    +7.88 (+7.76)        11,013
tile   shift  FF      +5874.88 (+5873.54)    +3.41 (+1.53)        11,013
top    func   SS      +0.20 (+0.13)          +19.19 (+19.23)      4
top    func   TT      +97.33 (+97.35)        +14.06 (+13.97)      4
top    func   FF      +145.94 (+145.96)      +4.51 (+4.59)        4
top    shift  SS      +821.45 (+821.45)      -678.08 (+19.72)     8,452
top    shift  TT      +845.53 (+845.53)      -528.32 (+14.42)     8,452
top    shift  FF      +857.60 (+857.60)      -441.97 (+5.12)      8,452
=====  =====  ======  =====================  ===================  =============

In ``func`` the hand-off reads within 1.1 ps of sign-off, and the difference comes from the
reference register. The four unconstrained endpoints of the top are ``clk_axi_out`` and the D
inputs of the three reset synchronizers' first stages.

In ``shift`` the kit's own sequential Liberty is the cause. Its clock gate (ICGx1) passes no edge
in OpenSTA while its test enable is held high, so the registers behind the divider's gate lose
their clock latency, and those behind every other gate go untimed. Sign-off times with run-time
copies of those libraries whose gates pass the clock. With those copies in place of the kit's
(scratch runs at the fast corner), the same views read a hold slack of +1.53 ps and no
unconstrained endpoint at the tile, and +10.27 ps with the same four endpoints at the top. The
misses come from the library, then, and an integrator who times ``shift`` in OpenSTA with the
kit's Liberty will see them too. The folder's notes and ``doc/integration.rst`` say so.

The top has 17 nets without a load, and no extraction gives them parasitics, because they have no
wire: the carry outputs of four half adders, twelve bits of ``u_tile4/cfg_out_flit`` (34 to 45),
and the leaf clock buffer ``clkbuf_leaf_36__11456_``, which drives nothing. The check lists them
and counts them apart, as sign-off counts only loaded nets.

The check failing
-----------------

Three folders of links to the views, each with one file changed, were checked at the same commit:

.. code-block:: text

   tdr_top.spef removed (views, tile func SS, top func SS):
   FAIL missing view tdr_top.spef in build/scratch/bad_missing
   PASS timing tdr_tile func slow
   FAIL missing view tdr_top.spef in build/scratch/bad_missing

   tdr_top.spef cut at 81,000,000 bytes, inside a net (views passed, top func SS):
   FAIL tdr_top func slow tdr_top.spef: STA-1670

   tdr_top.spef cut after its 50,000th whole net (views passed, top func SS):
   FAIL tdr_top func slow: 56347 loaded nets without parasitics (56364 unannotated, 0 partially annotated drivers)

The tile's run in the first folder passed, as its files were all there, and each of the three
calls of ``make check-handoff`` failed.

Open and unchecked
------------------

- The SDC holds one reference register for all corners, where sign-off takes one for each. At SS
  the tile's func setup reads 0.77 ps and its hold 1.02 ps less than in sign-off, and the top's
  setup 0.07 ps more. In shift mode the tile's register was chosen among the ungated registers
  alone, for the reason above.
- The tile's views in this copy were written from the router's own extraction, before commit
  31f7971, and the tile's SPEF is OpenROAD's. A tile rebuilt at the current commit has both from
  OpenROAD's.
- Nothing here compared the GDS files beyond their presence. The top's GDS merge checks for empty
  cells when ``make top-final`` builds it, which this run did not repeat.
- The netlists for LVS were not run through LVS. They keep taps and decaps, which the kit's cell
  netlists describe, and drop the fill cells.
- The timing models were held only to their abstracts' pins. They were not timed against the
  netlists.
- The top's grid reaches 23 nm below its south edge, where M5 straps end over the vias of the
  edge rail, and the top's abstract obstructs that strip too.

Commits named here are those on main. The runs were made in a separate clone holding the same
changes on top of commit 31f7971, before they were put onto main.
