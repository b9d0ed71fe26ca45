Release 2.0 floorplan
=====================

The record of release 1.1 at 8.333 ns (``period_gap.rst``) showed one
failing class, the ``cand_ready`` port path, and kept +0.033 ns on the
insertion loop, +0.177 ns in the front end and +0.588 ns on the SRAM reads.
We therefore kept the macro rows of release 1.1 as they are, added the
candidate output buffer in the RTL, and gave the floorplan two new places:
the buffer beside the candidate pins and the candidate list under the grid
pair. Each trial below ran the flow to global routing with four threads.

Common to every trial
---------------------

- The signal pins are placed from ``flow/pins_1.1.csv``, the 410 pin shapes
  of the release 1.1 database written by ``scripts/pin_list.tcl``. The pin
  placer that follows finds nothing to place, and ``check_floorplan.tcl``
  compares every shape with the list. It was seen to fail on a copy of the
  list with ``cand_ready`` moved.
- Clock nets are routed on Metal3 to Metal5 and estimated at 0.95 ohm/um, the
  mean of those layers, in place of the platform's 2.49 ohm/um of Metal2.
- Spare clusters are placed by the flow after global placement
  (``flow/spares.tcl``): 63 to 66 clusters, each register within 150 um of
  one.
- The SDC, synthesis and repair work at 8.333 ns.

Trial A: the placer's own choice
--------------------------------

The placer put the new buffer with the list, 1 mm from its pins, because the
list has twice as many nets to it as the pins have. ``cand_ready`` then
still crossed the die and failed at placement, before timing repair::

    FLOORPLAN u_cand_buffer: 0 of 98 flip-flops in 3402.9 1017.2 3654.7 1217.2 um
    -0.312 port  cand_ready -> u_cand_buffer/cand_data[29]$_DFFE_PP_/D

The path spent 2.3 ns in an input buf_1 on 176 fF and in the buffered
enable net. Repair after the tree recovered it (+0.275 ns at slow after the
tree, +0.253 ns at global routing), but the design did not hold the buffer
where the plan needs it, so any later growth of the list would have moved
it again.

Regions that did not run
------------------------

Inclusive regions for the buffer (east of the grid pair, 200 um deep) and
the list (under the east half of the grid pair, 400 um deep) stopped the
global placer at its first iteration, as regions for the AHB-Lite slave and
the front end had done in release 1.0::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same happened with the cells assigned to the regions directly rather
than through groups. The cause was not found, and the regions were taken
out.

Trial C: the buffer moved after global placement
------------------------------------------------

``flow/cand_buffer.tcl`` runs after global placement and moves the buffer's
cells as a whole into the box east of the grid pair and within 200 um of
the core's top edge, scaling their arrangement into it. Detailed placement
legalizes them there, and the 48 push data nets from the list are repaired
as ordinary long nets with a whole cycle. The list stays where the placer
puts it, which is already one cluster under the east half of the grid pair
(its flip-flops from x = 2835 to 3325 um, y = 582 to 775 um in both
trials). The floorplan check now holds both places: every flip-flop of the
buffer in its box, and nine in ten of the list's under the grid pair.

=========================== ================ ================
at slow, 8.333 ns           trial A          trial C
=========================== ================ ================
placed, worst port path     -0.312 ns        +0.036 ns
placed, insertion loop      +0.674 ns        +0.643 ns
placed, worst SRAM read     -0.407 ns        -0.407 ns
after the tree, setup       +0.275 ns        +0.308 ns
global route, setup         +0.253 ns        +0.343 ns
global route, hold at fast  +0.052 ns        -0.017 ns (2 endpoints)
global route overflow       0                0
register spread at the tree 0.480 ns         0.276 ns
=========================== ================ ================

Placed timing uses ideal clocks, so the SRAM reads lack the macros' clock
advance of about 0.9 ns there. Both placements are within 5% of the period
(-0.42 ns). The two hold misses of trial C at global routing are left to
the ECO stage on the routed database, as in release 1.1.

Trial A was routed to read the routed clock tree early. Its clock check
passed (insertion 2.175 ns at slow, +0.108 ns against release 1.1, spread
0.441 ns), and its ECO result failed the spare report (a register 364 um
from a cluster, because the port registers moved to their pins after the
clusters were placed) and every netlist simulation, because each spare tie
net had its cell's name. The spares now come after the port registers and
their tie nets end in ``_low``.

The clean-checkout run
----------------------

Trial C's configuration, with those two fixes, went to GDS as the
clean-checkout ``make signoff`` at ``8b950ab`` (eight threads, 1 h 54 min,
detailed routing 25 min with no violation). The ECO stage inserted 22 delay
cells for hold and nothing else::

    ECO TIMING 6_0_eco_input slow: setup WNS 0.306 ns TNS 0.000 ns, hold WNS 0.127 ns TNS 0.000 ns
    ECO TIMING 6_0_eco_input fast: setup WNS 2.340 ns TNS 0.000 ns, hold WNS 0.013 ns TNS 0.000 ns
    ECO 22 endpoints under the hold target, 22 delay cells inserted
    ECO TIMING 6_1_fill fast: setup WNS 2.340 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ================ ================ ================
at slow, 8.333 ns        release 1.1      release 2.0      release 2.0
                         layout           global route     routed, signed off
======================== ================ ================ ================
setup WNS                -0.437 ns        +0.258 ns        +0.306 ns
port class               -0.437 ns        --               +0.650 ns
``cand_ready``           -0.437 ns        --               +0.943 ns
insertion loop           +0.033 ns        --               +0.670 ns
SRAM read                +0.588 ns        --               +0.306 ns
``u_grid``               +0.707 ns        --               +0.724 ns
hold WNS at fast         +0.041 ns        +0.036 ns        +0.040 ns
register spread          0.477 ns         --               0.318 ns
======================== ================ ================ ================

The SRAM reads lost 0.28 ns against release 1.1 on 11 capture flip-flops
that the register-site step left behind a buffer (``worst_paths.rst``). The
clock check read an insertion of 2.154 ns at slow and 0.959 ns at fast
(+0.087 and +0.043 ns against release 1.1), an SRAM advance of 1.013 and
0.443 ns, and port registers from -0.183 to +0.080 ns of the mean at slow.
