# acq_engine

`acq_engine` is the GPS L1 C/A acquisition engine of a spaceborne receiver. It
searches one PRN at one 1 kHz Doppler bin over one to 16 periods of 4 ms,
using a radix-2 FFT correlator with block floating point, a 4-point FFT across
frames for 250 Hz bins, a noncoherent grid and a sorted list of the strongest
cells, which leave on a candidate stream to the tracking channels. It is one
flat block on IHP SG13G2 at 106 MHz with seven SRAM macros, configured over
AHB-Lite.

![routed layout, Metal5 and the grid left out](runs/routed.png)

Release 1.1 adds STATUS.GRID_SATURATED, which tells software that a search
clipped a bin power or a grid cell, as a functional ECO on the 1.0 layout
(`runs/grid_flag_eco.rst`). The 1.0 RTL and flow are unchanged: `make
signoff` rebuilds the 1.0 result, checks it against the release's checksums,
applies the ECO (`eco/`) and signs off the result with `[frozen]`.

`make signoff` from a clean clone at commit f84c0a9 (seven threads, empty
build folder, 2 h 32 min) rebuilt the 1.0 layout bit for bit (the release's
database SHA-1 and GDS sum), ran the ECO and gave **SIGNOFF PASS** for
release 1.1: 30 checks passed at the slow, typical and fast corners in both
modes, with `frozen` and `equiv` judged, DRC, LVS, gate-level simulation on
the ECO's netlist, power and IR drop. The project's own scripts passed in
the same run on the ECO's result (chain check, scan flush, four-state check,
clock check, spare report, electrical margin, feed points). The run wrote
its rows of `runs/signoff.csv`, and every figure below is from it unless the
row says otherwise. The kit's extra DRC rules ran apart and found no
marker on the 1.0 or the 1.1 layout (see the open items).

**Release 1.1** is commit 16cdbc0, which adds that run's record. Since
f84c0a9 only the record and `runs/grid_flag_eco.rst` have changed, neither
of which `make signoff` reads. In the same clone at 16cdbc0, `make
release-check` applied the release bars to that run's result and compared
its figures with the record: **SIGNOFF PASS** under `--release`, 31 checks
passed, the record's 16 figures equal. `make views`, `make view-check` (six
models, 1,587 figures each) and `make handoff-sdc-check` (4,770 figures,
worst difference 0.000 ps) passed in the same clone on the same database.

An earlier cut of 1.1, commit 1348470 (clean-checkout `make signoff` at
0c47065), split only the worst loaded net of 1.0 and left two pins within 5%
of their capacitance limit, which release 1.1 does not allow. The release
run at f84c0a9 splits those two as well.

## Releases

| version | commit | run | change |
|---|---|---|---|
| 1.0 | 2548f9b | clean-checkout `make signoff` at 1c90215, SIGNOFF PASS; `make release-check` at 2548f9b, PASS | first release |
| 1.1 (first cut, superseded) | 1348470 | clean-checkout `make signoff` at 0c47065, SIGNOFF PASS; `make release-check` at 1348470, PASS (31 checks, the record's 16 figures equal) | as 1.1 below with the rdata[13] split alone; two pins stayed within 5% of their capacitance limit |
| 1.1 | 16cdbc0 | clean-checkout `make signoff` at f84c0a9, SIGNOFF PASS; `make release-check` at 16cdbc0, PASS (31 checks, the record's 16 figures equal, 30 min) | STATUS.GRID_SATURATED as an ECO on the 1.0 layout, 70 spare cell clusters, the splits of three read data nets (rdata[13] and [46] of u_grid_ram1, rdata[33] of u_corr_ram0), self-contained hand-off SDC per mode and corner, shift-mode Liberty |

## Targets

The measured column is release 1.1, from the clean-checkout `make signoff`
at f84c0a9 (`runs/signoff.csv`, `runs/grid_flag_eco.rst`). Release 1.0's
figure follows where the ECO changed it.

| target | specification | measured |
|---|---|---|
| throughput | at most 125,000 cycles a pass | 115,561 (bench `+test=workload`) |
| bit-exact results | against the reference model | 14 of 14 bench items, 20 of 20 gate-level (1.0: 13 and 18) |
| setup at slow, 1.08 V, 125 C | 9.433 ns, 0.28 ns uncertainty, 5% OCV | +0.663 ns func, +17.474 ns shift (1.0: +17.495) |
| setup at typical and fast | | +2.198 and +3.043 ns func |
| hold | 50 ps uncertainty | +0.041 ns fast, +0.062 typical, +0.085 slow (func); shift +0.041, +0.084, +0.171 (1.0: +0.040 fast) |
| ECO timing against sign-off | | within 1 ps at slow and fast on the same database |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst SRAM input 0.538 of 0.595 ns; worst capacitance 280.7 of 300 fF (1.0: 297.9) |
| electrical margin (ECO) | no pin within 5% of its capacitance or slew limit at slow | met: worst capacitance 93.6%, worst slew 90.4% of the limit (`make electrical-margin`, ECO extraction) |
| SRAM clock advance (plan) | 0.7 to 1.2 ns slow, 0.25 to 0.6 ns fast | 0.913 ns and 0.390 ns |
| register arrival spread (plan) | at most 0.5 ns | 0.477 ns slow, 0.179 ns fast (1.0: 0.178) |
| clock skew and port skew | within sign-off's bars | 0.472 ns, 0.193 ns, clock slew 89.5 ps at typical |
| clock insertion (mean register arrival) | | 2.121 ns slow, 1.346 ns typical, 0.916 ns fast on `clk_core` |
| cells | about 31,000 planned, 62,000 ceiling | 35,369 synthesized (1.1 RTL), 32,654 logic cells, 44,268 placed |
| ECO (frozen) | start cells keep their places | 651 cells added (21 of the function and the splits, 630 spare), 0 removed, resized or moved, 311 nets routed again |
| outline | 3:1, 53% at first synthesis; die area at most 4,468,100 um2 | 3659.52 x 1220.94 um, 4,468,054 um2, 56.1% placed |
| scan | full scan, 7 + 1 chains | 3,837 flip-flops in chains of 522 to 523 and 178, flush passes |
| decoupling | | 29,834 decap cells, 996.6 pF (102 gave way to ECO cells) |
| coverage | 90% lines and branches | 98.2% lines, 97.1% branches |
| mutants | at least 85%, 70% control | 27 of 30, 18 of 20 control |
| power | | 49.93 mW on the workload at typical (macros 21.06, clock 11.68) |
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
die-area goal). Release 1.1 leaves `rtl/` as it is and changes a copy
through `eco/grid_saturated.patch`.

## Open items

- Register spread at the slow corner is 0.477 ns against the plan's 0.5 ns,
  as in 1.0. The register branches were padded on placement estimates that
  take clock wires at Metal2's resistance (`runs/closure.rst`).
- The kit's extra DRC rules (862 rules, `make drc-extra`) run apart from
  sign-off, since the release bars leave them out above 10,000 cells. They
  passed with no marker on the rebuilt start (the 1.0 layout, 4 h 31 min)
  and on the release 1.1 result (the database of the run at f84c0a9, 4 h 11
  min), `runs/grid_flag_eco.rst`. The density rules were not run: the block
  has no metal fill, which the chip adds (`doc/integration.rst`).
- Sign-off's frozen check does not count filler and decap cells, and an
  `except` list that names them fails, so the 1,405 that ECO cells replaced
  are listed in `runs/grid_flag_replaced.txt` instead.
- The AHB-Lite slave and the sample front end have no fences: regions for
  both stopped the global placer (GPL-0304), so the placer's own positions
  stand (`runs/placement_scan.rst`).
- Two mutants of 1.0 still survive with no test and no proof, the Doppler
  abort that leaves `power_valid` high one cycle longer and the FFT
  exponent written at every inverse edge (`runs/rtl_bench.rst`). In the 1.1
  logic, a lost reset of `u_grid.saturated` cannot be seen at a port, since
  every completed search clears it first, and the `rounded[m][16]` term of a
  bin power clip is redundant, since no sum of two squares in range reaches
  it alone.
- The timing models carry no OCV derate of their own
  (`doc/integration.rst`).
- `scan_out` has no defined value outside test, because six chains end on
  flip-flops without reset (interface document). The four-state check
  leaves it out.

## Using it

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, KLayout, Verilator, Icarus Verilog, ngspice and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, the four-state check in Icarus, the mutant
proofs (`tests/mutants/prove.sh`), `signoff run --only
lock,design,bench,coverage,mutants` on the 1.0 sources and on the patched
1.1 copy (`make eco-bench`), the flow through placement with the constraint,
floorplan and scan chain checks, and `signoff run --early` on the placed
database.

`make signoff` rebuilds everything from a clean checkout. For release 1.0 it
runs the flow to GDS (`build/flow`), the four-state check, the floorplan and
chain checks, the scan shift simulation and the ECO stage on the routed
database (`make eco`, flow variant `eco`, two rounds, each timed from its own
extraction), and compares that result's checksums with those of the 1.0
release (`make release-sums`, `runs/release_1.0.sha1`). For release 1.1 it
then builds the patched copy of the sources and its synthesis
(`make eco-source grid-synth`), applies the grid flag ECO (`make grid-flag`,
flow variant `grid_flag`), checks the replaced filler and decap cells
against `runs/grid_flag_replaced.txt`, reports the spare clusters, and runs
the clock check, the comparison of the IR feed points with the grid, the
chain check, the scan shift simulation and the four-state check on the
ECO's netlist. Last comes the whole `signoff run` of
`signoff/acq_engine_eco.toml` on the ECO's result, which writes its rows of
`runs/signoff.csv`. `make signoff SIGNOFF_ARGS=--release` applies the
release bars instead and compares its figures with that record, and
`make release-check` does the same on the result of an earlier run.
`make views` then writes the hand-off views of release 1.1 into
`build/views` (GDS, LEF, Liberty of both modes at three corners, netlists,
SPEF, and a self-contained SDC per mode and corner). `make view-check`
compares the timing models with the routed block, and
`make handoff-sdc-check` compares the slack at every port under the hand-off
SDC with that under the sign-off SDC (`doc/integration.rst`).

Other targets: `make synth`, `make floorplan`, `make place`, `make finish`
(into `build/flow`, or `FLOW_DIR`), `make eco`, `make clock-check`,
`make picture`, `make worst-paths VARIANT=eco` (worst paths of a routed
result, `runs/worst_paths.rst`), `make eco-paths` (the ECO's own paths),
`make electrical-margin` (pins within 5% of a capacitance or slew limit on the
ECO result, part of `make signoff`),
`make drc-extra VARIANT=...` (the kit's extra DRC rules, four to five hours),
`make compare-rc COMPARE_SPEF=...`, `make decap-capacitance`, `make cases`
(regenerates `tests/cases/` from the model), `make model-check`,
`make xcheck` (on a routed netlist instead of the RTL with
`XCHECK_NETLIST=path/6_final.v`), `make mutant-proofs`, `make bench`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq_engine` (release 1.0) |
| `eco/` | release 1.1: the patch of the RTL, model, cases and testbench, the ECO script on the 1.0 layout, and its reports |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | generated test cases and their generator, the decap deck; `tests/xcheck/`, `tests/scan/` own benches; `tests/mutants/` proofs of surviving mutants |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the ORFS configuration, its Tcl hooks, the ECO stage and the view writers |
| `scripts/` | own checks, generators and the feed-point writer |
| `signoff/` | sign-off configuration, the locked limits and the generated IR feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |
