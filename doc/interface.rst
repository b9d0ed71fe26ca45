acq_engine interface
====================

The block has two clock domains. ``clk_core`` runs the engine, the two
streams and the BIST bus. ``clk_fab`` runs the AHB-Lite slave, its registers
and ``irq``. ``clk_core`` runs at up to 120 MHz and ``clk_fab`` at up to
50 MHz, with no phase relation and in any ratio. Every crossing carries a
level or held data, so neither clock has a lower limit. Every input is
sampled and every output driven by a flip-flop at the block's edge.

Ports
-----

================== ===== ====== ========= ================================================
port               dir   width  clock     function
================== ===== ====== ========= ================================================
clk_core           in    1                engine clock, up to 120 MHz
rst_core_n         in    1                engine reset, active low, asserted asynchronously
smp_valid          in    1      clk_core  sample beat valid
smp_ready          out   1      clk_core  sample beat taken
smp_data           in    32     clk_core  four samples, oldest in bits 7:0
cand_valid         out   1      clk_core  candidate valid
cand_ready         in    1      clk_core  candidate taken
cand_data          out   48     clk_core  candidate word
clk_fab            in    1                AHB-Lite clock, up to 50 MHz
rst_fab_n          in    1      clk_fab   AHB-Lite HRESETn, released in step with clk_fab
ahb_hsel           in    1      clk_fab   slave select
ahb_haddr          in    12     clk_fab   byte address
ahb_htrans         in    2      clk_fab   transfer type
ahb_hwrite         in    1      clk_fab   write
ahb_hsize          in    3      clk_fab   transfer size
ahb_hburst         in    3      clk_fab   burst type (not used)
ahb_hprot          in    4      clk_fab   protection (not used)
ahb_hwdata         in    32     clk_fab   write data
ahb_hready         in    1      clk_fab   previous transfer complete
ahb_hreadyout      out   1      clk_fab   transfer done
ahb_hrdata         out   32     clk_fab   read data
ahb_hresp          out   1      clk_fab   error response
irq                out   1      clk_fab   interrupt, active high
bist_en            in    1      clk_core  BIST mode
bist_sel           in    4      clk_core  macro port select
bist_addr          in    10     clk_core  BIST address
bist_din           in    64     clk_core  BIST write data
bist_bm            in    64     clk_core  BIST bit mask, 1 writes the bit
bist_men           in    1      clk_core  BIST access enable
bist_wen           in    1      clk_core  BIST write
bist_ren           in    1      clk_core  BIST read
bist_dout          out   64     clk_core  BIST read data
scan_mode          in    1                test mode, 0 in function
scan_en            in    1                scan shift enable
scan_in            in    8                chain inputs, 6:0 on clk_core, 7 on clk_fab
scan_out           out   8                chain outputs, 6:0 on clk_core, 7 on clk_fab
================== ===== ====== ========= ================================================

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored. ``scan_out`` is
tied low in the RTL and driven by the chains once they are stitched. Outside
test it shows the last flip-flop of each chain. Six of the eight have no
reset, so ``scan_out`` can be unknown after reset in simulation, and the chip
must not use it outside test.

Sample stream
-------------

``smp_ready`` is high only while the engine loads a frame. A beat is taken
in every cycle in which ``smp_valid`` and ``smp_ready`` are both high.
``smp_ready`` is low in the cycle after the last beat of a frame, and stays
low while the frame is transformed. The stream has no frame marker. The
engine takes exactly 2,048 beats per period, in frames of 512 beats, so the
snapshot buffer must present the first beat of a period as the first beat
after a START, and must be restarted at a period boundary after an abort, a
BIST abort or a reset of ``clk_core``, before the next START. A source that
goes on from where it stopped after an abort misplaces every delay of the
next search by its offset.

Back-pressure: ``smp_valid`` may be low in any cycle. The engine waits, and
the result is the same as without the gap.

Candidate stream
----------------

``cand_valid`` rises when a candidate is ready and stays high, with
``cand_data`` unchanged, until a cycle in which ``cand_ready`` is high. The
candidate is taken at the rising ``clk_core`` edge that ends that cycle, and
is never offered again. Candidates leave in rank order. ``cand_ready`` may be
low for any time, and may be high while ``cand_valid`` is low.

The candidates pass a two-entry output buffer beside the pins. The port entry
drives ``cand_valid`` and ``cand_data``, and ``cand_ready`` loads and empties
it directly. The candidate list sees only the buffer's registered state, so it
sends at most one candidate every second cycle, and a second candidate waits
in the buffer while the port entry is not taken. When the port entry is taken
and a second candidate waits, that candidate is on the port from the same
edge on, so ``cand_valid`` stays high.

A search ends COMPLETE only once both entries are empty. Busy falls, with
CANDIDATES in place, at the third ``clk_core`` edge after the edge that takes
the last candidate (edge t + 3 in section Command crossing). An abort during
candidate sending drops the waiting candidate, which is never offered, and
ends the search ABORTED once the candidate on ``cand_data`` has been taken.
``rst_core_n`` empties both entries, and ``cand_valid`` is low from the
assertion of ``rst_core_n`` until the next candidate of a new search.

Registers
---------

Byte offsets on ``ahb_haddr``. Only 32-bit transfers (``ahb_hsize`` = 2) at
word-aligned addresses are accepted; any other size or alignment gets an
error response and changes nothing. Offsets not listed read 0 and ignore
writes. START, ABORT and unused bits read 0. A read or a START in the cycle
after a write sees the written value.

======= ================ ====== ======================================================
offset  name             access content
======= ================ ====== ======================================================
0x000   ID               RO     0x4143_01LL, with LL = ``LIST_LEN``
0x004   START            WO     any write starts a search
0x008   ABORT            WO     any write aborts the running search
0x00C   STATUS           RO     engine state and last result
0x010   IRQ_STATUS       RW1C   interrupt causes
0x014   IRQ_ENABLE       RW     interrupt enables, reset 0
0x018   PRN              RW     bits 5:0, PRN 1 to 32
0x01C   CARRIER_STEP     RW     bits 31:0, NCO step per sample
0x020   DOPPLER_BIN      RW     bits 7:0, copied into every candidate
0x024   PERIODS          RW     bits 4:0, 1 to 16 periods per search
0x028   GRID_SHIFT       RW     bits 5:0, grid scale
0x02C   THRESHOLD_FACTOR RW     bits 7:0, threshold factor in sixteenths
0x030   NOISE_SUM        RO     bits 28:0, of the last completed search
0x034   THRESHOLD        RO     bits 19:0, of the last completed search
0x038   CANDIDATES       RO     bits 5:0, candidates sent by the last completed search
======= ================ ====== ======================================================

ID identifies the block and its list length. Its byte ``01`` is a fixed
code and not a revision, so it reads the same in every release.

The six configuration registers (PRN to THRESHOLD_FACTOR) have no reset, so
that a reset of ``clk_fab`` alone never changes a configuration that the core
is about to copy. Software must write all six before the first START; until
then they read as unknown. They can be written only while the engine is idle
(STATUS.BUSY = 0). A write while busy gets an error response and is dropped.

STATUS
~~~~~~

===== ============== =============================================================
bits  field          meaning
===== ============== =============================================================
0     BUSY           a START was accepted and its search has not reported done
1     BIST_ACTIVE    ``bist_en`` is high, as seen through the synchronizer
2     CORE_RESET     ``clk_core`` is in reset, as seen through the synchronizer
6:4   LAST_RESULT    result of the last search (below)
7     GRID_SATURATED the last search that ended COMPLETE clipped a bin power or
                     a grid cell (release 1.1 and later, 0 before)
===== ============== =============================================================

==== ============== ======================================================
code result         meaning
==== ============== ======================================================
0    NONE           no search has ended since ``rst_fab_n``
1    COMPLETE       the search ran to the end and sent its candidates
2    ABORTED        stopped by an ABORT write
3    BIST_ABORTED   stopped or refused because ``bist_en`` was high
4    LOST_TO_RESET  ``clk_core`` was reset while the search ran
==== ============== ======================================================

NOISE_SUM, THRESHOLD, CANDIDATES and STATUS.GRID_SATURATED change only when
a search ends COMPLETE, at the edge at which LAST_RESULT changes. They read 0
after ``rst_fab_n`` until then, and an aborted, BIST-aborted or lost search
leaves them as they were. The clip rule is given in the specification,
section Noncoherent grid.

BIST_ACTIVE and CORE_RESET change at the second ``clk_fab`` edge after their
``clk_core`` levels. The BIST level rises at edge n and falls at edge f + 3
(section BIST bus). The reset level rises when ``rst_core_n`` is asserted and
falls at the first ``clk_core`` edge, from the third after its release, that
sees the request low.

IRQ_STATUS and irq
~~~~~~~~~~~~~~~~~~

===== ====== ===========================================================
bit   name   set when
===== ====== ===========================================================
0     DONE   a search ends, with any result
1     LOST   a search ends LOST_TO_RESET (also sets DONE)
===== ====== ===========================================================

Bits are cleared by writing 1. A set and a clear of the same bit at one edge
leave it set. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set, registered one ``clk_fab`` cycle after the bit. IRQ_STATUS is set at the
edge after the one that writes LAST_RESULT, so ``irq`` rises two ``clk_fab``
cycles after the done edge (section Command crossing).

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

Every transfer completes with no wait state and an OKAY response, except the
refused ones, which get the two-cycle ERROR response (``ahb_hreadyout`` low
with ``ahb_hresp`` high, then both high). ``ahb_hreadyout`` is high and
``ahb_hresp`` low during ``rst_fab_n``. A refused transfer changes nothing.

====================================================== =========================
request                                                response
====================================================== =========================
START while idle, core out of reset, BIST not active,   OKAY, search starts
PRN 1 to 32 and PERIODS 1 to 16
START while busy                                       ERROR
START while STATUS.CORE_RESET or STATUS.BIST_ACTIVE    ERROR
START with PRN or PERIODS out of range                 ERROR
configuration write while busy                         ERROR
ABORT while busy                                       OKAY, search aborted
ABORT while idle                                       OKAY, no effect
size other than 32 bits, or unaligned address          ERROR
====================================================== =========================

Command crossing
----------------

A START sets a request level in ``clk_fab`` that crosses to ``clk_core``
through a two-flop synchronizer. The core accepts a request when it is idle,
has seen the request low since its own reset or its last accepted request, and
copies all six configuration registers in the cycle it accepts. It never reads
them again during the search. It then raises its busy level, which crosses
back through a two-flop synchronizer and clears the request. The core drops
busy only when the search has ended and it has seen the request low.

The core writes LOST_TO_RESET into its result code when it accepts the START.
When the search ends, one ``clk_core`` edge or more before busy falls, it
writes the search's own code and, for COMPLETE, copies NOISE_SUM, THRESHOLD,
CANDIDATES and the grid flag. These registers have no reset and hold until
the next accepted START, so a reset of ``clk_core`` cannot change them while
the fab side takes them.

The fab side takes a falling busy level as the search's done. Its done edge h
is the third ``clk_fab`` edge after the ``clk_core`` edge at which busy falls.
At edge h LAST_RESULT takes the result code, NOISE_SUM, THRESHOLD, CANDIDATES
and STATUS.GRID_SATURATED take the copied values for COMPLETE, and
STATUS.BUSY falls, which unlocks the configuration. IRQ_STATUS.DONE (with
LOST for LOST_TO_RESET) is set at edge h + 1, and ``irq`` rises at edge h + 2.
A read of IRQ_STATUS returns the value that its next edge writes, so a read
whose address phase begins at edge h already shows DONE.

STATUS.BUSY is the OR of the request, the synchronized busy level and that
level one ``clk_fab`` cycle earlier. It reads 1 from the cycle after the START
write up to edge h, so a STATUS read whose address phase begins at edge h or
later returns BUSY 0 together with the finished search's result and flag.

ABORT sets an abort level that crosses the same way and is cleared at done.
The core stops the running step, leaves the memories idle, and ends the
search ABORTED. An abort during candidate sending drops a candidate that
waits in the output buffer and ends the search after the candidate on
``cand_data`` has been taken.

The abort level is set at the ``clk_fab`` edge that ends the ABORT's address
phase, and the core takes it at the second ``clk_core`` edge after that edge
(edge n). The units are told at edge n + 1 and have stopped at edge n + 2. The
core records ABORTED at the end of the first cycle in which it finds every unit
idle, which is edge n + 3 in most phases, and its busy level falls one edge
later. The done then crosses as for any search, so ``irq`` rises at the fifth
``clk_fab`` edge after the edge at which busy falls.

The table gives that edge for each phase. Edge a is the edge at which the core
accepts the START, the third ``clk_core`` edge after the ``clk_fab`` edge that
ends the START's address phase. Edge r is the fourth ``clk_core`` edge after the
third ``clk_fab`` edge after edge a. Edge m takes the last beat of a frame, and
edge t takes the candidate on ``cand_data``. The last cycle of a step is the
cycle in which its unit reports done, at the end of which the core would start
the next step.

============================================================ ==================
phase or condition                                           busy falls at edge
============================================================ ==================
CHECK (n at or before a)                                     r
code generation, n = a + 1025 to a + 1027                    a + 1030
frame load, n = m + 1 to m + 4                               m + 7
last cycle of an FFT step or of the candidate list           n + 3
last cycle of a Doppler and grid pass before the last period n + 3
a candidate on ``cand_data`` after edge n + 1                t + 3
COMPLETE recorded at edge n                                  n + 1
any other cycle of a search                                  n + 4
============================================================ ==================

Busy never falls before edge r, whatever the table gives, because the core
drops busy only once it has seen the request low, and the request falls at
the third ``clk_fab`` edge after edge a. This holds back only an abort that
reaches the core within a few cycles of the START. CHECK is the one cycle
after edge a, and an ABORT can reach the core in it, or before edge a, only
when ``clk_fab`` runs faster than half the ``clk_core`` frequency.

The code generation issues the write of its last point pair at edge a + 1026,
and a frame load the write of its last beat at edge m + 2. A write issued at
an edge reaches its macro at the next edge. An abort stops neither the last
write nor the done that follows it, so an abort taken from the edge before
the last write up to the last cycle of the step ends at the fixed edge of the
table.

At the ports, the last cycle of a code transform, or of a pass that a frame
load follows, is the cycle two edges before ``smp_ready`` would rise. In the
last period the candidate list collects during the pass, so an abort in the
last cycle of that pass ends at n + 4. The candidate list's last cycle begins
at edge t + 1, where t takes its last candidate. A search aborted there ends
ABORTED although every candidate was sent, so NOISE_SUM, THRESHOLD and
CANDIDATES keep their values. From edge t + 2 the core has recorded COMPLETE,
and an abort taken then has no effect.

The candidate list stops as any other step while ``cand_valid`` is low after
edge n + 1. A candidate that is on ``cand_data`` after that edge must be taken
first, so with ``cand_ready`` low the end waits on the receiver. The candidate
waiting behind it in the output buffer is dropped at edge n + 2.

A search stopped by ``bist_en`` takes the same path and ends at the same
edges. Its edge n is given in section BIST bus.

Resets
------

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer in ``clk_core``. The engine leaves reset at the second rising
``clk_core`` edge after ``rst_core_n`` rises; inputs are sampled from the
third edge on. In reset ``smp_ready`` and ``cand_valid`` are low, the BIST bus
takes no access, and ``code_valid`` is cleared. ``rst_fab_n`` is the AHB-Lite
HRESETn and is taken directly by the ``clk_fab`` registers. At power-up and
after scan, ``rst_fab_n`` must be low across at least two rising edges of
``clk_fab``, so that both stages of each synchronizer from ``clk_core``,
which have no reset, hold the core's levels when it is released. A transfer
whose address phase is in the first ``clk_fab`` cycle after ``rst_fab_n``
rises is served normally. After both resets together, LAST_RESULT reads NONE,
or the result that a reset of ``clk_core`` alone reports for the search that
was running.

Reset of clk_core alone
~~~~~~~~~~~~~~~~~~~~~~~

A running search is lost. The core's busy level falls at once, and at the
done edge h the fab side takes the LOST_TO_RESET that the core wrote when it
accepted the START, and sets IRQ_STATUS.LOST. A search has ended, and is no
longer lost, once the core has written its result, which is one ``clk_core``
edge or more before busy falls (edge t + 2 for COMPLETE, where edge t takes
the last candidate):

====================================== ==========================================
``rst_core_n`` asserted                search reported
====================================== ==========================================
before the core writes the result      LOST_TO_RESET, with NOISE_SUM, THRESHOLD,
                                       CANDIDATES and STATUS.GRID_SATURATED
                                       unchanged
from then to edge h                    its own result with all its values
after edge h                           already reported, nothing changes
====================================== ==========================================

While the core is in reset, and until it has seen the request low afterwards,
STATUS.CORE_RESET is 1 and a START gets ERROR. A request that was waiting when
the reset came is dropped by the fab side, which then reports LOST_TO_RESET in
the same way. A START written just before ``rst_core_n`` is therefore never
taken as a new start after the release. The first START accepted after a core
reset is the first one written after STATUS.CORE_RESET reads 0.

Reset of clk_fab alone
~~~~~~~~~~~~~~~~~~~~~~

A running search goes on with its copied configuration. The synchronizers
that carry the core's busy, reset and BIST levels into ``clk_fab`` have no
reset, so STATUS.BUSY stays 1 across the reset and a START in the first cycle
after it gets ERROR. IRQ_STATUS and IRQ_ENABLE are cleared by the reset, so
``irq`` stays low until software enables it again.

When the search ends, its done is reported as usual, unless ``rst_fab_n`` is
low at any time from the ``clk_fab`` edge before its done edge h to edge h.
The search is then not reported, and LAST_RESULT reads NONE. A START is
dropped when ``rst_fab_n`` is asserted before the first ``clk_core`` edge
after the ``clk_fab`` edge that ends its address phase. Otherwise it runs and
is reported as usual.

BIST bus
--------

``bist_en`` raises BIST_EN on all seven macros. ``bist_sel`` picks the macro
port that the access goes to:

==== ======================= ==== =======================
sel  port                    sel  port
==== ======================= ==== =======================
0    u_frame_ram0 port A     5    u_corr_ram0
1    u_frame_ram0 port B     6    u_corr_ram1
2    u_frame_ram1 port A     7    u_grid_ram0
3    u_frame_ram1 port B     8    u_grid_ram1
4    u_code_ram              9-15 none
==== ======================= ==== =======================

The bus is registered at the west edge and again near each row of macros. An
access (``bist_men`` with ``bist_wen``, ``bist_ren`` or both) sampled at
``clk_core`` edge ``n`` reaches the macro at edge ``n + 2``. Read data of the
selected port appear on ``bist_dout`` after edge ``n + 5`` and stay until the
next read; 32-bit ports return their word in bits 31:0 with bits 63:32 zero.
A read of select 9 to 15 leaves ``bist_dout`` unchanged. An access that both
writes and reads returns the word as the write leaves it in the macro.

The macros forbid any access in the cycle before and after a change of
BIST_EN. The bus therefore drops an access unless ``bist_en`` is high at the
edge that samples it and at the edges before and after it. The controller
raises ``bist_en`` at least one cycle before its first access and lowers it at
least one cycle after its last. ``bist_sel`` may change between accesses
without a gap.

While ``bist_en`` is high, the engine's own memory enables are forced low one
register stage before BIST_EN reaches a macro. A search that is running when
``bist_en`` rises ends BIST_ABORTED. A START that reaches the core while
``bist_en`` is high, or within two cycles after it falls, is accepted and
ends BIST_ABORTED without starting a step, so the configuration lock is
always released and ``irq`` raised. ``bist_en`` also clears ``code_valid``.
The BIST data registers take no reset. The bus samples ``bist_en`` from the
third ``clk_core`` edge after ``rst_core_n`` rises, so with ``bist_en``
already high the first access it takes is the one sampled at the fourth edge;
one sampled at the third edge is dropped.

``bist_en`` needs no synchronizer, and the core takes it at the ``clk_core``
edge that samples it high at the pin. That edge is edge n of the abort table
in section Command crossing, and the table gives the edge at which busy falls
for a search stopped by ``bist_en`` in every phase, with the same rows. The
stop is held until edge f + 2, where f is the first edge that samples
``bist_en`` low again, so a pulse of one cycle is enough. Three points differ
from an ABORT:

* The macros take no engine access from edge n + 1 to edge f + 2, so the
  writes that the units issue at edges n and n + 1 are dropped, although an
  ABORT taken at edge n lets them through. The last write of a code build
  (issued at a + 1026) is lost when n is a + 1025 or a + 1026, and that of a
  frame load (issued at m + 2) when n is m + 1 or m + 2. The end stays at
  a + 1030 or m + 7.
* A START accepted at an edge a from n to f + 2 finds the stop in CHECK and
  ends BIST_ABORTED at edge r, as the CHECK row gives. A START accepted at
  edge f + 3 or later runs. Because a START written while STATUS.BIST_ACTIVE
  reads 1 gets ERROR, this happens only when ``bist_en`` changes within a few
  cycles of the START write.
* When an ABORT and ``bist_en`` are taken at the same edge, the search ends
  BIST_ABORTED. The one taken later does not change the result.

Scan
----

With ``scan_mode`` high, the reset synchronizer is bypassed and ``code_valid``
is cleared. With ``scan_en`` high every clock gate is open and every macro's
MEN, BIST_EN and BIST_MEN are held low, so shifting never touches a memory.
The flip-flops shift, so the outputs carry shift data and the engine's state
is lost until both domains have been reset after ``scan_en`` falls.
