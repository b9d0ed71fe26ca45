Release 1.1: the grid flag ECO
==============================

Release 1.1 adds STATUS.GRID_SATURATED (specification, section Noncoherent
grid) as a functional ECO on the released 1.0 layout, so that the cells,
pins, outline and clock insertion that the chip has placed stay as they are.
The 1.0 RTL and flow are unchanged. ``make signoff`` rebuilds the 1.0 result
first, and ``eco/grid_flag.tcl`` patches it.

Start
-----

The start is the 1.0 ECO result (``results/.../eco/6_final.odb``) that this
checkout's flow rebuilds at seven threads. Its checksums are held in
``runs/release_1.0.sha1``: the database's SHA-1, and a SHA-1 of the GDS with
the write dates of its headers masked, since KLayout writes the date into
every GDS.

In the clean-checkout runs at ``0c47065`` and at ``f84c0a9`` (seven threads,
empty build folder), the rebuilt base flow's ``6_final.odb`` had the SHA-1
``50d5f1f7363044223a6bc9191f6b15cbfb97947c`` and the rebuilt start the
SHA-1 ``e79d46b8f2c959e864e5a6f25e41c45d6c19908f``, both those of the 1.0
release run, and the GDS sum matched as well::

    START EQUALS RELEASE 1.0
    e79d46b8f2c959e864e5a6f25e41c45d6c19908f  6_final.odb
    a602f63087812ed249f221b277b851267420d57d  6_final.gds (dates masked)

The ECO timing of the rebuilt start's rounds equalled that of the release
run at every stage (setup +0.663 ns and hold +0.085 ns at slow, +3.043 and
+0.040 ns at fast). The start is therefore the released layout, and its
figures are those of ``runs/signoff.csv`` of release 1.0 (setup +0.663 ns
slow, hold +0.040 ns fast, cell area 630,841 um2, power 49.92 mW).

Patch
-----

No tool computes a functional patch here, so the patch is written out from
the 1.1 synthesis (``make grid-synth``, the same Yosys script on the patched
copy of the sources). The cone that differs is three new flip-flops and the
read data of STATUS bit 7:

======================================= ===================================
register                                next state
======================================= ===================================
``u_doppler/power_clipped``             any of the four bin powers clipped,
                                        registered with the powers
``u_grid/saturated``                    cleared at the start of the first
                                        period, set by a write of a clipped
                                        power or a clipped cell sum
``u_fab_regs/grid_saturated``           the core flag, taken with NOISE_SUM
``u_fab_regs/hrdata[7]``                gains STATUS bit 7 when STATUS is
                                        read
======================================= ===================================

The script taps what the released netlist already has. The saturation
select of each bin power is the one net that the D gates of its 16
``power`` flip-flops share, and the carry of each cell sum is the one net
that the D gates of its 32 ``bank0_din`` and ``bank1_din`` flip-flops share.
Synthesis folded the top bits of some cells differently, so the search takes
the net that most bits share, first at the D gate and then one gate back,
and counts its inversions to D::

    power cell 0: u_doppler/_06448_ in 15 of 16 D gates, 1 inversions
    grid cell 0: u_grid/_0426_ in 32 of 32 D gates, 1 inversions
    grid cell 3: u_grid/_0670_ in 26 of 32 D gates, 0 inversions
    result enable: u_fab_regs/_414_ in 35 of 35 D gates, -1 inversions
    read enable: u_fab_regs/_263_ in 32 of 32 D gates, 0 inversions
    taps result hold u_fab_regs/_414_, read enable u_fab_regs/_263_, status select u_fab_regs/_333_

Equivalence with the 1.1 synthesis judges these choices, and it passed on
the first trial patch. No tap is on a grid read capture flip-flop. The grid
flag has two gate levels after the carries, because the sums are the grid's
read-modify-write path.

Each input of a new cell goes to the copy of its net, ahead of or behind its
buffers, that has a pin nearest the cell and fewer than eight loads. The
first trial joined nets that already had eight, and sign-off found six pins
at a fanout of nine. Three bin-power selects have no copy with room, and a
new buffer there takes over the old load nearest the new cell.

Placement
---------

Each new cell takes the nearest run of abutting filler or decap cells (or
free sites) at least as wide as the cell, in the rows next to the mean place
of the start cells on its nets. Those filler and decap cells are removed and
listed in ``runs/grid_flag_replaced.txt``, which ``make signoff`` compares
with the run's own list. Sign-off's frozen check does not count filler and
decap cells, and failed on an ``except`` list that named them, so the list
is kept there instead. No start cell moves, resizes or goes.

Scan and clocks
---------------

The two ``clk_core`` flip-flops go on chains 4 and 5, which had 522, after
the chain's flip-flop nearest them, and the ``clk_fab`` one on chain 7. Each
hangs on the nearest leaf of its own gated clock with fewer than eight
sinks. The chain check, the scan flush, the clock check and the four-state
check run on the ECO's result and its own chain list.

Spare cells
-----------

Seventy clusters of two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one
``mux2_1`` and one ``buf_1``, each tied low by its own ``tielo``, stand next
to the register nearest each point of a 200 um grid, with more added at the
farthest register until every register has a cluster within 150 um.
``eco/spare_report.tcl`` checks the ties and the reach on the routed result.

Electrical margin
-----------------

Three read capture flip-flops beside the memories drove 290 to 298 fF of
300 at slow, most of it in two wires of 700 to 900 um to their loads in the
logic: ``u_grid_ram1/rdata[13]`` (297.9 fF in 1.0) and ``rdata[46]`` to the
grid sum and the BIST read mux, and ``u_corr_ram0/rdata[33]`` to the Doppler
input mux and the BIST read mux. A ``buf_4`` beside each flip-flop now
drives the loads farther than 50 um (``eco_rdata_13_split``,
``eco_grid1_rdata_46_split``, ``eco_corr0_rdata_33_split``), and the
flip-flop keeps its place and size. For ``rdata[33]`` the far loads include
the scan input of ``rdata[29]``, 85 um away, so that chain link now passes
the buffer.

``make electrical-margin`` (``eco/electrical_margin.tcl``, part of ``make
signoff``) lists every driver pin's capacitance and every pin's slew against
its limit at slow, from the ECO's own extraction, and fails if any is at 95%
or more of its limit. On the result of the previous commit's ECO, which
split ``rdata[13]`` alone, it failed::

    WITHIN 5% capacitance u_corr_ram0/rdata[33]$_DFF_P_/Q: 0.2900 of 0.3000 pF (96.7%)
    WITHIN 5% capacitance u_grid_ram1/rdata[46]$_DFF_P_/Q: 0.2900 of 0.3000 pF (96.7%)
    ELECTRICAL MARGIN FAIL 6_1_fill slow: capacitance 40878 pins, worst 96.7% ...

That report printed three digits; the check now prints four. Sign-off's
electrical check had read 290.5 fF on ``rdata[33]`` on the same database,
from its own extraction.

Result
------

The clean-checkout ``make signoff`` at ``f84c0a9`` (seven threads, empty
build folder, 2 h 32 min) rebuilt the start (``START EQUALS RELEASE 1.0``),
ran the ECO and its own checks, and gave SIGNOFF PASS with ``frozen`` and
``equiv`` judged (30 checks; rebuilt, levels, faults and record not
applicable). Its ECO result is bit for bit that of the trial at seven
threads in another clone (``6_final.odb`` SHA-1
``7132b1ac05e441cd7d67a59422a5ad9f3b853637``, GDS sum
``3c0f798a549fed65877a4b8b4f111260fdb9b571`` with the dates masked). The own
checks on the result, from the run's log::

    SCAN CHECK PASS 3837 scan flip-flops on 8 chains, lengths 523 523 523 522 523 523 522 178
    SCAN FLUSH PASS 8 chains shifted a 72-bit marked pattern, no macro enable during shift
    XCHECK PASS
    SPARE REPORT PASS
    ELECTRICAL MARGIN PASS 6_1_fill slow: capacitance 40880 pins, worst 93.6% at
      u_corr_ram0/rdata[27]$_DFF_P_/Q, 0 within 5%; slew 140730 pins, worst 90.4% at
      u_corr_ram0/u_macro/A_BIST_DIN[10], 0 within 5%
    CLOCK CHECK slow clk_core: insertion 2.067 ns mean, 1.777 to 2.254 ns, spread 0.477 ns
    CLOCK CHECK fast clk_core: insertion 0.916 ns mean, 0.809 to 0.988 ns, spread 0.179 ns
    CLOCK CHECK PASS

The patch script's own lines in the same run::

    ECO grid1_rdata\[13\] split: 2 far loads behind eco_rdata_13_split
    ECO corr0_rdata\[33\] split: 3 far loads behind eco_corr0_rdata_33_split
    ECO grid1_rdata\[46\] split: 2 far loads behind eco_grid1_rdata_46_split
    ECO spare cells: 70 clusters, 630 cells with their tie cells
    ECO placed 651 new cells, farthest 29.0 um from its anchor, 1405 filler and decap cells replaced
    ECO chain lengths 523 523 523 522 523 523 522 178
    ECO 120 nets routed again

======================================= ================ ================
figure                                  1.0              1.1
======================================= ================ ================
setup, func, slow / typical / fast      +0.663 / +2.198  +0.663 / +2.198
                                        / +3.043 ns      / +3.043 ns
hold, func, slow / typical / fast       +0.085 / +0.062  +0.085 / +0.062
                                        / +0.040 ns      / +0.041 ns
setup, shift, slow / typical / fast     +17.495 /        +17.474 /
                                        +19.916 /        +19.903 /
                                        +21.280 ns       +21.272 ns
hold, shift, slow / typical / fast      +0.171 / +0.083  +0.171 / +0.084
                                        / +0.040 ns      / +0.041 ns
register spread, slow / fast            0.477 / 0.178 ns 0.477 / 0.179 ns
clock insertion, slow mean              2.067 ns         2.067 ns
worst capacitance, slow                 297.9 fF         280.7 fF
worst slew (SRAM input), slow           0.538 ns         0.538 ns
cells placed                            43,617           44,268
cell area                               630,841 um2      636,308 um2
power on the workload                   49.92 mW         49.93 mW
IR drop, VDD                            0.103%           0.103%
cells added / removed / moved           --               651 / 0 / 0
nets routed again                       --               311
======================================= ================ ================

The 1.1 figures are sign-off's in that run (``report.json``), the register
spread and insertion are the clock check's. The shift setup lost 21 ps, and
its worst path was not examined. Sign-off counts 311 nets routed again, where
the script destroyed the wires of 120. The other 191 are taken to be
neighbours that the detailed router moved while it cleared its violations
around the new wires, which was not traced net by net. Of the 651 cells, 15
are the flag logic, 3 the read data splits, 3 buffers on bin-power selects
that had no copy with room, and 630 the spare clusters with their ties.

The first cut of 1.1 (commit ``1348470``, from a clean run at ``0c47065``)
split ``rdata[13]`` alone. Sign-off passed it too, with the worst
capacitance at 290.5 fF on ``u_corr_ram0/rdata[33]``, which broke the 5%
margin. Its rows of ``runs/signoff.csv`` differ from this run's in the cell
area (636,279 um2), setup slack (+0.663126 against +0.663201 ns), hold slack
(+0.041287 against +0.041225 ns), power (49.9263 against 49.926 mW) and wire
length (3.58004 against 3.57968 m). It added 649 cells and routed 306 nets
again.

Extra DRC rules
~~~~~~~~~~~~~~~

``make drc-extra`` runs ``signoff run --only drc`` with ``extra_rules =
true`` (``signoff/acq_engine_extra_drc.toml``, patience 12) in a run of its
own.

======================== ============================ ============================
deck                     start (1.0 layout)           1.1 result
======================== ============================ ============================
main tables              0                            0
extra 1, 2, 3, 5         0                            0
extra 0                  0 (2 h 34 min on one core)   0 (2 h 32 min on one core)
extra 4 (latch-up)       0 (4 h 24 min on one core)   0 (4 h 11 min on one core)
======================== ============================ ============================

The 1.1 column is the run on the release result at ``f84c0a9`` (a copy of the
trial's ``6_final.odb`` and GDS, whose SHA-1 and GDS sum equal the release
run's), with seven jobs. The first cut of 1.1 gave the same
zeros in every deck but latch-up, which did not finish.

Both runs passed with 862 rules, the start in 4 h 31 min and the 1.1
result in 4 h 11 min::

    start:  PASS  drc          3 of 3 items passed, 16242 s
                    note: density was not checked
    1.1:    PASS  drc          3 of 3 items passed, 15068 s
                    note: density was not checked

No marker was found, old or new, so there was nothing for the ECO to mend. The density rules were not run: the block
carries no metal fill, and the chip's fill and density check cover its area
(integration notes, Fill and design rules).
