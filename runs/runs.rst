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
=================================== ================== ========= ======== =========== ======== ====== =========================

Records: ``grid_flag_eco.rst`` (release 1.1, the grid flag ECO on the 1.0
layout, with ``grid_flag_replaced.txt``, the filler and decap cells that its
cells replaced, and ``release_1.0.sha1``), ``closure.rst`` (ECO hold against sign-off, clock branches, SRAM
input slew, decap cells, the clean run; picture ``routed.png``, the clean
run's ECO result, reduced with ImageMagick), ``first_placement.rst``,
``placement_scan.rst``, ``rtl_bench.rst``, ``first_route.rst``,
``second_route.rst``, ``signoff.csv`` (the recorded figures of the clean runs
at ``1c90215`` for 1.0 and ``f84c0a9`` for 1.1), ``worst_paths.rst`` (the worst setup and hold paths of each
release and the worst register path of each unit), ``cts_trial.rst`` (its
routed picture is ``routed_trial.png``, reduced with ImageMagick from the
flow's image).
