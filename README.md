# acq_engine

`acq_engine` is the GPS L1 C/A acquisition engine of a spaceborne receiver. It
searches one PRN at one 1 kHz Doppler bin over one to 16 periods of 4 ms,
using a radix-2 FFT correlator with block floating point, a 4-point FFT across
frames for 250 Hz bins, a noncoherent grid and a sorted list of the strongest
cells, which leave on a candidate stream to the tracking channels. It is one
flat block on IHP SG13G2 at 106 MHz with seven SRAM macros, configured over
AHB-Lite.

![routed layout, Metal5 and the grid left out](runs/routed.png)

The release run (`make signoff` from a clean clone, `runs/second_route.rst`)
gave **SIGNOFF PASS**: 29 checks passed at the slow, typical and fast
corners in both modes, with DRC, LVS, gate-level simulation, equivalence,
power and IR drop. Hold at the fast corner had only 5 ps to spare there, so
the ECO stage now also repairs hold from a fast-corner extraction. That ECO
and a second whole run on the release run's routed design gave SIGNOFF PASS
again with +24 ps of hold; its recorded figures are in `runs/signoff.csv`.
The kit's extra DRC rules and the density rules were not run (the release
leaves them out above 10,000 cells).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 125,000 cycles a pass | 115,561 | bench `+test=workload`, release run |
| bit-exact results | against the reference model | 13 of 13 bench items, 18 of 18 gate-level | release run |
| setup at slow, 1.08 V, 125 C | 9.433 ns, 0.28 ns uncertainty, 5% OCV | +0.654 ns func, +17.353 ns shift | release run |
| setup at typical and fast | | +2.140 and +2.968 ns func | release run |
| hold, all corners | 50 ps uncertainty | +0.024 ns at fast, +0.087 typical, +0.182 slow (both modes) | ECO with hold repair, `runs/signoff.csv` |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over | release run, after the ECO stage |
| SRAM clock advance (plan) | 0.7 to 1.2 ns slow, 0.25 to 0.6 ns fast | 0.941 ns and 0.418 ns | `scripts/check_clock.tcl`, release run |
| register arrival spread (plan) | at most 0.5 ns | 0.383 ns slow, 0.224 ns fast | `scripts/check_clock.tcl`, release run |
| clock skew and port skew | within sign-off's bars | 0.394 ns, 0.153 ns, clock slew 99.5 ps at typical | release run |
| cells | about 31,000 planned, 62,000 ceiling | 35,440 synthesized, 32,558 logic cells, 43,375 placed | release run |
| outline | 3:1, 53% at first synthesis | 3659.52 x 1220.94 um (2.997), 54.7% placed | release run |
| scan | full scan, 7 + 1 chains | 3,693 flip-flops, chains of 502-503 and 177, flush passes | release run |
| coverage | 90% lines and branches | 97.1% lines, 95.6% branches | release run |
| mutants | at least 85%, 70% control | 26 of 30, 18 of 20 control | release run |
| power | | 50.21 mW on the workload at typical | release run |
| static IR drop | 3% a rail | 0.098% VDD, 0.096% VSS, fed from the chip grid's crossings | release run |
| equivalence | netlist against synthesis and RTL | 3,693 and 3,842 registers proved | release run |
| routing and antennas | no violation | 0 and 0 | release run |
| DRC and LVS | no violation | 0 markers (main rules), 0 opens, 0 shorts | release run |
| sign-off at slow and fast | SIGNOFF PASS | SIGNOFF PASS | release run, and the ECO with hold repair (`runs/signoff.csv`) |

`LIST_LEN` is 8, the low end of the range the specification allows. At 16 the
first synthesis gave 39,512 cells (candidate list 9,944), and the Doppler unit
(6,802) and the sample front end (5,813) are well above their planned counts
at any length. At 8 the engine comes nearest the planned 31,000.

## RTL freeze

The RTL is frozen at commit 3a65e71, the last change to `rtl/` (the twiddle
ROM's constant bit). From there an RTL change needs a reason from a report,
a review finding or a failing test, written in its commit. The outline is
fixed with it: 3659.52 x 1220.94 um, 4,468,054 um2 (`LOGIC_AREA_UM2` in
`flow/config.mk`, held by `scripts/check_floorplan.tcl`).

## Open items

- Hold at the fast corner passes by 24 ps after the ECO's repair to 40 ps.
  On some internal paths the ECO's timing is still about 20 ps more hopeful
  than sign-off's. The full `make signoff` from a clean clone has been run
  with the ECO before its hold repair; with it, only the ECO and the
  sign-off were run, on that clone's routed design.
- The kit's extra DRC rules and the density rules have not been run on a
  routed design; on the first route the extra decks ran over 90 minutes each
  and were stopped.
- The architecture places the AHB-Lite slave in the west column and the
  sample front end in the south-east stretch. Regions for both stopped the
  global placer (GPL-0304), so the placer's own positions stand
  (`runs/placement_scan.rst`).
- Six mutants survive in the release run (four of the general draw, two of
  the control draw), the same six that `runs/rtl_bench.rst` reads as
  equivalent or unobservable. No tool has proved those readings.
- Synthesis merges the north and south copies of the BIST bus row registers;
  the write data reach the far macros through repair buffers instead.

## Using it

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, KLayout, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, the four-state check in Icarus, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with
the constraint, floorplan and scan chain checks, and `signoff run --early`
on the placed database.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`build/flow`), the four-state check, the floorplan and chain checks, the scan
shift simulation, the ECO stage on the routed database (`make eco`, flow
variant `eco`), the clock check (`scripts/check_clock.tcl`), the comparison
of the IR feed points with the grid, and the whole `signoff run` on the ECO's
result, which writes `runs/signoff.csv`. It takes about three hours on six
threads.

Other targets: `make synth`, `make floorplan`, `make place`, `make finish`
(into `build/flow`, or `FLOW_DIR`), `make eco`, `make clock-check`,
`make picture`, `make compare-rc COMPARE_SPEF=...`, `make cases` (regenerates
`tests/cases/` from the model), `make model-check`, `make xcheck`,
`make bench`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq_engine` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | generated test cases and their generator; `tests/xcheck/`, `tests/scan/` own benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the ORFS configuration, its Tcl hooks and the ECO stage |
| `scripts/` | own checks, generators and the feed-point writer |
| `signoff/` | sign-off configuration, the locked limits and the generated IR feed points |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |
