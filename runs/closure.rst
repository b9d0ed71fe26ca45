Closure of the open classes
===========================

These trials ran on copies of routed and placed databases before the clean
release run. The first route of this round (``make finish`` at ``8d7f3df``,
six threads) reproduced the earlier release run's routed design exactly: the
same slack at every corner, the same three SRAM pins over their slew limit
before the ECO.

ECO hold against sign-off
-------------------------

On the routed design before any change, the ECO's own timing and sign-off's
agreed. Both extract with the kit's rules and scale the capacitance by 1.12
and 0.88, and both read the same libraries, derates and port budgets.

======================= ================ ================ ===============
routed design, func     ECO, one session ECO, a session   ``signoff run
                        for both corners for each corner  --only timing``
======================= ================ ================ ===============
setup, slow             +0.653 ns        +0.651 ns        +0.651 ns
hold, slow              +0.162 ns        +0.164 ns        +0.164 ns
setup, fast             +2.970 ns        +2.968 ns        +2.968 ns
hold, fast              +0.006 ns        +0.007 ns        +0.007 ns
======================= ================ ================ ===============

The difference came after the repair. The first ECO round reported +50 ps of
hold at fast once it had inserted its buffer, and the extraction of its
routed result gave +24 ps, as sign-off did on the same database. The cause is
``repair_timing`` itself, which estimates the parasitics of the nets it
examines again from placement and replaces the extracted ones. On the routed
result, with no cell added or resized, it moved the worst endpoint from the
extraction's value to its own::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.024 |   0.000 | u_doppler/power_valid$_DFF_PN0_/SCD
        final |       0 |       0 |            0 |    +0.0% |   0.045 |   0.000 | u_bist_bus/west_bm[39]$_DFF_P_/D

The ECO now works in rounds. Each round's routed result is extracted and
timed with one corner loaded a session (``flow/eco_timing.tcl``), and a
second round starts from that extraction. Before ``repair_timing`` runs, each
endpoint under the 40 ps target at either corner gets a delay cell in front
of its pin, sized from the extracted slack, so the estimate no longer decides
where the repair stops. On the same routed result a round with this step
inserted one cell, and the extraction of its result read::

    ECO TIMING 6_1_test slow: setup WNS 0.653 ns TNS 0.000 ns, hold WNS 0.189 ns TNS 0.000 ns
    ECO TIMING 6_1_test fast: setup WNS 2.968 ns TNS 0.000 ns, hold WNS 0.048 ns TNS 0.000 ns

======================= ================ ================ ===============
after one ECO round     ECO after repair ECO extraction,  ``signoff run
                        (estimates)      a session each   --only timing``
======================= ================ ================ ===============
setup, slow             +0.653 ns        +0.654 ns        +0.653 ns
hold, slow              +0.186 ns        +0.182 ns        +0.182 ns
setup, fast             +2.970 ns        +2.968 ns        +2.968 ns
hold, fast              +0.050 ns        +0.024 ns        +0.024 ns
======================= ================ ================ ===============
