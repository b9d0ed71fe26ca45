Clock tree trial
================

The trial took the placed ``acq_engine`` through clock tree synthesis, timing
repair and global routing, and then through one detailed route. It used the
flow configuration and constraints in the repository with a scratch
configuration that adds the variables below, on four threads. The placed
design has 3,758 flip-flops on ``clk_core`` (six clock gates among their
branches), 177 on ``clk_fab`` and 18 SRAM clock pins.

================================= ==============================================
variable                          value
================================= ==============================================
``CTS_ARGS``                      ``-sink_clustering_enable -sink_clustering_size 8
                                  -sink_clustering_max_diameter 50
                                  -distance_between_buffers 100 -repair_clock_nets``
``PRE_CTS_TCL``                   ``flow/cts.tcl``
``MACRO_CLOCK_ADVANCE_SLOW_NS``   0.9
``MACRO_CLOCK_ADVANCE_FAST_NS``   0.4
``SKIP_CTS_REPAIR_TIMING``        1
``POST_CTS_TCL``                  ``flow/post_cts.tcl``
``TREE_SDC_FILE``                 ``$(SDC_FILE)``
``SETUP_SLACK_MARGIN``            0.2
``HOLD_SLACK_MARGIN``             0.05
``PRE_GLOBAL_ROUTE_TCL``          ``flow/global_route.tcl``
``POST_GLOBAL_ROUTE_TCL``         ``flow/global_route.tcl``
================================= ==============================================

SRAM clock branches
-------------------

Left to itself, the tree builder puts the 18 SRAM clock pins on its macro tree
with the six clock gates and balances them against the flip-flops. A run with
the same tree settings and the same repair after it, but with the SRAMs left
on the tree builder's macro tree, clocked the SRAMs 0.09 ns after the mean
flip-flop at the slow corner and level with it at the fast corner, and repair
then put 398 hold buffers on SRAM inputs (1,208 in all). The tree builder
ignores ``set_clock_latency`` on pins, so the SRAM clock pins are taken off
``clk_core`` before the tree is built (``flow/cts.tcl``), and the tree is
built for the flip-flops and clock gates alone.

After the tree, ``flow/post_cts.tcl`` hangs each SRAM on a short branch of
its own. The branch starts at a buffer input of the ungated part of the tree
(between the port and the clock gates) within 500 um of the SRAM's clock
pins, the latest one that still arrives 0.25 ns before the SRAM's target at
the slow corner. A ``sg13g2_buf_8`` beside that tap drives the SRAM's two or
four clock pins. Delay cells are then placed in front of the buffer, one at a
time, until the SRAM is within 0.12 ns of 0.9 ns ahead of the mean flip-flop
at the slow corner or within 0.06 ns of 0.4 ns ahead at the fast corner. In this
run the seven branches took seven ``sg13g2_buf_8`` and four delay cells. An
earlier version put the buffer beside the SRAM and left a stub of up to 600 um
on the tap. Two SRAMs were then 0.2 ns late at the slow corner and only 0.10 and
0.15 ns ahead at the fast corner, because the wire delay does not shrink with the
cells.

Arrivals are the mean of early and late, at the clock pins, after the tree
and before repair (``4_cts_macro_clock.rpt``):

================ ============ ============ ============ ============
SRAM             slow (ns)    advance (ns) fast (ns)    advance (ns)
================ ============ ============ ============ ============
``u_code_ram``   1.631        0.973        0.965        0.421
``u_corr_ram0``  1.625        0.978        0.960        0.426
``u_corr_ram1``  1.645        0.959        0.924        0.462
``u_frame_ram0`` 1.595        1.009        0.928        0.458
``u_frame_ram1`` 1.598        1.006        0.894        0.492
``u_grid_ram0``  1.692        0.911        0.930        0.456
``u_grid_ram1``  1.672        0.932        1.000        0.386
================ ============ ============ ============ ============

::

  CTS slow: registers 2.604 ns (2.395 to 2.765), SRAMs 1.628 ns (1.594 to 1.692), SRAM advance 0.976 ns
  CTS fast: registers 1.386 ns (1.287 to 1.554), SRAMs 0.936 ns (0.894 to 1.000), SRAM advance 0.450 ns

Gated and free branches
-----------------------

The six gated branches and the ungated one arrive within 0.15 ns of each
other on average at the slow corner. The flip-flops spread over 0.37 ns at
slow and 0.27 ns at fast, most of it inside branches. ``report_clock_skew``
reads 2.0 ns for setup and 1.5 ns for hold, from paths that end on a clock
gate or start at an SRAM, and is no measure of the flip-flop skew here.

=================== ========= ======================= =======================
branch              registers slow (ns)               fast (ns)
=================== ========= ======================= =======================
``u_cg_doppler``    377       2.635 (2.469 to 2.689)  1.365 (1.273 to 1.426)
``u_cg_fft``        1,020     2.600 (2.471 to 2.645)  1.374 (1.311 to 1.418)
``u_cg_frontend``   363       2.612 (2.476 to 2.652)  1.347 (1.273 to 1.388)
``u_cg_gold``       56        2.646 (2.637 to 2.668)  1.362 (1.349 to 1.376)
``u_cg_grid``       204       2.674 (2.615 to 2.763)  1.409 (1.343 to 1.492)
``u_cg_list``       850       2.525 (2.392 to 2.652)  1.351 (1.287 to 1.462)
ungated             994       2.639 (2.482 to 2.765)  1.444 (1.350 to 1.554)
=================== ========= ======================= =======================

Repair and global route
-----------------------

The SDC is read again once the tree is built, so that the port budgets count
from the mean register arrival, and ``repair_timing`` then works at both
corners with the margins above. Global routing used the per-layer adjustments
of ``flow/route_layers.tcl`` (signals on Metal2 to Metal5) and the stock
incremental repair, which added 2 buffers and 14 hold buffers. The slowest
SRAM read (``u_frame_ram1`` to its ``a_rdata`` capture flip-flop) keeps
1.867 ns at the slow corner after the tree.

======================================== ================= =================
figure                                   stock tree        SRAM branches
======================================== ================= =================
SRAM advance, slow                       -0.086 ns         0.976 ns
SRAM advance, fast                       0.004 ns          0.450 ns
SRAM arrival range, slow                 2.707 to 3.085 ns 1.594 to 1.692 ns
hold buffers after the tree              1,208             336
hold buffers on SRAM inputs              398               23
setup WNS after the tree, slow           0.465 ns          0.451 ns
setup WNS after the tree, fast           2.665 ns          2.720 ns
hold WNS after the tree, slow / fast     0.052 / 0.050 ns  0.146 / 0.051 ns
setup WNS at global route, slow / fast                     0.569 / 2.905 ns
hold WNS at global route, slow / fast                      0.162 / 0.051 ns
TNS, setup and hold, both corners        0                 0
global route overflow                                      0 (21.9% used)
======================================== ================= =================

The stock tree was not taken past repair. Timing after the tree is from
placement parasitics, and at global route from global-route parasitics.

::

  GRT slow: setup WNS 0.569 ns TNS 0.000 ns, hold WNS 0.162 ns TNS 0.000 ns
  GRT fast: setup WNS 2.905 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns
  Total          1967221        430237           21.87%             0 /  0 /  0

Detailed route
--------------

With no overflow and timing met, the design was routed once. The first route
ended with no violation after 35 minutes. Antenna repair then added 73
diodes and, on the next pass, 2 more, and each pass routed again to no
violation. The step took 67.8 minutes on four threads and ended with no
router violation and no antenna violation. The global route had left one
antenna violation (a Metal3 ratio of 305 on the net into
``u_grid_ram0/u_macro/A_BIST_BM[36]``), which the repair after detailed
routing removed.

========================== ===========
step                       time
========================== ===========
synthesis to placement     12.7 min
clock tree and repair      2.9 min
global route               7.8 min
detailed route             67.8 min
========================== ===========

Not checked
-----------

- No sign-off run was made on this layout. Fill and the final stage were not
  run, and there is no GDS.
- The flow loads the slow and fast corners only, so the clock pin slew at the
  typical corner (150 ps at most for sign-off) was not measured. At the slow
  corner the SRAM clock pins see 0.12 to 0.20 ns, and the worst clock pin is
  a ``clk_fab`` flip-flop in ``u_fab_regs`` at 0.31 ns, which may exceed the
  limit at the typical corner. The ``clk_fab`` tree has no leaf buffers.
- The netlist has no scan chains, since the scan hooks are not in the flow
  configuration yet. Shift-mode hold was not repaired.
- The stricter copy of the antenna deck was not run on a GDS.
- Timing after detailed routing was not extracted.
