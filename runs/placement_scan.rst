Placement with scan at LIST_LEN 8
=================================

This run took the RTL at ``LIST_LEN`` = 8 through synthesis (35,386 cells
and seven macros, of which 2,853 are synthesis buffers that the floorplan
removes), scan
replacement, floorplan, placement with the chains stitched by location, and
the placed report (``make place``). The outline is sized from synthesis and
came out at 3659.04 x 1220.94 um (ratio 2.997). The placed design has 41,215
cells with 573,730 um2 of cell area, 54.7% of the core with the macros. The
3,693 flip-flops are all scan flip-flops, on seven ``clk_core`` chains of 502
or 503 and one ``clk_fab`` chain of 177 (``scripts/check_chains.tcl``)::

    SCAN CHECK PASS 3693 scan flip-flops on 8 chains, lengths 503 503 502 502 502 502 502 177

Cause of the first slack figure
-------------------------------

The placed report read -1.324 ns of setup slack with 84.7 ns of TNS. Every
failing path starts at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_grid_ram0/u_macro ... A_BIST_MEN
    -1.047   slack (VIOLATED)

The flow leaves ``scan_en`` free so that repair buffers its net of about
4,000 loads, and the func SDC then timed it at the 9.433 ns period with the
40% port budget. In function ``scan_en`` is held at 0 and sign-off reads it by
case analysis, and in shift it is timed at 40 ns by the shift SDC. A first
fix with a multicycle path covered the ``clk_core`` endpoints but not the
``clk_fab`` ones, which the crossing bound of 9.433 ns kept, and the worst
path moved to ``u_fab_regs``. The flow-only branch of the func SDC now bounds
every path from ``scan_en`` by four ``clk_core`` periods with
``set_max_delay``, which overrides the crossing bound for that port alone.

The same placed database, reported with that SDC::

    worst slack max 0.48
    tns max 0.00
    u_frame_ram1/a_rdata[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.80    8.32    0.48 (MET)

The placement that CI made on a clean clone of the same commit, placed with
this SDC from the start, reads the same way (+0.47 ns, TNS 0, the same
endpoint). The worst path is now the 2P read into its capture flip-flop, 7.83 ns from
the clock pin to ``A_DOUT`` with two wire buffers after it. The clock tree's
early macro branches give this path about 0.9 ns more.

=============================== =========== ============
figure                          scan_en at  scan_en
                                9.433 ns    bounded
=============================== =========== ============
setup WNS, slow                 -1.324 ns   +0.48 ns
setup TNS, slow                 -84.69 ns   0
global route overflow           0           0
=============================== =========== ============

The global route of the placed design has no overflow, with Metal2 at 29%,
Metal3 at 37%, Metal4 at 8% and Metal5 at 23% of their derated resources.

Fences that did not run
-----------------------

The architecture puts the AHB-Lite slave in the west column and the sample
front end in the free stretch east of the south macro row. The placer puts
``u_fab_regs`` near the sequencer, about 2 mm from its pins, and the front end
beside the frame memories, and leaves the south-east stretch empty. A region
for each (inclusive first, then exclusive) stopped the global placer at its
first iteration::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The regions were taken out again. The AHB paths keep more than 5 ns of
slack where they are, so the cost is wire and clock-tree length on
``clk_fab``, not timing. The cause of the divergence was not found.

Checks
------

``scripts/check_floorplan.tcl`` passes on this database (die ratio 2.997,
54.7%, no cell in a macro keep-out, 410 signal ports on their sides, supply
shapes on Metal1, Metal5 and TopMetal1 only). On a copy with ``u_code_ram``
turned to R0 and a flow configuration with ``MAX_ROUTING_LAYER`` changed, it
fails::

    FLOORPLAN FAIL u_code_ram is R0, not MX
    FLOORPLAN FAIL u_code_ram is not flush with the south edge of the core
    FLOORPLAN FAIL cell _150_ lies in the keep-out of u_code_ram/u_macro
    FLOORPLAN FAIL flow setting MAX_ROUTING_LAYER is not Metal5
    FLOORPLAN FAILED with 8 failures

The picture ``placed.png`` is the placed report's image reduced to 900 pixels
with ImageMagick.

Not done
--------

Hold with a real clock, the clock tree, routing and every sign-off check
after placement.
