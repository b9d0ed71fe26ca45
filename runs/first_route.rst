First route of the scan netlist
===============================

The committed flow (``make finish FLOW_DIR=build/flow_full NUM_CORES=8``)
took the RTL at ``LIST_LEN`` = 8 from synthesis through scan, placement, the
clock tree with early SRAM branches, repair, global and detailed routing,
fill and the GDS, in about 63 minutes on eight threads. Sign-off was then run
on the routed database for every group that needs no simulation and no deck::

    signoff run signoff/acq_engine.toml -D results=build/flow_full/results/ihp-sg13g2/acq_engine/base \
      --only timing,placement,macros,grid,routing,antenna,size,structure,crossings

Fifteen checks passed and one failed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   11 of 19 items passed
    figures: ... setup_slack_ns=0.498 hold_slack_ns=0.043569 ... clock_skew_ns=0.272 port_skew_ns=0.180 clock_slew_ps=57.2

Timing with extracted parasitics
--------------------------------

====================== ========== ========== ========== ==========
corner                 func setup func hold  shift setup shift hold
====================== ========== ========== ========== ==========
slow, 1.08 V, 125 C    +0.498 ns  +0.202 ns  +17.48 ns  +0.202 ns
typical, 1.2 V, 25 C   +2.153 ns  +0.102 ns  +19.97 ns  +0.102 ns
fast, 1.32 V, -40 C    +3.005 ns  +0.044 ns  +21.30 ns  +0.044 ns
====================== ========== ========== ========== ==========

The clock tree put the SRAMs 1.003 ns ahead of the flip-flops at the slow
corner and 0.432 ns at the fast one (plan 0.9 and 0.4)::

    CTS slow: registers 2.324 ns (2.094 to 2.485), SRAMs 1.321 ns (1.264 to 1.382), SRAM advance 1.003 ns
    CTS fast: registers 1.166 ns (1.009 to 1.334), SRAMs 0.734 ns (0.677 to 0.806), SRAM advance 0.432 ns
    CTS hold buffers: 255 in all, 19 on SRAM inputs

Detailed routing ended with no violation. Antenna repair found 15 violations
and then 1 after global route and routing, and its reroutes ended with
none. Sign-off's own router check and antenna check pass.

What failed: electrical
-----------------------

Three classes of pins exceed their limits, the same in both modes::

    slew/func/slow_1p08V_125C: 19 pins over; worst u_corr_ram1/u_macro/A_BIST_DIN[33] 0.7573 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 42 pins over; worst output3564/X 401.4 fF (at most 300)
    capacitance/func/fast_1p32V_m40C: 18 pins over; worst u_grid_ram1/u_macro/A_DOUT[21] 87.34 fF (at most 64)

- ``output3564`` and its neighbours are the ``sg13g2_buf_1`` port buffers of
  ``bist_dout``. The BIST bus's output registers sit with the rest of
  ``u_bist_bus`` in the middle band, and the buffer drives the whole wire to
  the west edge.
- The SRAMs' ``A_DOUT`` pins allow 64 fF. The routed wire to the capture
  flip-flop in the wrapper exceeds that where the flip-flop was placed away
  from the pin row.
- The BIST write data reach all seven macros from one register each, because
  synthesis merged the north and south row copies (known since the unit
  work). The longest of those nets reach the far macro with 0.76 ns of slew.

The first two are repair work on the routed database (upsizing the port
buffers and buffering the long ``A_DOUT`` wires), the third needs the row
copies kept through synthesis. None of them was attempted in this run.

Scan
----

The scan shift simulation (``scripts/scan_flush.sh``) on this run's placed
database, both clocks at 40 ns::

    SCAN FLUSH chain 0 length 503: 72 bits compared, 0 wrong
    SCAN FLUSH chain 7 length 177: 72 bits compared, 0 wrong
    SCAN FLUSH macro enables: 9 ports watched (9 expected), 5184 clock edges checked, 0 faults
    SCAN FLUSH PASS 8 chains shifted a 72-bit marked pattern, no macro enable during shift

It reads the placed netlist, before the clock tree and hold buffers; the
routed netlist was not shifted.

Whole run, as far as it went
----------------------------

A whole ``signoff run`` on the same database (``-D results=...``) was
started afterwards. These checks had reported when the work stopped::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      17 of 18 items passed
    FAIL  rtl          5 of 6 items passed

- ``ir`` passed at 0.10% worst drop on VDD, but with the grid fed over all 48
  of its TopMetal1 pin shapes. Realistic feed points from the chip's grid
  were not given, so the figure says little.
- ``gatesim`` failed only on the final netlist's bist run::

      BENCH FAIL bist_dout 0904048d102080c4 changed before edge n+5 of a read of port 4

  The bist run raises ``scan_en`` to show that BIST writes are dropped while
  shifting. In the scan netlist ``scan_en`` also shifts every flip-flop, so
  the BIST pipeline held shifted data afterwards. The bench now resets both
  domains after that pulse, as a test controller would, before it reads the
  memories back. The RTL runs pass with the change; gatesim has not been run
  again.
- ``rtl`` failed on two registers::

      fail registers: 2 of 3842 registers' next states differ from the RTL: u_fft.u_butterfly.weight_imag_1[14], u_fft.u_butterfly.weight_real_1[14]
      note: 1 registers of the RTL have no partner: u_fft.near_value[14]

  Bit 14 of the twiddle ROM's near output is 1 at every address, so synthesis
  drives it as a constant. It is now listed under ``[[retimed]]`` with that
  reason; the check has not been run again.

DRC and LVS had not reported when the work stopped, so nothing is claimed
for them.
