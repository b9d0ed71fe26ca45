Worst paths
===========

``acq_engine`` meets setup at the slow corner with +0.663 ns on ``clk_core``
(9.433 ns) and hold at the fast corner with +0.040 ns. This record names the
paths behind those two figures and the worst register-to-register path of
each unit, with what limits each of them.

``scripts/worst_paths.tcl`` times one corner a session, as
``flow/eco_timing.tcl`` does. It reads the routed database, the functional SDC
with the clock tree built and the ECO's extraction of that corner. The flow's
configuration leaves ``scan_en`` free, so the script clears
``SCAN_ENABLE_FREE`` and the SDC holds ``scan_en`` at 0 as in sign-off's
functional mode. ``make worst-paths`` runs it at slow and at fast and writes
``6_final_worst_paths_slow.rpt`` and ``6_final_worst_paths_fast.rpt`` into the
reports folder of ``VARIANT``. ``PATHS_RESULTS`` names the results folder,
which is only read, and ``PATHS_DB`` and ``PATHS_SPEF`` name the database and
the extraction (``6_final`` and ``6_1_fill`` by default).

Each path takes five lines:

- the slack, the check and the capture clock
- the start point and the end point
- the cells, which are all cells that drive a net of the data path (the
  launching register or SRAM included), and the number of those nets (an
  input port's own net included)
- the routed length of those nets, each net whole with its branches to other
  loads, and beside it their extracted wire capacitance (a database without
  detailed routes gives the capacitance alone)
- the largest stage, which is a cell with the wire it drives, from its input
  or the launching clock pin to the next cell's input, with the total
  capacitance on the cell's output

A unit is the first part of the endpoint's name, so a unit's worst path may
start in another unit. Register to register means from a flip-flop or SRAM to
a flip-flop, clock gate or SRAM, with no port at either end.

Release 1.0
-----------

We ran the script on the 1.0 ECO result (``2548f9b``), which is
``6_final.odb`` of the clean run at ``1c90215`` with the ECO's extraction
``6_1_fill_slow.spef`` and ``6_1_fill_fast.spef``. That extraction matched
sign-off within 1 ps. Both corners took 1 min 31 s with four threads::

    make worst-paths VARIANT=eco PATHS_RESULTS=<that run's build>/flow/results/ihp-sg13g2/acq_engine/eco

Worst setup paths at slow
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SETUP 1 slack +0.663 ns, setup at clk_core
      from   cand_ready (port)
      to     u_list/read_select[1]$_DFFE_PN0P_/D
      cells  12, nets 13, wire 3368.1 um routed (605.7 fF extracted)
      stage  0.566 ns largest, u_list/place14862 sg13g2_buf_1 driving 98.1 fF

    SETUP 2 slack +0.671 ns, setup at clk_core
      from   cand_ready (port)
      to     u_list/read_select[4]$_DFFE_PN0P_/D
      cells  12, nets 13, wire 3368.4 um routed (605.3 fF extracted)
      stage  0.566 ns largest, u_list/place14862 sg13g2_buf_1 driving 98.1 fF

    SETUP 3 slack +0.680 ns, setup at clk_core
      from   cand_ready (port)
      to     u_list/read_select[6]$_DFFE_PN0P_/D
      cells  12, nets 13, wire 3368.7 um routed (605.4 fF extracted)
      stage  0.566 ns largest, u_list/place14862 sg13g2_buf_1 driving 98.1 fF

- The port budget limits ``read_select[1]``. The 4.7 ns budget outside the
  block leaves 3.81 ns inside (sign-off's path report), and ``cand_ready`` spends
  3.14 ns of them in its input buffer on 131 fF and in buffered nets of
  3.4 mm to the pop logic of ``u_list``, the slowest stage a placement
  ``sg13g2_buf_1`` on 98 fF.
- ``read_select[4]`` takes the same route up to its last two cells and is
  8 ps behind.
- ``read_select[6]`` takes the same route as well and is 17 ps behind.

Worst register paths of the units at slow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    UNIT u_list slack +1.134 ns, setup at clk_core
      from   u_list/sorted_power[3][1]$_SDFF_PN0_/Q
      to     u_list/entry_delay[87]$_DFF_P_/D
      cells  22, nets 22, wire 2490.0 um routed (506.4 fF extracted)
      stage  0.671 ns largest, u_list/sorted_power[3][1]$_SDFF_PN0_ sg13g2_sdfrbpq_1 driving 75.8 fF

    UNIT u_frontend slack +1.277 ns, setup at clk_core
      from   u_frontend/peak[2][9]$_DFF_P_/Q
      to     u_frontend/largest_key[1]$_SDFFE_PP0N_/D
      cells  30, nets 30, wire 1052.4 um routed (206.4 fF extracted)
      stage  1.033 ns largest, u_frontend/_8838_ sg13g2_o21ai_1 driving 80.6 fF

    UNIT u_grid slack +1.811 ns, setup at clk_core
      from   u_doppler/power_delay[0]$_DFFE_PN0P_/Q
      to     u_grid/bank1_din[13]$_DFF_PN0_/D
      cells  26, nets 26, wire 1577.8 um routed (341.3 fF extracted)
      stage  1.501 ns largest, u_grid/_1620_ sg13g2_xnor2_1 driving 145.4 fF

    UNIT u_fft slack +2.104 ns, setup at clk_core
      from   u_fft/peak0[14]$_SDFF_PP0_/Q
      to     u_fft/magnitude[5]$_DFFE_PP_/D
      cells  27, nets 27, wire 1928.7 um routed (435.1 fF extracted)
      stage  1.075 ns largest, u_fft/peak0[14]$_SDFF_PP0_ sg13g2_sdfrbpq_1 driving 167.6 fF

    UNIT u_doppler slack +2.140 ns, setup at clk_core
      from   u_doppler/scale_shift[0]$_SDFF_PP0_/Q
      to     u_doppler/power[37]$_SDFF_PP1_/D
      cells  32, nets 32, wire 923.3 um routed (168.4 fF extracted)
      stage  0.572 ns largest, u_doppler/scale_shift[0]$_SDFF_PP0_ sg13g2_sdfrbpq_1 driving 55.8 fF

    UNIT u_bist_bus slack +2.392 ns, setup at clk_core
      from   u_bist_bus/sel_stage4[3]$_DFF_P_/Q
      to     u_bist_bus/read_mux[3]$_DFF_P_/D
      cells  10, nets 10, wire 3061.4 um routed (679.2 fF extracted)
      stage  1.077 ns largest, u_bist_bus/sel_stage4[3]$_DFF_P_ sg13g2_sdfrbpq_1 driving 158.0 fF

    UNIT u_gold slack +4.074 ns, setup at clk_core
      from   u_sequencer/prn[0]$_DFFE_PP_/Q
      to     u_gold/bank0_negative$_DFF_PN0_/D
      cells  15, nets 15, wire 2792.3 um routed (469.6 fF extracted)
      stage  0.786 ns largest, u_sequencer/prn[0]$_DFFE_PP_ sg13g2_sdfrbpq_1 driving 100.8 fF

    UNIT u_sequencer slack +4.743 ns, setup at clk_core
      from   u_frontend/bank0_a_men$_DFF_PN0_/Q
      to     u_sequencer/result[0]$_DFFE_PN0P_/D
      cells  9, nets 9, wire 859.2 um routed (163.7 fF extracted)
      stage  1.077 ns largest, u_sequencer/_258_ sg13g2_nor2_1 driving 99.8 fF

    UNIT u_fab_regs slack +7.711 ns, max delay from clk_core to clk_fab
      from   u_list/candidates[2]$_DFFE_PN0P_/Q
      to     u_fab_regs/candidates[2]$_DFFE_PN0P_/D
      cells  2, nets 2, wire 1621.9 um routed (287.0 fF extracted)
      stage  1.001 ns largest, u_list/candidates[2]$_DFFE_PN0P_ sg13g2_sdfrbpq_2 driving 301.2 fF

- ``u_list`` is limited by a deep compare and merge. ``sorted_power`` leaves
  a drive-1 flip-flop on 76 fF for the 16-bit comparisons with all eight
  entries, and the slot decode and the merge into ``entry_delay`` follow, 22
  cells in all.
- ``u_frontend`` is limited by a deep compare chain, two levels of 10-bit
  compare and select over the four peaks and the comparison with
  ``largest_key``, 30 cells with an ``sg13g2_o21ai_1`` on 81 fF as the slowest
  stage.
- ``u_grid`` is limited by a long wire at the end of a deep adder. The bank
  select ``power_delay[0]`` from ``u_doppler`` is buffered out to the 64-bit
  read mux ahead of the saturating sum, and a sum bit's ``sg13g2_xnor2_1``
  drives 145 fF, a stage of 1.50 ns.
- ``u_fft`` is limited by the block maximum, two 15-bit compare and select
  levels over ``peak0``, ``peak1`` and ``magnitude``, launched from a drive-1
  flip-flop on 168 fF.
- ``u_doppler`` is limited by a deep shifter and adder. The 6-bit
  ``scale_shift`` fans out to the four shifters, and the shift, the rounding
  add and the saturation follow, 32 cells in all.
- ``u_bist_bus`` is limited by long wires, since the select of its 64-bit
  read mux spreads over nets of 3.1 mm, launched from a drive-1 flip-flop on
  158 fF.
- ``u_gold`` is limited by 2.8 mm of wire from the sequencer's ``prn``
  register through the tap table, with 4 ns to spare.
- ``u_sequencer`` is a control path from the front end's bank enable into
  ``result``, and its slowest stage is an ``sg13g2_nor2_1`` on 100 fF.
- ``u_fab_regs`` is the crossing of the candidate words from ``u_list``,
  bounded by the 9.433 ns ``set_max_delay`` of the crossings and launched from
  a drive-2 flip-flop on 301 fF over 1.6 mm. Sign-off's path report gives
  the same +7.7113 ns.

The seven SRAM wrappers share one limit, the macro's clock-to-output into the
capture flip-flop beside it::

    UNIT u_grid_ram1 slack +1.688 ns, setup at clk_core
      from   u_grid_ram1/u_macro/A_DOUT[26]
      to     u_grid_ram1/rdata[26]$_DFF_P_/D
      cells  1, nets 1, wire 31.8 um routed (7.9 fF extracted)
      stage  7.730 ns largest, u_grid_ram1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist driving 10.5 fF

    UNIT u_code_ram slack +1.803 ns, setup at clk_core
      from   u_code_ram/u_macro/A_DOUT[42]
      to     u_code_ram/rdata[42]$_DFF_P_/D
      cells  1, nets 1, wire 41.3 um routed (7.0 fF extracted)
      stage  7.741 ns largest, u_code_ram/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist driving 9.6 fF

    UNIT u_frame_ram0 slack +1.805 ns, setup at clk_core
      from   u_frame_ram0/u_macro/A_DOUT[7]
      to     u_frame_ram0/a_rdata[7]$_DFF_P_/D
      cells  1, nets 1, wire 42.0 um routed (8.3 fF extracted)
      stage  7.870 ns largest, u_frame_ram0/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist driving 11.0 fF

    UNIT u_corr_ram1 slack +1.823 ns, setup at clk_core
      from   u_corr_ram1/u_macro/A_DOUT[39]
      to     u_corr_ram1/rdata[39]$_DFF_P_/D
      cells  1, nets 1, wire 43.0 um routed (9.7 fF extracted)
      stage  7.720 ns largest, u_corr_ram1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist driving 12.3 fF

    UNIT u_corr_ram0 slack +1.828 ns, setup at clk_core
      from   u_corr_ram0/u_macro/A_DOUT[27]
      to     u_corr_ram0/rdata[27]$_DFF_P_/D
      cells  1, nets 1, wire 43.9 um routed (7.4 fF extracted)
      stage  7.739 ns largest, u_corr_ram0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist driving 10.0 fF

    UNIT u_frame_ram1 slack +1.856 ns, setup at clk_core
      from   u_frame_ram1/u_macro/B_DOUT[18]
      to     u_frame_ram1/b_rdata[18]$_DFF_P_/D
      cells  1, nets 1, wire 38.4 um routed (8.8 fF extracted)
      stage  7.860 ns largest, u_frame_ram1/u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist driving 11.4 fF

    UNIT u_grid_ram0 slack +1.879 ns, setup at clk_core
      from   u_grid_ram0/u_macro/A_DOUT[28]
      to     u_grid_ram0/rdata[28]$_DFF_P_/D
      cells  1, nets 1, wire 23.0 um routed (4.7 fF extracted)
      stage  7.699 ns largest, u_grid_ram0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist driving 7.3 fF

The clock-to-output is 7.70 to 7.74 ns for the 1024x64 macros and 7.86 to
7.87 ns for the two-port 1024x32 ones, over 23 to 44 um of wire. The
SRAM clocks run ahead of the register clocks (0.913 ns against the mean
register arrival at slow in the clean run), which is part of their margin.

The slow report also lists the clock gates' enables (``u_cg_*``, +5.187 ns
and more), the CDC bridge (+7.532 ns) and the core reset synchronizer
(+8.120 ns). The worst paths of the last two are scan chain links into
``SCD``.

Worst hold path at fast
~~~~~~~~~~~~~~~~~~~~~~~

::

    HOLD slack +0.040 ns, hold at clk_core
      from   u_bist_bus/south_bist_bm[49]$_DFF_P_/Q
      to     u_fft/code_din[49]$_DFF_PN0_/SCD
      cells  1, nets 1, wire 29.2 um routed (4.2 fF extracted)
      stage  0.139 ns largest, u_bist_bus/south_bist_bm[49]$_DFF_P_ sg13g2_sdfrbpq_1 driving 8.9 fF

The path is a scan chain link with no cell between the two flip-flops. The
capture clock on the FFT's gated tree arrives at 0.972 ns, 0.144 ns after the
launching clock on the BIST bus's register branch (sign-off's hold report),
and the ECO mends hold only below its 40 ps target.

Against sign-off
~~~~~~~~~~~~~~~~

======================== ============ ====================================
path                     this script  sign-off on the same database
======================== ============ ====================================
worst setup, slow        +0.663 ns    +0.663092 ns (``report.json``)
``u_list`` register path +1.134 ns    +1.134219 ns (slow timing log)
worst hold, fast         +0.040 ns    +0.040361 ns (``report.json``)
======================== ============ ====================================

In ``report.json`` the setup figure is ``setup_slack_func_slow_1p08V_125C_ns``
and the hold figure ``hold_slack_func_fast_1p32V_m40C_ns``, and the check
texts name the same start and end points. ``report.json`` carries no figure
per unit, so the ``u_list`` slack is taken from sign-off's timing log of the
functional mode at slow (``timing/func/slow_1p08V_125C/sta.tsv``), which
names the same start point. In that log 26 of the 27 paths of the slow
report have the same start point and the same slack to the printed
picosecond. ``u_fab_regs`` is the exception, because the log gives the
``clk_fab`` setup check at that endpoint and not the crossing's bound.

Release 1.1
-----------

The same script on the 1.1 ECO result, whose database is bit for bit that of
the clean-checkout run at ``f84c0a9`` (it was run on the trial at seven
threads, whose ``6_final.odb`` has the same SHA-1). The three worst setup
paths and the worst hold path are those of 1.0 to the picosecond, and no
unit's worst register path moved by more than 20 ps. The first cut of 1.1
(``0c47065``), which split one read data net of the three, gave the same
lines::

    SETUP 1 slack +0.663 ns, setup at clk_core
      from   cand_ready (port)
      to     u_list/read_select[1]$_DFFE_PN0P_/D
    UNIT u_grid slack +1.807 ns, setup at clk_core
      from   u_doppler/power_delay[0]$_DFFE_PN0P_/Q
      to     u_grid/bank1_din[13]$_DFF_PN0_/D
      stage  1.501 ns largest, u_grid/_1620_ sg13g2_xnor2_1 driving 145.5 fF
    UNIT u_doppler slack +2.120 ns, setup at clk_core
      from   u_doppler/scale_shift[4]$_SDFF_PP0_/Q
      to     u_doppler/power[58]$_SDFF_PP1_/D
    HOLD slack +0.041 ns, hold at clk_core
      from   u_bist_bus/south_bist_bm[49]$_DFF_P_/Q
      to     u_fft/code_din[49]$_DFF_PN0_/SCD

``u_grid`` lost 4 ps and ``u_doppler`` 20 ps, which is what one more load
on each carry and bin-power select net costs. The ECO's own paths
(``make eco-paths``) are far from limiting:

=========================================== ============ ============
path                                        setup, slow  hold, fast
=========================================== ============ ============
into ``u_doppler/power_clipped``            +2.14 ns     +0.52 ns
into ``u_grid/saturated``                   +1.97 ns     +0.33 ns
into ``u_fab_regs/grid_saturated``          +7.92 ns     +0.51 ns
into ``u_fab_regs/hrdata[7]``               +17.29 ns    +0.44 ns
new scan links (to the next flip-flop)      --           +0.21 ns
through ``eco_rdata_13_split``              +4.86 ns     +0.63 ns
through ``eco_corr0_rdata_33_split``        +5.40 ns     +0.27 ns
through ``eco_grid1_rdata_46_split``        +5.54 ns     +0.54 ns
=========================================== ============ ============

These are from ``make eco-paths`` on the same database. In the first cut,
the paths into ``u_grid/saturated`` read 0.01 ns more (+1.98 and +0.34 ns),
and the rest of the rows that it had were the same. The hold through
``eco_corr0_rdata_33_split`` is the scan link from ``rdata[33]`` to
``rdata[29]``, which now passes the buffer.

The grid flag's setup comes from the carry chain of the cell sums, which
reaches the flag two gates after the carry. The crossing into
``u_fab_regs/grid_saturated`` is bounded by its 9.433 ns maximum delay.

Release 2.0
-----------

The same script on the release 2.0 result at 8.333 ns, the ECO result of
the clean-checkout run at ``8b950ab``, with that run's extraction. The two
worst setup paths are SRAM reads of ``u_frame_ram1`` whose capture
flip-flops are not beside their pins::

    SETUP 1 slack +0.306 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[31]
      to     u_frame_ram1/a_rdata[31]$_DFF_P_/D
      cells  2, nets 2, wire 706.2 um routed (191.1 fF extracted)
    SETUP 2 slack +0.364 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[28]
      to     u_frame_ram1/a_rdata[28]$_DFF_P_/D
    SETUP 3 slack +0.494 ns, setup at clk_core
      from   u_grid_ram1/u_macro/A_DOUT[18]
      to     u_grid_ram1/rdata[18]$_DFF_P_/D
    UNIT u_list slack +0.670 ns, setup at clk_core
      from   u_list/sorted_power[0][2]$_SDFF_PN0_/Q
      to     u_list/entry_power[19]$_DFF_P_/D
      cells  23, nets 23, wire 2387.7 um routed (467.9 fF extracted)
    UNIT u_grid slack +0.724 ns, setup at clk_core
      from   u_grid_ram1/rdata[2]$_DFF_P_/Q
      to     u_grid/bank1_din[11]$_DFF_PN0_/D
    HOLD slack +0.040 ns, hold at clk_core
      from   u_sequencer/carrier_step[6]$_DFFE_PP_/Q
      to     u_frontend/phase_even[7]$_SDFFE_PP0P_/SCD

- The timing-driven global placer put a buffer on 11 SRAM read data nets
  at 8.333 ns. ``flow/register_sites.tcl`` moves a capture flip-flop in
  front of its pin only when the flip-flop is the net's one load, so it
  placed 437 of the 448 capture flip-flops (448 in release 1.1), and the
  other 11 stayed where the placer left them. ``A_DOUT[31]`` of
  ``u_frame_ram1`` reaches its flip-flop through a ``buf_8`` beside the pin
  and 706 um of wire. Every capture flip-flop that stands in front of its
  pin keeps at least +0.628 ns.
- The insertion loop keeps +0.670 ns (+0.033 ns on the release 1.1 layout
  at this period), with the list under the east half of the grid pair.
- The worst port path is ``bist_en`` into the BIST bus at +0.650 ns.
  ``cand_ready`` keeps +0.943 ns into the output buffer's entries beside the
  pins (-0.437 ns on the release 1.1 layout at this period), and
  ``cand_data`` +0.960 ns.
- Hold at fast is the ECO's target, +0.040 ns.

Release 2.1
-----------

The same script on the release 2.1 result, the ECO result of the
clean-checkout run at ``11c4345``, with that run's extraction. The two worst
setup paths are again SRAM reads of ``u_frame_ram1`` whose capture
flip-flops are not beside their pins::

    SETUP 1 slack +0.204 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[31]
      to     u_frame_ram1/a_rdata[31]$_DFF_P_/D
      cells  2, nets 2, wire 667.0 um routed (175.6 fF extracted)
    SETUP 2 slack +0.272 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[26]
      to     u_frame_ram1/a_rdata[26]$_DFF_P_/D
    SETUP 3 slack +0.349 ns, setup at clk_core
      from   u_list/sorted_power[0][5]$_SDFF_PN0_/Q
      to     u_list/entry_power[66]$_DFF_P_/D
      cells  19, nets 19, wire 2166.6 um routed (438.8 fF extracted)
    UNIT u_grid slack +0.592 ns, setup at clk_core
      from   u_doppler/power_delay[0]$_DFFE_PN0P_/Q
      to     u_grid/bank1_din[8]$_DFF_PN0_/D
    UNIT u_fab_regs slack +4.304 ns, max delay from clk_core to clk_fab
    HOLD slack +0.041 ns, hold at clk_core
      from   u_sequencer/code_valid$_DFFE_PN0P_/Q
      to     u_bist_bus/bist_active$_DFF_PN0_/SCD

- ``flow/register_sites.tcl`` placed 435 of the 448 capture flip-flops in
  front of their pins (437 in release 2.0). The other 13 sit behind a buffer
  that the timing-driven placer put on their nets.
- The insertion loop keeps +0.349 ns (+0.670 ns in release 2.0). The list's
  cluster is the placer's own and moved with the new registers.
- The worst path into the result registers of ``fab_regs`` is the
  ``clk_core`` to ``clk_fab`` bound of 8.333 ns, met by +4.304 ns from
  ``u_sequencer/result[2]`` through the COMPLETE enable.
- The worst port path is ``bist_en`` into the BIST bus at +0.630 ns, and
  ``cand_ready`` keeps +1.118 ns into the output buffer's entries (sign-off's
  own slack table at slow).
- Hold at fast is the ECO's target, +0.041 ns.

Release 2.2
-----------

The same script on the release 2.2 result, the ECO result of the
fresh-checkout run at ``95203b4``, with that run's extraction. The
candidate list's insertion loop is now the worst setup path, ahead of the
two SRAM reads of ``u_frame_ram1``::

    SETUP 1 slack +0.193 ns, setup at clk_core
      from   u_list/sorted_power[0][2]$_SDFF_PN0_/Q
      to     u_list/entry_delay[53]$_DFF_P_/D
      cells  22, nets 22, wire 1860.8 um routed (369.9 fF extracted)
      stage  1.380 ns largest, u_list/_06140_ sg13g2_nor2_1 driving 94.1 fF
    SETUP 2 slack +0.238 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[31]
      to     u_frame_ram1/a_rdata[31]$_DFF_P_/D
      cells  2, nets 2, wire 687.0 um routed (147.0 fF extracted)
    SETUP 3 slack +0.246 ns, setup at clk_core
      from   u_frame_ram1/u_macro/A_DOUT[26]
      to     u_frame_ram1/a_rdata[26]$_DFF_P_/D
    UNIT u_grid slack +0.736 ns, setup at clk_core
      from   u_doppler/power_delay[0]$_DFFE_PN0P_/Q
      to     u_grid/bank1_din[8]$_DFF_PN0_/D
    UNIT u_fab_regs slack +4.404 ns, max delay from clk_core to clk_fab
    HOLD slack +0.041 ns, hold at clk_core
      from   u_grid/busy$_DFFE_PN0P_/Q
      to     u_doppler/bins_valid$_DFF_PN0_/SCD

- ``flow/register_sites.tcl`` again placed 435 of the 448 capture
  flip-flops in front of their pins.
- The loop's largest stage is a ``nor2_1`` that drives 94.1 fF for
  1.380 ns. None of the list's cells moved at global route, and the loss
  against release 2.1 (+0.349 ns) was not traced further
  (``runs/antenna_strict.rst``).
- The worst port path is ``bist_en`` into the BIST bus at +0.853 ns, and
  ``cand_ready`` keeps +1.162 ns into the output buffer's entries (sign-off's
  own slack table at slow, ``runs/handoff_sdc_check.csv``).
- Hold at fast is the ECO's target, +0.041 ns.
