Closure of the open classes
===========================

These trials ran on copies of routed and placed databases before the clean
release run. The first route of this round (``make finish`` at ``8d7f3df``,
six threads) reproduced the earlier release run's routed design exactly: the
same slack at every corner, the same three SRAM pins over their slew limit
before the ECO.

ECO hold against sign-off
-------------------------

On the routed design before any change, the ECO's own timing and sign-off's
agreed. Both extract with the kit's rules and scale the capacitance by 1.12
and 0.88, and both read the same libraries, derates and port budgets.

======================= ================ ================ ===============
routed design, func     ECO, one session ECO, a session   ``signoff run
                        for both corners for each corner  --only timing``
======================= ================ ================ ===============
setup, slow             +0.653 ns        +0.651 ns        +0.651 ns
hold, slow              +0.162 ns        +0.164 ns        +0.164 ns
setup, fast             +2.970 ns        +2.968 ns        +2.968 ns
hold, fast              +0.006 ns        +0.007 ns        +0.007 ns
======================= ================ ================ ===============

The difference came after the repair. The first ECO round reported +50 ps of
hold at fast once it had inserted its buffer, and the extraction of its
routed result gave +24 ps, as sign-off did on the same database. The cause is
``repair_timing`` itself, which estimates the parasitics of the nets it
examines again from placement and replaces the extracted ones. On the routed
result, with no cell added or resized, it moved the worst endpoint from the
extraction's value to its own::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.024 |   0.000 | u_doppler/power_valid$_DFF_PN0_/SCD
        final |       0 |       0 |            0 |    +0.0% |   0.045 |   0.000 | u_bist_bus/west_bm[39]$_DFF_P_/D

The ECO now works in rounds. Each round's routed result is extracted and
timed with one corner loaded a session (``flow/eco_timing.tcl``), and a
second round starts from that extraction. Before ``repair_timing`` runs, each
endpoint under the 40 ps target at either corner gets a delay cell in front
of its pin, sized from the extracted slack, so the estimate no longer decides
where the repair stops. On the same routed result a round with this step
inserted one cell, and the extraction of its result read::

    ECO TIMING 6_1_test slow: setup WNS 0.653 ns TNS 0.000 ns, hold WNS 0.189 ns TNS 0.000 ns
    ECO TIMING 6_1_test fast: setup WNS 2.968 ns TNS 0.000 ns, hold WNS 0.048 ns TNS 0.000 ns

======================= ================ ================ ===============
after one ECO round     ECO after repair ECO extraction,  ``signoff run
                        (estimates)      a session each   --only timing``
======================= ================ ================ ===============
setup, slow             +0.653 ns        +0.654 ns        +0.653 ns
hold, slow              +0.186 ns        +0.182 ns        +0.182 ns
setup, fast             +2.970 ns        +2.968 ns        +2.968 ns
hold, fast              +0.050 ns        +0.024 ns        +0.024 ns
======================= ================ ================ ===============

On the design with all of this round's changes (the trial run below), the
routed design came out of the flow with hold at -15 ps at fast, since the new
clock branches moved the arrivals after the flow's last hold repair. The
first ECO round inserted 30 delay cells and read +40 ps, its extraction gave
+33 ps, and the second round inserted two more::

    ECO TIMING 6_0_eco_input fast: setup WNS 3.109 ns TNS 0.000 ns, hold WNS -0.015 ns TNS -0.055 ns
    ECO 30 endpoints under the hold target, 30 delay cells inserted
    ECO after repair: fast hold WNS 0.040 ns, setup WNS 3.110 ns
    ECO TIMING 6_1_eco fast: setup WNS 3.108 ns TNS 0.000 ns, hold WNS 0.033 ns TNS 0.000 ns
    ECO 2 endpoints under the hold target, 2 delay cells inserted
    ECO after repair: fast hold WNS 0.042 ns, setup WNS 3.109 ns

Clock tree
----------

The tree builder puts every ungated ``clk_core`` register on one H-tree over
the whole die. Traced at the tree, the latest registers hung on a leaf buffer
670 um from the tip that fed it, 16 buffers from the port, against 13 for
the gated trees::

    clkbuf_leaf_47_clk_core_regs(sg13g2_buf_16 @1126,813 fo9)
    clkbuf_5_13_1_clk_core_regs(sg13g2_buf_16 @453,832 fo5)

The builder's own switches did not change that (``-balance_levels`` left the
tree as it was, ``-no_obstruction_aware`` took the spread from 0.648 to
0.543 ns). A first try gave each group a branch buffer ahead of the tree
builder, which then treated the branches as child trees and balanced them
badly (registers from 1.79 to 4.68 ns at slow).

``flow/register_branches.tcl`` now builds those branches after the tree:
the 64 capture flip-flops of each SRAM, the west column, and each unit's
other ungated registers get leaf buffers of eight in order along the group
and a branch buffer, hung on a tap of the ungated tree and padded with delay
cells to the gated registers' mean arrival. 20 branches replaced 198 buffers
of the old tree. At the tree, with placement estimates:

====================== ==================== ====================
register arrival       stock tree           own branches
====================== ==================== ====================
slow                   2.387 to 2.983 ns    2.374 to 2.731 ns
spread, slow           0.596 ns             0.357 ns
fast                   1.250 to 1.712 ns    1.249 to 1.612 ns
spread, fast           0.462 ns             0.363 ns
====================== ==================== ====================

Routed and extracted, the branches arrived early instead. The trial run's
clock check read::

    CLOCK CHECK slow clk_core: insertion 2.076 ns mean, 1.787 to 2.269 ns, spread 0.482 ns
    CLOCK CHECK fast clk_core: insertion 0.924 ns mean, 0.816 to 0.995 ns, spread 0.179 ns

The capture flip-flops arrived at 1.80 to 1.97 ns and the gated grid
registers at 2.27 ns. From the tree to the extraction the branches lost
0.68 ns and the gated trees 0.33 ns. The branches carry long wires (tap to
branch buffer and along each strip), and the flow estimates clock wires at
the platform's 2.49 ohm/um, the value of Metal2, while the tree builder's
own nets have a buffer every 100 um. The padding is therefore judged on an
estimate that is too slow for long clock wires. A trial of the first fix set the
clock wire estimate to 0.9 ohm/um and 0.19 fF/um, near the mean of Metal3
to Metal5, on the same placed design, and ran ``make finish`` with no ECO
and no sign-off. Its clock check on the routed design read::

    CLOCK CHECK slow clk_core: insertion 2.101 ns mean, 1.891 to 2.265 ns, spread 0.374 ns
    CLOCK CHECK fast clk_core: insertion 0.932 ns mean, 0.837 to 1.007 ns, spread 0.170 ns

That value was chosen from the layer table and not fitted to an
extraction. A clock wire resistance fitted to the extraction of the clock
nets, or a buffer every 100 um along the branches, is the next step, and
neither has been through sign-off.

In the clean run below the spread was 0.477 ns at slow and 0.178 ns at fast,
within the plan's 0.5 ns but not by design at slow.

============================== ======================== ========================
figure                         earlier release run      clean run, ``1c90215``
============================== ======================== ========================
register spread, slow          0.383 ns                 0.477 ns
register spread, fast          0.224 ns                 0.178 ns
insertion, slow (mean)         --                       2.067 ns
insertion, fast (mean)         --                       0.916 ns
SRAM advance, slow / fast      0.941 / 0.418 ns         0.913 / 0.390 ns
sign-off clock skew            0.394 ns                 0.473 ns
sign-off port skew, slow       0.153 ns                 0.193 ns
clock slew at typical          99.5 ps                  89.5 ps
============================== ======================== ========================

SRAM input slew
---------------

The worst SRAM input of the earlier release run was a functional data pin,
not a BIST one. A buf_1 that placement repair had left on 65 fF of wire
drove it::

    SRAM INPUT u_corr_ram1/u_macro/A_DIN[53]        slew 0.589727 ns, net u_corr_ram1/net16672 wire 0.0655 pF
    SRAM INPUT u_grid_ram0/u_macro/A_DIN[55]        slew 0.581941 ns, net net15996 wire 0.1292 pF

Restoring the north row copy of the BIST bus registers alone (the trial run)
left the worst pin at 0.584 ns (``u_grid_ram1/u_macro/A_DIN[18]``). With
the drive-4 rule for cells on long SRAM input nets (198 cells swapped before
hold repair), the clean run's worst pins are the BIST data inputs of the
north row, which one register copy now drives across four macros::

    SRAM INPUT u_corr_ram0/u_macro/A_BIST_DIN[10]   slew 0.537707 ns, net north_bist_din[10] wire 0.1127 pF
    SRAM INPUT u_grid_ram0/u_macro/A_BIST_DIN[23]   slew 0.525407 ns, net north_bist_din[23] wire 0.1094 pF

These lines are from ``scripts/sram_inputs.tcl`` on each run's ECO result
with the slow-corner extraction (wire capacitance of the pin's net). Sign-off
gave the same worst slew, 0.5377 ns against 0.5952 ns. The worst
capacitance of any pin at slow is a capture flip-flop's output,
``u_grid_ram1/rdata[13]``, at 297.9 fF of 300.

Decoupling
----------

The decap cells were placed by ``insert_decap`` before detailed routing,
29,936 cells for 1,000 pF in the clean run, against the workload's 0.33 nF of
switched capacitance per cycle. Sign-off's DRC (590 rules) found no marker
in the trial run or the clean run, and LVS in the clean run compared 487,346
instances with no open or short.
Fill still uses plain filler cells, and the ECO removes only those, so the
decap cells keep their places.

Clean run
---------

``make signoff NUM_CORES=7`` from a clean clone at ``1c90215`` (empty build
folder, about 2 h 20 min with other runs beside it) gave::

    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================== ========== ========== =========== ==========
corner                 func setup func hold  shift setup shift hold
====================== ========== ========== =========== ==========
slow, 1.08 V, 125 C    +0.663 ns  +0.085 ns  +17.495 ns  +0.171 ns
typical, 1.2 V, 25 C   +2.198 ns  +0.062 ns  +19.916 ns  +0.083 ns
fast, 1.32 V, -40 C    +3.043 ns  +0.040 ns  +21.280 ns  +0.040 ns
====================== ========== ========== =========== ==========

The routed design came out of the flow at -31 ps of hold at fast. The first
ECO round inserted 27 delay cells and read +40 ps, its extraction gave
+40 ps at fast and +85 ps at slow, so the second round found nothing to mend.
Sign-off then read +40.4 ps and +85.1 ps, within 1 ps of the ECO's own
extraction.

Other figures: DRC 0 markers, LVS 0 opens and 0 shorts, router violations 0,
antenna 0, electrical 0 pins over, IR drop 0.103% on VDD and 0.100% on VSS,
power 49.92 mW on the workload at typical. The scan flush, the floorplan and
chain checks, the four-state check, the clock check and the feed-point check
passed in the same run.
