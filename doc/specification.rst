Sector trigger specification
============================

The sector trigger board receives the 4-bit clipped triplet sums of one camera sector in every
8 ns bin, aligns them to a common bin, delays and clips each channel, and forms a 7-triplet and
a 19-triplet patch sum around each of the 96 local triplets. Each of the 192 sums is compared
with its own threshold, and a slow loop steers every threshold towards a host-set accidental
rate. Two trigger bits leave for the camera master at one fixed latency. On the master's accept
the board copies 16 bins of codes and hit bits from a 2,048-bin ring into a raw Ethernet frame,
queues it in HyperRAM and sends it over RGMII.

The device is the LFE5U-85F-8BG756. All logic that sees trigger data runs on the 125 MHz core
clock, and one core clock cycle is one bin.

Geometry and channel map
------------------------

Triplets are addressed by axial coordinates (q, r) on a hexagonal grid whose q and r axes are
120 degrees apart. The neighbours of (q, r) are (q +/- 1, r), (q, r +/- 1), (q + 1, r + 1) and
(q - 1, r - 1). The distance of an offset (dq, dr) is ``max(|dq|, |dr|)`` when dq and dr have the
same sign and ``|dq| + |dr|`` otherwise. The sector is the rhombus q = 0..7, r = 0..11, whose
120 degree corner touches the camera centre. The other two sectors are the same rhombus rotated
by 120 and 240 degrees about the vertex that cell (0, 0) shares with cells (-1, 0) and
(-1, -1). Within two steps of the sector lie 36 cells of the other two sectors, 16 across the
edge q = 0 and 20 across the edge r = 0.

Backplane board k (0..7) carries the block q = 4 (k mod 2) + a, r = 3 (k div 2) + b with
a = 0..3 and b = 0..2. Its channel j = 4 b + a is core channel 12 k + j, and it is also local
triplet t = 12 k + j. Cable c (0..3) lane l (0..7) is core channel 96 + 8 c + l. The model
(``model/sectortrig/geometry.py``) owns the neighbour cells, their assignment to cable lanes,
the four uncabled cells and the live member count of every patch, and generates
``rtl/gen/geometry_pkg.sv`` from them. The tables are listed in :doc:`geometry`.

Patch p = t (0..95) is the 7-patch of local triplet t and patch p = 96 + t is its 19-patch.
A patch's members are the cells within distance 1 (7-patch) or 2 (19-patch) of its centre. A
member that lies outside the camera or on an uncabled neighbour cell reads as zero and is not
a live member.

Generated geometry package
~~~~~~~~~~~~~~~~~~~~~~~~~~

``geometry_pkg`` contains the following constants. A channel value of 255 means a cell that
reads as zero. The tables are flat vectors, because Icarus Verilog reads no parameter that is a
packed array of more than one dimension. Entry n of a table with w-bit entries is bits
``w n + w - 1 .. w n``, and the functions read one entry.

=========================== ======================= =========================================
Name                        Type                    Content
=========================== ======================= =========================================
``NUM_CHANNELS``            int                     128
``NUM_PATCHES``             int                     192
``ZERO_CHANNEL``            int                     255
``SLICE_GRID``              ``logic [3583:0]``      8-bit channel at entry (56 k + 8 i + j)
``PATCH_MEMBERS``           ``logic [29183:0]``     8-bit member channel at entry (19 p + m)
``PATCH_LIVE_MEMBERS``      ``logic [959:0]``       5-bit live member count of patch p
``CHANNEL_LINK``            ``logic [511:0]``       4-bit link (0..11) of channel c
``slice_grid(k, i, j)``     function                channel at slice k, row i, column j
``patch_member(p, m)``      function                member m of patch p, unused entries 255
``patch_live_members(p)``   function                live member count of patch p
``channel_link(c)``         function                link of channel c
=========================== ======================= =========================================

Verilator evaluates the functions slowly when a module calls them for many parameters, so a
module that derives a table at elaboration reads the vectors by part-select instead.

Row i of slice k is r = 3 (k div 2) - 2 + i and column j is q = 4 (k mod 2) - 2 + j. Grid cells
that no centre of the slice uses hold 255, so that at most 50 channels reach a slice. The
7-patch of centre (a, b) reads the grid at row b + 2 + dr and column a + 2 + dq for the seven
offsets of distance 0 or 1, and the 19-patch reads the nineteen offsets of distance up to 2.
Links 0..7 are the backplane boards and links 8..11 are cables 0..3.

Links
-----

Backplane bus
~~~~~~~~~~~~~

Each board drives 24 data pins, a forwarded clock and a frame line at 2.5 V. Each pin carries
two bits per bin at 250 Mb/s. The first bit of a bin is sent while the forwarded clock is high
and the second while it is low.

========================= ===============================================================
Pin                       Bits in one bin (first, second)
========================= ===============================================================
``bp_data[24 k + 2 j]``   channel j code bits 3, 2
``bp_data[24 k + 2 j+1]`` channel j code bits 1, 0
``bp_clk[k]``             1, 0 in every bin
``bp_frame[k]``           1, 0 in the bin whose number is 0 modulo 2,048, else 0, 0
========================= ===============================================================

The bus is captured on the core clock with one IDDRX1F per pin behind a DELAYF. The DELAYF
value of the whole bus is set from the edges of the forwarded clock pin, and each pin adds its
own offset register, which the host learns in the link test.

Cable
~~~~~

Each cable carries eight data pairs and a clock pair at 500 Mb/s, four bits per bin, bit 3
first. The clock pair sends 1100 in every bin and 1110 in the bin whose number is 0 modulo
2,048, which fixes the word boundary and the bin number. Cables are captured with IDDRX2F on
the 250 MHz edge clock of their bank (ECLKSYNCB, CLKDIVF), so their words appear on the
divided cable clock of that bank.

Link test
~~~~~~~~~

In the link test every data pin and data lane carries a PRBS-7 sequence (x^7 + x^6 + 1)
instead of codes, while the forwarded clock, frame line and clock lane keep their patterns.
This follows the pseudo-random bit error measurement of the ADC links in "DigiCam - Fully
Digital Compact Read-out and Trigger Electronics for the SST-1M Telescope proposed for the
Cherenkov Telescope Array" (section 2.3.2). Each bit of the sequence is the XOR of the bits sent
six and seven places before it, in sending order. You select the test with
``CONTROL.link_test`` and sweep the per-pin offsets to find each pin's eye. The words of a link
in test still pass through the playout buffer and the trigger path like codes.

The checker of each pin and lane seeds itself from the received bits and then predicts every
bit. A bin in which any bit of a pin differs from its prediction is an error bin of that pin,
and it sets the pin's error flag. The forwarded clock pin, the frame line and the cable clock
lane compare their bits with their fixed patterns instead, the clock pin from the start of the
check and the frame line and the clock lane only while the link is up.

A checker seeds itself when the check starts (``CONTROL.link_test`` set while its link waits
for a frame mark or is up) and after every ``CONTROL.clear_errors``. It shifts eight received
bits into its seven-bit state, which takes four bins on a backplane pin and two on a cable lane,
so the state holds the last seven of them. The first bin after the seeding is not checked. A
state of all zeros, as from a pin that reads 0, makes every bin an error bin until the next
seeding.

Error counts
~~~~~~~~~~~~

A scan steps through 512 slots, one per core clock cycle, and every pin has its own slot (board
k pin p in slot 32 k + p, cable c lane l in slot 256 + 16 c + l), so every pin is visited once
every 512 bins (4.096 us). A visit takes the pin's flag and clears it in the same cycle, and
adds one to the pin's 16-bit count when the flag was set. The count therefore counts the scan
periods in which the pin had at least one error bin, and it saturates at 65,535. The counts are
held in a block RAM and read as ``BOARD_PIN`` and ``CABLE_LANE`` bits 31:16. The table holds
once 600 bins have passed since the last error bin.

============================================ ================================================
Errors of one pin                            Count
============================================ ================================================
n error bins, each more than 600 bins apart  exactly n
several error bins within 512 bins           1 or 2, depending on the scan phase
bits inverted in one bin                     1
a pin that reads 0 throughout                one per 512 bins
============================================ ================================================

The flags of the backplane pins are set in the bin of the error. The flags of the cable lanes
are set in the core, and an error bin reaches them through the cable status snapshot within 32
bins, which the 600-bin spacing covers.

``CONTROL.clear_errors`` clears every flag at once, restarts every checker's seeding, and
restarts the scan at slot 0 for one sweep that writes every count from its flag alone.
A count reads zero from the clear until the sweep has written it, so every read after the clear
shows only error bins after it. An error bin within 16 bins after the clear may fall into the
seeding and is not counted. Error bins of a cable lane from before the clear that are still in
the crossing are dropped, because each carries the number of the clear that its bank had seen.
The core reset clears the flags and the counts in the same way. A reset of one cable domain
alone drops the error bins of its cables that have not yet crossed, and keeps the counts.

Link state
~~~~~~~~~~

A link is down after four consecutive bins with a wrong clock pattern, and at once when a
frame mark is missing or appears in a bin other than 0 modulo 2,048. A down link retrains by
itself: it sets its delays from the clock edges, reloads the per-pin offsets, waits for a frame
mark and restarts its bin counter there. Its words are written into its playout buffer from
that mark on. The words of a bin whose clock pattern is wrong are written invalid, so the link's
channels read zero in that bin even while the link stays up.

The delay sweep steps four taps at a time on a backplane bus and two on a cable, and a clock pin
that does not toggle ends the sweep at once. Training therefore takes at most about 1,500 bins
once the link's clock is present, plus 208 bins (26 pins) or 72 bins (9 lanes) for every tap of
the largest per-pin offset. With zero offsets a returned link is up at the first frame mark
after that, within 3,700 bins of its return.

Phase drift
~~~~~~~~~~~

The receivers do not track phase. A link keeps the sampling point that its training set, and
when its pins drift against the capture clock the eye moves towards that point until the clock
pin or clock lane reads a wrong pattern, which takes the link down four bins later.

On a backplane bus the 128-tap DELAYF range is shorter than the 160-tap unit interval. The sweep
observes every fourth tap up to tap 124 and finds the clock pin's first edge to within half its
step. Training puts the sampling point half a unit interval beyond that edge where the range
allows it, else at the end of the range farther from the edge, and at tap 64 when no edge lies
below tap 124, which leaves it at least 60 taps from either edge. A cable lane's range covers its
80-tap unit interval, so its point always lies half a unit interval from the first edge, within
half its 2-tap step. The two distances of one point add up to a unit interval. The timing
budget's losses other than drift, centring and tap step (1,400 ps peak to peak on a backplane pin
and 1,100 ps on a cable lane) take half their size from each side of the eye, and what remains
of the shorter side is the drift that a link holds without retraining.

=========================================================== ============= ============
Figure (25 ps taps)                                         Backplane pin Cable lane
=========================================================== ============= ============
Sampling point to the nearer edge, at least                 1,500 ps      975 ps
Sampling point to the farther edge, at most                 2,500 ps      1,025 ps
Drift held without retraining, in either direction          800 ps        425 ps
=========================================================== ============= ============

This covers the drift after training that the timing budget assumes. A larger drift takes the
link down, and it retrains at the new phase as described under Link state. Its words still go to
the playout buffer by link bin, so the latency at the pins does not change, although the
measured arrival can move by one bin. A drift beyond the distance to the farther edge meets an
edge from every trained point. Note that only the clock pin and the clock lane are watched, so a
data pin that drifts against its own clock pin corrupts its codes without taking the link down.
The link test finds such a pin.

Playout buffer and D
~~~~~~~~~~~~~~~~~~~~

Every link writes the word of its bin n at address n mod 512 of its playout buffer, together
with the tag n[10:9] and a valid bit. The core reads all twelve buffers at bin
``read_bin = core_bin - D`` (modulo 2,048), where D is the ``PLAYOUT_DELAY`` register. A read
word is used only if its valid bit is set, its tag equals ``read_bin[10:9]``, the link is up
and not late, the link is not masked by the host, and the core bin counter has seen a sync mark
since the last core reset. Otherwise all of the link's channels
are forced to zero for that bin. The arrival of a link is core bin minus link bin at the write
of its words, and a link is late when its arrival is greater than D - 2. The arrival of every
link is readable, and D is set to the worst arrival seen over repeated relocks and retrains
plus two, plus a guard of two.

Channel delay and clip
~~~~~~~~~~~~~~~~~~~~~~

Channel c is delayed by ``delay[c]`` bins (0..15) and clipped to ``clip[c]`` (0..15) after the
playout read. The code used for data bin b is
``min(raw[c][b - delay[c]], clip[c])``, where ``raw`` is the playout output after masking,
so a mask reaches a delayed channel ``delay[c]`` bins later. ``CHANNEL.mask`` forces a single
channel to zero at the same point.

Patch sums and thresholds
-------------------------

The 7-sum of a patch is at most 105 (7 bits) and the 19-sum at most 285 (9 bits). Each patch
has a threshold of 9 integer and 4 fraction bits (``thr_int``, ``thr_frac``). The fraction is
turned into a carry by a first-order sigma-delta whose phase is fixed by the data bin number
``b``::

    phase = (b mod 16) * thr_frac mod 16
    carry = 1 when phase + thr_frac >= 16, else 0
    hit   = sum > thr_int + carry          (10-bit compare)

Over any 16 bins that start at a multiple of 16 exactly ``thr_frac`` bins carry, and the
result never depends on when the threshold was written or on reset order.

Trigger formation
~~~~~~~~~~~~~~~~~

Bit 0 of a bin is the OR of the hits of the enabled 7-patches and bit 1 the OR of the hits of
the enabled 19-patches. Both bits are zero unless the board is armed: ``CONTROL.trigger_enable``
is set, D has been written since power-on, and the core bin counter has seen a sync mark since
the last core reset.

Latency
-------

The 640 ns limit is 80 bins from the last code of a bin at the board's pins to the trigger bits
of that bin at the ``trig_out`` pins. Capture, gearing and alignment take about 5 bins before
the playout write, and D holds 4 bins beyond the latest arrival, so the path from the playout
read to the pins must stay within 71 bins including a 15-bin channel delay. The fixed depth from
the playout read to the pins is derived in :doc:`latency` from the RTL's stages, of which the
trigger path's ``TRIGGER_PATH_DEPTH`` (``raw_codes`` to ``trigger_bits``) is part of the RTL's
constants. The README gives the measured pin-to-pin figure together with the run that measured
it.

Accept and timing
-----------------

The master's accept pair carries two bits per bin on the master's clock: bit 0 (first half of
the bin) is an accept, bit 1 (second half) marks the master's bin 0 modulo 2,048. The master
changes the pair on the edges of ``mclk``, and the board delays it by a fixed 2 ns (80 DELAYF
steps) so that the falling edge of the core clock samples the middle of the accept bit and the
next rising edge the middle of the sync bit. The core bin
counter is 11 bits wide and is set to zero in the core cycle in which the accept decoder presents
a sync mark. The 48-bit timestamp is ``{marks, core_bin}``, where ``marks`` counts sync marks
since the last ``CONTROL.clear_timestamp`` or core reset. Every bit pair received on the accept pair is
repeated on the eight ``acc_line`` outputs at a fixed latency, so that the digitizers derive
their frame marks from them.

``marks`` steps at every sync mark and also when the core bin counter wraps from 2,047 to 0
without a mark, so the timestamp runs on through a missing mark. A mark that arrives while the
counter is not at 2,047 sets the counter to zero and steps ``marks`` once. Once a sync mark has
been seen since the last core reset, each mark that arrives away from bin 0 (the counter not at
2,047) and each missing mark (the counter at 2,047 without one) counts one sync error in
``CORE_STATUS`` bits 31:16. The count saturates at 65,535 and is cleared by
``CONTROL.clear_errors`` and by the core reset.

A bit pair leaves the ``acc_line`` pins four core cycles after the accept decoder presents it,
through the ``acc_bits`` register, two registers that carry the bits across the die and the
ODDRX1F. The pair that carries a sync mark, presented with core bin 0, is therefore on the pins
while the core bin is 4, bit 0 in the first half of that bin and bit 1 in the second, so the pair
that the master sends in its bin m is on the ``acc_line`` pins in its bin m + 7.

``busy_out`` is high while ``CONTROL.busy_force`` is set or no sync mark has been seen since the
last core reset. The terms of the readout queue are added with the readout. The core reset sets
``busy_out`` at once, also with the core clock stopped.

Threshold loop and scalers
--------------------------

Each patch counts the rising edges of its hit bit (a hit in bin b and none in bin b - 1) during
a gate of 2^k bins, with k = ``LOOP_GATE`` (10..28). Gates end at data bins whose timestamp
plus one is a multiple of 2^k. A patch is saturated in a gate when its hit bit is set in 64
consecutive bins of that gate, so the run count restarts at the first bin of every gate and a
patch that stays high is saturated in every gate. The edge counts, saturation flags and run
counts restart with the bin after each gate end, so after a jump of the timestamp
(``CONTROL.clear_timestamp``) a gate holds the bins since the last gate end, whatever its
length. Scalers count whether or not the loop is
enabled.

At the end of every gate each patch of size class s (7 or 19) takes one step on its 9.12
accumulator ``acc``. With ``N`` the gate's edge count, ``S`` the class set point and ``g`` the
``LOOP_GAIN`` shift::

    L(x)  = (e << 8) | mantissa8(x)   with e = floor(log2 x), x >= 1
    error = L(N + 1) - L(S)           (octaves in 8 fraction bits)
    step  = clamp((error * 16) >> g, -8192, +8192)     (arithmetic shift)
    step  = +8192 when the patch was saturated
    acc   = clamp(acc + step, lo_s << 12, hi_s << 12)

``mantissa8(x)`` is the eight bits below the leading one of x, zero-filled on the right, and a
set point of 0 counts as 1. A step of 4096 is one threshold count, so a gate moves a threshold
by at most two counts, and the step follows the ratio of the measured to the wanted rate rather
than their difference. A star that lifts a patch's rate by several orders of magnitude
therefore costs at most two counts per gate. The new threshold ``acc >> 8`` takes effect in
data bin G + 257, where G is the last bin of the gate, for all patches at once. When the loop
is enabled, every accumulator is set to its upper limit and every threshold to the upper limit
with a zero fraction in the same bin.

A member of a patch is lost in data bin b when its link is in ``read_mask`` for that bin.
``CHANNEL.mask`` does not count, and saving and restoring act only while the loop is enabled.
A patch whose members are all live and then loses one saves the threshold in effect, and keeps
that saved value until all its members are live again. Whenever one of its members returns, the
saved threshold is restored in the bin where the link's mask clears, before that bin's compare,
and the accumulator is set to the saved value shifted left by 8. A second masked link does not
overwrite the saved value. Within one bin the G + 257 load comes first, then saving and
restoring, then the compare, so a restore or host write in bins G + 1 to G + 257 replaces that
gate's step. G is the bin whose own timestamp ends the gate, so a ``CONTROL.clear_timestamp``
in the six bins before it, which can make bin G a gate end or remove a gate end there, leaves
every host write and restore on its side of that bin. One in bin G or earlier is stepped with
gate G, one in bins G + 1 to G + 257 replaces the step of gate G, and one in a bin whose gate
end was removed is stepped with the next gate end.

A core reset clears the scalers, the run counts and the previous hit bits. A core reset that
starts in any bin from G + 1 to the load cancels the step of gate G together with its load,
also when the reset is a single cycle that ends long before the load was due, and every
accumulator then restarts from its threshold in effect shifted left by 8. When the loop is
disabled, nothing is saved, restored or stepped, a pending load is cancelled and host writes
still take effect, and enabling it again drops every saved threshold. The snapshot of the last
gate's counts is readable.

Readout
-------

The ring stores the 128 delayed and clipped codes and the 192 hit bits of every data bin at
address ``b mod 2048``. An accept arriving in core bin a names event bin
``e = a - ACCEPT_LATENCY``, and the event is bins e - 8 to e + 7. A copy starts only when bin
e + 7 is in the ring and bin e - 8 will not be overwritten for at least 36 more core clocks,
because the copy reads one bin every 3 clocks while the ring writes one bin every clock.
Otherwise the event is dropped, counted and flagged in the next frame.

Core cycles in this section are numbered by the core clock edge that ends them. An accept in
cycle a uses the value that ``ACCEPT_LATENCY`` held in cycle a - 1, for its event bin, its copy
rule and its timestamp alike. A write of the register therefore applies to accepts from the cycle
after the first cycle in which the register holds the new value, and an accept in that first
cycle still takes the old value.

The copy of an event that starts in cycle S publishes the event's record in the frame FIFO in
cycle S + 53, and the event counts as sent from then on. The builder can start the next copy
from cycle S + 48, so the record of one copy can still wait for its publish while the next copy
runs.

Dropped events
~~~~~~~~~~~~~~

An event is dropped in any of these cases:

* its copy rule fails when it is the oldest waiting accept (stale),
* it arrives while 16 accepts wait (accept FIFO full),
* a core reset comes while it waits, or after its copy has started and before its record is
  published.

A core reset in cycle c is one whose first core clock edge in reset is edge c. It discards every
waiting accept and every record whose publish cycle is c or later, so a copy that starts in cycle S
is lost to a core reset in any cycle up to S + 53 and sent when the reset comes in S + 54 or later.

Every dropped event adds one to the dropped event count, which lives in the core domain and is
read as ``EVENTS_DROPPED`` through the core register handshake and in the next frame's header.
The events that a core reset in cycle c discards are added together in cycle c + 3, while the
core is still in reset, and the count is kept through the reset. Every drop also sets flag bit 0 of the next frame
that starts after it. Event numbers count every accept, so the server sees every dropped event
as a gap as well.

Frame
~~~~~

A frame is 1,450 bytes, all multi-byte fields big-endian except the FCS.

============= ====== ============================================================
Offset        Bytes  Content
============= ====== ============================================================
0             6      destination MAC (``MAC_DEST``)
6             6      source MAC (``MAC_SOURCE``)
12            2      EtherType 0x88B5
14            1      format version (1)
15            1      sector number (``SECTOR_ID``)
16            4      event number (counts every accept)
20            6      timestamp of bin e
26            2      event bin e (11 bits)
28            2      link mask at bin e (bit l = 1: the read rule forced the channels of link l to
                     zero in bin e, for any of its reasons)
30            4      dropped event count
34            2      queue level in frames, written by the queue
36            2      flags (bit 0: events dropped since the last frame, bit 1: timestamp restarted,
                     bit 2: records lost from the HyperRAM queue since the last stored frame)
38            1,408  bins e - 8 .. e + 7, 88 bytes each
1446          4      FCS (CRC-32 of bytes 0..1445, least significant byte first)
============= ====== ============================================================

The timestamp counts sync marks since the last ``CONTROL.clear_timestamp`` or core reset, so
after a relock it starts again from the first sync mark. A core reset sets flag bit 1, and
``CONTROL.clear_timestamp`` clears it, so every frame whose timestamp may have restarted since
the host last aligned it carries the flag. Event numbers and the dropped count are kept through a
core reset and start from zero only at power-on. The queue writes the queue level and flag bit 2
as it stores the record (see Queue).

In each 88-byte bin record, byte i (0..63) holds channel 2 i in bits 7:4 and channel 2 i + 1 in
bits 3:0, and byte 64 + m (0..23) holds the hits of patches 8 m .. 8 m + 7, patch 8 m in bit 7.

Queue
~~~~~

Frames are stored in the HyperRAM as a ring of 5,785 slots of 725 16-bit words. The frame FIFO
(core to hram) and the transmit FIFO (hram to sys) each pass a free-running frame count, Gray
coded and stepped by one per frame, across their clock crossing. Each side keeps its own slot
address. The write side keeps its published count through a reset of the writing domain and
restarts its slot address from it, so a frame cut by a reset is never seen by the reader.

The queue moves one whole record at a time. A record is stored as two write bursts and read back
into the transmit FIFO as two read bursts, and the queue starts a store only after the previous
store or read-back has finished. The queue level of a record is therefore exact, and it is::

    1 + (records whose store started after the last hram reset and before this record's)
      - (records whose read-back finished after the last hram reset and before this record's store)

where a store starts when ``hr_cs_n`` falls for its first write burst and a read-back finishes
when ``hr_cs_n`` rises after its second read burst. A record that finds all 5,785 slots used is
dropped and counted in ``QUEUE_DROPPED``, and it neither has a level nor counts in one.

An hram reset clears the queue. The records that the queue has released from the frame FIFO and
not yet read back into the transmit FIFO are lost, and their number is added to the lost record
count (``QUEUE_LOST``). The queue releases a record a few hram cycles after its second write burst
ends. A record that the reset catches before its release is not lost, because the frame FIFO gives
it again after the queue has trained, and records that are already in the transmit FIFO are sent.
The lost record count lives in the hram domain, is cleared only at power-on, wraps at 16 bits and
reaches the host through the same sys copy as ``QUEUE_LEVEL``. A reset that loses records also
marks the loss as pending. Flag bit 2 is set in every record whose store starts while a loss is
pending, and the loss stops being pending when such a record is released. The
first frame stored after a lossy hram reset therefore carries the flag, and you read the number
of lost records from ``QUEUE_LOST``.

MAC
~~~

The MAC sends event frames and register replies from the sys domain and obeys PAUSE frames.
Received frames are decoded in the rx domain. PAUSE frames are decoded there and their pause
time reaches the MAC through its own handshake, so register requests waiting for a reply can
never delay a PAUSE refresh. Register requests go through a separate Gray-coded FIFO. A
register reply and an event frame that are ready in the same cycle are sent in a free order,
each frame whole.

The board's address ``MAC_SOURCE`` selects the requests and PAUSE frames addressed to the board,
and its power-on value is listed in :doc:`interface`. The rx domain keeps a copy that a
four-phase handshake reloads without end, so a written address takes effect within a few clocks.
After an rx reset the board answers only broadcast requests and PAUSE frames to
01-80-C2-00-00-01 until the copy is reloaded, a few clocks later. A reply is sent from the
address in effect when its request has finished, so a request that changes ``MAC_SOURCE`` is
answered from the new address. Unlike the sys settings, ``SCRATCH``, the two halves of
``CORE_FAILS`` (each saturating at 65,535) and the 32-bit ``ETH_RX`` counters (which wrap) are
cleared by the sys reset. The ``SYS_STATUS`` bits pass through two-flop synchronizers, and its
core-up bit reads low while either end of the register handshake is in reset.

Resets
------

Every domain reset is requested asynchronously, held at once, and applied and released on the
domain's own clock, so every register of the domain enters and leaves reset on a clock edge.
Only the outputs that must act with the clock stopped take the held request at once. These are
``trig_out``, ``busy_out``, ``acc_line`` and ``led``, which show the core reset as soon as it is
requested, also with the master clock stopped. While a domain is in reset, no port that it
serves accepts a transfer.

======= ================================================ ================================================
Domain  Asserted by                                      Effect
======= ================================================ ================================================
core    PLL A unlock, loss of the core clock seen on     trigger bits and accept lines cleared,
        the oscillator, power-on                         ``busy_out`` set and LEDs in their reset state at
                                                         once (also with the clock stopped), links down,
                                                         pipelines and scalers cleared, not armed until
                                                         the next sync mark, waiting accepts and
                                                         unpublished records dropped and counted
                                                         (Readout). Host settings, per-pin offsets and
                                                         thresholds are kept.
cable   core reset, cable clock restart                  cable links of that bank down, retrain after
                                                         release. The core reads them as down, and counts
                                                         no down event for them, from the core reset until
                                                         they have retrained.
sys     PLL B unlock, power-on                           register port idle, both ends of the core
                                                         handshake reset
rx      loss of the PHY receive clock, sys reset         request and PAUSE decoding idle
hram    PLL B unlock, power-on                           queue controller idle, published counts kept,
                                                         stored records lost and counted (Queue)
======= ================================================ ================================================

Host settings are cleared only at power-on (configuration), never by a domain reset. After
power-on the trigger output stays off until the host has written D.

The PHY receive clock counts as lost after 32 sys cycles (256 ns) without an edge seen from the
sys domain. The rx domain takes its reset once edges return and leaves it when the sys domain
has seen them again, about nine rx cycles later, so a frame that starts within them is lost.
The request FIFO's write count and slot, the pause time in transfer and the frame count toggles
are cleared only by the sys reset, so a request cut by an rx reset is never executed and a pause
in progress runs on. The reset sources, their release and every clock crossing are described
in :doc:`clocks_resets`.

Register access
---------------

The host reaches the registers over raw Ethernet (see :doc:`interface`). Registers in the sys
domain answer directly. A core register access is passed to the core through a request and
acknowledge handshake whose request carries a 2-bit tag that the acknowledge echoes. An
acknowledge with a stale tag is dropped, and a new request waits until the previous acknowledge
has been seen low. The access fails at once while the synchronized core-up level is low, and
after 1 us (125 sys clocks) without an acknowledge. A running core acknowledges within a few sys
clocks, so the timeout only expires on a stopped or resetting core, and an access that timed
out may or may not have taken effect. The protocol is checked in :doc:`protocol_models`.

A requester that raises ``host_req`` on a sys clock edge takes the acknowledge of a sys register
three cycles later, and that of a core register 18 to 19 cycles later while the core clock runs.
One more cycle is possible when both synchronizers of the handshake resolve late, as they do in a
simulation whose sys and core clock edges coincide. A refusal because the core is down is
answered as fast as a sys register. The 125-cycle timeout is counted from the edge that accepts
the host request, and the error acknowledge is raised on the 125th edge after it. After a core
request that ended without its acknowledge (timeout or core down), the request line stays low for
at least 12 sys cycles, so that the core end sees it low even if it was still decoding the
abandoned request.

Addresses 0x1000 to 0x2FFF are passed to the core, listed or not, so an unlisted address in that
range takes as long as a core access and fails at once while the core is down. Beyond the rules of
the register map in :doc:`interface`, an address whose bits 1:0 are not zero ends in an error and
writes nothing, and a write to an RO register or an RO field is ignored without an error.
``SCALER`` reads as zero without an error until the threshold loop exists.
