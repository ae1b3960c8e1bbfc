Tile: monitor, framing and ring-port repair, scan_en timed in shift (runs signoff-5 to signoff-7)
================================================================================================

Three faults were repaired together and the tile was laid out again from synthesis.

- The spare-TSV monitors and the up framing check were fed by the beats that moved from R1 to R2,
  so the up to two beats that R1 held at a flush were neither counted nor checked, and with
  backpressure a hit or an error came an unbounded time after the port took the beat. They now read
  each beat in the cycle after the port takes it, from the copy that R1's skid entry holds of every
  beat it takes (``tdr_skid`` output ``taken_data``), with the beat-0 ``pc`` and ``seq`` held in
  the order the port takes beats (commit 9452539).
- ``cfg_out_valid`` was cleared by the ring's reset register and so stayed high in the first cycle
  of the tile's reset. It is now gated by a register of ``rst_n`` of its own, as the PHY and TSV
  valid and ready outputs are (same commit).
- ``scan_en`` was held by case analysis in both modes at both levels, so nothing timed it. Mode
  ``shift`` now times it as data against ``scan_clk`` (4 ns outside at the tile, 2 ns at the top,
  hold kept), and ``make tile-eco`` and ``make top-final`` report its worst paths in that mode and
  fail where it has none or misses (commit 85db0d4).

The tile bench (``make sim-tile``, ``tb/tdr_tile_tb.sv``) fails on the RTL before the repair in 7
of its 8 runs and passes after it:

.. code-block:: text

   BENCH FAIL spare_flush cycle 365 SPARE_COUNT: array 0 monitor 0 reads 12, the port took 14 beats with TSV 72 at 1
   BENCH FAIL frame_flush cycle 97 ERROR: trial 1: reads 0x00000000, expected 0x00000020 (array 1, 2 good words, beat 1 with fault 2 taken at the port)
   BENCH FAIL timing ... ERROR: write-1-to-clear performed in t+2 left bit 5 at 0, expected 1   (run with +stall)
   BENCH FAIL ring_reset cycle 127 cfg_out_valid: 1 while the tile's reset register is set

The one run that passes before the repair is ``timing`` without backpressure, where a beat that is
not held back still reaches the counter in ``t+2``. The ``scan_en`` check on the final tile with
the constraints before the repair reads ``setup none, hold none`` and fails.

Closure
-------

Three layouts were signed off in turn. Each row is a whole sign-off run of the tile.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup SS (ps)
     - hold (ps)
     - drop VDD / VSS (%)
     - result
   * - signoff-5
     - 764a51e
     - repaired RTL, grid as before
     - +9.1
     - +2.0
     - 0.397 / 0.403
     - FAIL ir
   * - signoff-6
     - 79aa36a
     - M5 straps at 4.32 um
     - -6.0
     - +2.8
     - 0.386 / 0.381
     - FAIL slack
   * - signoff-7
     - 557db77
     - ports timed from sign-off's register in the ECO
     - +3.1
     - +1.9
     - 0.386 / 0.381
     - PASS

Delay cell against the margin (764a51e). On the first layout the ECO's last delay cell for a hold
end short by under a cell's worth went onto ``g_rd[3]`` R5 ``main_data[70]``, whose FF hold stood
at 3.9 ps, and the final extraction read its SS setup at -0.6 ps. Such a cell now goes only where
the end's own hold is under 2 ps (``TILE_ECO_LAST_CELL_HOLD``), the largest gap seen between the
ECO's estimate and the final extraction. Raising the cell's setup floor instead left two ``g_wr[6]``
ends at -0.3 ps of FF hold.

Drop (79aa36a). signoff-5 read ``fail drop/VSS: 0.40271 % (at most 0.4), 2.82 mV at
clkbuf_leaf_113_clk (64.368, 89.64)``. The hot band is the middle of the tile, 86 to 92 um up,
where the test-bus registers, their repeaters and the tree's leaf buffers draw 1.36 mW in a row of
5.4 um windows against 0.66 to 0.96 mW in the rows beside it, through the M2-to-M5 via stacks. The
M5 straps went from 5.4 to 4.32 um apart, which gives those rows a quarter more via stacks, and the
worst drop fell to 2.70 mV (VDD) and 2.67 mV (VSS).

Port reference (557db77). signoff-6 read ``fail setup/func/SS: -0.005987 ns, phy_wr_valid[4] to
g_wr[4].u_wr_port.u_w1.skid_select$_DFF_P_/D; 74 of 31795 endpoints miss``, where the flow had read
+2.4 ps. The port budgets count from the register nearest the mean clock arrival, which sign-off's
SDC procedure ``at_mean_arrival`` finds in OpenROAD, and in the router's timer through another branch
of the same procedure. Both timers
give each register the same early and late arrival to 0.1 ps, but the two branches took registers
9 ps apart in late arrival at SS (``g_wr[5]`` W1 ``main_data[45]`` at 299.0 ps and ``u_ctrl``
``shift[100]``, behind a clock gate, at 290.0 ps). The two registers that the OpenROAD branch
took on the routed and the final tile of that layout lie at 299.4 and 299.0 ps, so its pick is
steadier. ``flow/common/port_reference.tcl`` reads the
routed tile as sign-off does and writes that register for each corner. The func SDC names it in the
layout flow alone (``TILE_PORT_REFERENCE``, never set when sign-off runs), the ECO takes the
routed tile's registers and the final timing the final tile's. The flow then read setup +2.9 ps at
SS and hold +1.8 ps at FF, and sign-off +3.1 and +1.9 ps.

signoff-7
---------

Whole run with ``--record`` on the layout of commit 557db77 (``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS tdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.003078 hold_slack_ns=0.001907 power_mw=39.66 cell_area_um2=11225
            die_area_um2=20039 timed_endpoints=82320 exceptions=1

The timed endpoints rose from 66,300 to 82,320, because mode ``shift`` no longer holds the clock
gates' test enables and now times the registers behind them. ``scan_en`` in mode ``shift`` on the
final tile: setup +5,489.1 ps and hold +86.4 ps at SS, setup +5,699.3 ps and hold +50.9 ps at FF.
The mutant draw left five survivors (three of 30, two of 20 in control logic), within the bars.

.. image:: pictures/tile_repair.png
   :width: 300
   :alt: routed tile of signoff-7, registers coloured by group

``pictures/tile_repair.png`` was drawn by ``flow/tile/picture.tcl`` from the final tile DEF and
scaled down.

Not checked
-----------

The bench does not judge a flush in the cycles in which it takes effect: the interface does not say
which count frames a beat that the port takes in that cycle, and the bench flushes only once the
port has gone quiet. The drop margin stays small (0.386% against 0.4%).
