Interface
=========

This page describes what you see at the board's pins and registers. Formats of the links, the
frame and the loop are in :doc:`specification`, and pin locations are in :doc:`pinout`.

Ports
-----

The top level is ``sector_trigger_top``.

=================== ===== ===== ========== ===========================================================
Port                Dir   Width Standard   Function
=================== ===== ===== ========== ===========================================================
``bp_data``         in    192   LVCMOS25   backplane data, board k on bits 24 k .. 24 k + 23
``bp_clk``          in    8     LVCMOS25   backplane forwarded clocks
``bp_frame``        in    8     LVCMOS25   backplane frame lines
``cbl_data``        in    32    LVDS       cable data lanes, cable c lane l on bit 8 c + l
``cbl_clk``         in    4     LVDS       cable clock lanes
``mclk``            in    1     LVDS       master clock, 125 MHz
``macc``            in    1     LVDS       master accept pair, two bits per bin
``trig_out``        out   1     LVDS       trigger bits, bit 0 in the first half of the bin, bit 1 in the second
``busy_out``        out   1     LVDS       BUSY level
``acc_line``        out   8     LVCMOS25   accept fan-out to the digitizers, same bit order as ``macc``
``osc25``           in    1     LVCMOS25   local oscillator, 25 MHz
``rgmii_txc``       out   1     LVCMOS25   RGMII transmit clock
``rgmii_tx_ctl``    out   1     LVCMOS25   RGMII transmit control
``rgmii_txd``       out   4     LVCMOS25   RGMII transmit data
``rgmii_rxc``       in    1     LVCMOS25   RGMII receive clock
``rgmii_rx_ctl``    in    1     LVCMOS25   RGMII receive control
``rgmii_rxd``       in    4     LVCMOS25   RGMII receive data
``phy_rst_n``       out   1     LVCMOS25   PHY reset
``phy_mdc``         out   1     LVCMOS25   PHY management clock
``phy_mdio``        inout 1     LVCMOS25   PHY management data
``hr_ck``           out   1     LVCMOS18   HyperRAM clock
``hr_ck_n``         out   1     LVCMOS18   HyperRAM clock, complement
``hr_cs_n``         out   1     LVCMOS18   HyperRAM chip select
``hr_rst_n``        out   1     LVCMOS18   HyperRAM reset
``hr_rwds``         inout 1     LVCMOS18   HyperRAM read-write data strobe
``hr_dq``           inout 8     LVCMOS18   HyperRAM data
``led``             out   4     LVCMOS25   status LEDs (core up, armed, any link down, trigger)
=================== ===== ===== ========== ===========================================================

Host bus
--------

Inside the sys domain the register file is reached through a simple bus, which the Ethernet
register bridge drives. A request is held until ``host_ack`` is asserted for one cycle, and only
one request is outstanding.

================ ===== ===== ===================================================
Signal           Dir   Width Function
================ ===== ===== ===================================================
``host_req``     in    1     request valid
``host_write``   in    1     1 for a write
``host_address`` in    16    byte address, bits 1:0 zero
``host_wdata``   in    32    write data
``host_ack``     out   1     request done, one cycle
``host_error``   out   1     with ``host_ack``: core down, timeout or unmapped
``host_rdata``   out   32    read data, valid with ``host_ack``
================ ===== ===== ===================================================

Register map
------------

Registers from 0x1000 up live in the core domain and are reached through the tagged handshake.
Unlisted addresses read as zero and report an error. RO registers ignore writes, and W1C bits
are cleared by writing one.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x53545247
   * - 0x0004
     - ``VERSION``
     - RO
     - design version
   * - 0x0008
     - ``SYS_STATUS``
     - RO
     - bit 0 core up, 1 PLL A locked, 2 PLL B locked, 3 core clock present
   * - 0x000C
     - ``SCRATCH``
     - RW
     - 32 bits
   * - 0x0010
     - ``CORE_FAILS``
     - RO
     - bits 15:0 timed-out core accesses, 31:16 accesses refused while down
   * - 0x0014
     - ``SECTOR_ID``
     - RW
     - bits 7:0 sector number for the frame header
   * - 0x0020
     - ``MAC_SOURCE_HI``
     - RW
     - bits 15:0 board MAC bytes 0 and 1 (byte 0 first on the wire, in bits 15:8)
   * - 0x0024
     - ``MAC_SOURCE_LO``
     - RW
     - board MAC bytes 2 to 5
   * - 0x0028
     - ``ETH_RX_FRAMES``
     - RO
     - frames received without an error of ``ETH_RX_ERRORS``, whatever their address or EtherType
   * - 0x002C
     - ``ETH_RX_ERRORS``
     - RO
     - frames with a bad FCS, RX_ER or under 64 bytes
   * - 0x0030
     - ``ETH_RX_DROPPED``
     - RO
     - valid requests dropped because the request FIFO was full
   * - 0x0034
     - ``ETH_STATUS``
     - RO
     - bit 0 transmitter paused
   * - 0x0038
     - ``MAC_DEST_HI``
     - RW
     - event frame destination MAC bytes 0 and 1
   * - 0x003C
     - ``MAC_DEST_LO``
     - RW
     - event frame destination MAC bytes 2 to 5
   * - 0x0040
     - ``QUEUE_LEVEL``
     - RO
     - bits 12:0 records in the HyperRAM queue
   * - 0x0044
     - ``QUEUE_DROPPED``
     - RO
     - records dropped because the HyperRAM queue was full
   * - 0x0048
     - ``QUEUE_STATUS``
     - RO
     - bit 0 HyperRAM configured, 1 read phase trained, bit 2 high water, bit 3 a record read back
       from the HyperRAM lacked words, bits 13:8 trained read phase. Such a record is still sent,
       and the words that did not arrive are undefined.
   * - 0x004C
     - ``QUEUE_HIGH_WATER``
     - RW
     - bits 12:0 level at which BUSY is raised
   * - 0x0050
     - ``ETH_TX_EVENTS``
     - RO
     - event frames sent
   * - 0x0054
     - ``QUEUE_LOST``
     - RO
     - bits 15:0 records lost from the HyperRAM queue at hram resets, wrapping
   * - 0x1000
     - ``CONTROL``
     - RW
     - bit 0 trigger_enable, 1 link_test, 2 clear_timestamp (self-clearing), 3 clear_errors (self-clearing,
       clears the pin error flags and counts, ``LINK_DOWNS`` and the sync errors), 4 loop_enable, 8 busy_force
   * - 0x1004
     - ``PLAYOUT_DELAY``
     - RW
     - bits 8:0 D, any write arms the trigger
   * - 0x1008
     - ``ACCEPT_LATENCY``
     - RW
     - bits 10:0
   * - 0x100C
     - ``LINK_MASK``
     - RW
     - bits 11:0, 1 masks link l
   * - 0x1010
     - ``LINK_STATUS``
     - RO
     - bits 11:0 up, 27:16 late, 31 cable clocks checked since the last restart
   * - 0x1014
     - ``CORE_STATUS``
     - RO
     - bit 0 armed, 1 sync seen, 2 D written, bits 31:16 sync errors
   * - 0x1018
     - ``TIMESTAMP_LO``
     - RO
     - timestamp bits 31:0, reading it latches ``TIMESTAMP_HI``
   * - 0x101C
     - ``TIMESTAMP_HI``
     - RO
     - timestamp bits 47:32
   * - 0x1020
     - ``EVENTS``
     - RO
     - accepts counted, the event number of the next accept
   * - 0x1024
     - ``EVENTS_DROPPED``
     - RO
     - events dropped by the readout (stale, accept FIFO full or discarded by a core reset), as in
       the frame header
   * - 0x1028
     - ``READOUT_STATUS``
     - RO
     - bits 4:0 accepts waiting, bits 13:8 free frame FIFO slots, bit 16 timestamp restarted,
       bit 17 queue high water
   * - 0x1040 + 4 l
     - ``ARRIVAL``
     - RO
     - bits 10:0 arrival of link l in bins, bit 31 measured
   * - 0x1080 + 4 l
     - ``LINK_DOWNS``
     - RO
     - bits 15:0 down events of link l since the last core reset or clear, saturating
   * - 0x1100 + 4 c
     - ``CHANNEL``
     - RW
     - bits 3:0 delay, 7:4 clip, 8 mask, for channel c (0..127)
   * - 0x1400 + 4 (32 k + p)
     - ``BOARD_PIN``
     - RW, RO
     - board k pin p (0..23 data, 24 clock, 25 frame): bits 6:0 signed DELAYF offset (RW), bits 31:16
       link test error count (RO), the scan periods of 512 bins in which the pin had an error bin,
       saturating at 65,535
   * - 0x1800 + 4 (16 c + l)
     - ``CABLE_LANE``
     - RW, RO
     - cable c lane l (0..7 data, 8 clock), fields as ``BOARD_PIN``
   * - 0x2000 + 4 p
     - ``THRESHOLD``
     - RW
     - bits 12:0 threshold (9.4), bit 16 patch enable, for patch p (0..191). A read returns the
       threshold in effect, which the loop changes while it is enabled.
   * - 0x2400 + 4 p
     - ``SCALER``
     - RO
     - edge count of patch p in the last gate
   * - 0x2800
     - ``LOOP_GATE``
     - RW
     - bits 4:0 k (10..28)
   * - 0x2804
     - ``LOOP_GAIN``
     - RW
     - bits 3:0 g
   * - 0x2808
     - ``SETPOINT_7``
     - RW
     - bits 27:0 edges per gate, 7-patches
   * - 0x280C
     - ``SETPOINT_19``
     - RW
     - bits 27:0 edges per gate, 19-patches
   * - 0x2810
     - ``LIMITS_7``
     - RW
     - bits 8:0 lower, 24:16 upper threshold limit
   * - 0x2814
     - ``LIMITS_19``
     - RW
     - as ``LIMITS_7``

Host settings (``CONTROL`` bits 0, 1, 4, 8, ``PLAYOUT_DELAY``, ``ACCEPT_LATENCY``, ``LINK_MASK``,
``CHANNEL``, pin offsets, ``THRESHOLD`` and the loop settings) and the sys settings (``SECTOR_ID``,
``MAC_SOURCE``, ``MAC_DEST``) take their power-on values only at configuration, never at a domain
reset. The power-on values are zero except for these:

======================= ===================================================
Register                Power-on value
======================= ===================================================
``PLAYOUT_DELAY``       16, not counted as written
``CHANNEL``             delay 0, clip 15, not masked
``THRESHOLD``           511.0, enabled
``LOOP_GATE``           20
``LOOP_GAIN``           2
``SETPOINT_7``, ``_19`` 32
``LIMITS_7``            lower 1, upper 105
``LIMITS_19``           lower 2, upper 285
``MAC_SOURCE``          02:53:54:52:47:00
``MAC_DEST``            02:53:54:52:47:FF
``QUEUE_HIGH_WATER``    5,721
======================= ===================================================

The queue registers are copies that cross between the sys and hram domains without end.
``QUEUE_LEVEL``, ``QUEUE_DROPPED``, ``QUEUE_LOST`` and ``QUEUE_STATUS`` are copied together, and a read returns
values that the queue held at most 120 ns before the acknowledge. A value written to
``QUEUE_HIGH_WATER`` reaches the queue within 120 ns after the acknowledge, or after the end of a
sys or hram reset if that comes later. While either domain is in reset, the copies in both
directions keep their last values, so for up to 120 ns after such a reset ends a read can return
the queue state from before it. ``ETH_TX_EVENTS`` counts an event frame once its FCS has been
sent. Like the ``ETH_RX`` counters it wraps and is cleared by the sys reset.

Collisions
----------

========================================================= ==========================================
Case                                                      Outcome
========================================================= ==========================================
Host write and loop update of one threshold in one bin    The host write wins, and the loop continues
                                                          from the written value.
Accept in the bin of a sync mark                          Both bits take effect, and the accept uses
                                                          the core bin of that cycle.
Core access while the core is down                        Error at once, nothing written.
Core write in flight when the core reset is requested     Error at once. The write has taken effect
                                                          only if the core decoded it before the
                                                          request, else never.
Acknowledge after the timeout                             Dropped by its stale tag, the next access
                                                          is unaffected.
Pin count read and scan visit of that pin in one cycle    The read returns the count before or after
                                                          the visit, in a free order.
Pin count read in the sweep after ``clear_errors``        Zero until the sweep has written the pin,
                                                          then the count since the clear.
``SCALER`` read in the 210 bins after a gate end          Patches that the loop has already visited
                                                          return the new gate's count, the others
                                                          the previous gate's. Read at least 256
                                                          bins after a gate end for one gate.
``SCALER`` read of the word the loop writes in that cycle The new count, passed around the RAM.
``SCALER`` read after a core reset that stopped the loop  The previous gate's count for the patches
                                                          it had not reached, until the next gate
                                                          end.
Register read while event frames queue                    Replies and event frames go out whole and
                                                          one after the other. The transmitter
                                                          serves the two kinds in turn, so while
                                                          replies wait, at most one event frame
                                                          goes out before each of them. The order
                                                          of a reply and an event frame that are
                                                          ready together is free.
PAUSE during a reply or an event frame                    The frame in progress is finished with
                                                          its FCS, and the next frame of either kind
                                                          waits until the pause time has run out.
                                                          Event frames wait in the HyperRAM queue,
                                                          and ``QUEUE_LEVEL`` rises.
Write to ``QUEUE_HIGH_WATER`` while the level crosses it  Until the new value reaches the queue, the
                                                          level is compared with the old one. The
                                                          high-water flag (``QUEUE_STATUS`` bit 2)
                                                          and the BUSY term then follow the new
                                                          value, because the compare is made in
                                                          every hram cycle and nothing is latched.
Read of a queue register while the queue changes it       A value that the queue held within the
                                                          time given under Register map, never a
                                                          mix of two values.
Address or sector written during an event frame           The event frame in progress keeps the
                                                          ``MAC_DEST``, ``MAC_SOURCE`` and
                                                          ``SECTOR_ID`` taken at its start, and the
                                                          next frame uses the new values.
sys reset during an event frame                           The frame on the wire is cut, and its
                                                          record is sent again whole after the
                                                          reset, so you see a bad frame and then the
                                                          complete one.
Accept in the first core cycle with a new                 The accept takes the old value, and
``ACCEPT_LATENCY``                                        accepts from the next cycle the new one.
Core reset after a copy's last read and before its        The record is discarded and counted as a
publish                                                   dropped event.
hram reset with records stored in the HyperRAM            They are lost, added to ``QUEUE_LOST``
                                                          and flagged in the next stored frame. A
                                                          record whose store was cut is stored
                                                          again.
========================================================= ==========================================

Ethernet
--------

The board sends and receives Ethernet II frames over RGMII at 1 Gb/s. Every frame that it sends
starts with seven 0x55 bytes and the SFD 0xD5 and is followed by at least 12 idle byte times.
A frame shorter than 64 bytes is padded with zeros before its FCS. The FCS is the IEEE 802.3
CRC-32 (reflected polynomial 0xEDB88320, register preset to 0xFFFFFFFF and inverted at the end),
sent least significant byte first. Received frames with a bad FCS are discarded. Event frames
(EtherType 0x88B5) are described in :doc:`specification`. All other fields below are big-endian.

Register requests
~~~~~~~~~~~~~~~~~

You read and write registers with a request frame of EtherType 0x88B6, sent to the board's
address (``MAC_SOURCE``) or to the broadcast address. The board answers each valid request with
one reply of the same EtherType, sent from its own address to the source address of the
request. A reply is the request with the status and data fields filled in, 18 + 8 n bytes
before the FCS for n operations and padded to the 60-byte minimum. Requests are executed while
the transmitter is paused, and only the replies wait. The board holds up to two finished
replies and three queued requests, and a further request is dropped, counted in
``ETH_RX_DROPPED`` and not answered.

========= ======= ==================================================================
Offset    Bytes   Content
========= ======= ==================================================================
0         6       destination address
6         6       source address
12        2       EtherType 0x88B6
14        2       sequence number, returned unchanged in the reply
16        2       operation count n (0..64)
18        8 n     operations
18 + 8 n          zero padding up to 60 bytes
end - 4   4       FCS
========= ======= ==================================================================

========= ======= ==================================================================
Offset    Bytes   Operation field
========= ======= ==================================================================
0         1       op: 0 read, 1 write
1         1       status: 0 in a request. In the reply 0 ok, 1 error
2         2       host bus byte address
4         4       write data. In the reply of a read, the read data (0 on error)
========= ======= ==================================================================

The operations are executed in order, each as one host bus transfer, so a read sees the writes
before it in the same request. An operation reports status 1 when its transfer ends with
``host_error`` (core down, timeout or unmapped address). An operation with any other op code is
not executed and reports status 1. A request is discarded without a reply when its destination
is neither the board's address nor broadcast, its count is above 64, or the frame is too short
for its count. The board keeps no record of sequence numbers, so a repeated request is executed
again.

PAUSE frames
~~~~~~~~~~~~

The MAC obeys IEEE 802.3x PAUSE frames. A PAUSE frame is a MAC control frame addressed to
01-80-C2-00-00-01 or to the board's address.

========= ======= ==================================================================
Offset    Bytes   Content
========= ======= ==================================================================
0         6       01-80-C2-00-00-01 or the board's address
6         6       source address (ignored)
12        2       EtherType 0x8808
14        2       opcode 0x0001
16        2       pause time in quanta of 512 bit times (64 sys clocks at 1 Gb/s)
18        42      reserved, ignored
60        4       FCS
========= ======= ==================================================================

After a valid PAUSE frame the MAC completes the frame it is sending and then starts no frame,
event frame or register reply, until the pause time has run out. The time is counted in sys
clocks from the moment the decoded frame crosses into the sys domain, a few clocks after its
FCS. A new PAUSE frame replaces the time left, and a pause time of 0 ends the pause at once.
Frames of EtherType 0x8808 with any other opcode are ignored. The longest single pause is
65,535 quanta (33.6 ms), so a server that stalls for longer must repeat its PAUSE frames. The
HyperRAM queue holds about 190 ms of events at 30 kHz, as recorded in
``runs/queue-simulation/``.
