Antenna faults inside the SRAM nets
===================================

The layout of release 2.1, rebuilt from a clean clone at commit 662b85f
(eight threads; its ECO log gives the release's +0.204 ns setup at slow and
+0.041 ns hold at fast), was checked with a strict copy of the kit's antenna
deck (``make antenna-strict VARIANT=eco``). The copy counts a diode or driver
only from the metal that joins it, and reads the metal and gates inside the
SRAMs from their GDS. Sign-off's antenna check and the flow's
``check_antennas`` see the macros only through their abstracts. Sign-off
reported no antenna violation on the release result.

::

  Ant.b_Metal3: 2 gates
  Ant.b_Metal4: 6 gates
  Ant.b_Metal5: 6 gates
  Ant.b_TopMetal1: 6 gates
  Ant.b_TopMetal2: 6 gates
  ANTENNA STRICT FAIL: 26 markers in 31 rules

Every marker is a gate inside ``u_frame_ram0`` or ``u_frame_ram1``, two
gates a net, at x = 1067.5, 1324.1 and 1350.6 um. So three input nets fail,
one from Metal3 and two from Metal4, and the ratio carries to the layers
above. The deck reports only whether a ratio reaches 200, not its value.
The check ran in 18 minutes at six threads.

Fix in the flow
---------------

Before global routing, ``flow/macro_diodes.tcl`` puts an
``sg13g2_antennanp`` outside the halo in front of every SRAM input, the
clock pins included, and beside every gate that an SRAM output drives. The
ECO stage runs it again after its repairs, so that a buffer put on a macro
net does not leave a gate without a diode. A diode already on the net
within 50 um counts.

Run on the CTS database of the 662b85f rebuild, it added 2,328 diodes.
After legalization their distance from the site asked for was:

=============  ======
distance (um)  diodes
=============  ======
0 to 5            302
5 to 10           773
10 to 15          706
15 to 20          317
20 to 25          113
25 to 30           66
30 to 35           30
35 to 40           16
40 to 45            5
=============  ======

The pins stand close along the macros' edges, so the diodes queue in front
of them.

Layout with the diodes
----------------------

``make signoff`` ran at commit 95203b4 in a fresh checkout with an empty
build folder, at eight threads (1 h 35 min). Global routing added 2,283
diodes and the first ECO round 26 more, on SRAM input nets (byte masks,
data and BIST inputs) that its repairs had split with new fanout and slew
buffers. Between the CTS database and the global-route database, which
covers the diodes' legalization and the repairs at global route, 191 cells
moved, by up to 22 um, none of them in the candidate list. Global routing
had no overflow, and detailed routing ended with no violation.

The strict deck passed on the routed result before the ECO (17 minutes at
six threads) and on the ECO's result (18 minutes at eight threads, run by
``make signoff``)::

  ANTENNA STRICT PASS: 0 markers in 31 rules

The same run gave SIGNOFF PASS with all own checks, and ``make
release-check`` passed on its result (30 checks, the record's 16 figures
equal). The kit's extra DRC rules (``make drc-extra VARIANT=eco``, 862
rules, 2 h 51 min at four threads) found no marker on the same result, so
the diodes break none of them.

=========================== ================== ==================
figure                      release 2.1        with the diodes
=========================== ================== ==================
strict antenna markers      26 (3 nets)        0
setup at slow (func)        +0.204 ns          +0.193 ns
worst SRAM read at slow     +0.204 ns          +0.238 ns
list loop at slow           +0.349 ns          +0.193 ns
hold at fast                +0.041 ns          +0.041 ns
cell area                   652,865 um2        665,533 um2
placed cells                45,132             47,463
power on the workload       57.95 mW           57.97 mW
worst capacitance           276.9 of 300 fF    278.9 of 300 fF
worst SRAM input slew       0.532 of 0.595 ns  0.532 of 0.595 ns
=========================== ================== ==================

The worst path is now the candidate list's insertion loop, from
``u_list/sorted_power[0][2]`` to ``u_list/entry_delay[53]``, whose largest
stage is a ``nor2_1`` driving 94.1 fF for 1.380 ns. None of the list's
cells moved at global route, so the change comes from the routes or the
later repairs. It was not traced further. The SRAM read
paths gained 34 ps.
