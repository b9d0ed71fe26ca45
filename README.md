# acq_engine

`acq_engine` is the GPS L1 C/A acquisition engine of a spaceborne receiver. It
searches one PRN at one 1 kHz Doppler bin over one to 16 periods of 4 ms,
using a radix-2 FFT correlator with block floating point, a 4-point FFT across
frames for 250 Hz bins, a noncoherent grid and a sorted list of the strongest
cells, which leave on a candidate stream to the tracking channels. It is one
flat block on IHP SG13G2 at 106 MHz with seven SRAM macros, configured over
AHB-Lite.

![routed layout](runs/routed.png)

The design is **not signed off**. The committed flow takes it to a routed
GDS (`runs/first_route.rst`), where sign-off's timing, clock, placement,
routing, antenna, grid, macro, structure and crossing checks pass in both
modes at all three corners, and its electrical check fails on 42 pins. The
whole sign-off run, with gate-level simulation, equivalence, power, IR drop,
DRC and LVS, has not been made. CI runs the flow through placement.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 125,000 cycles a pass | 115,561 | bench `+test=workload`, `runs/rtl_bench.rst`, 14b815b |
| bit-exact results | against the reference model | 9 of 9 bench runs pass | `signoff --only bench`, 051fc66 |
| setup at slow, 1.08 V, 125 C | 9.433 ns, 0.28 ns uncertainty, 5% OCV | +0.498 ns routed, extracted, both modes | `signoff --only timing`, `runs/first_route.rst`, 3da2565 flow |
| hold at fast, 1.32 V, -40 C | 50 ps uncertainty | +0.044 ns routed, extracted, both modes | `runs/first_route.rst` |
| slew, capacitance, fanout | Liberty and SDC limits | 42 pins over (`signoff/pending`) | `runs/first_route.rst` |
| SRAM clock advance (plan) | 0.9 ns slow, 0.4 ns fast | 1.003 ns and 0.432 ns | `runs/first_route.rst` |
| clock skew and port skew | within sign-off's bars | 0.272 ns, 0.180 ns, clock slew 57 ps at typical | `runs/first_route.rst` |
| cells | about 31,000 planned, 62,000 ceiling | 35,386 synthesized, 32,533 without the 2,853 synthesis buffers, `LIST_LEN` = 8 | `runs/placement_scan.rst`, 1ea867b |
| outline | 3:1, 53% at first synthesis | 3659.04 x 1220.94 um (2.997), 54.7% placed | `runs/placement_scan.rst`, 1ea867b |
| scan | full scan, 7 + 1 chains | 3,693 flip-flops, chains of 502-503 and 177 | `runs/placement_scan.rst`, 1ea867b |
| coverage | 90% lines and branches | 97.1% lines, 95.6% branches | `signoff --only coverage`, 14b815b |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `runs/rtl_bench.rst`, 14b815b |
| static IR drop | 3% a rail | 0.10% on VDD, fed over all TopMetal1 pin shapes (no realistic feed points yet) | whole run, `runs/first_route.rst` |
| equivalence | final netlist equal to synthesis | pass; RTL against netlist fails on one constant register, listed as retimed since | whole run, `runs/first_route.rst` |
| routing and antennas | no violation | 0 and 0 | `runs/first_route.rst` |
| DRC and LVS | no violation | not finished | |
| sign-off at slow and fast | SIGNOFF PASS | not run whole | |

`LIST_LEN` is 8, the low end of the range the specification allows. At 16 the
first synthesis gave 39,512 cells (candidate list 9,944), and the Doppler unit
(6,802) and the sample front end (5,813) are well above their planned counts
at any length. At 8 the engine comes nearest the planned 31,000.

## Open items

- The misses in `signoff/pending`: electrical on the first route, gate-level
  simulation of the final netlist's bist run, and the RTL-to-netlist check.
  Then a whole sign-off run to its end, with DRC, LVS and IR drop from
  realistic feed points.
- The architecture places the AHB-Lite slave in the west column and the
  sample front end in the south-east stretch. Regions for both stopped the
  global placer (GPL-0304), so the placer's own positions stand for now
  (`runs/placement_scan.rst`).
- Seven mutants survive; six are read as equivalent or unobservable without a
  tool's proof (`runs/rtl_bench.rst`).
- The north and south copies of the BIST bus row registers are merged by
  synthesis.

## Using it

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, the four-state check in Icarus, `signoff run
--only lock,design,bench,coverage,mutants`, the flow through placement with
the constraint, floorplan and scan chain checks, and `signoff run --early`
on the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (into `build/flow`,
or `FLOW_DIR`), `make cases` (regenerates `tests/cases/` from the model),
`make model-check`, `make xcheck`, `make bench`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `acq_engine` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | generated test cases and their generator; `tests/xcheck/`, `tests/scan/` own benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and its Tcl hooks |
| `scripts/` | own checks and table generators |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
