Runs
====

Slack is at the slow corner with the 5% derates and the SDC's uncertainty,
hold at the fast corner. Until the clock tree is built, clocks are ideal, so
hold misses on the SRAM inputs are expected there and are left to the tree's
early macro branches. Area is standard-cell area without the macros
(1,848,065 um2), and utilization counts cells and macros over the core.

=================================== ================== ========= ======== =========== ======== ====== =========================
run                                 stage reached      WNS (ns)  TNS (ns) hold (ns)   overflow DRC    area
=================================== ================== ========= ======== =========== ======== ====== =========================
``first_placement``                 detailed placement +1.044    0        -0.315      0        --     554,945 um2, 53.3%
``placement_scan``, scan_en at      detailed placement -1.324    -84.69   -0.268      0        --     573,730 um2, 54.7%
func period
``placement_scan``, fences          global placement   --        --       --          --       --     stopped (GPL-0304)
``placement_scan``, scan_en bound   detailed placement +0.48     0        --          0        --     573,730 um2, 54.7%
(report of the same database)
CI placement, clean clone           detailed placement +0.47     0        --          --       --     54.7%
``cts_trial``, no scan              detailed route     +0.569    0        +0.051      0        0      --
(at global route)
``first_route``, sign-off timing    GDS                +0.498    0        +0.044      0        0      620,890 um2
with extracted parasitics
``second_route`` trial, sign-off    GDS                +0.885    0        +0.017      0        0      --
timing, before the ECO
``second_route`` release, whole     GDS after the ECO  +0.654    0        +0.005      0        0      625,273 um2, 54.7%
sign-off (SIGNOFF PASS)
``second_route``, ECO with hold     GDS after the ECO  +0.654    0        +0.024      0        0      625,306 um2, 54.7%
repair, whole sign-off (PASS)
``closure`` trial, whole sign-off   GDS after the ECO  +0.857    0        +0.042      0        0      629,871 um2, 56.0%
(PASS)
``closure`` clean run at            GDS after the ECO  +0.663    0        +0.040      0        0      630,841 um2, 56.0%
``1c90215``, whole sign-off (PASS)
``grid_flag_eco`` trial, whole      GDS after the      +0.663    0        +0.041      0        0      636,279 um2, 56.1%
sign-off (record only failed)       grid flag ECO
``grid_flag_eco`` clean run at      GDS after the      +0.663    0        +0.041      0        0      636,279 um2, 56.1%
``0c47065``, whole sign-off (PASS)  grid flag ECO
``grid_flag_eco`` clean run at      GDS after the      +0.663    0        +0.041      0        0      636,308 um2, 56.1%
``f84c0a9``, three read data        grid flag ECO
splits, whole sign-off (PASS)
``period_gap``, release 1.1 at       GDS (timed only)   -0.437    -10.242  +0.041      --       --     --
8.333 ns
``floorplan_2_0`` trial A, buffer    global route       +0.253    0        +0.052      0        --     55.3% placed
placed with the list
``floorplan_2_0`` trial C, buffer    global route       +0.343    0        -0.017      0        --     55.3% placed
moved to its pins
``floorplan_2_0`` trial A, routed    GDS after the ECO  +0.348    0        +0.048      0        0      --
(own checks failed: spares)
``floorplan_2_0`` clean run at       GDS after the ECO  +0.306    0        +0.040      0        0      649,729 um2, 56.4%
``8b950ab``, whole sign-off (PASS)
``result_crossing`` clean run at     GDS after the ECO  +0.204    0        +0.041      0        0      652,860 um2, 56.5%
``3a3ad0a``, whole sign-off
(electrical failed)
``result_crossing`` clean run at     GDS after the ECO  +0.204    0        +0.041      0        0      652,865 um2, 56.5%
``11c4345``, whole sign-off (PASS)
``antenna_strict`` rebuild of       GDS after the ECO  +0.204    0        +0.041      0        0      -- (strict antenna deck:
``662b85f``, ECO log                                                                                  26 markers)
``antenna_strict`` fresh-checkout   GDS after the ECO  +0.193    0        +0.041      0        0      665,533 um2, 56.8%
run at ``95203b4``, whole sign-off                                                                    (strict antenna deck:
(PASS)                                                                                                0 markers)
=================================== ================== ========= ======== =========== ======== ====== =========================

From ``period_gap`` on, the period is 8.333 ns (releases 2.0 to 2.2); the
rows above it are at 9.433 ns.

Records: ``antenna_strict.rst`` (release 2.2, the antenna faults inside the
SRAM nets and the layout with the SRAM diodes, with ``release_2.2.sha1``, the
result's checksums), ``result_crossing.rst`` (release 2.1, the results crossing and
its two layout runs, with ``release_2.1.sha1``, the result's checksums),
``period_gap.rst`` (release 1.1 timed at 8.333 ns, by endpoint
class), ``floorplan_2_0.rst`` (the release 2.0 floorplan trials),
``extra_drc_2_0.rst`` (the kit's extra DRC rules on a rebuild of the
release 2.0 result, with ``release_2.0.sha1``, that result's checksums from
``sha1sum`` and ``scripts/gds_sum.py``),
``release_1.1.sha1`` (the checksums that ``make release-1.1`` compares),
``handoff_sdc_check.csv`` (generated by ``make handoff-sdc-check``,
``scripts/check_handoff_sdc.tcl``, on the release 2.2 database of the
fresh-checkout run at ``95203b4``: each port's
slack under the sign-off and the hand-off SDC, by mode, corner and check),
``grid_flag_eco.rst`` (release 1.1, the grid flag ECO on the 1.0
layout, with ``grid_flag_replaced.txt``, the filler and decap cells that its
cells replaced, and ``release_1.0.sha1``), ``closure.rst`` (ECO hold against sign-off, clock branches, SRAM
input slew, decap cells, the clean run), ``routed.png`` (the ECO result of
the release 2.2 run, from ``make picture VARIANT=eco``, reduced with
ImageMagick to 900 x 320 pixels and 64 colors), ``first_placement.rst``,
``placement_scan.rst``, ``rtl_bench.rst``, ``first_route.rst``,
``second_route.rst``, ``signoff.csv`` (the recorded figures of the release
2.2 run at ``95203b4``; those of 1.0 to 2.1 stand in their release
commits), ``worst_paths.rst`` (the worst setup and hold paths of each
release and the worst register path of each unit), ``cts_trial.rst`` (its
routed picture is ``routed_trial.png``, reduced with ImageMagick from the
flow's image).
