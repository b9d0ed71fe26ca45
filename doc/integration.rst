Integration notes
=================

``acq_engine`` is delivered as a hard block for the receiver's digital strip,
between the snapshot buffer on its south side and the tracking channel bank
on its north side. It runs on the chip's core supply and needs nothing from
the chip but its two clocks, its two resets and the buses listed in the
interface document.

Views
-----

``make views`` builds the views into ``build/views`` from the signed-off
result of ``make signoff``, and ``make view-check`` checks the timing views
against the routed block. None of them is committed.

=================================== ==========================================
file                                content
=================================== ==========================================
``acq_engine.gds``                  the routed layout as signed off, standard
                                    cells and the seven SRAM macros
``acq_engine.lef``                  the abstract: outline, pins with antenna
                                    figures, obstructions on Metal1 to Metal5
``acq_engine_<corner>.lib``         timing model of the functional mode at
                                    ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                    and ``fast_1p32V_m40C``
``acq_engine_shift_<corner>.lib``   timing model of the scan shift mode at
                                    the same corners
``acq_engine_<corner>.spef``        parasitics at the corner's RC (max,
                                    nominal, min)
``acq_engine.v``                    the final netlist with scan and antenna
                                    diodes, without fillers and decaps
``acq_engine_physical.v``           the final netlist with every cell and the
                                    supply connections
``acq_engine_<mode>_<corner>.sdc``  the block's constraints for one mode
                                    (``func``, ``shift``) at one corner, as
                                    signed off
=================================== ==========================================

The netlist keeps the antenna diodes because the SPEF names their pins.
Without them 13 nets are only partly annotated, which moved four output
ports by up to 66 ps against sign-off at the slow corner.

Each timing model is written in a session of its own, with only its corner's
libraries loaded, from the routed database and that corner's extraction. The
kit's extraction rules hold one nominal model, so the capacitance is scaled
by 1.12 at rc max (slow) and 0.88 at rc min (fast). The models are written
from the constraints of their mode without ``set_driving_cell`` and with no
output load, because the tool would count both into every arc. The fast SRAM
views in the kit are at -55 C, the only fast ones it has, and the fast model
is built with them.

The functional models hold ``scan_mode`` and ``scan_en`` low and the shift
models hold them high, so those two ports and the unused AHB-Lite inputs
have no arcs. Every port is registered by a scan flip-flop, whose data and
scan inputs are checked in either mode, so both sets have the same arcs.
They agree within 0.3 ps except at ``rst_core_n``, which in the shift mode
bypasses the synchronizer and reaches every ``clk_core`` register directly.
Its setup figure against ``clk_core`` is then much larger. The table gives
it as read from the release 2.2 models of the fresh-checkout run at 95203b4,
with release 2.1's figure in parentheses.

================= ===================== =====================
corner            func                  shift
================= ===================== =====================
slow_1p08V_125C   -1.123 ns (-1.114)    2.019 ns (2.107)
typ_1p20V_25C     -0.787 ns (-0.781)    1.089 ns (1.140)
fast_1p32V_m40C   -0.598 ns (-0.594)    0.572 ns (0.614)
================= ===================== =====================

Every figure is taken at the block's own pins. Setup and hold of an input
are counted from the clock at the block's clock pin, and the clock-to-output
delay of an output includes the block's clock insertion. The chip's clock
tree therefore balances against the insertion below, and not against zero.
An output's delay is a table over the capacitance on its net, and the pin's
capacitance is that of the block's own wire, which the chip's timing adds to
its own load.

Note that the models carry no OCV derate. The tool leaves out
``set_timing_derate``, so the chip's derate reaches the clock-to-output arcs
like those of any cell, but not the setup and hold figures of the inputs.
``make view-check`` prints, for each clock, the largest share that the
block's own 5% derate adds to the setup or hold figure of an input. The chip
must hold that share as extra margin on the block's inputs.

The check reads each model and the abstract back into a top of their own,
times every port there with the constraints of the model's mode, and
compares the result with the routed block and its SPEF at the same corner.
It fails on any port figure that differs by more than 2% or 10 ps, whichever
is larger, on a pin that the LEF, the Liberty and the block do not all have,
and on a missing file. It prints ``VIEW CHECK PASS`` only when all six models pass.

Clock insertion
~~~~~~~~~~~~~~~

The figures are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` at the clock pins, printed by ``make view-check`` on
the release 2.2 result, whose database is that of the fresh-checkout
``make signoff`` at commit 95203b4. The last column is the largest share that
the block's own 5% derate adds to an input's setup or hold figure. The
maximum on ``clk_core`` was 2.023, 1.309 and 0.919 ns in release 1.1,
2.045, 1.336 and 0.938 ns in release 2.0 and 2.074, 1.357 and 0.954 ns in
release 2.1, so a chip tree balanced against any of them stays within 58 ps
of this block.

=========== ================= ================ ================ ================
clock       corner            insertion min    insertion max    derate share
=========== ================= ================ ================ ================
clk_core    slow_1p08V_125C   0.850 ns         2.081 ns         189 ps
clk_core    typ_1p20V_25C     0.573 ns         1.362 ns         118 ps
clk_core    fast_1p32V_m40C   0.416 ns         0.959 ns         78 ps
clk_fab     slow_1p08V_125C   0.749 ns         0.786 ns         338 ps
clk_fab     typ_1p20V_25C     0.511 ns         0.542 ns         201 ps
clk_fab     fast_1p32V_m40C   0.370 ns         0.399 ns         125 ps
=========== ================= ================ ================ ================

The shift models give the same insertion. Their largest derate share on
``clk_core`` is that of ``rst_core_n``, 277, 175 and 113 ps at slow, typical
and fast.

The minimum on ``clk_core`` is that of the SRAM clock pins, which the tree
puts about 0.9 ns ahead of the flip-flops at the slow corner and 0.4 ns at
the fast one.

Outline and pins
----------------

The outline is a 3:1 rectangle with its long edges north and south. It was
sized from the first synthesis at 53% utilization and is fixed at RTL freeze.

=========== ==============================================================
edge        pins
=========== ==============================================================
south       ``smp_*``, ``clk_core``, ``rst_core_n``, in the east half
north       ``cand_*``, in the east part past the grid memories
west        ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n``, ``bist_*``, ``scan_*``
=========== ==============================================================

Signals use Metal1 to Metal5. The block's supply pins are on TopMetal1
straps, VDD and VSS each every 75.6 um across the whole height. TopMetal2 is
left free for the chip's own grid. The block's IR-drop figure assumes one
horizontal TopMetal2 strap of each supply at least every 200 um, VDD from
100 um and VSS from 200 um above the south edge, with vias to every
TopMetal1 strap of its supply that it crosses. A sparser chip grid must be
checked again with its own feed points.

Fill and design rules
---------------------

The block has no metal fill, only filler and decap cells in its rows. The
chip's fill must cover the block's area on every layer, and the chip's
density rules must be run over it. The kit's extra DRC rules take hours on
this die and are run apart from sign-off. They found nothing on the 1.0
layout and nothing on the release 1.1 layout, in all 862 rules
(``runs/grid_flag_eco.rst``), nothing on the release 2.0 layout
(``runs/extra_drc_2_0.rst``), and nothing on the first layout of the release
2.1 RTL, which differs from the release 2.1 layout by one resized register
and its nets (``runs/result_crossing.rst``), and nothing on the release 2.2
layout (``runs/antenna_strict.rst``). The chip's run of those rules
must cover the block's area on the merged layout.

Antennas
--------

Each signal pin in the LEF carries the antenna figures of its net inside the
block, summed from the kit's LEF data of the connected cells and stated on
the pin's layer.

=================== ========================================================
statement           sum over the pin's net inside the block
=================== ========================================================
ANTENNAGATEAREA     gate area of the cell inputs
ANTENNADIFFAREA     diffusion area of the driver and of any antenna diode
=================== ========================================================

Inputs therefore carry gate area and, without a diode inside, no diffusion
area, so a long chip wire to an input must be protected at the chip. Outputs
carry their driver's diffusion. The LEF gives no metal area. The block's own
wire from a pin to its port buffer or register is short, since those cells
are placed beside their pins, but the chip's check does not see it. The
block's own nets passed the flow's antenna check.

Every SRAM input and every gate that an SRAM output drives has an
``sg13g2_antennanp`` beside it, because the flow's check reads the SRAMs
only through their LEF views. A copy of the kit's antenna deck that counts a
diode or driver only from the metal that joins it (``make antenna-strict``)
found no marker on the release 2.2 GDS, with the macros' own metal and gates
(``runs/antenna_strict.rst``). Nets that cross the block's edge can be
judged only at the chip, and the chip's check must run on the merged layout
with the kit's antenna deck.

Clocks and resets
-----------------

``clk_core`` runs at up to 120 MHz and ``clk_fab`` at up to 50 MHz, with no
phase relation and in any ratio. Every crossing carries a level or held data,
so neither clock has a lower limit. Releases 2.0 to 2.2 keep the outline,
the pins and their shapes of release 1.1, so they drop into the same slot,
and their clock insertion stays within 0.15 ns of release 1.1's at each
corner.

``rst_core_n`` may be asserted at any time, asynchronously, and is released
through a two-flop synchronizer in ``clk_core``. The engine leaves reset at
the second rising ``clk_core`` edge after ``rst_core_n`` rises, and samples
its inputs from the third edge on.

``rst_fab_n`` is the AHB-Lite HRESETn. It is taken directly by the
``clk_fab`` registers and must be released in step with ``clk_fab``, since
its release is timed as recovery and removal (setup and hold against
``clk_fab`` in the timing models). A transfer in the first ``clk_fab`` cycle
after the release is served.

Either domain may be reset alone. A reset of ``clk_core`` loses the running
search, which is then reported as LOST_TO_RESET, and a START is refused until
STATUS.CORE_RESET reads 0. A search that has already ended is reported with
its own result and values, even when the reset comes before the fab side has
taken them. A reset of ``clk_fab`` leaves the search running. The interface
document (sections Resets and Command crossing) gives the details.

Port timing
-----------

The block registers every port at its edge. Its constraints assume the
delays outside the block below, counted from the mean clock arrival at the
block's registers.

=============================== ====================
interface                       outside delay
=============================== ====================
sample stream                   3.8 ns
candidate stream                4.7 ns
BIST bus                        4.7 ns
AHB-Lite and ``irq``            9.0 ns
scan and other ports            40% of the period
=============================== ====================

Hand-off SDC
~~~~~~~~~~~~

The hand-off SDC files are self-contained and source nothing. Each port
budget names the mean arrival through the clock pin of a reference register,
written out by name as its ``-reference_pin``. The register is the one that
the sign-off tool's helper picks when it reads the constraints with that
corner alone loaded, which is the register nearest the mean arrival at that
corner. The pick differs between corners, so there is one file per mode and
corner, and a session must read the file of the corner that it times. The
files are meant for the block's own netlist and SPEF, and are not
constraints for the chip.

``make views`` takes the registers from the routed design. On the release
2.2 result both modes pick these:

=========== ============= ==============================================================
clock       corner        reference pin
=========== ============= ==============================================================
clk_core    slow          ``u_fft/u_butterfly/u_imag/partial_sum[0][31]$_DFF_P_/CLK``
clk_core    typical       ``u_fft/peak1[13]$_DFF_P_/CLK``
clk_core    fast          ``u_list/sorted_power[3][14]$_SDFF_PN0_/CLK``
clk_fab     slow          ``u_fab_regs/hrdata[9]$_DFF_PN0_/CLK``
clk_fab     typical       ``u_fab_regs/cfg_carrier_step[6]$_DFF_P_/CLK``
clk_fab     fast          ``u_fab_regs/cfg_grid_shift[0]$_DFF_P_/CLK``
=========== ============= ==============================================================

No single ``clk_core`` register comes within 1 ps of the pick at all three
corners, so each corner has an SDC of its own. On the 1.0 release database
the slow corner's register arrived 1.4 ps before the fast corner's pick at
the fast corner.

``make handoff-sdc-check`` times each mode and corner in two sessions on the
hand-off netlist and SPEF, one with the sign-off SDC and its helper and one
with the hand-off SDC alone. It compares the worst setup and hold slack of
the paths from each input and to each output, and fails on any port where
the two differ by more than 1 ps. The session with the sign-off SDC must
also give sign-off's own figures at every output port and at the worst
endpoint of each input port's paths, and pick the same registers. The
table is written to ``build/handoff_sdc_check.csv``; the table of the
release 2.2 database is kept as ``runs/handoff_sdc_check.csv``.

On the release 2.2 result (the fresh-checkout run at 95203b4) the check
passed in both modes at all three corners, as it had on the 1.0, 1.1, 2.0
and 2.1 release databases. Under either SDC, 398 ports have a constrained path, and
the other twelve are the clocks, ``scan_mode``, ``scan_en`` and the unused
AHB-Lite inputs. Sign-off's own figures came from that run's whole
sign-off, in the same checkout.

====== ================= ========= ============ ===============================
mode   corner            figures   largest      sign-off SDC session against
                                   difference   sign-off's own figures
====== ================= ========= ============ ===============================
func   slow_1p08V_125C   795       0.000 ps     735 figures within 0.008 ps
func   typ_1p20V_25C     795       0.000 ps     735 figures within 0.000 ps
func   fast_1p32V_m40C   795       0.000 ps     735 figures within 0.003 ps
shift  slow_1p08V_125C   795       0.000 ps     735 figures within 0.007 ps
shift  typ_1p20V_25C     795       0.000 ps     735 figures within 0.000 ps
shift  fast_1p32V_m40C   795       0.000 ps     735 figures within 0.006 ps
====== ================= ========= ============ ===============================

On the 1.0 release database, with the ``clk_core`` pin of the functional slow
file replaced by that of ``u_fft/exponent[0]``, which arrives 4.7 ps later at
slow, the check failed on all 616 figures of the ``clk_core`` ports, by
4.9 ps in setup and 4.4 ps in hold.

Sample stream
-------------

The engine takes exactly 2,048 beats of ``smp_data`` per 4 ms period, in
frames of 512 beats, and the stream has no frame marker. The snapshot buffer
must present the first beat of a period as the first beat after a START.
After an abort, a BIST abort or a reset of ``clk_core``, the buffer must be
restarted at a period boundary before the next START. A buffer that goes on
from where it stopped shifts every code delay of the next search by its
offset. ``smp_valid`` may be low in any cycle. The interface document
(section Sample stream) gives the handshake.

BIST
----

The chip's BIST controller reaches all seven macros through the BIST bus on
the west edge. ``bist_sel`` picks the macro port, as the interface document
lists it (section BIST bus).

- The controller raises ``bist_en`` at least one cycle before its first
  access and lowers it at least one cycle after its last. An access is
  dropped unless ``bist_en`` is high at the edge that samples it and at the
  edges before and after it.
- An access sampled at ``clk_core`` edge ``n`` reaches the macro at edge
  ``n + 2``. Read data appear on ``bist_dout`` after edge ``n + 5`` and stay
  until the next read. A 32-bit port returns its word in bits 31:0, with
  bits 63:32 zero.
- ``bist_en`` is sampled from the third ``clk_core`` edge after
  ``rst_core_n`` rises. With ``bist_en`` already high, the first access taken
  is the one sampled at the fourth edge.
- ``bist_sel`` may change between accesses without a gap.

A running search ends BIST_ABORTED when ``bist_en`` rises. A START while
``bist_en`` is high, or within two cycles after it falls, ends at once
BIST_ABORTED. ``bist_en`` clears the stored code spectrum, so the next search
rebuilds it, and the snapshot buffer must be restarted before that search.

Scan
----

Scan is full, with eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``clk_core`` and ``scan_in[7]`` to ``scan_out[7]`` on ``clk_fab``.

- Hold ``scan_mode`` high for every test. It bypasses the reset synchronizer
  and clears the stored code spectrum.
- Hold ``scan_en`` high while shifting. Every clock gate is then open and
  every macro is held idle, so shifting never accesses a memory.
- Both clocks shift at 25 MHz, as the ``shift`` SDC constrains them.
- The outputs carry shift data while shifting. After ``scan_en`` falls, both
  domains must be reset before the block is used again, with ``rst_fab_n``
  held as the interface document (section Resets) requires.

The shift models give the block's shift timing to the chip. It can also be
checked flat with the block's netlist, its SPEF and the ``shift`` SDC of the
corner.

Spare cells
-----------

The block holds 70 clusters of spare cells for later metal-only changes,
placed by the flow once the port registers stand at their pins. Each
cluster holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_mux2_1`` and one ``sg13g2_buf_1``, with every
input tied low by the cluster's own ``sg13g2_tielo``. The clusters stand next
to registers on a 200 um grid, with more added until every register has one
within 140 um at placement and 150 um once routed (the farthest,
``u_fab_regs/noise_sum[27]``, is 139.7 um away). Their names begin with
``spare_``, the tie nets' names end in ``_low``, the cells are marked
do-not-touch, and their outputs are open.

There are no spare flip-flops. Tied off, they would fail the clock and chain
checks, and clocked, they would load the tree. A metal-only change can
therefore add no state, only combinational logic between existing registers.
