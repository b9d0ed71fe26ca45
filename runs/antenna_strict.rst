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

Run on the CTS database of the same rebuild, it added 2,328 diodes. After
legalization their distance from the site asked for was:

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
of them. With a reach of 20 um a second pass would have added 286 more.

Not run yet
-----------

The layout has not been routed with the diodes, so the strict check, the
timing with the diodes' load and sign-off have not been run on such a
result. The release 2.1 layout keeps the three faults above.
