# acq_engine

`acq_engine` is the GPS L1 C/A acquisition engine of a spaceborne receiver. It
searches one PRN at one 1 kHz Doppler bin over one to 16 periods of 4 ms,
using a radix-2 FFT correlator with block floating point, a 4-point FFT across
frames for 250 Hz bins, a noncoherent grid and a sorted list of the strongest
cells, which leave on a candidate stream to the tracking channels. It is one
flat block on IHP SG13G2 at 106 MHz with seven SRAM macros, configured over
AHB-Lite.

![routed layout, Metal5 and the grid left out](runs/routed.png)

`make signoff` from a clean clone at commit 1c90215 (seven threads, empty
build folder) gave **SIGNOFF PASS**: 29 checks passed at the slow, typical
and fast corners in both modes, with DRC, LVS, gate-level simulation,
equivalence, power and IR drop, and the project's own scripts (four-state
check, floorplan and chain checks, scan flush, clock check, feed points)
passed in the same run. Every figure below is from that run
(`runs/closure.rst`, recorded in `runs/signoff.csv`) unless the row says
otherwise. The kit's extra DRC rules and the density rules were not run (the
release leaves them out above 10,000 cells).

**Release 1.0** is commit 2548f9b (tag `v1.0`), which adds that run's record
and these notes and changes nothing that the flow reads. In the same clone at
2548f9b, `make release-check` applied the release bars to that run's result
and compared its figures with the record: **SIGNOFF PASS** under
`--release`, 30 checks passed, the record's 14 figures equal. The full
`make signoff` was not repeated at 2548f9b. `make views` and
`make view-check` on the same result passed at all three corners, with the
worst model-to-block difference 2.4 ps (`doc/integration.rst`).

## Targets

| target | specification | measured |
|---|---|---|
| throughput | at most 125,000 cycles a pass | 115,561 (bench `+test=workload`) |
| bit-exact results | against the reference model | 13 of 13 bench items, 18 of 18 gate-level |
| setup at slow, 1.08 V, 125 C | 9.433 ns, 0.28 ns uncertainty, 5% OCV | +0.663 ns func, +17.495 ns shift |
| setup at typical and fast | | +2.198 and +3.043 ns func |
| hold | 50 ps uncertainty | +0.040 ns fast, +0.062 typical, +0.085 slow (func); shift +0.040, +0.083, +0.171 |
| ECO timing against sign-off | | within 1 ps at slow and fast on the same database |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst SRAM input 0.538 of 0.595 ns |
| SRAM clock advance (plan) | 0.7 to 1.2 ns slow, 0.25 to 0.6 ns fast | 0.913 ns and 0.390 ns |
| register arrival spread (plan) | at most 0.5 ns | 0.477 ns slow, 0.178 ns fast |
| clock skew and port skew | within sign-off's bars | 0.473 ns, 0.193 ns, clock slew 89.5 ps at typical |
| clock insertion (mean register arrival) | | 2.121 ns slow, 1.345 ns typical, 0.916 ns fast on `clk_core` |
| cells | about 31,000 planned, 62,000 ceiling | 35,441 synthesized, 32,698 logic cells, 43,617 placed |
| outline | 3:1, 53% at first synthesis; die area at most 4,468,100 um2 | 3659.52 x 1220.94 um, 4,468,054 um2, 56.0% placed |
| scan | full scan, 7 + 1 chains | 3,834 flip-flops in chains of 522 to 523 and 177, flush passes |
| decoupling | | 29,936 decap cells, 1,000 pF (the workload switches 0.33 nF a cycle) |
| coverage | 90% lines and branches | 97.2% lines, 95.8% branches |
| mutants | at least 85%, 70% control | 27 of 30, 18 of 20 control; three more proved equivalent (`runs/rtl_bench.rst`) |
| power | | 49.92 mW on the workload at typical (macros 21.06, clock 11.68) |
| static IR drop | 3% a rail | 0.103% VDD, 0.100% VSS, fed from the chip grid's crossings |
| routing and antennas | no violation | 0 and 0 |
| DRC and LVS | no violation | 0 markers (590 main rules), 0 opens, 0 shorts |
| sign-off | SIGNOFF PASS | SIGNOFF PASS |

`LIST_LEN` is 8, the low end of the range the specification allows. At 16 the
first synthesis gave 39,512 cells (candidate list 9,944), and the Doppler unit
(6,802) and the sample front end (5,813) are well above their planned counts
at any length. At 8 the engine comes nearest the planned 31,000.

## RTL freeze

The RTL was frozen at commit 3a65e71. One change followed, with its reason
in the commit: the BIST bus keeps one row-stage register copy per macro row
(02b9dd4), because synthesis had merged them and the electrical report
showed the far SRAM inputs 5 ps inside their slew limit. The outline is
fixed: 3659.52 x 1220.94 um, 4,468,054 um2 (`LOGIC_AREA_UM2` in
`flow/config.mk`, held by `scripts/check_floorplan.tcl` and by the locked
die-area goal).

## Open items

- Register spread at the slow corner is 0.477 ns against the plan's 0.5 ns.
  The new register branches were padded on placement estimates and came out
  about 0.2 ns early once extracted, because the flow estimates clock wires
  at Metal2's resistance and the branches carry long wires
  (`runs/closure.rst`). A trial with the clock wire estimate at 0.9 ohm/um
  gave 0.374 ns on the routed design before the ECO. A clock wire estimate
  fitted to the extraction, or buffers every 100 um along the branches, is
  the next step, and neither has been through sign-off.
- The kit's extra DRC rules and the density rules have not been run on a
  routed design; on the first route the extra decks ran over 90 minutes each
  and were stopped.
- The architecture places the AHB-Lite slave in the west column and the
  sample front end in the south-east stretch. Regions for both stopped the
  global placer (GPL-0304), so the placer's own positions stand
  (`runs/placement_scan.rst`).
- Two mutants still survive with no test and no proof: the Doppler abort
  that leaves `power_valid` high one cycle longer, which delays the end of an
  aborted search by one cycle where the interface document sets no bound,
  and the FFT exponent written at every inverse edge, whose proof would need
  several units together. The proof of the FFT direction flag replaces the
  two multipliers by a free stand-in with one stated assumption
  (`runs/rtl_bench.rst`).
- The timing models carry no OCV derate of their own
  (`doc/integration.rst`).
- The worst capacitance at the slow corner is a capture flip-flop output at
  297.9 fF of 300.

## Using it

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, KLayout, Verilator, Icarus Verilog, ngspice and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, the four-state check in Icarus, the mutant
proofs (`tests/mutants/prove.sh`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with the
constraint, floorplan and scan chain checks, and `signoff run --early` on the
placed database.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`build/flow`), the four-state check, the floorplan and chain checks, the scan
shift simulation, the ECO stage on the routed database (`make eco`, flow
variant `eco`, two rounds, each timed from its own extraction), the clock
check (`scripts/check_clock.tcl`), the comparison of the IR feed points with
the grid, and the whole `signoff run` on the ECO's result, which writes
`runs/signoff.csv`. `make signoff SIGNOFF_ARGS=--release` applies the
release bars instead and compares its figures with that record, and
`make release-check` does the same on the result of an earlier run. `make views`
then writes the hand-off views into `build/views` (GDS, LEF, Liberty of both
modes at three corners, netlists, SPEF, and a self-contained SDC per mode and
corner). `make view-check` compares the timing models with the routed block,
and `make handoff-sdc-check` compares the slack at every port under the
hand-off SDC with that under the sign-off SDC (`doc/integration.rst`).

Other targets: `make synth`, `make floorplan`, `make place`, `make finish`
(into `build/flow`, or `FLOW_DIR`), `make eco`, `make clock-check`,
`make picture`, `make worst-paths VARIANT=eco` (worst paths of a routed
result, `runs/worst_paths.rst`), `make compare-rc COMPARE_SPEF=...`,
`make decap-capacitance`, `make cases` (regenerates `tests/cases/` from the
model), `make model-check`, `make xcheck` (on a routed netlist instead of the
RTL with `XCHECK_NETLIST=path/6_final.v`), `make mutant-proofs`, `make bench`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq_engine` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | generated test cases and their generator, the decap deck; `tests/xcheck/`, `tests/scan/` own benches; `tests/mutants/` proofs of surviving mutants |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the ORFS configuration, its Tcl hooks, the ECO stage and the view writers |
| `scripts/` | own checks, generators and the feed-point writer |
| `signoff/` | sign-off configuration, the locked limits and the generated IR feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |
