Extra DRC rules on the release 2.0 layout
=========================================

The kit's extra DRC rules take four to five hours on this die, so they run
apart from sign-off (``make drc-extra``, ``signoff run --only drc`` with
``extra_rules = true`` in ``signoff/acq_engine_extra_drc.toml``). The
release run left no database to check them on, so we rebuilt its result
first.

The rebuild
-----------

A clean checkout of ``8b950ab`` with an empty build folder ran ``make
signoff NUM_CORES=8``, as the release run did, in 1 h 45 min. It gave the
release run's lines::

    ECO TIMING 6_1_fill fast: setup WNS 2.340 ns TNS 0.000 ns, hold WNS 0.040 ns TNS 0.000 ns
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS AND SIGN-OFF PASSED

and its 14 recorded figures equal the release record in ``signoff.csv``
(setup +0.306199 ns, hold +0.040062 ns, 57.5235 mW, 649,729 um2 of cells,
35,855 synthesized cells). The release run kept no checksum of its result,
so the rebuild's stand in ``release_2.0.sha1`` for later rebuilds::

    fd0ca2871fea2c3092d9c62a6a84f43811661a0c  eco/6_final.odb
    8a592c01405c2d3d5b93de292eb477134c21c8a4  eco/6_final.gds (dates masked)

The extra rules
---------------

``make drc-extra VARIANT=eco NUM_CORES=6`` started on the rebuilt ECO
result once its GDS was written, while the rest of ``make signoff`` ran.
Every deck found nothing:

======================== ======== ===========================
deck                     markers  time
======================== ======== ===========================
main tables              0        front 7 min, back 7 min, wells 12 min
extra 1, 2, 3            0        18, 16 and 15 min
extra 5                  0        7 min
extra 0                  0        2 h 21 min on one core
extra 4 (latch-up)       0        4 h 5 min on one core
======================== ======== ===========================

The run passed with 862 rules in 4 h 13 min::

    PASS  drc          3 of 3 items passed, 15188 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked
    ran 862 KLayout rules

The density rules were not run, because the block has no metal fill. The
chip adds the fill and runs those rules over the merged layout.
