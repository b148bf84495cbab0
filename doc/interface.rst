Kippen-HCB interface
====================

Kippen-HCB has one clock, ``clk``, and one asynchronous active-low reset,
``rst_n``. Every stream is AXI4-Stream: a beat is transferred on a rising edge
of ``clk`` where ``tvalid`` and ``tready`` are both high. LLRs are 8-bit two's
complement values, and lane ``l`` of a 512-bit beat occupies bits
``8l+7:8l``. A positive LLR means that bit zero is more likely.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, 1474.56 MHz in mode ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``s_llr_tdata``
     - in
     - 512
     - header beat or 64 LLRs
   * - ``s_llr_tvalid``, ``s_llr_tready``
     - in, out
     - 1, 1
     - LLR ingress handshake
   * - ``s_llr_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_llr_tuser``
     - in
     - 1
     - high on a header beat
   * - ``s_prior_tdata``
     - in
     - 512
     - 64 prior LLRs
   * - ``s_prior_tvalid``, ``s_prior_tready``
     - in, out
     - 1, 1
     - prior stream handshake
   * - ``s_prior_tlast``
     - in
     - 1
     - last beat of a prior packet
   * - ``s_prior_tuser``
     - in
     - 9
     - bits 7:0 codeblock identifier, bit 8 start of packet
   * - ``m_dec_tdata``
     - out
     - 512
     - combined LLRs or a status answer
   * - ``m_dec_tvalid``, ``m_dec_tready``
     - out, in
     - 1, 1
     - decoder egress handshake
   * - ``m_dec_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``m_dec_tuser``
     - out
     - 16
     - packet identifier and flags, see `Egress packets`_
   * - ``m_wb_tdata``, ``m_wb_tvalid``, ``m_wb_tready``, ``m_wb_tlast``, ``m_wb_tuser``
     - out, out, in, out, out
     - 512, 1, 1, 1, 16
     - HARQ write-back stream, same format as ``m_dec``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains: 4 of the top, then 4 of each slice in the order
       ``u_slice_sw``, ``u_slice_nw``, ``u_slice_ne``, ``u_slice_se``

Packets on s_llr
----------------

Every packet on ``s_llr`` starts with a header beat, which has
``s_llr_tuser`` high. The other beats of a packet have ``s_llr_tuser`` low.
The header's 4-bit kind field selects one of three packets.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
     - Length
   * - 1
     - codeblock: header, then ceil(E/64) LLR beats
     - 1 + ceil(E/64) beats
   * - 2
     - configuration write
     - 1 beat
   * - 3
     - status read
     - 1 beat

``s_llr_tlast`` marks the last beat of each packet. Every field below is an
unsigned integer at the given bit position of the header beat. Bits that no
field uses are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Packets
   * - 3:0
     - kind
     - all
   * - 4
     - prior flag: a prior packet is expected for this codeblock
     - codeblock
   * - 15:8
     - codeblock identifier, or register address
     - all
   * - 19:16
     - Qm, modulation order
     - codeblock
   * - 63:32
     - E, number of LLRs; register data for a configuration write
     - codeblock, configuration write
   * - 95:64
     - k0, starting position of the redundancy version
     - codeblock
   * - 127:96
     - Ncb, circular buffer length
     - codeblock
   * - 159:128
     - filler start, first filler position
     - codeblock
   * - 191:160
     - filler count
     - codeblock
   * - 223:192
     - first group of the output range
     - codeblock
   * - 255:224
     - number of groups in the output range
     - codeblock

A group is 64 consecutive positions of the circular buffer, and group ``n``
holds positions ``64n`` to ``64n+63``.

Header checks
~~~~~~~~~~~~~

A codeblock header is accepted if every condition below holds, and rejected
otherwise, with ``F`` the filler count, ``Fs`` the filler start and
``Nc = Ncb - F``:

#. Qm is 1, 2, 4, 6 or 8.
#. Ncb is at most 25,344, F is at most Ncb, and ``Nc`` is at least 64.
#. If F is nonzero, ``Fs + F`` is at most Ncb. Fs is not checked when F is
   zero.
#. k0 is below Ncb and does not lie in the filler range.
#. E is nonzero, a multiple of Qm, at most 101,376 and at most ``8 Nc``.
#. The output range has at least one group, and its first group plus its
   number of groups is at most ``ceil(Ncb/64)``.
#. The output range holds every position that this transmission reads (see
   `Positions`_) and every filler position.

A header with any other kind is rejected like a codeblock header. A rejected
codeblock allocates no storage and expects no prior. Its LLR beats are
dropped up to and including the beat with ``s_llr_tlast``. It takes its place
in the output order as an empty packet flagged as a header error, and it is
counted in ``HEADER_ERRORS``.

Framing
~~~~~~~

An accepted codeblock expects exactly ``ceil(E/64)`` LLR beats, with
``s_llr_tlast`` on the last one and on no other. The codeblock is misframed
when

- ``s_llr_tlast`` arrives on an earlier LLR beat, or on the header itself,
- the last expected LLR beat arrives without ``s_llr_tlast``, or
- a beat with ``s_llr_tuser`` high arrives before the last expected LLR beat.

A misframed codeblock ends at the beat where the fault is seen. Beats after
the last expected one are dropped up to and including the beat with
``s_llr_tlast``, and are not counted again. A beat with ``s_llr_tuser`` high
always starts a new packet. The misframed codeblock's storage is still read
out and cleared, and its prior packet is matched as usual, but neither is
sent. It takes its place in the output order as an empty packet flagged as a
framing error, and it is counted in ``FRAME_ERRORS``.

A configuration write or status read must carry ``s_llr_tlast`` on its header
beat. Otherwise it has no effect, the beats up to ``s_llr_tlast`` are
dropped, and it is counted in ``FRAME_ERRORS``. An LLR beat outside any
packet is dropped with the beats up to its ``s_llr_tlast``, and the dropped
run is counted once in ``FRAME_ERRORS``.

Positions
~~~~~~~~~

Positions follow the bit selection and bit interleaving of rate matching in
3GPP TS 38.212 (section 5.4.2). The filler positions ``Fs`` to ``Fs+F-1``
are never transmitted. The other ``Nc`` positions are numbered in order by a
compressed index ``c``, so that position ``p(c) = c`` for ``c < Fs`` and
``p(c) = c + F`` otherwise. The compressed index of k0 is ``c0``.

LLR ``t`` of a codeblock, for ``t`` from 0 to ``E-1``, is lane ``t mod 64``
of LLR beat ``t div 64``. With ``L = E/Qm``, it belongs to row
``r = t mod Qm`` and column ``j = t div Qm``, and it updates position
``p((c0 + r L + j) mod Nc)``. Lanes of the last beat from ``E mod 64``
upwards are ignored.

A transmission reads every position when ``E`` is at least ``Nc``. Otherwise
it reads the positions from k0 up to and including
``p((c0 + E - 1) mod Nc)``, and if that end lies below k0 the reading wraps,
so that only the whole buffer (first group 0 and ``ceil(Ncb/64)`` groups)
holds it.

Combining
~~~~~~~~~

Each position of a codeblock starts at zero. Every LLR that updates a
position is added to it with saturation to the range -127 to +127, one LLR
at a time, so the order matters. Updates are applied in the order of their
LLR beats and, within one beat, in increasing row order. A row visits a
position at most once in one beat, because ``Nc`` is at least 64.

For example, with four rows that each cover one whole lap of the buffer, the
LLRs +100, +100, -100 and 0 in row order give 100, 127, 27 and 27.

Output
~~~~~~

An accepted codeblock produces one packet on ``m_dec`` and one on ``m_wb``,
each of as many beats as the output range has groups. Beat ``b`` lane ``l``
carries position ``64 (first + b) + l``, whose value is

- 0 if the position is at or beyond Ncb,
- +127 if it is a filler position,
- otherwise the combined value plus the prior LLR of that position, saturated
  to -127 to +127. The prior LLR is 0 when the codeblock has no prior or its
  prior failed.

The decoder takes positions outside the output range as zero. The sender
must choose the output range to hold every position that an earlier
transmission of the codeblock covered, because prior LLRs outside the range
are neither combined nor written back. The header checks cannot detect this.

Prior packets
-------------

A codeblock whose prior flag is set expects one prior packet on ``s_prior``.
Prior packets are sent in the order of their codeblocks. A prior packet has as
many beats as its codeblock's output range has groups, and beat ``b`` lane
``l`` is the prior LLR of position ``64 (first + b) + l``. Lanes at or beyond
Ncb are ignored. ``s_prior_tuser[7:0]`` carries the codeblock identifier on
every beat, ``s_prior_tuser[8]`` is high on the first beat only, and
``s_prior_tlast`` is high on the last beat only.

Codeblocks in flight with the prior flag set must carry different
identifiers. A prior packet may be sent before its codeblock's header, and
buffered packets are kept while no codeblock waits for a prior, apart from
the late packet of a timed-out codeblock, which is discarded. Packets are
buffered whole before use, in 256 rows of two beats and at most 32 packets.
Each packet starts on a new row. ``s_prior_tready`` falls once more than 252
rows or more than 28 packets are in use, so with no codeblock waiting the
buffer takes 31 packets of one beat, 30 packets of three beats, or a packet
of 396 beats and 113 beats of the next. It is also low for one cycle after
the last beat of a packet with an odd number of beats. A packet of more than
396 beats is cut after beat 396 and is malformed. A beat with the start bit
high always begins a new packet, and the packet it cuts short is malformed.
A beat without the start bit outside a packet is dropped.

The codeblock that waits for a prior is the oldest accepted codeblock with its
prior flag set whose prior is not settled. The oldest buffered packet is then
handled as follows:

.. list-table::
   :header-rows: 1

   * - Oldest packet
     - Outcome
   * - identifier of a timed-out codeblock whose packet has not arrived
     - the packet is discarded, and the waiting codeblock keeps waiting
   * - identifier of the waiting codeblock, complete, right length
     - the codeblock is combined with it
   * - identifier of the waiting codeblock, wrong length or malformed
     - the packet is discarded, the codeblock is combined with zero and
       flagged as a prior error
   * - identifier of a later codeblock with its prior flag set whose header
       beat has been accepted, even if that header still waits for its
       checks, a tracker entry or a region
     - the packet is kept, and the waiting codeblock is combined with zero
       and flagged as a prior error
   * - any other identifier (a finished, rejected or unknown codeblock, or
       one whose header has not been accepted yet)
     - the packet is discarded, and the waiting codeblock keeps waiting

A packet with the waiting codeblock's identifier is used only once its last
beat has arrived. While a codeblock waits, a
packet that carries a later codeblock's identifier is kept if that header beat
is transferred no later than 5 cycles after the packet's last beat, and
discarded if it comes 9 or more cycles after it. Between 6 and 8 cycles
either outcome can occur.

The waiting codeblock times out when its packet has not arrived whole within
``PRIOR_TIMEOUT`` cycles of the later of two events: the last beat of the
packet before it in the output order entering the drain buffer, and its own
commit in every slice. When no word of its last LLR beat waits, that commit
reaches the tracker 13 cycles after the edge that accepts the last LLR beat.
A packet counts as arrived zero to three cycles after the edge that transfers
its last beat, by the phase of the buffer's row writes and three-cycle
decision. For such a codeblock, a packet whose last beat is transferred up to
10 + ``PRIOR_TIMEOUT`` cycles after the edge that accepts the last LLR beat is
in time, one transferred 14 + ``PRIOR_TIMEOUT`` cycles or more after it is
late, and between the two either outcome can occur.
The timed-out codeblock is combined with zero and flagged as a prior error,
and its packet is discarded when it arrives. The next packet that carries a
timed-out codeblock's identifier is that codeblock's, and it is discarded
even when a later codeblock with the same identifier has been accepted. Its
packet must therefore still be sent. The buffer holds up to 16 timed-out
codeblocks whose packets have not arrived. While it holds 16, the waiting
codeblock does not time out, and it keeps waiting until one of those packets
arrives. Every discarded packet is counted in
``PRIOR_DISCARDS``, and every codeblock combined with zero for one of these
reasons is counted in ``PRIOR_ERRORS``. A misframed codeblock settles its
prior like any other.

Egress packets
--------------

``m_dec`` carries every codeblock's packet and the status answers, in the
order in which their header beats were accepted on ``s_llr``. ``m_wb``
carries the same codeblock packets, with the same data, and no status
answers. Configuration writes produce no packet.

.. list-table:: m_dec_tuser and m_wb_tuser
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - codeblock identifier, or register address of a status answer
   * - 8
     - status answer
   * - 9
     - header error: empty packet of a rejected codeblock
   * - 10
     - framing error: empty packet of a misframed codeblock
   * - 11
     - prior error: the codeblock was combined with zero, also on the empty
       packet of a misframed codeblock whose prior failed
   * - 15:12
     - zero

``tuser`` is the same on every beat of a packet. An empty packet is one beat
of zero data with ``tlast`` high. A status answer is one beat with ``tlast``
high and the register's value in bits 31:0, the other bits zero.

The two streams share one drain buffer of 16 beats. Either stream can run up
to 16 beats ahead of the other, and a stall of one stream for longer stops
both.

Registers
---------

Registers are 32 bits wide. A configuration write sets a read-write register
as soon as its header is accepted. Writes to read-only registers are
ignored. A status read is answered in order on
``m_dec``, with the value at the time the answer is formed, so that counters
include exactly the packets sent before it. Counters count up by one for each
event and wrap at 2^32.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``IDENT``
     - read
     - 0x4B484342
     - identification
   * - 0x01
     - ``PRIOR_TIMEOUT``
     - read, write
     - 1024
     - prior time-out in cycles
   * - 0x02
     - ``CB_DONE``
     - read
     - 0
     - codeblock packets sent on ``m_dec``, empty ones included
   * - 0x03
     - ``HEADER_ERRORS``
     - read
     - 0
     - rejected codeblock headers, counted as their packets are sent
   * - 0x04
     - ``FRAME_ERRORS``
     - read
     - 0
     - misframed packets, counted as their packets are sent, and dropped
       runs seen before the status read's header was accepted
   * - 0x05
     - ``PRIOR_ERRORS``
     - read
     - 0
     - codeblocks combined with zero because of their prior, counted as
       their packets are sent
   * - 0x06
     - ``PRIOR_DISCARDS``
     - read
     - 0
     - prior packets discarded, counted when a packet is discarded, once it
       has arrived whole, whatever the output order
   * - 0x07
     - ``SCRATCH``
     - read, write
     - 0
     - no function

Other addresses read as zero and ignore writes.

Flow control and latency
------------------------

``s_llr_tready`` is low while storage is cleared after reset, for up to four
cycles after each header beat while the header is checked and its storage
allocated, while the tracker's 32 entries are full or the ring lacks room
for the output range, and while the crossbar queues are near full. Codeblock
headers, rejected ones included, and status reads each take a tracker entry
until the last beat of their packet has entered the drain buffer. A region
of the ring is freed once it has been read out.

The write latency of a word counts from the edge that accepts the beat
supplying its last LLR to the edge at which its bank samples the write. It
is exactly 10 cycles for every bank of every slice for a word that waits for
no queue entry, port or bank cycle. A codeblock of a single word, sent when
no other traffic is in flight, never waits. The early-decode latency counts
from the edge that accepts a codeblock's last LLR beat to the edge that
transfers its first beat on ``m_dec``. It is exactly 20 cycles when no other
traffic is in flight, ``m_dec_tready`` is high, the codeblock has no prior
or the last beat of its prior packet was transferred no later than the
codeblock's last LLR beat, and no word of the last LLR beat waits for a port
or a bank cycle. Each cycle that the last word of that beat waits adds one
cycle. Such a wait arises when the beat sends more than four words to one
slice or two words to one bank. A row of that beat that wraps past Nc or
crosses the filler takes one more pass for each further segment, and each
pass adds one cycle. The requirements' limit of 23 cycles without contention
applies when no word of the last LLR beat waits for a port or a bank cycle.

Reset
-----

``rst_n`` is the ARESETn of all four streams: the LLR and prior sources,
the decoder and HARQ memory are in reset while it is low. It must stay low
for at least 8 cycles of ``clk``. While it is low,
and from the cycle in which it falls, ``s_llr_tready``, ``s_prior_tready``,
``m_dec_tvalid`` and ``m_wb_tvalid`` are low. A packet that was being sent
on ``m_dec`` or ``m_wb`` ends without ``tlast``. Reset empties the tracker,
the ring, every queue and the prior buffer, clears the counters and
``SCRATCH``, and sets ``PRIOR_TIMEOUT`` to 1024. After ``rst_n`` rises,
``s_prior_tready`` rises within 8 cycles and ``s_llr_tready`` within 300
cycles, once every bank has been cleared. A first beat on ``s_llr`` after
reset that is not a header is dropped as an LLR beat outside any packet.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one word in flight
     - applied one after the other in the order of `Combining`_, as if the
       second read the first one's result
   * - An update and a readout read or clear in one bank
     - they address different codeblocks. Readout has priority at the bank
       and the update waits in its queue
   * - A plain write and a repeat of the same position
     - cannot meet: a word is written without reading it only when it is
       whole and ``E`` is at most ``Nc``, so no position is visited twice
   * - A status read and a codeblock
     - the answer follows every packet accepted before it and reflects
       exactly those packets
   * - A prior write and a prior read of one buffer row
     - a packet is read only after its last beat was written, so a read
       never meets the write of its own row
   * - Back-pressure on ``m_dec`` and ``m_wb``
     - each stream keeps its order and data; they slip apart by at most 16
       beats
   * - A header against a full ring or tracker
     - the header beat is accepted and ``s_llr_tready`` stays low until
       the entry and region are free
   * - A configuration write of ``PRIOR_TIMEOUT`` while a codeblock waits
     - the running time-out compares against the new value from the next
       cycle
   * - A reset in the middle of a packet
     - the ingress and prior packets are abandoned, the egress packet ends
       without ``tlast``

Slice ports
-----------

Each slice instance holds a quarter of every codeblock's storage. Every
slice port is registered on both sides. The top selects slices, so the slice
does not know its own position. The widths below are those at 16 banks per
slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the top, active low
   * - ``write_valid``
     - in
     - 4
     - word on port ``k``
   * - ``write_bank``, ``write_row``
     - in
     - 4 x 4, 4 x 8
     - bank and row of the word; the four ports of one cycle name different
       banks
   * - ``write_data``, ``write_mask``
     - in
     - 4 x 64, 4 x 8
     - eight LLRs and the lanes they update
   * - ``write_plain``
     - in
     - 4
     - write the word without reading it
   * - ``marker_valid``
     - in
     - 1
     - end marker of one codeblock. In that cycle every bank queue takes
       exactly one entry: the word addressed to it with the marker, or the
       marker alone
   * - ``credit_return``
     - out
     - 16
     - one entry of each flagged bank queue was freed
   * - ``commit_valid``
     - out
     - 1
     - one more codeblock is written in every bank of this slice
   * - ``read_valid``
     - in
     - 1
     - readout command of one accepted codeblock, in codeblock order
   * - ``read_base``, ``read_groups``
     - in
     - 11, 9
     - first ring group of the region and number of groups
   * - ``release_valid``
     - in
     - 1
     - send the next group
   * - ``prior_data``
     - in
     - 128
     - the prior LLRs of this slice's two words of that group
   * - ``release_filler``, ``release_zero``
     - in
     - 16, 16
     - lanes of the two words that are filler (sent as +127) or at or
       beyond Ncb (sent as 0), half 0 in bits 7:0
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 128
     - the two combined words of a group, half 0 in bits 63:0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

With ``P = BANKS_PER_SLICE / 2`` bank pairs, the ring of each slice holds
``256 P`` groups (2,048 at 16 banks). Word ``w`` (0 to 7) of output group
``b`` of a codeblock belongs to ring group ``g = (base + b) mod 256 P``. It
lies in slice ``w[1:0] xor h(g)``, bank ``2 q(g) + w[2]`` and row
``g div P``. Here ``d(x)`` is the exclusive-or of the 2-bit digits of
``x``, ``h(g) = d(g)``, and ``q(g) = (g mod P) xor (2 d(g div P) mod P)``.
Neighbouring groups therefore never share a bank, and the two words of a
group in one slice lie in different banks. The same mapping is written out as functions
in the package ``hcb_pkg``.
