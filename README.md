# acq_engine

`acq_engine` is the GPS L1 C/A acquisition engine of a spaceborne receiver. It
searches one PRN at one 1 kHz Doppler bin over one to 16 periods of 4 ms,
using a radix-2 FFT correlator with block floating point, a 4-point FFT across
frames for 250 Hz bins, a noncoherent grid and a sorted list of the strongest
cells, which leave on a candidate stream to the tracking channels. It is one
flat block on IHP SG13G2 with seven SRAM macros, configured over AHB-Lite.
Releases 2.0 to 2.2 run `clk_core` at 120 MHz (8.333 ns) in the slot of
release 1.1, with the same outline and pins.

![routed layout, Metal5 and the grid left out](runs/routed.png)

Release 2.0 closes the engine of release 1.1 at 120 MHz. Timed at the new
period, release 1.1 failed only on the `cand_ready` port path (-0.437 ns at
slow, `runs/period_gap.rst`), so release 2.0 adds a two-entry candidate
output buffer beside the candidate pins, which `cand_ready` loads and
empties directly while the candidate list sees only its registered state.
The floorplan keeps the macro rows and places every pin as release 1.1 has
it. The buffer is moved to a box beside its pins after global placement,
and the list stands as one cluster under the grid pair
(`runs/floorplan_2_0.rst`). Release 1.1's grid flag is part of the RTL now,
and the 1.x releases are rebuilt from their own commits.

Release 2.1 mends how the `clk_fab` side takes a search's results. The core
now holds the result code, NOISE_SUM, THRESHOLD, CANDIDATES and the grid
flag in registers without reset, from the edge that records the end until
the next START, and the fab side takes all five at the edge at which
STATUS.BUSY falls. In release 2.0 a reset of `clk_core` just after a search
ended could give COMPLETE with CANDIDATES 0 and GRID_SATURATED 0, and the
first idle STATUS word showed the previous search's flag
(`runs/result_crossing.rst`). The layout was run again from the mended RTL
with the floorplan and flow of release 2.0.

Release 2.2 puts an antenna diode beside every SRAM input and every gate
that an SRAM output drives, before global routing and again in the ECO
stage. Sign-off's antenna check, which reads the SRAMs through their LEF
views, passed release 2.1. A strict copy of the kit's antenna deck, which
reads the whole GDS with the macros' own metal and gates and counts a diode
or driver only from the metal that joins it, marks three SRAM input nets of
that layout. `make signoff` now runs that deck as an own check
(`make antenna-strict`), and it finds no marker on release 2.2
(`runs/antenna_strict.rst`).

`make signoff` in a fresh checkout of commit 95203b4 (eight threads, empty
build folder, 1 h 35 min) gave **SIGNOFF PASS** at 8.333 ns: 29 checks
passed at the slow, typical and fast corners in both modes, with `--record`
in that run. The project's own scripts passed in the same run (four-state
check on the RTL and on the final netlist, floorplan and pin check, chain
check, scan flush, spare report, electrical margin, clock check, feed
points, strict antenna check). In the same checkout `make release-check`
applied the release bars to that result and compared its figures with the
record: **SIGNOFF PASS** under `--release`, 30 checks passed, the record's
16 figures equal. `make views`, `make view-check` (six models, 1,587
figures each) and `make handoff-sdc-check` (4,770 figures on 398 ports,
worst difference 0.000 ps, `runs/handoff_sdc_check.csv`) passed in the same
checkout on the same database, and so did the kit's extra DRC rules (862
rules, `make drc-extra`, 0 markers). The commits after 95203b4 change no RTL,
constraint or layout recipe, and in the flow scripts only the header comment
of `flow/macro_diodes.tcl`. They add the run's record, the layout picture,
records and documents.
**Release 2.2** is commit 4d321e8, which adds that run's record.

## Releases

| version | commit | run | change |
|---|---|---|---|
| 1.0 | 2548f9b | clean-checkout `make signoff` at 1c90215, SIGNOFF PASS; `make release-check` at 2548f9b, PASS | first release, 106 MHz |
| 1.1 (first cut, superseded) | 1348470 | clean-checkout `make signoff` at 0c47065, SIGNOFF PASS; `make release-check` at 1348470, PASS (31 checks, the record's 16 figures equal) | as 1.1 below with the rdata[13] split alone; two pins stayed within 5% of their capacitance limit |
| 1.1 | 16cdbc0 | clean-checkout `make signoff` at f84c0a9, SIGNOFF PASS; `make release-check` at 16cdbc0, PASS; rebuilt bit for bit by `make release-1.1` (`runs/release_1_1_rebuild.rst`) | STATUS.GRID_SATURATED as an ECO on the 1.0 layout, 70 spare cell clusters, the splits of three read data nets, self-contained hand-off SDC per mode and corner, shift-mode Liberty |
| 2.0 | d59ee6f | clean-checkout `make signoff` at 8b950ab, SIGNOFF PASS at 8.333 ns; `make release-check` in the same clone, PASS (30 checks, the record's 16 figures equal); the kit's extra DRC rules on a rebuild of 8b950ab, 0 markers | 120 MHz in the 1.1 slot: two-entry candidate output buffer at the pins, grid flag in the RTL, release 1.1 pins from a list, spare clusters placed by the flow, clock wires on Metal3 to Metal5 |
| 2.1 | 28618a2 | clean-checkout `make signoff` at 11c4345, SIGNOFF PASS at 8.333 ns; `make release-check` at 28618a2 in the same clone, PASS (30 checks, the record's 16 figures equal); the kit's extra DRC rules on the first layout of the 2.1 RTL (3a3ad0a), 0 markers | results held in the core without reset and taken by `clk_fab` at one edge, with BUSY; the ECO stage finds register pins by the timer's names |
| 2.2 | 4d321e8 | fresh-checkout `make signoff` at 95203b4, SIGNOFF PASS at 8.333 ns and the strict antenna deck with 0 markers; `make release-check` at 4d321e8 in the same checkout, PASS (30 checks, the record's 16 figures equal); the kit's extra DRC rules on the release result, 0 markers | an antenna diode beside every SRAM input and every gate that an SRAM drives; the strict antenna deck in `make signoff` |

## Targets

The measured column is release 2.2, from the fresh-checkout `make signoff`
at 95203b4 (`runs/signoff.csv`) and the own checks of that run. Release
2.1's figure (clean-checkout run at 11c4345) follows where it moved.

| target | specification | measured |
|---|---|---|
| throughput | at most 125,000 cycles a pass | 115,568 (bench `+test=workload`) |
| bit-exact results | against the reference model | 14 of 14 bench items, 20 of 20 gate-level; extra benches 19 of 19 runs |
| setup at slow, 1.08 V, 125 C | 8.333 ns, 0.28 ns uncertainty, 5% OCV | +0.193 ns func, +16.577 ns shift (2.1: +0.204, +16.792) |
| setup at typical and fast | | +1.828 and +2.366 ns func (2.1: +1.700 and +2.292) |
| hold | 50 ps uncertainty | +0.041 ns fast, +0.099 typical, +0.180 slow (func); shift +0.041, +0.099, +0.191 (2.1: +0.041, +0.083, +0.148 in both modes) |
| slack by class at slow | | loop +0.193, SRAM read +0.238, `u_grid` +0.736, port +0.853 (`bist_en`; `cand_ready` +1.162) ns (2.1: +0.349, +0.204, +0.592, +0.630, +1.118) |
| ECO timing against sign-off | | within 1 ps at slow and fast on the same database |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst SRAM input 0.532 of 0.595 ns (2.1: 0.532); worst capacitance 278.9 of 300 fF (2.1: 276.9) |
| electrical margin | no pin within 5% of its capacitance or slew limit at slow | met: worst capacitance 93.0%, worst slew 89.4% of the limit (2.1: 92.3% and 89.3%) |
| SRAM clock advance | 0.7 to 1.2 ns slow, 0.25 to 0.6 ns fast | 0.990 ns and 0.432 ns (2.1: 0.988 and 0.432) |
| register arrival spread | at most 0.5 ns at slow | 0.328 ns slow, 0.133 ns fast (2.1: 0.320 and 0.137) |
| clock insertion (mean register arrival, clock check) | within 0.15 ns of 1.1 | 2.189 ns slow (+0.122), 0.976 ns fast (+0.060) (2.1: +0.116, +0.057) |
| clock insertion (sign-off) | | 2.247 ns slow, 1.425 typical, 0.973 fast on `clk_core` (2.1: 2.241, 1.421, 0.970) |
| port registers against the mean arrival | no early branch | -0.195 to +0.068 ns at slow, 305 registers; port skew 0.191 ns (2.1: 0.186) |
| clock skew, clock slew | within sign-off's bars | 0.328 ns (2.1: 0.319), 79.0 ps at typical (2.1: 77.6) |
| pins and outline | those of release 1.1 | 410 signal pins equal to release 1.1's, 3659.52 x 1220.94 um, 4,468,054 um2 |
| cells | about 31,000 planned, 62,000 ceiling | 35,988 synthesized, 33,204 logic cells, 47,463 placed, 2,309 of them SRAM diodes (2.1: 45,132 placed) |
| utilization | 53% at first synthesis | 56.8% (2.1: 56.5%) |
| scan | full scan, 7 + 1 chains | 3,942 flip-flops in chains of 537 to 538 and 178, flush passes |
| spare cells | every register within 150 um of a cluster | 71 clusters, farthest register 137.4 um |
| decoupling | | 29,868 decap cells, 1,000 pF (2.1: 29,883) |
| coverage | 90% lines and branches | 98.3% lines, 97.2% branches (98.2% and 97.1% by the locked bench alone) |
| mutants | at least 85%, 70% control | 27 of 30, 19 of 20 control |
| power | | 57.97 mW on the workload at typical (macros 23.85, clock 14.40; 2.1: 57.95, 23.84, 14.40) |
| static IR drop | 3% a rail | 0.112% VDD, 0.136% VSS, fed from the chip grid's crossings (2.1: 0.112% and 0.134%) |
| routing and antennas | no violation | 0 and 0 by sign-off; 0 markers by the strict antenna deck with the SRAMs' own layout (2.1: 3 SRAM input nets, `runs/antenna_strict.rst`) |
| DRC and LVS | no violation | 0 markers (590 main rules; 862 extra rules by `make drc-extra` on the release result, 2 h 51 min at four threads), 0 opens, 0 shorts |
| sign-off | SIGNOFF PASS | SIGNOFF PASS |

`LIST_LEN` is 8, the low end of the range the specification allows. At 16 the
first synthesis gave 39,512 cells (candidate list 9,944), and the Doppler unit
(6,802) and the sample front end (5,813) are well above their planned counts
at any length. At 8 the engine comes nearest the planned 31,000. The outline
has been fixed since RTL freeze at commit 3a65e71 (`LOGIC_AREA_UM2` in
`flow/config.mk`, held by `scripts/check_floorplan.tcl` and by the locked
die-area goal).

## Open items

- The density rules were not run, because the block has no metal fill,
  which the chip adds (`doc/integration.rst`).
- The strict antenna deck reports no ratio values, only the gates whose
  ratio reaches the limit of 200, so the margin of the SRAM nets below the
  limit is not known. `make antenna-strict` fails on any marker.
- Thirteen of the 448 SRAM read capture flip-flops are not in front of
  their pins. At 8.333 ns the timing-driven global placer put a buffer on
  their read data nets, and `flow/register_sites.tcl` moves a capture
  flip-flop only when it is its net's one load. They give the second and
  third worst setup paths, +0.238 and +0.246 ns on
  `u_frame_ram1/A_DOUT[31]` and `A_DOUT[26]`, behind the candidate list's
  loop at +0.193 ns (`runs/worst_paths.rst`).
- No block has a placement region. Regions for the candidate buffer and the
  list stopped the global placer (GPL-0304), as regions for the AHB-Lite
  slave and the front end did in release 1.0, so the buffer is moved beside
  its pins after global placement and the list's cluster is the placer's own
  (`runs/floorplan_2_0.rst`).
- Survivors of the mutant draw: the three mutants of release 1.0 with proofs
  in `tests/mutants/` and the FFT exponent written at every inverse edge,
  proved unable to change what the Doppler unit reads
  (`fft_exponent_inverse`). The draw of release 2.0 also left `u_fft.done`
  stuck at 0 in the logic of `u_fft.stage` (`rtl/fft_engine.sv` line 97),
  proved equivalent (`fft_done_stage`), and the draw of release 2.1
  replaced it with `u_sequencer.all_idle` stuck at 1, which the
  `survivor_tb` run `abort_early` catches (`runs/rtl_bench.rst`). A lost
  reset of `u_grid.saturated` cannot be seen at a port, because the flag is
  cleared when a search starts and reaches `clk_fab` only through the
  core's result registers at a COMPLETE end. The `rounded[m][16]` term of a
  bin power clip is redundant.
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
lock,design,bench,coverage,mutants` (the locked testbench and the three
extra benches in `tests/bench/`), the flow through placement with the constraint,
floorplan, pin and scan chain checks, and `signoff run --early` on the placed
database.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`build/flow`), the ECO stage on the routed database (`make eco`, flow
variant `eco`, two rounds, each timed from its own extraction), then the own
checks on the ECO's result (four-state check of the RTL and of the final
netlist, floorplan and pin check, chain check, scan shift simulation, spare
report, electrical margin, clock check, feed points, strict antenna
deck) and the whole
`signoff run` of `signoff/acq_engine.toml` on it, which writes its rows of
`runs/signoff.csv`. A failed own check does not stop the rest, and fails the
target at the end. `make signoff SIGNOFF_ARGS=--release` applies the release
bars instead and compares the figures with that record, and
`make release-check` does the same on the result of an earlier run.
`make views` then writes the hand-off views into `build/views` (GDS, LEF,
Liberty of both modes at three corners, netlists, SPEF, and a
self-contained SDC per mode and corner). `make view-check` compares the
timing models with the routed block, and `make handoff-sdc-check` compares
the slack at every port under the hand-off SDC with that under the sign-off
SDC (`doc/integration.rst`).

`make release-1.1` exports commit 16cdbc0 into `build/release-1.1`, runs its
own `make signoff` there at seven threads and compares the rebuilt 1.0 start
and the 1.1 result with `runs/release_1.1.sha1`. It takes about three hours
and is not part of `make signoff` or CI.

Other targets: `make synth`, `make floorplan`, `make place`, `make finish`
(into `build/flow`, or `FLOW_DIR`), `make eco`, `make clock-check`,
`make picture`, `make worst-paths VARIANT=eco` (worst paths of a routed
result, `runs/worst_paths.rst`), `make period-gap` (endpoints by class at the
current period, `runs/period_gap.rst`), `make electrical-margin`,
`make spare-report`, `make antenna-strict VARIANT=...` (strict antenna deck, about 20 minutes), `make drc-extra VARIANT=...` (the kit's extra DRC
rules, four to five hours), `make compare-rc COMPARE_SPEF=...`,
`make decap-capacitance`, `make cases` (regenerates `tests/cases/` from the
model), `make model-check`, `make xcheck` (on a routed netlist instead of the
RTL with `XCHECK_NETLIST=path/6_final.v`), `make mutant-proofs`,
`make bench`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq_engine` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | generated test cases and their generator, the decap deck; `tests/bench/` extra benches of the candidate stream, of abort timing and of the results crossing; `tests/xcheck/`, `tests/scan/` own benches; `tests/mutants/` proofs of surviving mutants |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the ORFS configuration, its Tcl hooks, the release 1.1 pin list, the ECO stage and the view writers |
| `scripts/` | own checks, generators and the feed-point writer |
| `signoff/` | sign-off configuration, the locked limits and the generated IR feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |
