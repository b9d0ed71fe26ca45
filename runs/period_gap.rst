Release 1.1 at 8.333 ns
=======================

Before any change for release 2.0 we timed the routed release 1.1 database
at the new ``clk_core`` period of 8.333 ns. The database is ``6_final.odb``
of the clean run at ``f84c0a9`` (SHA-1 ``7132b1ac``, the release result), with
that run's own extraction (``6_1_fill_slow.spef`` and ``6_1_fill_fast.spef``)
and the functional SDC at 8.333 ns, which is the sign-off SDC of this release.
Only the period and the bounds derived from it changed in the SDC (crossings
8.333 ns, scan ports 40% of the period, the reset wire 60% of it).

``scripts/period_gap.tcl`` reads the database without its own SDC, which
carries the old period, and classes every endpoint within 1 ns of failing by
its worst path: a port at either end, an SRAM read (launched by a macro), an
SRAM write (captured at a macro input), the loop (the candidate insertion and
noise-floor registers of ``u_list``) or the unit of the endpoint::

    make period-gap VARIANT=grid_flag PATHS_RESULTS=<that run's build>/flow/results/ihp-sg13g2/acq_engine/grid_flag

Both corners took 1 min 40 s with four threads.

Result
------

At the slow corner 41 endpoints fail, every one of them on the
``cand_ready`` port path. Nothing else fails at either corner, and hold does
not depend on the period::

    PERIOD GAP 6_final slow func, clk_core 8.333 ns, parasitics 6_1_fill_slow.spef
    setup WNS -0.437 ns TNS -10.242 ns, hold WNS 0.085 ns TNS 0.000 ns
    PERIOD GAP 6_final fast func, clk_core 8.333 ns, parasitics 6_1_fill_fast.spef
    setup WNS 1.943 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns

=================== ============ ========= ========== ==========
setup at slow       endpoints    failing   WNS (ns)   TNS (ns)
                    within 1 ns
=================== ============ ========= ========== ==========
port                69           41        -0.437     -10.242
loop                111          0         +0.033     0
unit ``u_frontend`` 10           0         +0.177     0
SRAM read           448          0         +0.588     0
unit ``u_grid``     11           0         +0.707     0
SRAM write          none         0         above +1   0
=================== ============ ========= ========== ==========

The twenty worst setup endpoints at slow all start at ``cand_ready``. The
first seven end at the one-hot ``u_list/read_select`` (-0.437 to -0.400 ns),
the other thirteen at ``u_list/cand_data`` (-0.390 to -0.259 ns)::

     1 -0.437 port  cand_ready -> u_list/read_select[1]$_DFFE_PN0P_/D
     7 -0.400 port  cand_ready -> u_list/read_select[7]$_DFFE_PN0P_/D
     8 -0.390 port  cand_ready -> u_list/cand_data[17]$_DFFE_PP_/D
    20 -0.259 port  cand_ready -> u_list/cand_data[41]$_DFFE_PP_/D

The worst hold endpoints at fast are BIST register paths into the code
memory's BIST inputs and the FFT's scan inputs (+0.041 ns), as in release
1.1, and at slow the BIST inputs of ``u_code_ram`` (+0.085 ns).

What follows for release 2.0
----------------------------

- ``cand_ready`` is the only failing class. It reaches ``read_select``, the
  pop logic and all 48 ``cand_data`` enables of the list, 1 mm from its pin.
  No placement of the list can take 0.44 ns out of that path, so the
  candidate output buffer of the plan goes in: ``cand_ready`` then loads and
  empties only an entry beside the pins.
- The insertion loop keeps +0.033 ns. It stays in one cycle, so it is held
  by placement: ``u_list`` as one cluster near the grid pair's read capture.
- The front end's ``largest_key`` keeps +0.177 ns. The record shows no path
  there that placement cannot close, so no register stage is added and the
  throughput is unchanged by it.
- The SRAM reads keep +0.588 ns at a 0.913 ns advance, as the plan's review
  estimated (about +0.59 ns). No macro moves for them.
- The grid write data keeps +0.707 ns, so the read-modify-write latency
  stays as it is.

Not checked here: the shift mode, which keeps its 40 ns period, and the
typical corner.
