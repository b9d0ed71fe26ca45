Release 1.1 rebuilt from its commit
===================================

``make release-1.1`` exports commit ``16cdbc0`` with ``git archive`` into
``build/release-1.1``, runs that commit's own ``make signoff`` there at
seven threads, as the release run did, and compares three checksums with
``runs/release_1.1.sha1``: the rebuilt 1.0 start (the 1.0 ECO result), the
1.1 result and its GDS with the dates masked. The export's sign-off runs
without ``--record``, so its record check compares the figures with the
release's own ``runs/signoff.csv``. There is no lock beside the export, so
its lock check has nothing to compare.

We ran it once, beside the release 2.0 work on the same machine, from
04:10 to 06:50 (2 h 40 min)::

    START EQUALS RELEASE 1.0
    SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    RELEASE 1.1 REBUILT

    e79d46b8f2c959e864e5a6f25e41c45d6c19908f  start/6_final.odb
    7132b1ac05e441cd7d67a59422a5ad9f3b853637  grid_flag/6_final.odb
    3c0f798a549fed65877a4b8b4f111260fdb9b571  grid_flag/6_final.gds (dates masked)

The record check passed with its 16 figures equal, and the ECO timing
matched the release (setup +0.663 ns at slow, hold +0.041 ns at fast). The
export's own checks passed as well: chain check and scan flush on the start
and on the 1.1 result, four-state check on the RTL and the ECO netlist,
replaced filler and decap cells, clock check, spare report, electrical
margin and feed points.

The comparison at the end of the target was seen to fail on a copy of the
checksum file with one digit of the 1.1 database's sum changed::

    RELEASE 1.1 DIFFERS
    < 7132b1ad05e441cd7d67a59422a5ad9f3b853637  grid_flag/6_final.odb
    > 7132b1ac05e441cd7d67a59422a5ad9f3b853637  grid_flag/6_final.odb
