acq_engine specification
========================

``acq_engine`` is the GPS L1 C/A acquisition engine of the receiver. It searches
one PRN at one 1 kHz coarse Doppler bin per search, over one to 16 successive
4 ms periods of complex samples, and sends the strongest code-delay and
Doppler cells to the tracking channels. It is one flat block on IHP SG13G2,
clocked at 120 MHz (``clk_core``) with an AHB-Lite slave on ``clk_fab``
(50 MHz, asynchronous). The search method is the coherent correlator of "Fast
Acquisition Unit for GPS/GALILEO Receivers in Space Environment" (Calmettes,
Dion, Boutillon, Liegon, ION GNSS 2008), section V, with N1 = 2048 samples per
frame and N2 = 4 frames per period.

The reference model (``model/acq_model.py``) implements every rule in this
document bit for bit. Where this document and the model disagree, both are
wrong until one is corrected.

Search
------

A search is started by software over AHB-Lite and runs these steps:

#. Code spectrum build, when the PRN differs from the stored one or the stored
   spectrum is not valid.
#. For each period ``p`` = 0 to ``PERIODS`` - 1, for each frame ``f`` = 0 to 3:
   load 2,048 samples, forward FFT, multiply by the code spectrum, inverse FFT
   into lane ``f`` of the correlation memory.
#. After the four frames of a period, the Doppler and grid pass over all 2,048
   delays. In the last period the candidate list ranks every grid cell during
   this pass.
#. The threshold is computed and the candidates above it are sent in rank
   order on the candidate stream. The search then reports done.

Samples are consumed only during the load steps. A search takes exactly
``PERIODS`` x 2,048 sample beats.

Numbers
-------

All arithmetic is on two's complement integers. The following operators are
used throughout.

``bitlen(m)``
    The number of bits of the unsigned integer ``m`` (0 for 0, 1 for 1, 8 for
    150).

``rshift_round(v, n)``
    For ``n`` >= 1: ``(v + 2^(n-1) - s) >> n`` with an arithmetic shift,
    where ``s`` is 1 for negative ``v`` and 0 otherwise. This rounds to
    nearest with ties away from zero. For ``n`` = 0 it is ``v``.

``shift(v, n)``
    ``rshift_round(v, n)`` for ``n`` >= 0, and ``v << -n`` for ``n`` < 0.

``sat(v, lo, hi)``
    ``v`` clamped to ``[lo, hi]``.

``cmul(x, w)``
    Complex product of points ``x`` and ``w`` with 16-bit components, each
    component rounded by ``rshift_round(., 15)``:
    ``re = rshift_round(xr*wr - xi*wi, 15)``,
    ``im = rshift_round(xr*wi + xi*wr, 15)``.

A point is a complex value with 16-bit I and Q components, stored in a 32-bit
word with I in bits 15:0 and Q in bits 31:16. The magnitude of a block of
points is ``M``, the largest of ``|I|`` and ``|Q|`` over every point of the
block. Block exponents are integers. A block of mantissas ``x`` with exponent
``e`` stands for the values ``x * 2^e``. The hardware keeps exponents as
10-bit two's complement numbers.

Sample front end
----------------

Each beat of ``smp_data`` carries four samples, the oldest in bits 7:0. Sample
``k`` of a beat has I in bits ``8k+3:8k`` and Q in bits ``8k+7:8k+4``, each a
4-bit two's complement number. Sample ``n`` of a frame (0 to 2047) is sample
``n mod 4`` of the frame's beat ``n div 4``.

The carrier NCO is a 32-bit phase accumulator. It is cleared when a search is
accepted and advances by ``CARRIER_STEP`` for every sample, so sample number
``q`` of the search (counted over all frames and periods) has phase
``theta_q = q * CARRIER_STEP mod 2^32``. The table index is
``idx = theta_q[31:26]``.

The sine table has 64 entries:
``SIN[i] = round(31 * sin(2 * pi * i / 64))``, rounded to nearest with ties
away from zero, and ``COS[i] = SIN[(i + 16) mod 64]``. The wipe-off multiplies
the sample by ``exp(-j * theta)``:

- ``I' = I * COS[idx] + Q * SIN[idx]``
- ``Q' = Q * COS[idx] - I * SIN[idx]``

``I'`` and ``Q'`` lie within -496 to 496 and are stored sign-extended as a
16-bit point at frame index ``n``. The frame's exponent is 0 and its magnitude
``M`` is taken over the 2,048 stored points.

Gold code generator
-------------------

The C/A code of PRN 1 to 32 is generated as in the GPS interface
specification: G1 = 1 + x^3 + x^10 and G2 = 1 + x^2 + x^3 + x^6 + x^8 +
x^9 + x^10, both starting from all ones, with the code chip equal to the G1
output XOR the two G2 phase-selector taps of the PRN. Chip 0 is the first chip
after the start.

The code is sampled at 2.048 Msps by an 11-bit chip NCO that adds 1023 for
every sample, so point ``n`` (0 to 2047) carries chip ``floor(n * 1023 /
2048)``. A chip of 0 gives the point (+1, 0), a chip of 1 the point (-1, 0).
The code frame has exponent 0 and ``M`` = 1.

FFT engine
----------

Memory layout
~~~~~~~~~~~~~

Frame point ``n`` (11 bits) is held in frame bank ``parity(n)`` (the XOR of
the 11 index bits) at address ``n[10:1]``. The two points of every butterfly
and the four samples of every beat therefore fall two in each bank.

Stage rule
~~~~~~~~~~

Every transform stage and the multiply pass start from the magnitude ``M`` and
exponent ``e`` of the block that the previous step wrote. The input shift of
the step is

- ``s = 0`` when ``M`` = 0,
- ``s = bitlen(M) - 13`` otherwise (from -12 to 2).

Both inputs of every butterfly, and the frame point of the multiply pass, are
replaced by ``shift(component, s)`` before use. A negative ``s`` is an exact
left shift. The step's output exponent is ``e + s``, plus 15 more for the
multiply pass. The step's outputs never exceed 23,170 in magnitude, so no
output saturates.

Twiddles
~~~~~~~~

The twiddle ROM holds a quarter wave, ``Q[k] = round(32767 * cos(pi * k /
1024))`` for ``k`` = 0 to 512, rounded to nearest with ties away from zero.
For ``k`` = 0 to 1023, ``C[k]`` and ``S[k]`` stand for ``cos`` and ``sin`` of
``2 * pi * k / 2048``:

- ``k <= 512``: ``C[k] = Q[k]``, ``S[k] = Q[512 - k]``
- ``k > 512``: ``C[k] = -Q[1024 - k]``, ``S[k] = Q[k - 512]``

The forward twiddle is ``W = (C[k], -S[k])`` and the inverse twiddle is
``W = (C[k], S[k])``.

Forward transform
~~~~~~~~~~~~~~~~~

Decimation in frequency, in place, 11 stages ``t`` = 0 to 10 with span
``h = 1024 >> t``. Butterfly ``j`` (0 to 1023) of stage ``t`` takes the points
``i`` and ``i + h``, where ``i`` is ``j`` with a 0 bit inserted at bit
position ``log2(h)``, and the twiddle index is ``k = (j mod h) << t``. With
``a`` and ``b`` the shifted inputs:

- ``out[i] = a + b``
- ``out[i + h] = cmul(a - b, W)``

The result of the 11 stages is the spectrum in bit-reversed order: position
``p`` holds bin ``bitrev11(p)``.

Inverse transform
~~~~~~~~~~~~~~~~~

Decimation in time, in place, 11 stages ``t`` = 0 to 10 with span
``h = 1 << t``. Pairs and butterfly numbering are as in the forward transform,
with the twiddle index ``k = (j mod h) << (10 - t)``. With ``a`` and ``b`` the
shifted inputs and ``u = cmul(b, W)``:

- ``out[i] = a + u``
- ``out[i + h] = a - u``

Its input is in bit-reversed order and its output in natural order, so no
reordering pass is needed. The transform is unnormalized (no division by
2048).

Code spectrum
~~~~~~~~~~~~~

The code frame is loaded with points of exponent 0 and ``M`` = 1, and goes
through the forward transform. The first stage's left shift of 12 places the
code at full scale, and each later stage keeps it there. This normalization
keeps the multiply pass's rounding noise well below the signal. The last stage
(``h = 1``) writes its two outputs, positions ``2w`` and ``2w + 1``, as one
word ``w`` of the code memory instead of the frame memory. Each point is
stored conjugated (Q negated), position ``2w`` in bits 31:0 and ``2w + 1`` in
bits 63:32. The stored spectrum's exponent ``e_code`` is the last stage's
output exponent.

The stored spectrum is valid only once a build has completed. The flag
``code_valid`` is cleared by ``rst_core_n``, by ``bist_en``, by ``scan_mode``
and at the start of a build, and set at its end. An ABORT taken in the last
cycle of the code transform leaves ``code_valid`` set. A search builds the
spectrum when its PRN differs from the stored PRN or ``code_valid`` is clear.

Multiply pass
~~~~~~~~~~~~~

After a frame's forward transform, position ``p`` = 0 to 2047 of the frame
memory is replaced by ``cmul(shift(x_p, s), c_p)``, where ``c_p`` is the
stored code point of position ``p`` and ``s`` follows the stage rule. The
output exponent is ``e + s + e_code + 15``.

Correlation output
~~~~~~~~~~~~~~~~~~

The last inverse stage (``h = 1024``) writes delay ``tau`` = ``i`` and
``i + 1024`` into the correlation memory instead of the frame memory, as 8-bit
I and Q. Its window follows the stage's input magnitude after the shift,
``M' = shift(M, s)``, raised by the stage's growth bound of 1 + sqrt(2)
(rounded up to 2.5):

- ``B = 2 * M' + (M' >> 1)``
- ``w = max(0, bitlen(B) - 7)``

Each output component ``v`` is stored as ``sat(rshift_round(v, w), -128,
127)``. The frame's correlation exponent is ``e_corr[f] = e + s + w``, where
``e`` is the stage's input exponent.

Correlation word ``tau`` (one word per delay, bank ``tau[10]``, address
``tau[9:0]``) holds frame ``f`` in lane ``f``, bits ``16f+15:16f``, with I in
the low byte and Q in the high byte. Each inverse transform writes only its
own lane, through the bit mask.

Doppler bins
------------

For each delay ``tau`` = 0 to 2047, the four frame values ``x_f`` are aligned to
the largest exponent ``E = max(e_corr[0..3])``:
``y_f = rshift_round(x_f, min(E - e_corr[f], 9))`` for each component. A
4-point DFT across frames gives four bins (with ``j`` the imaginary unit):

- ``Y0 = y0 + y1 + y2 + y3`` (0 Hz)
- ``Y1 = y0 - j*y1 - y2 + j*y3`` (+250 Hz)
- ``Y2 = y0 - y1 + y2 - y3`` (+-500 Hz)
- ``Y3 = y0 + j*y1 - y2 - j*y3`` (-250 Hz)

The power of bin ``m`` is ``P_m = re(Y_m)^2 + im(Y_m)^2`` (at most 2^19). It
is brought to the grid's scale with ``k = 2 * E - GRID_SHIFT``:

- ``k >= 0``: ``g_m = min(P_m << k, 65535)``
- ``k < 0``: ``g_m = min((P_m + 2^(-k-1)) >> -k, 65535)``

A residual Doppler of ``+250 Hz`` shows in bin 1 because the front end
multiplies by ``exp(-j * theta)``.

Noncoherent grid
----------------

The grid holds one word per delay with four 16-bit cells, cell ``m`` in bits
``16m+15:16m``. Delay ``tau`` is in grid bank ``tau[0]`` at address
``tau[10:1]``. In the first period of a search, cell ``(tau, m)`` is written
with ``g_m``. In later periods it becomes ``min(cell + g_m, 65535)``. A grid
word read at cycle ``c`` is written back at cycle ``c + GRID_LATENCY``, which
is odd and at most 13, so each bank alternates a read and a write.

Clip flag
~~~~~~~~~

A strong satellite summed over many periods at a small ``GRID_SHIFT`` can
reach the clip value in a run of neighbouring cells. The list then keeps the
first of them, and the reported delay or bin can be the wrong one. From
release 1.1 the block tells software that this happened, so that it can
search again with a larger ``GRID_SHIFT``.

The flag ``saturated`` is cleared when the first period of a search starts.
It is set when a value exceeds 65,535 before it is clipped, at either clip
point:

- a bin power ``g_m`` of any delay, before its ``min``, in any period;
- a grid cell ``cell + g_m``, before its ``min``, in any period after the
  first.

A value of exactly 65,535 is no clip. The last period counts as every other
one. When a search ends COMPLETE, the flag is copied to STATUS.GRID_SATURATED
together with NOISE_SUM, THRESHOLD and CANDIDATES.

Candidate list
--------------

The list holds the ``LIST_LEN`` strongest cells seen in the last period,
ordered by power, highest first. Each cell carries its power, delay and bin.
Cells arrive in the order of delay and, within a delay, of bin. A new cell
goes behind every entry of equal or higher power and ahead of every entry of
lower power. This is a stable sort of all 8,192 cells by descending power, of
which the first ``LIST_LEN`` are kept. An empty entry ranks below every cell.

The noise-floor sum ``NOISE_SUM`` is the sum of all 8,192 cells of the last
period (29 bits). The threshold is

``THRESHOLD = (NOISE_SUM * THRESHOLD_FACTOR) >> 17``

which is the mean cell times ``THRESHOLD_FACTOR / 16``. Entries whose power is
strictly greater than ``THRESHOLD`` are sent in rank order, from rank 0, until
the first entry that is not. ``CANDIDATES`` counts them.

Candidate word
~~~~~~~~~~~~~~

====== ============= ====================================================
bits   field         content
====== ============= ====================================================
47:42  prn           PRN of the search, 1 to 32
41:34  doppler_bin   ``DOPPLER_BIN`` of the search, as written
33:32  fine_bin      Doppler bin ``m`` (0: 0 Hz, 1: +250, 2: +-500, 3: -250)
31:21  delay         code delay ``tau`` in samples, 0 to 2047
20:5   power         grid cell
4:0    rank          position in the list, 0 for the strongest
====== ============= ====================================================

A correlation peak at delay ``tau`` means that chip 0 of the code starts at
sample ``tau`` of each frame.

Timing and sizes
----------------

Cycle budget
~~~~~~~~~~~~

The transform runs one butterfly a cycle and drains its pipeline between
stages, because the next stage reads the points that the last one wrote and
its shift is known only then. With a drain of at most 12 cycles a stage takes
1,036 cycles. The budget of one pass of the sustained workload (a new PRN for
every search, one period a search, streams never stalled) is:

=============================================================== =========
step                                                            cycles
=============================================================== =========
code spectrum build (1,024 generate, 11 x 1,036 transform)      12,420
four frames x (512 load + 11,396 FFT + 2,048 multiply + 11,396) 101,408
Doppler, grid and ranking of 2,048 delays, with drain           2,080
sequencing and candidate emission                               about 200
total                                                           about 116,100
=============================================================== =========

The specification's limit is 125,000 cycles a pass, so the plan keeps about
7% in hand. Searches of several periods build the spectrum once, and their
passes take about 103,700 cycles.

Read path and hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The slow-corner read takes 7.35 ns (1P) and 7.48 ns (2P), 7.72 ns and
7.86 ns with the 5% derate, of the 8.333 ns period. With 0.28 ns of
uncertainty and about 0.1 ns of flip-flop setup, the 2P read leaves about
0.1 ns for wire and clock skew, so every DOUT bit is captured by a flip-flop
inside the memory wrapper with no logic in front of it. Placement keeps each
capture flip-flop in the rows just outside the macro's halo, in front of its
pin. The macro inputs need
0.85 to 1.05 ns of hold at the slow corner (0.34 to 0.41 ns at fast). The
clock tree puts the macros' clock pins about 0.9 ns ahead of the flip-flops
at the slow corner (0.4 ns at fast), which covers that hold without a delay
cell on each of about 2,000 inputs. The capture flip-flop's clock is late by
the same 0.9 ns, but the capture flip-flop's setup, the clock derate and the
capture offset take about 0.65 ns of it, so the worst read path keeps about
+0.59 ns at a 0.91 ns advance and +0.38 ns at 0.7 ns. The macro inputs keep
more than 6 ns for setup.

Port budgets
~~~~~~~~~~~~

Every port is registered at the edge of the block. Port buffers are placed
beside their pins, and so is each output register that drives its port
alone. The budgets outside the
block are 3.8 ns for the sample stream, 4.7 ns for the candidate stream and the
BIST bus, 9 ns for AHB-Lite and ``irq``, and 40% of the clock's period for
every other port. Inside the block a registered input has 8.333 - 3.8 -
0.28 = 4.25 ns on the sample stream, and a registered output the same.
``cand_ready`` has 8.333 - 4.7 - 0.28 = 3.35 ns, less the capture
flip-flop's setup, so it reaches only the two entries of the candidate
output buffer, beside its pins. Port delays count from the mean register clock
arrival, so the tree's insertion cancels out of every budget, and the port
registers stay on the ordinary tree within the register spread of the mean.

SRAM inputs and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro inputs allow 0.595 ns of slew at the slow corner. A cell of drive 1
or 2 that drives a macro input over more than 150 um is taken to drive 4
before hold repair, since such a net reached 0.59 ns once extracted. The
BIST bus keeps one row register copy for each macro row.

The rows hold 1 nF of decap cells, three times the workload's switched
capacitance per cycle (about 57 mW at 1.2 V and 120 MHz gives 0.33 nF). They are
placed before detailed routing, and fill uses plain filler cells only.

Outline
~~~~~~~

The seven macros cover 1.848 mm2 (four 1P 1024x64 of 784.48 x 336.46 um and
two 2P 1024x32 of 685.49 x 385.37 um plus one more 1P). The logic was planned
at about 0.62 mm2, because every scan flip-flop takes at least 63.5 um2 and
the kit has no adder cell. At 53% utilization the core needs
(1.848 + 0.62) / 0.53 = 4.66 mm2, which a 3:1 rectangle gives as about
3.73 mm x 1.24 mm. The outline is recomputed from the first synthesis and
fixed at RTL freeze.

Floorplan and clocking
----------------------

The north row holds ``u_corr_ram0``, ``u_corr_ram1``, ``u_grid_ram0`` and
``u_grid_ram1`` from west to east, flush with the north edge with their pins
facing south. The south row holds ``u_code_ram``, ``u_frame_ram0`` and
``u_frame_ram1``, flush with the south edge and mirrored so that their pins
face north. A west column of about 200 um holds the AHB-Lite registers, the
crossings and the BIST bus with the west pins. The middle band holds the FFT
engine above the frame pair, and the Doppler unit, grid accumulator and
candidate list under the grid pair. Data thus flows in at the south-east
corner, through the frame memories and the butterfly, north into the
correlation memories, east through the grid and out at the north-east corner.
The candidate list forms one cluster under the east half of the grid pair,
between the grid's read capture registers and the candidate pins, and the
candidate output buffer stands in a box of 200 um beside those pins, east of
the grid pair. Every signal pin keeps the layer, shape and position that it
had in release 1.1, so that the block drops into the same slot.

``clk_core`` clocks about 4,500 flip-flops and 18 macro clock pins through a
trunk along the middle band, with a fanout of at most 8 at every level. The
macros hang on short branches so that they are clocked ahead of the
flip-flops. The registers away from the trunk have branches of their own,
padded to the mean arrival of the gated registers: the capture flip-flops of
each macro, the ``clk_core`` registers of the west column and each unit's
other ungated registers, in leaves of eight. On the routed design the register arrivals of each clock must lie
within 0.5 ns of each other, and the macros' mean arrival must lead the
registers' mean by 0.7 to 1.2 ns at the slow corner and 0.25 to 0.6 ns at the
fast one. The mean register arrival stays within 0.15 ns of release 1.1's
(2.067 ns at slow, 0.916 ns at fast), since the chip's tree is balanced
against it. Clock nets are routed on Metal3 to Metal5 and estimated at the
mean resistance of those layers, 0.95 ohm/um, while the tree is padded.
``clk_fab`` clocks the west column alone. Each of the six units
has its own clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``), enabled
while the unit has work and forced on by ``scan_en``.

Scan is full, with seven balanced chains on ``clk_core`` and one on
``clk_fab``, stitched by location after placement.

Sizing parameter
----------------

``LIST_LEN`` (package ``acq_pkg``) sets the candidate list length, 16 planned
and 8 to 32 allowed. It moves the size of the candidate list and the depth of
its insertion loop, and not the throughput.
