First placement of the full RTL
===============================

We took the flow through synthesis, floorplan, global and detailed
placement once every unit had its logic, with the 22 files that
``design.json`` lists. The RTL was still changing, so the figures below belong
to that state of ``rtl/`` and will move with it. Timing uses ideal clocks,
OCV of 5% and the SDC's uncertainty. The SRAMs are timed with the kit's slow
views, and the fast corner with the -55 C views, the only fast ones that the
kit has.

The commands each write into ``build/flow``, or the folder that ``FLOW_DIR``
names:

- ``make synth``
- ``make floorplan``
- ``make place``, which places the design and then runs the report script
  (timing, a global route and pictures)
- ``make check``, which runs the flow through global placement and then the
  CI check

Synthesis
---------

Hierarchical synthesis through read_slang with the ABC area script gave
39,512 cells and 2,368,262 um2, of which the seven macros take
1,848,065 um2. The floorplan removes the 3,614 synthesis buffers, which
leaves 485,145 um2 of logic. About 39,500 cells is within the limits file's
ceiling of 62,000, against a plan of 31,000. The candidate list, the
Doppler unit and the front end are each well above their planned counts.

========================== ======== ==========
unit                       cells    plan
========================== ======== ==========
FFT engine (with ROM)      12,167   12,000
candidate list             9,944    7,000
Doppler bins               6,802    3,000
sample front end           5,813    2,000
BIST bus                   1,400    1,700
grid accumulator           1,174    1,500
AHB registers (fab_regs)   656      1,800
Gold code generator        499      300
sequencer, CDC, reset      377      1,200
memory wrappers (7)        512
top level and clock gates  168
========================== ======== ==========

The counts include the synthesis buffers of each module. The FFT engine
holds its butterfly (2,077), two dot products (2,760 each) and the twiddle
ROM (1,111). The front end holds eight sine tables of about 98 cells each.
The 256 x 29 twiddle table is a constant case statement, so
``SYNTH_MEMORY_MAX_BITS`` was raised to 8192 for it.

Outline
-------

``flow/outline.tcl`` sizes the die from the synthesized netlist. It counts
every flip-flop at the area of its scan equivalent, because scan insertion
comes later. The 3,935 ``sg13g2_dfrbpq_1`` become ``sg13g2_sdfrbpq_1``,
which adds 57,117 um2::

    OUTLINE macro area 1848065 um2, synthesized logic 485145 um2 without synthesis buffers
    OUTLINE 3935 flip-flops add 57117 um2 as scan flip-flops, logic taken 542262 um2
    OUTLINE core area (1848065 + 542262) / 0.53 = 4510052 um2
    OUTLINE core 3682.56 x 1224.72 um, die 3692.16 x 1232.28 um, ratio 2.996

The core height H is solved from (3 H - 2 mx) (H - 2 my) = A, where mx is
ten sites (4.8 um) and my is one row (3.78 um). Both sides are then rounded
up to whole rows and sites. This gives a die of 3.692 mm x 1.232 mm. The
architecture estimated 3.73 mm x 1.24 mm from 0.62 mm2 of planned logic. The
middle band is 503 um high before halos, and 284 um of the north edge lie
east of the grid pair for the ``cand_`` pins. At RTL freeze the figure
``logic taken`` goes into ``LOGIC_AREA_UM2``, which fixes the outline.

============== ======= ======== ===========
macro          orient  x (um)   y (um)
============== ======= ======== ===========
u_corr_ram0    R0      204.96   892.04
u_corr_ram1    R0      1009.44  892.04
u_grid_ram0    R0      1813.92  892.04
u_grid_ram1    R0      2618.40  892.04
u_code_ram     MX      204.96   3.78
u_frame_ram0   MX      1009.44  3.78
u_frame_ram1   MX      1715.04  3.78
============== ======= ======== ===========

Placement
---------

The floorplan added 3,462 tie cells. Every flip-flop of the kit has a reset
pin, so each register without a reset gets its own ``sg13g2_tiehi``.
Placement added 383 port buffers and about 5,500 repair buffers, most of
them for the fanout limit of 8. The placed design has 43,813 cells with
554,945 um2 of cell area, which is 53.3% of the core together with the
macros. Scan insertion, the clock tree and hold repair are still to come.

==================================== ================================
figure                               placed
==================================== ================================
setup WNS, slow corner               +1.044 ns
setup TNS, slow corner               0.000 ns
hold WNS, fast corner (ideal clock)  -0.315 ns (546 macro input pins)
global route overflow                0
global route usage, Metal2 to Metal5 27.8, 35.5, 7.9 and 20.3 %
==================================== ================================

The worst setup paths run from ``cand_ready`` (4.7 ns outside) through the
candidate list into ``u_list/cand_data``, with 1.04 ns to spare. The SRAM
reads into their capture flops follow. The read of the two-port macro is
7.81 ns with the derate and leaves 1.13 ns
(``reports/.../3_placed_sram_read_slow.rpt``)::

    7.813    7.813 ^ u_frame_ram1/u_macro/B_DOUT[17] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    7.814   data arrival time
    -0.280   9.153   clock uncertainty
    -0.211   8.942   library setup time
    1.127   slack (MET)

All 546 hold misses at the fast corner are macro inputs under an ideal
clock. The clock plan's early macro clock is meant to cover them. Six BIST
inputs of ``u_grid_ram1`` exceed the macro's 0.38 ns slew limit by 10 ps or
less.

Congestion
----------

On the partial RTL of an earlier run, routability-driven global placement
flagged 26% of the tiles over 20 rounds, kept inflating cells and took 577 s.
The RUDY map shows why. The macros' Metal1 to Metal4 obstructions count as
full, so every net that crosses a macro reads as overflow. A global route of
that placement found no overflow at all. We therefore set
``GPL_ROUTABILITY_DRIVEN = 0`` and judge congestion by the global route in the
report step. Global placement of the full RTL then took 218 s. The hot spots
left in the map are the pin rows along the macros' inner edges, and they
route without overflow.

Constraints and the flow check
------------------------------

``signoff run --early`` on the placed database of the same RTL passed lock,
sdc, constrained and exceptions in both modes. It noted that ``rst_core_n``
is timed only by its ``set_max_delay``, as intended. ``make check`` passed::

    CHECK PASSED: 7 macros legal, supplies connected, constraints of 2 modes matched and complete

Its first version found that global placement leaves its new buffers off the
supply nets (6,040 pins on the partial RTL). ``flow/supplies.tcl`` now runs
``global_connect`` after global and detailed placement. A one-off count on
the placed database found a Metal4 to Metal5 via on every supply pin shape of
all seven macros (68 VDD!, 64 VDDARRAY! and 68 VSS! on each 1P macro, and
40, 32 and 40 on each 2P macro).

The check was run once on a copy of the func SDC that has ``smp_valid``
misspelled and the AHB output delays removed. It failed as it should, with
73 failures (``build/flow/check_bad_sdc.log``)::

    CHECK FAIL acq_engine_func.sdc: constraint matches nothing: get_ports smp_vaild
    CHECK FAIL acq_engine_func.sdc: Warning: There are 2 input ports missing set_input_delay.: smp_valid
    CHECK FAIL acq_engine_func.sdc: Warning: There are 35 output ports missing set_output_delay.: ahb_hreadyout
    CHECK FAIL acq_engine_func.sdc: Warning: There are 36 unconstrained endpoints.: u_frontend/input_valid$_DFF_PN0_/D
    CHECK FAILED with 73 failures

The second input without a delay is ``rst_core_n``, which the check accepts
because a ``set_max_delay`` bounds it. A database in which ``u_code_ram`` was
moved onto the frame pair, off the manufacturing grid, and one cell's VDD was
disconnected also failed::

    CHECK FAIL macro u_code_ram/u_macro at 1000003 3780 is off the manufacturing grid of 5
    CHECK FAIL macros u_code_ram/u_macro and u_frame_ram0/u_macro overlap
    CHECK FAIL supply pin _150_/VDD is not on a POWER net

In an earlier run, ``scan_en`` was held by case analysis in the flow too, so
repair left its net alone. Its slew reached 5.2 ns at the wrapper gates and at
the clock gates' SCE pins, against a limit of 2.5 ns. The flow now sets
``SCAN_ENABLE_FREE``, and the SDC then leaves ``scan_en`` free. Sign-off and
the check still read both SDCs with it held.

The macro placer checks that the cells fit around fixed macros, and it
counted a placement blockage over a macro as lost area a second time. On a
smaller outline this stopped the floorplan with MPL-0065. The halos and
channel blockages now come after it, in ``flow/keepouts.tcl``.

Not done
--------

- Scan insertion, the clock tree, hold repair and routing have not run. The
  macro clock advance of about 0.9 ns is for the clock tree stage.
- The SDCs put scan chains 0 to 6 on clk_core and chain 7 on clk_fab. Scan
  insertion must follow the same assignment.
- The placer put the sample front end next to the frame memories, not in the
  free south-east stretch, and the ``smp_`` pins sit at the west end of their
  region. Static IR drop was not analysed.
