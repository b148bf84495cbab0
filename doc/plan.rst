Kippen-HCB specification
========================

Kippen-HCB is the early-decode HARQ combiner of a base-station L1 accelerator
for NR uplink and sidelink. It takes descrambled PUSCH and PSSCH LLRs of LDPC
codeblocks, undoes the bit interleaving and rate matching of each codeblock,
accumulates repeated positions, adds the soft values of an earlier
transmission and sends the combined codeblock both to the LDPC decoder and to
HARQ memory. It serves up to 32 carriers of 100 MHz with four layers and is
built in ASAP7 at 1474.56 MHz (period 678.168 ps). Everything that can be
seen at the ports (packets, header fields, checks, registers, flow control,
reset and the slice ports) is specified in the Kippen-HCB interface and is
not repeated here.

Levels and units
----------------

The design has one top level and four instances of one hardened partition.
The slice is instantiated without parameter overrides, so it never knows its
own position, and the top does all slice selection. The sizing parameter is
``BANKS_PER_SLICE`` in the package ``hcb_pkg``. It is 16 and may lie between
8 and 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Size (estimate)
     - Memories
   * - top
     - ``kippen_hcb``
     - 1
     - 35,000 cells, plus about 13,000 for the drain FIFO
     - 4 x ``fakeram7_256x256`` (prior buffer)
   * - partition
     - ``hcb_slice``
     - ``u_slice_sw``, ``u_slice_nw``, ``u_slice_ne``, ``u_slice_se``
     - 60,000 cells each
     - 16 x ``fakeram_256x64`` (banks)

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``hcb_reset_sync``
     - reset synchronizer
   * - top
     - ``hcb_ingress``
     - input register, header decode and checks, framing
   * - top
     - ``hcb_deinterleave``
     - split of each beat into Qm row streams
   * - top
     - ``hcb_address``
     - position of every row, filler skip, wrap, write kind
   * - top
     - ``hcb_align``
     - packing of rows into 8-LLR words, slice, bank and row of each word
   * - top
     - ``hcb_crossbar``
     - per-slice queues, bank credits, word ports and end markers
   * - top
     - ``hcb_allocator``
     - ring regions
   * - top
     - ``hcb_tracker``
     - output order, commits, releases
   * - top
     - ``hcb_prior_buffer``, ``hcb_prior_ram``
     - prior packets, matching and time-out
   * - top
     - ``hcb_readout``
     - merge of the drained words, drain FIFO
   * - top
     - ``hcb_egress``
     - ``m_dec`` and ``m_wb`` output registers, packet framing
   * - top
     - ``hcb_csr``
     - registers and counters
   * - slice
     - ``hcb_write_router``
     - word ports to bank queues
   * - slice
     - ``hcb_bank``, ``hcb_bank_ram``
     - bank queue, read-modify-write, forwarding, marker count
   * - slice
     - ``hcb_commit``
     - slice commit
   * - slice
     - ``hcb_read_engine``
     - readout reads and clears
   * - slice
     - ``hcb_drain``
     - prior addition, lane flags, drain register
   * - both
     - ``hcb_clock_gate``
     - clock gate wrapper

Function
--------

Positions
~~~~~~~~~

Every LLR of a codeblock updates one position of the circular buffer, given
by the rule in the Kippen-HCB interface, section Positions. The hardware
follows that rule in three steps. ``hcb_deinterleave`` splits each beat into
Qm row streams of 64/Qm LLRs. With Qm = 6 a row takes 10 or 11 LLRs of a
beat, and the split holds no LLRs, because a gearbox that did would break the
fixed write latency. ``hcb_address`` keeps the compressed index of every row,
skips the filler range, wraps at Ncb and chooses the write kind.
``hcb_align`` packs each row into 8-LLR words with a lane mask and maps each
word to its slice, bank and row. It keeps a row's open word until the row
moves past it, where the rule under Combining allows, so most words are sent
once and whole.

A word is written without reading it (a plain write) only when it is whole
and E is at most Ncb minus the filler count, so that no position is visited
twice. Every other write is a read-modify-write. The rows of a codeblock
advance side by side, so with repeats a later row can reach a position before
row 0 reaches it on its first lap (Qm = 2, Ncb = 1,000, k0 = 0 and E = 3,000
put row 1 on word 75 at beat 3 and row 0 at beat 18). A plain write there
would overwrite the sum.

Combining
~~~~~~~~~

The order of updates, the saturation after each one and the worked example
are given in the Kippen-HCB interface, section Combining. The hardware keeps
that order as follows:

- ``hcb_align`` sends the words of a beat in row order. A row's last word
  in a beat is often partial, and it is kept open to take the next beat's
  lanes only when no other update of its positions can come first. That
  holds when the codeblock visits no position twice (E at most Ncb minus
  the filler count), or when no two rows start within one beat's reach of
  each other on the circular buffer: 39, 23, 19 or 15 positions ahead for
  Qm = 2, 4, 6 or 8, or up to 9 positions behind. The engine of
  ``hcb_ingress`` decides this once for each codeblock from the rows' start
  positions. In every other case each partial word leaves in its own beat
  as a read-modify-write.
- ``hcb_crossbar`` never lets a word pass an older word for the same bank.
- Two updates of one word in flight in a bank are merged by forwarding the
  first one's result into the second one's add, which gives the same value as
  applying them one after the other.

The reference model applies the updates one at a time in the same order.

Output range
~~~~~~~~~~~~

Each codeblock header carries an output range of whole 64-position groups,
and readout, the prior packet and the write-back packet cover exactly that
range. Reading out the whole circular buffer instead would bound ingress at
64 x E/Ncb LLRs per cycle. Qm = 8, E = 8,448 and Ncb = 25,344 take 133
ingress cycles and 396 readout cycles, so back-to-back codeblocks of that
kind would settle at 21 LLRs per cycle. The checks on the range are in the
Kippen-HCB interface, section Header checks. They cannot see the positions of
earlier transmissions, so the sender must also choose the range to hold every
position that the prior covers. Prior LLRs outside the range are neither
combined nor written back.

The range is checked against Ncb rounded up to whole groups. With BG1 and
Zc = 208, Ncb = 13,728 is 214.5 groups, and a full-buffer range of 215 groups
must be legal.

Filler, padding and prior
~~~~~~~~~~~~~~~~~~~~~~~~~

Filler positions are known zero bits and leave as +127, because a positive
LLR means bit zero. Lanes at or beyond Ncb (the padding of the last group)
leave as zero on both streams, and the same lanes of a prior beat are
ignored. The top computes both lane flags for every group from the header and
sends them with each release (``release_filler``, ``release_zero``), so the
slice needs no codeblock parameters beyond the region base and group count.
The slice adds the prior word to the combined word, saturates to -127 to
+127 and applies the lane flags in one step at its drain register.

Pipeline
--------

Write path
~~~~~~~~~~

Edges are counted from the edge that accepts the beat supplying a word's last
LLR (edge 0). The bank samples the write at edge 10, against the limit of 11
in the requirements.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Place
     - Register loaded
   * - 0
     - ``hcb_ingress``
     - west strip
     - input register
   * - 1
     - ``hcb_ingress``
     - west arm
     - decoded beat
   * - 2
     - ``hcb_deinterleave``
     - west arm
     - row streams
   * - 3
     - ``hcb_address``
     - west arm to center
     - positions and write kind
   * - 4
     - ``hcb_align``
     - center
     - words with lane masks, slice, bank and row
   * - 5
     - ``hcb_crossbar``
     - top, at the slice pins
     - crossbar register
   * - 6
     - ``hcb_slice``
     - slice, at its pins
     - slice input register
   * - 7
     - ``hcb_write_router``
     - slice
     - bank queue entry
   * - 8
     - ``hcb_bank``
     - beside the bank
     - queue head sent, bank samples the read of the old word
   * - 9
     - ``hcb_bank``
     - beside the bank
     - old word
   * - 10
     - ``hcb_bank``
     - beside the bank
     - bank samples the saturated sum under the lane mask

Every bank gets the same stages, the nearest included, so the latency is the
same for all 64 banks. A plain write uses the same write slot at edge 10 and
leaves the read slot free. A read-modify-write takes the bank at edges 8 and
10, so a bank accepts one read-modify-write every second cycle, or a plain
write every cycle.

Release path
~~~~~~~~~~~~

The end marker of a codeblock travels with the words of its last beat. Edge 0
is again the edge that accepts the last LLR beat, and the first beat leaves
at edge 20, against the limit of 23.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Event
   * - 8
     - ``hcb_bank``
     - end marker leaves the last bank queue
   * - 9 to 11
     - ``hcb_bank``, ``hcb_commit``
     - marker count raised, slice commit once all 16 counts are nonzero,
       commit carried to the pins
   * - 12
     - ``hcb_commit``
     - ``commit_valid`` at the slice pins
   * - 13
     - ``hcb_tracker``
     - commit registered at the center
   * - 14
     - ``hcb_tracker``
     - release register at the slice pins, with the prior words and lane
       flags
   * - 15
     - ``hcb_slice``
     - slice input register
   * - 16
     - ``hcb_drain``
     - drain register at the slice pins, prior added, filler and padding
       applied
   * - 17
     - ``hcb_readout``
     - drained words registered at the center
   * - 18
     - ``hcb_readout``
     - merge into one beat, drain FIFO bypassed when empty
   * - 19
     - ``hcb_egress``
     - ``m_dec`` and ``m_wb`` output registers
   * - 20
     - 
     - first beat transferred on ``m_dec``

The chain is short enough only because the bank read is taken out of it. The
read command of a codeblock reaches every slice when its header is accepted.
Each slice reads its first group at its own commit and holds it, so the
tracker's release only opens the drain. The bank samples that read no
earlier than the edge after the commit, which keeps it behind the last write
that the bank samples at edge 10. The latency holds for a codeblock with a prior only when
the prior packet is already in the buffer and checked (see Prior buffer).

Storage
-------

Mapping
~~~~~~~

A codeblock region holds its output range in groups of 8 words (64 LLRs). A
group puts exactly 2 words in every slice, in 2 different banks, so readout
takes 2 words from each slice in every cycle. The exact slice, bank and row
of every word are given in the Kippen-HCB interface, section Slice ports, and
written as functions in ``hcb_pkg``.

The slice and bank of a word are skewed by a hash of the group number. A
plain modulo interleave would put all Qm rows of a beat in one slice whenever
E/Qm is a multiple of 32. The rows then lie a multiple of 4 words apart, and
the 2 low word bits alone select the slice. The hash folds the group number
into those bits, which spreads such rows over the slices in most cases. The
per-slice queues in the crossbar take the rest. Neighbouring groups never
share a bank, because the lowest bit of the bank pair is never skewed.

Allocation
~~~~~~~~~~

Each slice keeps its part of every region in a ring of 16 x 256 = 4096 words,
or 2048 groups, and the allocator gives every slice the same base. A region is
allocated when its header is accepted and the ring's free groups number at
least its range's groups, and it is freed once it has been read out.
Regions are freed in the order they were allocated, so the ring is a head
and a tail pointer. The ring holds five regions of the largest range (396
groups). At 8 banks per slice it holds 1024 groups, which is still two of
them.

Readout writes zero behind every word it reads, so a free word is always
zero and a new codeblock adds into zero. After reset the slices clear all
banks, one row of every bank per cycle for 256 cycles. Readout has priority
over queued writes at every bank, and the two address different regions.

Ingress stalls while the ring lacks room for the next range or the 32-entry
tracker is full. Every codeblock header, rejected ones included, and every
status read takes a tracker entry. The bound of 32 keeps the tracker finite
(with Ncb = 350, the ring alone would admit 341 codeblocks).

Completion and release
----------------------

Marker counts
~~~~~~~~~~~~~

Each bank counts the end markers that have left its queue. A
slice commits a codeblock when all 16 counts are nonzero, and then decrements
them together. A single flag per bank would lose markers. Banks drain at
different rates, because readout takes priority, and a bank that serves
readout can still hold codeblock A's marker while the others pass A's and
B's. The tracker counts the commits of each slice in the same way and
releases the oldest codeblock once all four counts are nonzero. A count never
exceeds 32, the number of tracker entries.

Credits
~~~~~~~

The crossbar keeps a credit count for each of the 64 bank queues and sends a
word only against a credit. Each queue holds 8 entries. A full flag would
reach the crossbar three cycles late, after up to 12 more words. Credits come
back through ``credit_return``, registered on both sides, and a returned
credit can be used 6 cycles after the word that took it left the crossbar
register (edges 5 to 11 of the write path). Eight entries cover that loop
with two entries to spare for a bank that is held by readout. An end marker
takes one entry, and one credit, in every bank queue of every slice.

The crossbar also keeps a short queue for each slice ahead of its register.
With Qm = 8 one slice draws five or more of a beat's eight words in about one
beat in nine, and four word ports would then cap ingress near 58 LLRs per
cycle. Each queue is four lanes, one lane per word port, of two entries at 16
banks per slice. Below 16 banks readout holds every bank far longer, so queued
words wait longer for their bank, and each lane takes three entries, which
gives 56.1 LLRs per cycle at 8 banks (mean of seeds 1 to 16 of the workload
run, ``make check-workload-banks``). The workload run reports the occupancy of
these queues.

Readout
-------

Read engine
~~~~~~~~~~~

Read commands reach the slices in codeblock order. A slice reads its first
group at its own commit. It reads later groups ahead of their releases
into a hold buffer of eight groups, reads in flight included. A read lands in
the hold buffer seven cycles after the release that freed its place, so
fewer than seven groups would let a release at full rate find the buffer
empty. Every read is followed by a clear
of the same word. A release carries the prior words and lane flags of the
group that it opens.

Drain FIFO
~~~~~~~~~~

Readout clears what it reads, so a word that has been read cannot be read
again. The tracker therefore sends a release only against a free entry of
the drain FIFO at the center, counting the releases still in flight. The FIFO
holds 16 beats of 512 bits and has one read pointer for ``m_dec`` and one for
``m_wb``. An entry is free once both streams have taken it. A release
decided at edge 13 fills its entry at edge 18, the entry is freed at edge 19
at the earliest, and the free count reaches the decision at edge 20. About 7
entries therefore keep the drain at full rate, and the rest let the streams
slip apart. Status answers and the empty packets of rejected or misframed
codeblocks take one entry each, in order.

The FIFO is 8,192 flip-flops and two 512-bit 16-to-1 read multiplexers,
which accounts for the estimate of about 13,000 cells. It sits at the
center, beside ``hcb_readout``.

The write-back outputs lie about 420 um away at the north edge, too far for
one cycle after the read multiplexer. The write-back read is therefore
registered once beside the FIFO, and a skid register beside the ``m_wb``
output register holds a beat while ``m_wb_tready`` is low. The stage hands a
beat on only while the skid is empty, so no path runs from ``m_wb_tready``
back to the FIFO. ``m_wb`` runs one cycle behind ``m_dec``, and an entry is
freed only when its beat has been transferred on ``m_wb``, so the slip
between the streams stays within the FIFO's 16 beats.

Prior buffer
~~~~~~~~~~~~

The four ``fakeram7_256x256`` macros form one row of 1024 bits (two beats),
so the buffer holds 256 rows or 512 beats. The buffer collects two beats and
writes a row every other cycle, and it reads a row on the cycles between.
That gives one beat in and one beat out in every cycle at any distance
between the pointers, except for the cycle after the last beat of a packet
with an odd number of beats. Each packet starts on a new row, so a packet of an odd
number of beats leaves half a row unused. The buffer keeps at most 32 packets,
and ``s_prior_tready`` falls once more than 252 rows or 28 packets are in use.
With no codeblock waiting it takes one packet of the largest range
(396 beats) and 113 beats of the next.

Packets are buffered whole and checked (identifier and length) before readout
of their codeblock starts, so a wrong length is found before anything is
sent. The matching of packets to codeblocks and the time-out are given in the
Kippen-HCB interface, section Prior packets. The buffer reads each group's
beat ahead of its release and splits it into the two words of each slice
with the same mapping functions.

Throughput
----------

Workload
~~~~~~~~

The mixed workload follows the deployment profile: 32 carriers of 100 MHz
with four layers, every modulation order with 256QAM and 64QAM weighted as at
peak load, BG1 codeblocks (Ncb = 66 Zc) and BG2 codeblocks (Ncb = 50 Zc) with
Zc of 384, 208, 176 and 64, and code rates from about 0.3 to 0.9 (to 0.67 for
BG2). A tenth of the codeblocks are retransmissions with redundancy version 2
and a prior, and the rest are first transmissions at k0 = 0. Each output
range is the smallest one that holds the transmission, the filler and, for a
retransmission, the first transmission's positions. The testbench defines the
exact table of codeblocks, given below with the weight of each row.

.. list-table::
   :header-rows: 1

   * - BG
     - Zc
     - Ncb
     - Qm
     - E
     - Rate
     - Filler
     - Weight
   * - 1
     - 384
     - 25,344
     - 8
     - 9,392
     - 0.9
     - 0
     - 20
   * - 1
     - 384
     - 25,344
     - 6
     - 11,262
     - 0.75
     - 24
     - 15
   * - 1
     - 384
     - 25,344
     - 4
     - 14,080
     - 0.6
     - 0
     - 10
   * - 1
     - 384
     - 25,344
     - 2
     - 28,160
     - 0.3
     - 0
     - 6
   * - 2
     - 384
     - 19,200
     - 8
     - 4,800
     - 0.8
     - 16
     - 12
   * - 2
     - 208
     - 10,400
     - 6
     - 4,158
     - 0.5
     - 0
     - 15
   * - 2
     - 64
     - 3,200
     - 4
     - 1,280
     - 0.5
     - 8
     - 5
   * - 1
     - 176
     - 11,616
     - 8
     - 4,552
     - 0.85
     - 32
     - 8
   * - 2
     - 64
     - 3,200
     - 1
     - 1,920
     - 0.33
     - 0
     - 5
   * - 2
     - 208
     - 10,400
     - 2
     - 4,160
     - 0.5
     - 0
     - 4

The filler starts at K - F - 2 Zc. The run draws 64 codeblocks from this
table with a fixed seed.

Bounds
~~~~~~

Egress sends 64 positions per cycle, and ingress delivers 64 LLRs per beat
but spends a header beat and up to four stall cycles on every codeblock. With
G the number of groups in a codeblock's output range and s the header stall,
the sustained rate in LLRs per cycle is bounded by the smaller of

.. math::

   R_{egress} = \frac{64 \sum E}{\sum 64\,G}
   \qquad
   R_{ingress} = \frac{64 \sum E}{\sum 64\,(\lceil E/64 \rceil + 1 + s)}

A first transmission at k0 = 0 with E below Ncb sends about E positions and
is near 64 on its own. A retransmission sends about the whole buffer and is
well below.

.. list-table::
   :header-rows: 1

   * - Codeblock (Qm = 8)
     - E
     - G
     - 64 E / 64 G
   * - BG1, Zc = 384, rate 0.9, first
     - 9,392
     - 147
     - 63.9
   * - BG1, Zc = 384, rate 0.3, first
     - 28,160
     - 396
     - 71.1
   * - BG1, Zc = 384, rate 0.5, retransmission
     - 16,896
     - 396
     - 42.7
   * - BG2, Zc = 384, rate 0.67, retransmission
     - 5,736
     - 240
     - 23.9
   * - BG2, Zc = 64, rate 0.67, first
     - 960
     - 15
     - 64.0

With the codeblocks spread evenly over the sizes and rates of the profile,
Qm weighted 40, 30, 15, 10 and 5 percent for 8, 6, 4, 2 and 1, no filler and
s = 4, the bounds come to R_egress = 61.7 and R_ingress = 61.1 LLRs per
cycle. These are estimates. The margin over 60 is small, and small codeblocks
lower both bounds (BG2 with Zc = 64 alone gives 48 to 55 on ingress). If
every size carried an equal share of the LLRs instead, both would fall to
about 59. The workload run, ``+test=workload`` of the testbench, measures the
sustained rate. On the table above it measured 58.8 LLRs per cycle with an
egress bound of 59.0 (commit f8e0fdf), so the table's retransmissions, whose
ranges span the whole buffer, hold the sustained rate below 60 even with the
header stall at four cycles. The ingress side also loses about four more
cycles per codeblock than planned, because ``s_llr_tready`` stays low for
about 8.5 cycles after each header.

Bank and port load
~~~~~~~~~~~~~~~~~~

At 60 LLRs per cycle each slice takes about 2 words per cycle, and readout
takes 2 more reads and 2 clears. A read-modify-write costs two bank cycles,
and a plain write, a read or a clear one. A slice then needs 6 to 8 bank
cycles per cycle, so its 16 banks are 38% to 50% busy. At 8 banks per slice
the same traffic would keep them 75% to 100% busy, which is why the
sustained target falls to 56 at that size.

Errors and resets
-----------------

Errors
~~~~~~

The checks on headers, framing and prior packets, and their outcomes, are
given in the Kippen-HCB interface, sections Header checks, Framing and Prior
packets. A rejected codeblock takes a tracker entry but no region and sends
no read command. An allocated codeblock is always finished, whatever happens
to its LLRs. If it is misframed, the crossbar sends its end markers, the
slices commit it and read out and clear its region, and ``hcb_readout``
discards the drained beats and puts an empty flagged packet in their place.
Its prior packet is matched and discarded in the usual way. Without this the
in-order release would wait for markers that never come, or a freed region
would keep old LLRs.

Reset
~~~~~

``rst_n`` is asynchronous and active low. ``hcb_reset_sync`` synchronizes it
with two stages that lie outside the scan chains. Its output forces
``s_llr_tready``, ``s_prior_tready``, ``m_dec_tvalid`` and ``m_wb_tvalid``
low at once, so no port takes a transfer while the logic behind it is in
reset. From there the reset travels as a registered synchronous reset, two
stages to every unit of the top and of the slices.

A unit therefore sees the reset two edges after the synchronizer asserts and
is cleared at the third. The minimum length of 8 cycles in the Kippen-HCB
interface, section Reset, covers that with margin. Reset empties the tracker,
the ring, every queue, the credit and marker counts, the drain FIFO and the
prior buffer pointers, and sets the registers to their reset values. An
egress packet in progress ends without ``tlast``. The banks and prior macros
are not reset. Once its reset ends, each slice clears its banks in 256 cycles.
The slice has no port that reports the end of the clear, so the top keeps
``s_llr_tready`` low for ``CLEAR_WAIT_CYCLES`` (272) after its own reset
ends. The 16 cycles beyond 256 cover the distribution stages and the bank
write pipeline.

Clocks, modes and test
----------------------

There is one clock, ``clk``, and no asynchronous clock. Setup uncertainty is
20 ps and hold uncertainty 8 ps in both timing modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
   * - ``func``
     - 678.168 ps
     - 0 by case analysis
   * - ``shift``
     - 4000 ps
     - free, timed against 40% of the period

Every flip-flop is a scan flip-flop except the two of the reset synchronizer.
Clock gates sit behind ``hcb_clock_gate``, an integrated clock gate whose
test enable is ``scan_en``, and the macros behind ``hcb_bank_ram`` and
``hcb_prior_ram``. Each level has its own chains, stitched by location after
global placement: 4 in the top and 4 in each slice. Their order at the top
ports is given in the Kippen-HCB interface, section Top-level ports.

Floorplan
---------

Sizes
~~~~~

The sizes below were first estimates. The outlines are fixed at RTL freeze
from measured area, with the slice at no more than 63%.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
   * - slice outline
     - 194 x 182 um
   * - band (west arm, center, east arm)
     - 476 x 100 um across the die
   * - north arm, between the two north slices
     - 88 x 182 um, holding the prior buffer
   * - channel between the prior macro columns
     - 20 um
   * - channel between the south slices
     - 12 um
   * - strips beside the south slices, at the west and east edges
     - 38 um
   * - die
     - 476 x 464 um

The slice outline holds 16 banks of 16.72 x 42 um (702.24 um2 each) and
60,000 cells at about 0.17 um2, which fill 21,436 of its 35,308 um2, or 60.7%
before the clock tree and repair. At 63% there is room for about 4,700 more
cells. The aspect ratio is 1.07. Across the die, 38 + 194 + 12 + 194 + 38 =
476 um in the south and 194 + 88 + 194 = 476 um in the north, and 182 + 100 +
182 = 464 um from south to north.

The band was first planned at 60 um, for a top of about 8,200 um2 of logic.
The synthesized top is about three times that, and its first placement at
60 um (top-06) was 90% full with 64,876 tracks of overflow. The band is
therefore sized from the measured area. The top's cells took about
21,600 um2 when placed (top-12): 17,600 um2 from synthesis, 2,230 um2 from
the scan flops that replace 30,500 plain ones, and the rest in taps and slew
repair. With a band of height h the top's free area is 468 x (364 + h) um2
less the 152,404 um2 of the four slices and the four prior macros. About
6,900 um2 of that cannot take cells (2 um halos and the blocked channel
between the south slices). Placing at 45% of the usable area leaves about
10% for the tree and hold buffers and the rest for the routes across the
band to 2,736 slice pins and 2,102 ports, which needs about 47,900 um2
usable, so h of at least 78.7 um, rounded to 80 um.

Routing then set the band and the arm. Behind the tree and its repair, a
band of 80 um overflowed global route by 74,925 tracks (top-17), and the
router counted 3,704 nets across the west half of the band for 3,199
tracks. The band is therefore 100 um. The north arm carries the read data
of the prior macros (1,024 bits), the write-back stream (512) and their
control across its edge to the band, and only M5 and M7 cross that edge
above the macros. At 80 um the router counted 2,142 tracks there (top-19).
The prior buffer's write path (1,024 registers and 512 merge cells) is
therefore held in the channel between the macro columns, next to the
macros' write pins, so that the prior stream does not cross the edge at
all. Those cells and the leaves of their clock tree need about 16 um of
rows beside the macros' 2 um halos, so the channel is 20 um and the arm
33.25 + 20 + 33.25 = 86.5 um, rounded to 88 um.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 3b97d14. From then on an RTL change needs a
reason from a report, a review or a failing test. The latency run of design
review R24 is a failing test, and may still call for a change.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Final cells
     - Outline
     - Utilization
   * - ``hcb_slice``
     - 40,725
     - 55,414 (slice-10)
     - 194 x 182 um
     - 61.7% of the core (slice-10)
   * - ``kippen_hcb``
     - 101,564
     - 137,779 (top-31)
     - 476 x 464 um
     - band 100 um, north arm 88 um, prior channel 20 um

Both outlines stay as derived above. The slice's measured area fills
61.7% of its 194 x 182 um at slice-10, under the 63% of the
specification, and the die follows from the slices, the band and the arm
that global routing sized.

Placement
~~~~~~~~~

The slices are placed as ``u_slice_sw`` ``R0``, ``u_slice_se`` ``MY``,
``u_slice_nw`` ``MX`` and ``u_slice_ne`` ``R180``, so one LEF serves all four.
All slice pins lie on the edge that faces the band, gathered toward the end
nearest the die center, with the clock pin at the middle of that edge. A
slice has 684 signal pins. At one pin every four M5 tracks (0.192 um) they
take about 131 um of the 194 um edge. Inside a slice the banks stand in four
columns of four, their pins facing two logic channels that run away from the
pin edge. Each bank's queue and read-modify-write logic sits beside it, and
the read multiplexer is a tree along the channels.

The prior macros stand in the north arm in two columns of two, ``MY`` in the
west column and ``R0`` in the east, so that their pins face a 20 um channel
between them, where the prior stream enters. Two columns take 33.25 + 20 +
33.25 = 86.5 um of the 88 um arm, which leaves 0.75 um beside each north
slice, and two macros with a 1 um gap between them take 169 um of its 182 um
height. The prior buffer's write registers and the cells that drive the
macros' write pins are placed in that channel, and the port registers of
both north streams in the strip above the macros. Both are held there by
placement regions during global placement only, because cells added later,
such as clock and repair buffers, belong to no region and would otherwise be
kept out of those rows. A clock gate whose registers all belong to a region
joins it, so that the gate stands by its registers and its enable logic by
the port.

Keeping the macros out of the center leaves it to the crossbar, allocator,
tracker, readout, drain FIFO and the slice port registers. Ingress registers
sit at the west pins and egress registers at the east pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
     - Length of the top's edge
   * - west
     - ``s_llr`` (516)
     - 282 um (strip and band)
   * - north
     - ``s_prior`` (524) and ``m_wb`` (531)
     - 88 um (north arm)
   * - east
     - ``m_dec`` (531)
     - 282 um (strip and band)
   * - south
     - ``rst_n`` and scan (42)
     - 88 um (strips and channel)
   * - south-west corner
     - ``clk``
     -

The north edge is the dense one. Its 1,055 pins need M5 and M7 at every
second track (1,604 places on 88 um).

Clock tree
~~~~~~~~~~

The clock pin sits at the south-west corner, where the accelerator's clock
spine ends. A trunk runs north along the west strip to the band and east to
the center, where it splits to the four slice clock pins and to the top's
own tree. The north-east slice is the farthest, at about 610 um of wire from
the pin.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion
     - Skew
   * - clock port to each slice clock pin
     - at most 300 ps
     - pins matched within 20 ps
   * - inside a slice, pin to registers and bank clock pins
     - at most 250 ps
     - at most 40 ps
   * - every sink of both levels
     - at most 550 ps (limit 646 ps)
     - one window of 100 ps (limit 120 ps)

The top's own registers are balanced into the same window, so their
insertion lies near that of the slice registers. The insertion figures are
estimates until the clock script on the flat layout measures them.

Partition budgets
~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides, with the top's register at the
slice pins. Budgets count from the mean clock arrival at each level's
registers, so insertion delay lies outside them, and each level keeps its
port registers within 30 ps of its mean. At the top, the ECO stage measures
the port registers on the extracted layout before its repairs and after its
last route, and pulls in any that come more than 23.9 ps (5% of the period
less 10 ps) after the mean. The top side gets 40% of the period
(271.3 ps) on slice inputs, and the slice side 40% on slice outputs, which
leaves 386.9 ps after the 20 ps uncertainty for the other side.

The top's own port budgets come from the limits of the specification. Every
port has the driver ``BUFx4_ASAP7_75t_L`` and a load of 5 fF. In mode
``shift`` every port, ``scan_en`` included, has 40% of the 4000 ps period
outside.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside
     - Inside, after uncertainty
   * - ``s_llr``
     - west
     - 305 ps
     - 353.2 ps
   * - ``s_prior``
     - north
     - 340 ps
     - 318.2 ps
   * - ``m_dec``
     - east
     - 270 ps
     - 388.2 ps
   * - ``m_wb``
     - north
     - 340 ps
     - 318.2 ps

Power
~~~~~

The static IR drop limit of 3% is split as 1.0% inside a slice and 2.0% in
the top, because the drops of the two levels add. IR analysis counts 4 mW
per ``fakeram_256x64`` and 9 mW per ``fakeram7_256x256``, which is 64 mW of
banks per slice and 36 mW of prior buffer. The slice grid uses M1 to M6 and
brings its supply out as M6 pins. The top routes signals on M1 to M7, carries
power on M7 straps down onto the slices and on M8 and M9 from the bump array.
LVT is the default threshold, and SLVT is kept to at most 35% of the cells at
each level.

Verification
------------

The Kippen-HCB interface and the SystemVerilog reference model
(``tb/hcb_ref_model.sv``) come before the RTL. Two Murphi models in
``model/`` check the protocols at the smallest size at which requests
collide. ``model/tracker.m`` covers the tracker, bank queues, readout and
prior matching at message level, and ``model/bank_pipeline.m`` the bank
pipeline cycle by cycle, with its queue, read-modify-write, forwarding,
readout priority, marker count and credits. Both run with ``make model``,
outside CI. Each model states what it leaves out, and each counterexample
becomes a directed case of the testbench.

The self-checking testbench ``tb/kippen_hcb_tb.sv`` drives the top with the
slices in place and checks both egress streams against the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Coverage
   * - ``+test=workload``
     - mixed workload at full rate, sustained LLRs per cycle, queue and
       bank occupancy and the activity for power
   * - ``+test=latency``
     - single codeblocks without contention, every Qm, write latency of
       every bank and the early-decode latency
   * - ``+test=reset``
     - each reset alone and in mid-traffic at the minimum length, handshake
       outputs in its first cycle, an access in the first cycle after it
   * - ``+test=backpressure``
     - long and random stalls of ``m_dec``, ``m_wb`` and both, mid-codeblock
   * - ``+test=registers``
     - reset values, writes, counters and the order of status answers
   * - ``+test=formats``
     - every Qm, BG1 and BG2 sizes, filler, padding, k0 and output ranges,
       repeats and the order of combining
   * - ``+test=errors``
     - malformed headers, misframing and faulty prior packets, each followed
       by good traffic
   * - ``+test=tracker``
     - many short codeblocks, a full tracker and ring, banks that drain at
       different rates and a hot bank
   * - ``+test=prior_timing``
     - priors that arrive just before, just after and long after their
       codeblock, time-outs and the prior read rate

The workload run prints the sustained rate and the latency run the write
latency of every bank, the highest and lowest write latency and the
early-decode latency. No other run prints these figures. Short scripts
outside the testbench cover a scan shift through every chain and a
four-state simulation in which no control output is unknown after reset.

Measured size
-------------

At first synthesis (slow corner, LVT and SLVT) the slice has 41,698 cells
(commit a2fe9a8), of which 18,467 are flops, against the estimate of
60,000. ``BANKS_PER_SLICE`` stays at 16, the top of its range, since the
slice lies far below the 110,000 cells that one sign-off run fits and fewer
banks would only make it smaller. The first synthesis of the whole top
(commit ea974cd) has 130,274 cells, of which 33,816 are flops, against the
estimate of 35,000 plus the drain FIFO. Most of the excess, about 96,000
cells, was in the write datapath from ``hcb_ingress`` to ``hcb_crossbar``.
That datapath was reworked with the same boundary (per-slice lanes and
ranked pass words, registers held inverted because the kit's flip-flops have
an inverted output only), and the top now has 101,564 cells (commit
6749f89), under the 105,000 that sign-off allows for it. The slice has
40,725 (commit e8d1058). No function is cut or padded to approach either
estimate.

Estimates
---------

The figures below stand in this specification as estimates until the named
run measures them. The SRAM models have a typical view only (25 C, 0.7 V), so
every figure that rests on bank or prior macro timing is an estimate, and
sign-off timing derates those instances by 10%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Basis
     - Run that measures it
   * - 60,000 cells per slice, 35,000 in the top, 13,000 in the drain FIFO
     - count of storage and logic
     - synthesis at RTL freeze
   * - slice utilization 60.7% before the tree
     - cell estimate and macro abstracts
     - floorplan check on the placed slice
   * - R_egress 61.7 and R_ingress 61.1 LLRs per cycle
     - even spread over the profile
     - ``+test=workload``
   * - banks 38% to 50% busy
     - word counts per cycle
     - ``+test=workload``
   * - write latency 10 and early-decode latency 20
     - stage count, with bank timing from a typical-only SRAM model
     - ``+test=latency``, sign-off timing
   * - prior buffer one beat in and out per cycle
     - typical-only SRAM model
     - ``+test=prior_timing``, sign-off timing
   * - insertion 300 and 250 ps, one 100 ps window
     - trunk length
     - clock script on the flat layout
