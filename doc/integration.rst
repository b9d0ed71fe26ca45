Integration notes
=================

``acq_engine`` is delivered as a hard block for the receiver's digital strip,
between the snapshot buffer on its south side and the tracking channel bank
on its north side. It runs on the chip's core supply and needs nothing from
the chip but its two clocks, its two resets and the buses listed in the
interface document.

Views
-----

=========== ===============================================================
view        content
=========== ===============================================================
GDS         the routed layout, standard cells and the seven SRAM macros
LEF         the abstract: outline, pins, and obstructions on Metal1 to Metal5
Liberty     timing views at slow, typical and fast
netlist     the final Verilog netlist with scan
SPEF        parasitics at each corner's RC
SDC         one file per mode, ``func`` and ``shift``
=========== ===============================================================

``make views`` builds them from a clean checkout. None of them is committed.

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

Clocks and resets
-----------------

``clk_core`` runs at up to 106 MHz and ``clk_fab`` at up to 50 MHz, with no
phase relation between them. ``rst_core_n`` may be asserted at any time and is
synchronized inside. ``rst_fab_n`` is the AHB-Lite HRESETn and must be
released in step with ``clk_fab``. Either domain may be reset alone; the
interface document gives what each reset does to a running search.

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

BIST
----

The chip's BIST controller reaches all seven macros through the BIST bus on
the west edge. It raises ``bist_en`` at least one cycle before its first
access and lowers it one cycle after its last. Read data return five cycles
after the access is sampled. A running search is aborted by ``bist_en``, and
the next search rebuilds its code spectrum.

Scan
----

Scan is full, with eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` on
``clk_core`` and ``scan_in[7]`` to ``scan_out[7]`` on ``clk_fab``. Hold
``scan_mode`` high for every test, and ``scan_en`` high while shifting. Both
clocks shift at 25 MHz. Shifting never accesses a memory.
