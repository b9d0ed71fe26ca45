Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with the case that fails, and the plan was changed as stated. A second
reading of the plan against the requirements gave the rows S1 to S5. The plan
for the 120 MHz grade (release 2.0) was read in the same way by one reviewer,
given the requirements, the plan, the locked limits, the released design and
the SRAM views, which gave the rows G1 to G4. The last
column names the bench run (``+test=...``) or flow run that covers the row.
A row whose run has not passed yet says so in the README's table of open
items.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A search for PRN 7 aborted during its code build, or a BIST test of
       ``u_code_ram`` between two PRN 7 searches, leaves a partial or foreign
       spectrum that the next PRN 7 search would use.
     - serious
     - ``code_valid`` is set only when a build completes, and cleared by
       ``rst_core_n``, ``bist_en``, ``scan_mode`` and the start of a build.
       A search builds when the PRN differs or the flag is clear.
     - ``abort``: abort during the PRN 7 build, then PRN 7 bit-exact.
       ``bist``: code memory written over BIST between two PRN 7 searches.
   * - R2
     - START followed at once by a PRN write changes the configuration while
       the core samples it. A reset of ``clk_fab`` alone in mid-search clears
       the registers under the search.
     - serious
     - The configuration is locked from START until done, the core copies it
       once on accepting the start, and STATUS.BUSY follows the core's busy
       level.
     - ``fab_reset``: configuration write in the cycle after START (ERROR),
       ``rst_fab_n`` alone in mid-search with bit-exact candidates.
   * - R3
     - A reset of ``clk_core`` alone means done never returns. A START written
       one cycle before ``rst_core_n`` looks like a new start after release.
       START gets OKAY while the core is in reset.
     - serious
     - The core's reset state crosses to ``clk_fab``. The fab side drops its
       request, reports LOST_TO_RESET and raises ``irq``. START gets ERROR
       while the core is in reset. The core accepts a request only after it
       has seen the request low.
     - ``core_reset``
   * - R4
     - BIST on ``u_frame_ram0`` port A while a search writes port B gives
       colliding writes. ``bist_en`` rising in a grid pass breaks the macro's
       rule of no access around a BIST_EN change.
     - serious
     - Registered ``bist_en`` refuses START, aborts a running search with its
       own result code and forces the engine's MEN low one stage before
       BIST_EN reaches a macro. A start waits two cycles after BIST.
     - ``bist``: ``bist_en`` in mid-search, START during BIST, write and read
       of every macro port.
   * - R5
     - With ``rst_fab_n`` through a synchronizer, an AHB write in the first
       cycle after release gets OKAY but is dropped. The same holds for a
       BIST write just after ``rst_core_n``.
     - serious
     - ``rst_fab_n`` is taken directly, its release timed as recovery and
       removal. The BIST data registers take no reset, and the interface
       states the first cycle at which ``bist_en`` is taken.
     - ``registers``: write and read in the first cycle after ``rst_fab_n``.
       ``bist``: access at the first allowed cycle after ``rst_core_n``.
   * - R6
     - Macro input hold of 0.85 to 1.05 ns at slow against a flip-flop
       clock-to-output of about 0.33 ns. An early macro clock of 0.3 to
       0.5 ns leaves about 2,000 inputs short, and so needs about 2,000 delay
       cells.
     - serious
     - The macros' clock pins hang on short branches, about 0.9 ns ahead of
       the flip-flops at slow and 0.4 ns at fast.
     - ``runs/first_route.rst``: SRAMs 1.003 ns ahead at slow and 0.432 ns
       at fast, 19 hold buffers on SRAM inputs
   * - R7
     - During scan shift only MEN was held low, so BIST_EN and BIST_MEN
       toggled from scan flip-flops.
     - minor
     - MEN, BIST_EN and BIST_MEN are all held low by ``scan_en`` in the
       memory wrappers.
     - ``scripts/scan_flush.sh``: a pattern through every chain, and a
       monitor on every macro enable while ``scan_en`` is high
   * - R8
     - Seven chains of at most 700 flip-flops cannot hold about 4,970
       flip-flops at ``LIST_LEN`` = 32.
     - minor
     - The chain length follows from the flip-flop count.
     - ``scripts/check_chains.tcl`` on the placed design
   * - R9
     - A throughput figure that stops at the last candidate reads low, or is
       missing, when the last search finds nothing above threshold.
     - minor
     - The figure counts from the first start to the done of the last search.
     - ``workload``
   * - R10
     - 0.5 mm2 of logic cannot hold about 4,800 scan flip-flops of at least
       63.5 um2 and 26,000 other cells, so the outline gave 55 to 56%.
     - minor
     - The logic is planned at about 0.62 mm2 and the outline comes from the
       first synthesis.
     - ``runs/first_placement.rst`` and ``runs/placement_scan.rst``
   * - R11
     - The SRAM read times were quoted low.
     - minor
     - 7.35 ns (1P) and 7.48 ns (2P), 7.72 and 7.86 ns derated.
     - ``runs/placement_scan.rst`` (2P read 7.83 ns with the derate)
   * - R12
     - The fast standard-cell corner is -40 C, but the kit's SRAM views exist
       at -55 C only.
     - minor
     - The fast corner times the macros by the -55 C views.
     - sign-off timing of the first route at the fast corner
       (``runs/first_route.rst``)
   * - R13
     - A code spectrum built from +-1 points uses about 8 of 16 bits, so the
       multiply pass loses the product in its rounding.
     - minor
     - The stage rule shifts the code left to full scale, with a negative
       exponent, before it is stored.
     - ``model/test_model.py`` and the bench's bit-exact runs
   * - R14
     - An 8-bit window fitted to the previous stage's magnitude clips the
       correlation peak that the last inverse stage doubles.
     - minor
     - The window sits above the stage's input magnitude by the growth bound
       of 2.5, and values beyond it saturate.
     - ``model/test_model.py`` (peak of the strong case not clipped)
   * - S1
     - START reaches the last synchronizer stage in ``clk_core`` and
       ``rst_fab_n`` asserts. The configuration clears while the core copies
       it, and the search runs with a wrong carrier step or period count.
     - serious
     - The configuration registers have no reset, so they hold until copied.
       Software writes all six before the first START.
     - ``fab_reset``: ``rst_fab_n`` while the request crosses, then the
       configuration and a bit-exact search
   * - S2
     - After ``rst_fab_n`` alone the busy synchronizer restarts at 0, so a
       START in the next cycle is accepted and the old search's done is taken
       for the new one. A status read just after START shows BUSY = 0.
     - serious
     - The synchronizers of the core's levels have no reset, and STATUS.BUSY
       is the OR of the request and the synchronized busy level.
     - ``fab_reset`` and ``registers``
   * - S3
     - START crosses while ``bist_en`` rises. If the core drops the request,
       no done returns and the configuration stays locked. If it keeps it,
       a search starts after BIST without being asked.
     - serious
     - The core accepts such a start and ends it at once BIST_ABORTED, which
       releases the lock and raises ``irq``.
     - ``bist``
   * - S4
     - After an abort or a core reset in mid-load the snapshot stream is off
       its period boundary, and every delay of the next search is wrong by
       the offset.
     - serious
     - The interface requires the snapshot buffer to restart at a period
       boundary after an abort or core reset, before the next START.
     - ``abort`` and ``core_reset``, with a sample source that keeps its
       position unless restarted
   * - S5
     - ``bist_en`` and ``bist_men`` rise together, or ``bist_sel`` moves with
       accesses running, so an access falls in the cycle around a BIST_EN
       change.
     - minor
     - BIST_EN rises on all macros with ``bist_en``, ``bist_sel`` steers only
       BIST_MEN, and an access is dropped unless ``bist_en`` is high at its
       edge and the edges on each side.
     - ``bist``: accesses in the cycles where ``bist_en`` rises and falls are
       dropped
   * - S6
     - A strong satellite summed over 16 periods at a small GRID_SHIFT brings
       a run of neighbouring cells to the clip value of 65,535. The list
       keeps the first of them, so the reported delay or bin can be wrong,
       and software has no sign that it should search again with a larger
       GRID_SHIFT. Found by reasoning after release 1.0.
     - serious
     - Release 1.1 adds STATUS.GRID_SATURATED, set when the last completed
       search clipped a bin power or a grid cell in any period, as an ECO
       on the released layout.
     - ``saturation`` in the release 1.1 testbench: a bin power that clips
       in the first period only, a cell sum that clips in the last period
       only, each of the eight clip sources alone, cells and powers of
       exactly 65,535 (no clip), ABORT after a clipping period, and the flag
       across resets of either clock and a BIST abort. Every case checks
       STATUS bit 7.
   * - G1
     - The 120 MHz plan put the port registers on an early clock branch to
       win back output budget. Port delays count from the mean register
       arrival, so the insertion cancels, and an early branch of 0.43 ns
       fails ``bist_en`` on setup (+0.426 ns at 8.333 ns before it), while
       one of 0.3 ns fails ``bist_dout[35]`` on hold at fast by about 16 ps.
     - serious
     - Port registers stay on the ordinary tree, within the register spread
       of the mean, with no early branch. ``bist_en`` joins the budget.
     - Routed timing at 8.333 ns per port (``runs/period_gap.rst`` before,
       sign-off's slack and the port-by-port table of
       ``make handoff-sdc-check`` after: ``bist_en`` +0.650 ns at slow); the
       clock check reports the port registers' arrival against the mean
       (-0.183 to +0.080 ns at slow)
   * - G2
     - The plan lowered the tree's insertion. The chip's tree is balanced
       against the block's 2.02 ns (slow) and 0.92 ns (fast); 0.5 ns less
       fails the chip's inputs on setup by 0.5 ns and every receiver of our
       outputs on hold at fast by about 0.22 ns, with identical pins.
     - serious
     - The release 2.0 tree keeps its mean register arrival within 0.15 ns
       of release 1.1's at each corner (2.067 ns slow, 0.916 ns fast, as the
       clock check read them on the release 1.1 result).
     - Clock check on the routed result, which fails beyond 0.15 ns: 2.154 ns
       at slow (+0.087 ns) and 0.959 ns at fast (+0.043 ns); the view check
       of the hand-off models
   * - G3
     - A two-entry candidate buffer can offer a second candidate after an
       abort, report COMPLETE and CANDIDATES while the last candidate still
       waits (and is then lost to a core reset), and offer a candidate twice
       when the port entry is loaded from a registered ``cand_ready``.
     - serious
     - ``cand_ready`` loads and empties the port entry directly. An abort
       drops the second entry unoffered. The search is done only when both
       entries are empty. ``rst_core_n`` empties both.
     - Bench ``candidate_stream_tb`` (``tests/bench/``): back-pressure
       patterns, an abort with both entries full, a core reset with a
       candidate waiting, a transfer in the first cycle after each reset,
       each matched to the model. Five faults planted in the buffer each
       failed at least one of its runs
   * - G4
     - The plan gave the SRAM read paths about 1.1 ns at 8.333 ns. It left
       out 0.65 ns of setup, clock derate and capture offset.
     - minor
     - About +0.59 ns at the 0.91 ns advance, +0.38 ns at the 0.7 ns floor.
       The advance stays within 0.7 to 1.2 ns at slow.
     - Routed timing of the read capture paths at slow: +0.588 ns on the
       release 1.1 layout at 8.333 ns (``runs/period_gap.rst``). On the
       release 2.0 result +0.628 ns or more where the capture flip-flop
       stands in front of its pin, and +0.306 ns on the 11 that placement
       left behind a buffer (``runs/worst_paths.rst``), at a 1.013 ns
       advance
