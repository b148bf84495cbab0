Kippen-HCB design review
========================

Reviewers who had no part in the plan, and who were given only the
requirements and the plan, worked concrete cases through it and reported
each fault with its failing case. Findings R1 to R17 came from the first
review and R18 to R23 from a second review of the revised plan. R24 and R25
came later, from the latency run and from a regression of the reworked write
datapath, and have not been through a review of their own. The Kippen-HCB
specification and the Kippen-HCB interface were fixed for every finding. Runs
named ``+test=...`` are runs of the testbench, and the models are in
``model/``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Qm = 2, Ncb = 1,000, k0 = 0, E = 3,000: row 1 updates word 75 at
       beat 3 as a repeat, then row 0 writes it whole at beat 18 and
       overwrites the sum. The same loss occurs with Ncb = 25,344, E = 52,736
       and with Qm = 6, Ncb = 12,672, E = 19,800.
     - serious
     - A word is written plainly only when it is whole and E is at most Ncb
       minus the filler count. Every other write reads and adds.
     - ``+test=formats`` with these three codeblocks
   * - R2
     - Readout of the whole Ncb bounds ingress at 64 x E/Ncb. Qm = 8,
       E = 8,448, Ncb = 25,344 settles at 21 LLRs per cycle.
     - serious
     - The header carries an output range, and readout, prior and write-back
       cover only that range. The workload and the egress bound are defined.
     - ``+test=workload``, and the bound in Kippen-HCB specification,
       section Throughput
   * - R3
     - ``m_wb_tready`` falls while ``m_dec`` runs. The reads made in the
       next 8 to 10 cycles reach a full output register, and the banks have
       already cleared them.
     - serious
     - Drain FIFO at the center with one read pointer per stream. Reads are
       started only against free entries.
     - ``+test=backpressure``
   * - R4
     - Three short codeblocks while one bank serves readout first. The other
       banks pass the markers of A and B before that bank passes A's, so a
       one-bit AND of markers never commits B and C.
     - serious
     - A marker count per bank. The slice commits when all 16 counts are
       nonzero and decrements them together.
     - ``model/bank_pipeline.m`` (two banks, three codeblocks),
       ``+test=tracker``
   * - R5
     - A skipped prior packet shifts every later combine by one codeblock,
       and a missing one stalls readout and then ingress.
     - serious
     - Prior packets carry the codeblock identifier and a start bit, and the
       length is checked. A mismatch or a time-out combines with zero and is
       flagged and counted.
     - ``+test=errors`` (missing, wrong identifier, short)
   * - R6
     - k0 = 30,000 with Ncb = 25,344 writes into another region. A packet
       whose ``tlast`` comes 10 beats early makes an LLR beat parse as a
       header.
     - serious
     - Every header field is checked and header beats are marked in
       ``s_llr_tuser``. A rejected codeblock allocates nothing and sends a
       flagged empty packet in order.
     - ``+test=errors``
   * - R7
     - Prior macros at the center cover x = 126 to 294 um, where every slice
       pin group falls, and leave 3.5 um of rows at the center, where about
       3,150 signals would have 2,530 tracks.
     - serious
     - The prior buffer moves into the north arm in two columns of two, and
       the die grows to 468 x 424 um.
     - first placement's congestion map and layout picture
   * - R8
     - Counted like the write path, with the slice input and distance
       registers, the first combined word leaves at cycle 22 or 23, not 20.
     - serious
     - Read commands reach the slices at header accept. Each slice reads and
       holds its first group at its own commit, and the release only opens
       the drain.
     - ``+test=latency``
   * - R9
     - A ping-pong prior buffer with both pointers in one pair serves one
       access per cycle. Readout runs near 35 LLRs per cycle, or the first
       word waits 192 cycles.
     - serious
     - One 1024-bit row across all four macros, written every other cycle
       and read between.
     - ``+test=prior_timing``
   * - R10
     - With Qm = 8 one slice gets five or more of a beat's eight words in
       about one beat in nine, which caps ingress near 58.
     - serious
     - A short queue per slice ahead of the crossbar register.
     - ``+test=workload`` (queue occupancy)
   * - R11
     - The skew split added up to 140 ps against the limit of 120 ps.
     - minor
     - One 100 ps window for every sink of both levels. Port budgets count
       from the mean register arrival, with port registers within 30 ps of
       it.
     - clock script on the flat layout, sign-off clocks at each level
   * - R12
     - A 190 x 180 um slice was at 62.7% before any buffer, leaving no room
       for the tree and repair.
     - minor
     - First outline 194 x 182 um (60.7%), fixed at RTL freeze from measured
       area.
     - floorplan check
   * - R13
     - Ready and valid outputs fell three cycles after reset was asserted.
     - minor
     - The synchronizer's output forces them low at once. Minimum reset
       length and truncated egress packets are specified.
     - ``+test=reset``
   * - R14
     - ``scan_en`` was held by case analysis in both modes, so it was never
       timed.
     - minor
     - Mode ``shift`` leaves it free and times it against 40% of the period.
     - sign-off timing in mode ``shift``
   * - R15
     - With Ncb = 350 the ring admits 341 codeblocks, and the tracker had no
       bound.
     - minor
     - 32 tracker entries. A full tracker stalls ingress.
     - ``+test=tracker``, ``model/tracker.m``
   * - R16
     - A full flag reaches the crossbar three cycles late, after up to 12
       more words, and the bank queue overflows.
     - minor
     - Per-bank credits in the top, and 8-entry queues that cover the credit
       loop.
     - ``model/bank_pipeline.m``, ``+test=tracker`` (hot bank)
   * - R17
     - A Qm = 6 gearbox that holds LLRs breaks the fixed write latency.
     - minor
     - The split holds no LLRs, and a row takes 10 or 11 LLRs of a beat.
     - ``+test=latency`` with Qm = 6
   * - R18
     - BG1 with Zc = 208 gives Ncb = 13,728, which is not a multiple of 64. A
       full-buffer range either misses 32 positions or ends beyond Ncb, so a
       legal codeblock is always rejected.
     - serious
     - The range is checked against Ncb rounded up to whole groups. Lanes at
       or beyond Ncb are zero on ``m_dec`` and ``m_wb`` and ignored on
       ``s_prior``.
     - ``+test=formats``
   * - R19
     - One late or orphaned prior packet makes every later codeblock lose its
       prior, because each mismatch uses up the next codeblock's turn.
     - serious
     - A packet for a finished, rejected or unknown codeblock is discarded
       and the waiting codeblock keeps waiting. A packet for a later
       codeblock is kept, and the codeblocks skipped are combined with zero.
     - ``+test=errors``
   * - R20
     - A misframed LLR packet after allocation either hangs the in-order
       release, because no end markers come, or leaves old LLRs in a freed
       region.
     - serious
     - An allocated codeblock is always finished. Its end markers are sent,
       its region is read out and cleared, its data and prior are discarded,
       and a flagged empty packet is sent in order.
     - ``+test=errors``
   * - R21
     - A retransmission without a prior whose filler lies outside the output
       range sends the filler to the decoder as zero, an erasure of known
       bits.
     - minor
     - Header decode checks that the range holds every filler position.
     - ``+test=formats``
   * - R22
     - A wrong prior length is found only after part of the codeblock has
       been combined and sent.
     - serious
     - Prior packets are buffered whole and checked before readout of their
       codeblock starts. The time-out runs until ``tlast``.
     - ``+test=prior_timing``, ``+test=errors``
   * - R23
     - Three or more updates of one position give a result that depends on
       an unstated order, because saturating after each add is not
       associative.
     - minor
     - Updates apply one at a time in beat order, then row order, saturating
       after each. The crossbar keeps per-bank order, bank forwarding acts as
       sequential updates, and the reference model follows the same order.
     - ``+test=formats`` (+100, +100, -100, 0 gives 27)
   * - R24
     - The early-decode chain assumes that the words of a codeblock's last
       beat wait for nothing. A last beat can send up to 3, 4, 8, 12 or 16
       words to one slice for Qm = 1, 2, 4, 6 or 8, which take up to 4
       passes of four ports, and words for one bank leave one per cycle.
       A row of the last beat that wraps past Nc or crosses the filler
       takes one more pass for each further segment. In ``+test=latency``
       four multi-beat codeblocks sent alone leave 21 or 22 cycles after
       their last beat, not 20, and a single short codeblock whose words meet
       in one bank leaves later still (Qm = 8, E = 8, k0 = 4,231,
       Ncb = 4,232, range 0 to 66: 33 cycles).
     - minor
     - None in hardware, since a slice has four word ports. Without such
       waits the latency is 20, and each cycle that the last word of the
       last beat waits, and each further pass, is added to it. The
       requirements' limit of 23 cycles without contention applies when no
       word of the last LLR beat waits for a port or a bank cycle.
     - ``+test=latency``, which still expects 20 for every codeblock and
       fails (listed as open)
   * - R25
     - Qm = 2, E = 2,006, Ncb = 1,000, k0 = 5: a partial word held open
       across a beat lands after another row's later update of the same
       position, against the required order.
     - serious
     - A partial word is held open only when the codeblock has no repeats
       or no two rows start within one beat's reach of each other, as the
       specification, section Combining, states.
     - ``+test=formats``, codeblocks whose rows run a few positions apart
       on every lap with Qm = 2, 4, 6 and 8 (the case above itself is not
       in the testbench, and these were not run on the earlier datapath)
