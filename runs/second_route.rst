Second route: calibrated estimates and register sites
=====================================================

The first route missed the electrical check on 42 pins (``first_route.rst``).
Two causes were found, and both were fixed in the flow before the second
route.

Wire capacitance estimate
-------------------------

``scripts/compare_rc.tcl`` (``make compare-rc``) compares the flow's
placement estimate of every net's wire capacitance with the sign-off
extraction of the first route. With the platform's correlation values the
estimate was low, most of all on long nets::

    RC COMPARE estimate    0 to    5 fF: 28129 nets, ratio 1.076, median 1.026, 90th percentile 1.511
    RC COMPARE estimate    5 to   20 fF:  8481 nets, ratio 1.100, median 1.096, 90th percentile 1.347
    RC COMPARE estimate   20 to   50 fF:  3528 nets, ratio 1.115, median 1.110, 90th percentile 1.387
    RC COMPARE estimate   50 to 9999 fF:  2931 nets, ratio 1.187, median 1.165, 90th percentile 1.553

Sign-off reads the extraction's capacitance times 1.12 at the slow corner, so
a net estimated at the limit was read up to 1.7 times over it. The bins above
come from a one-off comparison with the same bins, made before
``compare_rc.tcl`` was written. The committed script, run on the same
routed design with ``flow/layer_rc.tcl`` in place, gives::

    RC COMPARE estimate   50 to 9999 fF:  3368 nets, estimated 367.3 pF, extracted 364.5 pF, ratio 0.992, median 0.966, 90th percentile 1.296

``flow/layer_rc.tcl`` scales the platform's wire capacitance by 1.19 and
takes the kit's cut resistances (20 ohm for Via1 to Via4). Repair now aims
30% under the capacitance limits and 25% under the slew limits
(``CAP_MARGIN``, ``SLEW_MARGIN``), which covers the 1.12 and one net in ten
above the estimate.

Register sites
--------------

The placer had pulled the SRAM read capture flip-flops and the port buffers
towards their fanout. ``u_grid_ram1``'s ``A_DOUT[21]`` drove a wire of
286 um to its repeater, and ``bist_dout[62]``'s ``sg13g2_buf_1`` sat 1,397 um
from its pin. ``flow/register_sites.tcl`` (before resizing) now moves:

- the 448 read capture flip-flops to the rows just outside the halo, in
  front of their DOUT pins;
- the 399 port buffers beside their pins, and the 80 output registers that
  drive a port alone (with the mux that holds their value) behind them.

The chains are then stitched again in the new order. The read paths gain
most: their slack at the slow corner rose from +0.50 to +0.88 ns.

Trial route
-----------

The trial (``make finish FLOW_DIR=build/flow_v2``, eight threads) ran the
committed flow of ``aa65649`` with the RTL of ``14b815b``.

=========================== ====================== ======================
figure                      first route            trial route
=========================== ====================== ======================
resizer buffers, placement  826                    871
hold buffers at the tree    255 (19 on SRAMs)      218 (18 on SRAMs)
global route overflow       0                      0
router violations           0                      0
setup WNS, slow             +0.498 ns              +0.885 ns
hold WNS, fast              +0.044 ns              +0.017 ns
clock skew (sign-off)       0.272 ns               0.485 ns
port skew                   0.180 ns               0.247 ns
clock slew, typical         57 ps                  98 ps
electrical, pins over       42                     3
=========================== ====================== ======================

The three pins left are SRAM inputs of ``u_grid_ram0`` just over their
0.595 ns slew limit at the slow corner::

    slew/func/slow_1p08V_125C: 3 pins over; worst u_grid_ram0/u_macro/A_ADDR[2] 0.6102 ns (at most 0.5952), u_grid_ram0/u_macro/A_DIN[27] 0.5958 ns (at most 0.5952)

The clock tree grew with the new sites. The register arrivals at the slow
corner now spread over 0.483 ns (``scripts/check_clock.tcl``, limit 0.5),
against 0.267 ns before, because the capture flip-flops along the macro rows
and the output registers at the west edge lie far from the trunk. Hold at the
fast corner kept +0.017 ns.

ECO stage
---------

The last misses are mended on the routed database by ``make eco``, a flow
variant: ``flow/eco_extract.tcl`` extracts the design with the kit's rules at
the slow corner's capacitance, and ``flow/eco.tcl`` swaps each driver of a
pin over its limit two sizes up, or buffers an SRAM output pin in front of
its halo, then places and routes only the changed nets and streams the GDS.
A first version ran ``repair_design`` on the first route. It mended the port
buffers but put a ``sg13g2_buf_1`` in front of a 900 um BIST mask net, which
sign-off then read at 1.96 ns, and it left the SRAM outputs alone, because
``repair_design`` does not repair a macro's output pin. That version was
replaced.

Release run
-----------

``make signoff NUM_CORES=6`` ran from a clean clone, with ``build/`` empty,
in about 2 h 5 min. The flow stages ran at commit ``3a65e71`` (the frozen RTL);
the commits up to ``e1b939d`` that arrived before the ECO and sign-off steps
changed only the ECO scripts, the Makefile's picture target, the sign-off
configuration and documents. The placed outline was 3659.52 x 1220.94 um,
which ``LOGIC_AREA_UM2`` now fixes.

The own checks passed::

    XCHECK PASS
    FLOORPLAN utilization 54.7% (2423473 um2 of 4428740 um2)
    FLOORPLAN PASS
    SCAN CHECK PASS 3693 scan flip-flops on 8 chains, lengths 503 503 502 502 502 502 502 177
    SCAN FLUSH PASS 8 chains shifted a 72-bit marked pattern, no macro enable during shift
    ECO before: 3 pins over their slew or capacitance limits
    ECO 3 drivers upsized, 0 SRAM output pins buffered
    CLOCK CHECK slow clk_core: insertion 2.174 ns mean, 1.935 to 2.318 ns, spread 0.383 ns
    CLOCK CHECK slow SRAMs: insertion 1.233 ns mean, 1.182 to 1.292 ns, advance 0.941 ns (plan 0.70 to 1.20)
    CLOCK CHECK fast clk_core: insertion 0.969 ns mean, 0.864 to 1.088 ns, spread 0.224 ns
    CLOCK CHECK fast SRAMs: insertion 0.552 ns mean, 0.531 to 0.573 ns, advance 0.418 ns (plan 0.25 to 0.60)
    CLOCK CHECK PASS

The whole sign-off run on the ECO's result passed::

    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================== ========== ========== =========== ==========
corner                 func setup func hold  shift setup shift hold
====================== ========== ========== =========== ==========
slow, 1.08 V, 125 C    +0.654 ns  +0.160 ns  +17.353 ns  +0.160 ns
typical, 1.2 V, 25 C   +2.140 ns  +0.068 ns  +19.825 ns  +0.068 ns
fast, 1.32 V, -40 C    +2.968 ns  +0.005 ns  +21.196 ns  +0.005 ns
====================== ========== ========== =========== ==========

- DRC: 0 markers from the kit's 590 main rules; the extra rules and density
  were not run. LVS: 0 opens, 0 shorts, 0 faults at the macros' edges.
- Routing 0 violations, antenna 0 nets, electrical 0 pins over (worst slew
  ``u_corr_ram1/u_macro/A_DIN[53]`` 0.590 ns of 0.595, worst capacitance
  ``input3293/X`` 285 fF of 300).
- Clock skew 0.394 ns, port skew 0.153 ns, clock slew 99.5 ps at typical.
- Power 50.21 mW on the workload at typical (macros 21.06, clock 12.69,
  leakage 0.014 mW). Static IR drop 0.098% on VDD and 0.096% on VSS from the
  chip-grid feed points.
- Coverage 97.1% of lines and 95.6% of branches; mutants 26 of 30 and 18 of
  20 in control logic. Gate-level simulation 18 of 18 and the RTL-to-netlist
  check (3,842 registers) pass.

Hold at the fast corner was the thin margin: +5 ps, on the input port
register ``u_bist_bus/west_bm[3]``, where the flow's own estimate after the
tree was +50 ps.

Hold repair in the ECO
----------------------

The port budgets of the routed design's SDC refer to a register that the
flow chose from estimated clock arrivals, and at the fast corner that
register was clocked about 40 ps away from the extracted mean that sign-off
uses. The ECO now loads the placed design's constraints, reads one SPEF a
corner (the nominal extraction times 1.12 and 0.88), sources the SDC again
so that the budgets follow the extracted tree, and repairs hold to 40 ps.
Its own timing of the release run's routed design then matched sign-off
before any change::

    ECO before: slow hold WNS 0.162 ns, setup WNS 0.653 ns
    ECO before: fast hold WNS 0.006 ns, setup WNS 2.970 ns
    ECO 3 drivers upsized, 0 SRAM output pins buffered
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO after repair: fast hold WNS 0.050 ns, setup WNS 2.970 ns

``make eco`` and the whole sign-off were then run at ``d917ed9`` on the
release run's routed design (copied, with its synthesis netlist and
placed constraints, into ``build/flow_rel``)::

    signoff run signoff/acq_engine.toml -D results=build/flow_rel/results/ihp-sg13g2/acq_engine/eco -j 8 --record
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================== ========== ========== =========== ==========
corner                 func setup func hold  shift setup shift hold
====================== ========== ========== =========== ==========
slow, 1.08 V, 125 C    +0.654 ns  +0.182 ns  +17.353 ns  +0.182 ns
typical, 1.2 V, 25 C   +2.140 ns  +0.087 ns  +19.825 ns  +0.087 ns
fast, 1.32 V, -40 C    +2.968 ns  +0.024 ns  +21.196 ns  +0.024 ns
====================== ========== ========== =========== ==========

Every other figure is that of the release run (DRC 0, LVS clean, electrical
0 pins over, IR 0.098%, 50.21 mW, clock check as above). ``signoff.csv``
holds this run's figures. The worst hold path is now internal
(``u_list/word_valid`` to ``u_doppler/power_valid``, +24 ps), which the
ECO's own timing read above its 40 ps margin, so its fast-corner hold is
still about 20 ps more hopeful than sign-off's on some paths.
