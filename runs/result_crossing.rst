Results crossing
================

Release 2.0 took a search's results into ``clk_fab`` over two edges, straight
from core registers that ``rst_core_n`` clears. ``fab_regs`` latched the
result code at the done and NOISE_SUM, THRESHOLD, CANDIDATES and the grid
flag one ``clk_fab`` edge later, from ``u_sequencer.result``, ``u_list`` and
``u_grid``. A core reset while the core's busy was low therefore reached the
fab side:

- asserted just after the done edge h, it gave COMPLETE with CANDIDATES 0 and
  GRID_SATURATED 0, a mix of the search's code and reset values
- asserted at edge h, it changed the three bits of the result code under the
  flip-flops that were sampling them
- asserted between the core's busy fall and edge h, it reported
  LOST_TO_RESET for a search that had sent every candidate

STATUS.BUSY also fell at edge h, one edge before the other four values were
written, so the first STATUS word with BUSY 0 showed the previous search's
GRID_SATURATED.

Fix
---

The sequencer now holds the result in registers without reset. It writes
LOST_TO_RESET into the result code when it accepts a START, and the search's
own code when it records the end. At a COMPLETE end it also copies NOISE_SUM,
THRESHOLD, CANDIDATES and the grid flag from the list and the grid. These 59
registers change only at those two points, so they are stable from before
the core's busy falls until the next accepted START, whatever ``rst_core_n``
does. ``fab_regs`` takes the code and, for COMPLETE, the four values at edge
h, the same edge at which STATUS.BUSY falls. IRQ_STATUS and ``irq`` keep
their timing (h + 1 and h + 2). The crossing entry in the sign-off
configuration names the new sources, and sign-off's crossing check passed
on them.

A core reset is now reported by the time at which it is asserted: before the
core records the result the search is LOST_TO_RESET with the previous
values, and from then on it is reported with its own result and values. The
interface document gives the table.

Bench
-----

``tests/bench/result_crossing_tb.sv`` has five runs. Edge t is taken at the
ports and edge h worked out from it, and every value is checked against an
undisturbed run of the same clipping search (``prn07_strong`` at GRID_SHIFT
40 and THRESHOLD_FACTOR 32, after a clean search that ended COMPLETE).

============ ============================================== ====== =========
run          ``rst_core_n`` asserted                        checks time
============ ============================================== ====== =========
reset_lost   t + 0.5 and t + 1.5 (lost), t + 2.5            260    2.2 s
reset_fall   middle of each ``clk_fab`` cycle, busy fall    265    2.2 s
             to h
reset_done   h - 1.5 ns, h + 1.5 ns, h + 10 ns              269    2.2 s
reset_late   h + 30 ns                                      151    1.3 s
first_idle   none, STATUS read every ``clk_fab`` cycle      201    0.9 s
============ ============================================== ====== =========

On the RTL of release 2.0 every run fails, for example::

    BENCH FAIL prn07_strong at GRID_SHIFT 40, rst_core_n 10 ns after edge h: CANDIDATES: 0, expected 8
    BENCH FAIL prn13_bright, rst_core_n just before edge h: STATUS: c0, expected 10
    BENCH FAIL prn26_power3, STATUS read every clk_fab cycle: first STATUS word with BUSY 0: 10, expected 90

The mutant draw of the mended RTL left a new control survivor,
``u_sequencer.all_idle`` stuck at 1, which records ABORTED one edge early.
The ``survivor_tb`` run ``abort_early`` now catches it (``rtl_bench.rst``).

Layout
------

The layout was run again from the mended RTL with the release 2.0 floorplan
and flow, as a clean-checkout ``make signoff`` at eight threads.

The first run, at ``3a3ad0a``, gave 28 of 29 checks. Sign-off's electrical
check failed on one read capture register::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_corr_ram0/rdata[33]$_DFF_P_/Q 302 fF (at most 300)
    ELECTRICAL MARGIN FAIL 6_1_fill slow: capacitance 41637 pins, worst 100.7% at u_corr_ram0/rdata[33]$_DFF_P_/Q, 1 within 5%

The ECO stage should have upsized it, but its log read ``ECO no instance for
u_corr_ram0/rdata[33]$_DFF_P_/Q, left as it is``. The limits report prints
the timer's names, and the database holds the bracket escaped, so the lookup
missed every register output. Release 2.0 had no pin over a limit after
routing, so it never reached this line. ``flow/eco.tcl`` now finds the pin
through the timer and stops on a name that matches nothing.

The second run, at ``11c4345``, built the same routed database before the
ECO stage (``base/6_final.odb`` SHA-1 ``b812c4eb`` in both runs). Its first
ECO round upsized the register to ``sg13g2_sdfrbpq_2``::

    ECO before: 1 pins over their slew or capacitance limits
    ECO 1 drivers upsized, 0 SRAM output pins buffered
    ELECTRICAL MARGIN PASS 6_1_fill slow: capacitance 41637 pins, worst 92.3% at input3560/X, 0 within 5%; slew 143248 pins, worst 89.3% at u_corr_ram0/u_macro/A_BIST_BM[2], 0 within 5%

The run took 1 h 44 min and ended::

    ECO TIMING 6_1_fill fast: setup WNS 2.292 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
    ECO TIMING 6_1_fill slow: setup WNS 0.204 ns TNS 0.000 ns, hold WNS 0.148 ns TNS 0.000 ns
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS AND SIGN-OFF PASSED

Its result has SHA-1 ``339c6c72`` (``eco/6_final.odb``) and GDS sum
``512aa2b2`` with the dates masked (``release_2.1.sha1``).

========================= ==================== ====================
at 8.333 ns               release 2.0          mended RTL
========================= ==================== ====================
setup WNS, slow           +0.306 ns            +0.204 ns
setup WNS, typical, fast  +1.738, +2.340 ns    +1.700, +2.292 ns
hold WNS, fast            +0.040 ns            +0.041 ns
worst capacitance         282.4 fF             276.9 fF
clock insertion, slow     2.154 ns             2.183 ns
register spread, slow     0.318 ns             0.320 ns
SRAM clock advance, slow  1.013 ns             0.988 ns
registers                 3,886                3,942
synthesized cells         35,855               35,988
cell area                 649,729 um2          652,865 um2
power, typical            57.52 mW             57.95 mW
IR drop, VDD and VSS      0.138%, 0.117%       0.112%, 0.134%
========================= ==================== ====================

The worst setup path is the one of release 2.0, a read capture register of
``u_frame_ram1`` that the register-site step left behind a buffer. That step
now placed 435 of the 448 capture registers beside their pins (437 in
release 2.0), and the base layout changed with the new registers, so the
path lost 0.10 ns.

In the same clone, at ``28618a2`` (the record added), ``make release-check``
gave ``SIGNOFF PASS acq_engine: 30 passed`` under ``--release`` with the
record's 16 figures equal (28 min). ``make views``, ``make view-check``
(``VIEW CHECK PASS``, six models of 1,587 figures each) and ``make
handoff-sdc-check`` (``HANDOFF SDC PASS: 2 modes, 3 corners, 4770 figures
within 1.0 ps``) passed on the same database, and the integration notes
carry the new models' figures.

Not checked
-----------

- The extra benches run on the RTL alone, so ``result_crossing_tb`` has not
  been seen on the synthesized or final netlist.
- A core reset asserted exactly at edge h, or at the edge that records the
  result, was not simulated. The bench keeps every planned moment at least
  1 ns from both clocks' edges, so the outcome is deterministic.
- An IRQ_STATUS read whose address phase begins at edge h returns DONE; the
  interface document states it, and the bench does not check it.
- The kit's extra DRC rules ran on the first run's result, not on the
  release result (below).

Extra DRC rules
---------------

``make drc-extra VARIANT=eco NUM_CORES=4`` started on the ECO result of the
first run at ``3a3ad0a`` as soon as its GDS was written, while the rest of
that run went on. Its routed base is the release's, and its ECO result lacks
the upsize of ``u_corr_ram0/rdata[33]`` and the nets that the release's ECO
routed again around it, so it stands for the release result everywhere
else.
No deck found a marker::

    PASS  drc          3 of 3 items passed, 14027 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

The tool ran 862 rules. Extra 0 took 2 h and the latch-up deck (extra 4)
3 h 47 min, each on one core. The rules were not run again on the release
result itself.
