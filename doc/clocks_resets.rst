Clocks and resets
=================

The trigger data run on one core clock that PLL A locks to the master clock, so all backplane
boards, the accept pair and the trigger outputs share the master's timing. The cables are
captured on an edge clock from the same PLL and handed over on a divided cable clock per bank.
Everything that the host must reach while the camera clock is missing runs on PLL B, which
takes the local oscillator. ``rtl/clock_reset.sv`` holds both PLLs, the power-on reset, the clock
monitor and the domain reset synchronizers.

Clocks
------

================= ========= ============================================= ==============================================
Clock             Frequency Source                                        Used by
================= ========= ============================================= ==============================================
``core_clk``      125 MHz   PLL A CLKOP from ``mclk``                     backplane capture, playout read, trigger path,
                                                                          timebase, core registers, outputs
``edge_clk``      250 MHz   PLL A CLKOS                                   cable IDDRX2F through ECLKSYNCB, cable clock
                                                                          phase check
``cable_clk[0]``  125 MHz   CLKDIVF of the bank 6 edge clock              cables 0 and 1, alignment and playout write
``cable_clk[1]``  125 MHz   CLKDIVF of the bank 7 edge clock              cables 2 and 3, alignment and playout write
``sys_clk``       125 MHz   PLL B CLKOP from ``osc25``                    register file, MAC, RGMII transmit
``hram_clk``      100 MHz   PLL B CLKOS                                   HyperRAM controller and queue
``hram90_clk``    100 MHz   PLL B CLKOS2, 90 degrees after ``hram_clk``   HyperRAM clock output
``hram_read_clk`` 100 MHz   PLL B CLKOS3, phase trained at start-up       HyperRAM read capture
``rx_clk``        125 MHz   ``rgmii_rxc`` (PCLK ball)                     RGMII receive, frame decoding
``osc25``         25 MHz    local oscillator                              PLL B, power-on reset, clock monitor,
                                                                          PHY reset
================= ========= ============================================= ==============================================

PLL A takes ``mclk`` on its dedicated input with CLKI_DIV 1 and CLKFB_DIV 1, and its feedback
comes from CLKOP. CLKOP_DIV 4 gives the core clock at 125 MHz from a 500 MHz VCO, and CLKOS_DIV 2
gives the 250 MHz edge clock from the same VCO. Both outputs use zero phase (CPHASE one below the
divider), so after every relock the core clock is aligned with ``mclk`` and the edge clock with
the core clock.

PLL B takes ``osc25`` with CLKI_DIV 1 and CLKFB_DIV 5 and feeds back from CLKOP, so CLKOP runs at
25 MHz x 5 = 125 MHz and the VCO at 125 MHz x 4 = 500 MHz (CLKOP_DIV 4). CLKOS_DIV 5 gives
``hram_clk`` at 100 MHz with zero phase. CLKOS2_DIV 5 gives ``hram90_clk``, whose phase setting
(CPHASE 5, FPHASE 2) delays it by 1.25 VCO cycles, which is 2.5 ns or 90 degrees at 100 MHz.
CLKOS3_DIV 5 gives ``hram_read_clk``, which starts in phase with ``hram_clk`` and is moved by the
HyperRAM queue in steps of 250 ps through the dynamic phase ports. The clock enable of the
HyperRAM clock output is timed against ``hram90_clk``, which relies on ``PHASESEL`` 2 selecting
CLKOS3 alone, as :doc:`design` (Read clock) assumes.

Cable clocks
~~~~~~~~~~~~

Each cable bank has its own ECLKSYNCB and CLKDIVF, so that a restart of one bank's clock leaves
the other bank running. The ECLKSYNCB of bank 7 must be fed through an ECLKBRIDGECS. nextpnr-ecp5
gives each bank ECLK0 first, and the left side's second divider (CLKDIV1) reaches only ECLK1, so
without the bridge the two dividers do not pack. With it, bank 7 uses ECLK1 and CLKDIV1 while
bank 6 keeps ECLK0 and CLKDIV0 (see :doc:`pinout`).

A CLKDIVF can start on either of two edge clock edges, which would move the cable clock by half a
core cycle and a cable arrival by one bin. ``link_clock_restart`` therefore restarts each bank's
divider after every core reset and every rise of the PLL A lock, and checks the phase:

===================== ================ =========================================================
Step                  Core cycles      Action
===================== ================ =========================================================
stop                  8                ECLKSYNCB STOP high
reset                 8                CLKDIVF and IDDRX2F reset high, edge clock stopped
release               8                reset low, edge clock still stopped
run                   64               STOP low, the divider runs
check                 32               cable clock must rise half a core cycle after the core clock
===================== ================ =========================================================

The check samples a toggle of each clock on every edge clock rising edge, and the phase is good
when the XOR of the two samples alternates twice running. A failed check swaps STOP between a
rising-edge and a falling-edge register of the core clock, which moves the restart by one edge
clock cycle, and repeats from the stop step. An attempt takes about 120 core cycles (1 us). The
bank's cable domain stays in reset until its check has passed (``LINK_STATUS`` bit 31 reads the
AND of both banks).

Resets
------

Every domain reset is requested asynchronously and applied on the domain's own clock by
``cdc_reset_sync``. Three flip-flops hold the request from the moment it rises and release it on
the clock, so a request shorter than a clock period is kept. Two more flip-flops sample the held
request, and their output is the domain reset, which every register of the domain takes as a
synchronous reset. A register therefore enters and leaves reset on a clock edge, and a register
without a reset loads either all of its bits or none of them on the edge at which a reset
asserts. The registers of sys, hram, rx, the cable banks and both ends of the handshake take
the reset on the third clock edge after the request, and the core's registers on the fourth,
because the core adds a copy stage per unit group. With the clock stopped these are the third
and fourth edges after it starts again. While a domain is in reset no port that it serves
accepts a transfer, from the first edge that takes the reset.

====================== ====================================== ===================================================
Reset                  Requested by                           Released
====================== ====================================== ===================================================
``core_rst``           power-on reset, PLL A unlocked, core   5 core cycles after all three clear
                       clock lost
``handshake_core_rst`` core reset request, ``sys_rst``        5 core cycles after both clear
``handshake_sys_rst``  ``sys_rst``, ``handshake_core_rst``    5 sys cycles after both clear, so after the core end
cable bank b           ``core_rst``, restart of the bank's    5 cable cycles after the bank's phase check passes
                       clock not yet checked
``sys_rst``            power-on reset, PLL B unlocked         5 sys cycles after both clear
``hram_rst``           power-on reset, PLL B unlocked         5 hram cycles after both clear
rx (``rx_rst``)        ``sys_rst``, ``rgmii_rxc`` lost        5 rx cycles after both clear
====================== ====================================== ===================================================

A few registers and pins must show the reset while their clock is stopped, so they take a held
request as an asynchronous reset instead:

=========================================== =============================== ==========================================
Registers                                   Held request                    Reason
=========================================== =============================== ==========================================
``trig_ddr`` and ``acc_ddr`` (ODDRX1F),     core (``core_rst_async``)       trigger bits and accept lines cleared, BUSY
``busy_out``, ``led``                                                       set and the LEDs in their reset state with
                                                                            the master clock stopped
``core_up`` in ``core_registers``           core end of the handshake       the sys end refuses core accesses at once,
                                            (``handshake_core_held``)       and the core end decodes no more writes
request FIFO write count and slot, its Gray ``sys_rst``                     cleared with the receive clock stopped
crossings on the rx side, pause toggle and
time, frame count toggles
``cable_toggle`` of each bank               ``divider_rst``                 cleared while the divider holds its clock
                                                                            stopped
=========================================== =============================== ==========================================

Every other register takes its reset on its own clock, so a register that another domain reads
keeps its value while its clock is stopped. This matters where the reader's clock still runs. A
cable bank's clock is stopped from the core reset until its phase check passes, and the cable
link state keeps its value from before the reset until the cable reset is applied, which happens
while the clock runs for the check. The core's view of each cable link (the synchronizers of its
up, late and in-time levels, the target side of its arrival snapshot and the register behind its
down event) therefore takes a reset of its own, ``view_rst`` in ``link_receivers``. It is the
link's reset copy or a register that follows the bank hold, so the core reads the link as down
from the core reset until the link has retrained and taken a frame mark, and counts no down
event for it. The other crossings out of a domain whose clock can stop keep their meaning through
the stop: the register handshake refuses core accesses through ``core_up``, the frame FIFO and
the request FIFO carry only whole records, and the queue's ``high`` flag and the queue crossing
show the queue as it was when the hram clock stopped.

``scripts/check_reset_loads.py`` checks the rule on the register-level netlist of
``syn/reset_loads.tcl``. It traces the data, enable and synchronous reset inputs of every
register without an asynchronous reset, and the enable, address and data of every block RAM
port, back through logic to the registers that drive them. The check fails when one of those
inputs depends on a net that is an asynchronous reset elsewhere and is not a register output of
the same clock, or on a register of the same clock with an asynchronous reset. Registers of
another clock are crossings and are bounded by the crossing list. The sample stages of the
reset synchronizers, two rx loads behind the sys reset and the core write strobes (see Host
settings) are waived in ``syn/reset_loads_waivers.txt``, each with its reason, and a waiver
that matches no load fails the check.

The core reset runs on local routing. Its synchronizer has two holding and two sampling stages
in common, and one more stage is copied once per unit group and once per link
(``g_core_reset``, 17 copies), so every group enters and leaves reset on the same edge. nextpnr
times the path from each copy to the reset inputs of its group against the core clock, and the
placer can put the copy near its group. The links have a copy each because they sit along three
edges of the die.

======= =================== =====================================================================
Copy    Group               Units and registers
======= =================== =====================================================================
0 to 11 links               ``link_receivers``, copy l for link l
12      shared              ``link_receivers`` logic that serves every link
13      trigger             ``trigger_path``, the first stage of the loop reset delay
14      readout             ``event_builder``, frame FIFO write side, ``restarted``,
                            ``sync_queue_high``
15      registers           ``core_registers``, ``timebase``
16      accept              accept line registers, trigger LED stretch, core-up LED input
======= =================== =====================================================================

The oscillator domain has no reset. Every flip-flop and block RAM word without a reset starts
from its configuration value, which is the value at its declaration or else zero. The oscillator
counters start from these values, so the power-on reset runs once after the device is
configured. It lasts 256 oscillator cycles (10.24 us). ``phy_rst_n`` is held low for 2^19
oscillator cycles (21 ms) after configuration and is never asserted again. The edge clock domain
has no reset either, because its phase check registers refill on every edge.

Clock monitor
~~~~~~~~~~~~~

Bit 3 of a 4-bit counter on the core clock changes every 8 core cycles (64 ns). The counter has
no reset, so it keeps running while the core is in reset. The monitor synchronizes that bit into
the oscillator domain and counts its changes in windows of 8 oscillator cycles (320 ns). A running
core clock gives 5 changes per window, and a window with fewer than 3 declares the core clock
lost. A stopped clock is therefore declared lost at the end of the window after the one in which
it stopped, at most two windows (640 ns) later, and present again at the end of the first window
with 3 or more changes. ``SYS_STATUS`` bit 3 reads the monitor's verdict.

Receive clock
~~~~~~~~~~~~~

A toggle on ``rx_clk`` is synchronized into the sys domain. When it has not changed for 32 sys
cycles (256 ns), ``rgmii_rxc`` is declared lost and the rx reset is requested until the toggle
moves again. The rx registers take the reset on the third edge after the clock returns and leave
it five rx cycles after the sys domain sees the toggle move, on the ninth edge in simulation, so
a frame that starts within those cycles is lost. The request FIFO's write count and slot
address, the pause toggle and pause time and the frame count toggles are rx flip-flops that only
``sys_rst`` clears, so a request cut by an rx reset is never seen and a pause in progress runs
on.

Register handshake
~~~~~~~~~~~~~~~~~~

The two ends of the register handshake are reset together. The core end takes the core reset
request and ``sys_rst``, and the sys end takes ``sys_rst`` and the core end's reset. A reset of
either domain therefore clears both ends, and the sys end leaves reset after the core end, so a
request can never meet a core end that has not yet left reset. The synchronized core-up level
reads low while either end is in reset, so accesses fail at once during that time.

Queue crossing
~~~~~~~~~~~~~~

The queue level, dropped count, lost record count and status pass from hram to sys, and
``QUEUE_HIGH_WATER`` from sys
to hram, in two loops of toggle and capture inside ``register_file``. Each loop runs without end. A
turn takes at most three hram and three sys cycles (54 ns), and the held word is at most three sys
cycles old when sys captures it, so with the read's own cycle a register read returns a value at
most 86 ns old. A written high-water level can just miss one turn and then needs three hram cycles
to cross, 84 ns in all. Each of these paths passes three synchronizers, and when every one of them
resolves a cycle late the figures grow to 112 ns, which the interface rounds up to 120 ns. Both
ends of both loops take ``sys_rst`` or ``hram_rst`` through a reset synchronizer of their own
domain, so a reset of either domain restarts every toggle from zero. With one end reset alone, the
other end could take a stale toggle as new and change its held word while it is being captured. The
held words and the copies have no reset, so the copies keep their values through both resets, and
the hram copy of ``QUEUE_HIGH_WATER`` starts from its power-on value of 5,721.

Outputs during reset
~~~~~~~~~~~~~~~~~~~~

Every output below takes the held core request, so it shows the reset as soon as the reset is
requested, also while the master clock is stopped.

========================= ==================================================================
Output                    During the core reset
========================= ==================================================================
``trig_out``              0, cleared through the asynchronous reset of its ODDRX1F
``busy_out``              1, from a fabric flip-flop with an asynchronous preset, because an
                          output cell resets to zero only
``acc_line``              0, cleared through the asynchronous reset of their ODDRX1F cells
``led``                   core up off, armed off, link LED on, trigger LED off, from flip-flops
                          with an asynchronous reset
========================= ==================================================================

Host settings
~~~~~~~~~~~~~

Host settings, both in the core domain and in the sys domain, have no reset. They take their
values at configuration and keep them through every domain reset, so D and the thresholds survive
a relock. ``SCRATCH``, ``CORE_FAILS`` and the Ethernet counters are cleared by ``sys_rst``.

The write enables of the sys settings do not take ``sys_rst`` as a term. A write needs an accepted
host request, whose register takes ``sys_rst`` on a sys clock edge like every sys register, so
each setting loads all of its bits or none of them, and the reset net is kept off the clock
enables of the 117 setting flip-flops. The core settings are loaded from write strobes that the
access sequencer of ``core_registers`` registers, and that sequencer takes the handshake reset
on a core clock edge in the same way. A write is decoded only while ``core_up`` is high, because
after a stop of the core clock the sequencer would otherwise finish a write that the sys end has
already answered with an error. ``core_up`` clears on the held request, and each setting loads
from one strobe register, which gives it a cycle to resolve. These strobes are waived in the
reset load check for that reason.

Clock and reset routes
----------------------

Every clock and every asynchronous reset has one kind of route on the device. A global network
is one of the 16 primary clock networks, driven by a DCCA that nextpnr inserts when it promotes
a clock, or by one that the design instantiates. An edge clock runs on the bank's ECLK network
from its ECLKSYNCB. Local routing is the general routing of the fabric.

nextpnr 0.11 lets only the first eight of the 16 global networks reach a load that is not a
clock input, and the source of its global router counts the clock ports of block RAMs and edge
clock buffers as such loads.
It gives out the networks in an order that it does not document and skips a net without an
error when none of the eight is left. Seven clocks have such loads (core, edge, both cable
clocks, sys, hram and rx), and the resets stay off the global networks, so one of the eight is
spare. The three instantiated DCCAs carry only clock inputs, but each still takes the lowest
free network. If nextpnr gave out two of them before the last of the seven clocks, that clock
would lose its network. Every recorded run gave them out last, and the check below fails a seed
in which the order changes.

=============================================== ========== ====================================
Net                                             Route      Loads
=============================================== ========== ====================================
``core_clk``                                    global     core flip-flops, EBRs, I/O cells
``edge_clk``                                    global     phase check, ECLKSYNCB, ECLKBRIDGECS
``u_link_receivers.cable_clk``                  global     cable flip-flops, EBRs, I/O cells
``sys_clk``                                     global     sys flip-flops, EBRs, RGMII cells
``hram_clk``                                    global     hram flip-flops, EBRs, bank 4 cells
``hram90_clk``                                  global     HyperRAM clock output cells
``hram_read_clk``                               global     HyperRAM read samplers
``rgmii_rxc``                                   global     rx flip-flops, EBR, RGMII cells
``u_clock_reset.osc_clk``                       global     oscillator flip-flops
``u_link_receivers.bank_edge_clk``              edge clock cable IDDRX2F cells, CLKDIVF
``core_rst``                                    local      ``macc`` input cell
``core_rst_async``                              local      ``trig_out`` and ``acc_line`` output
                                                           cells, ``busy_out``, LEDs
``handshake_core_held``                         local      ``core_up`` of the register handshake
``sys_rst``                                     local      RGMII output cells, rx flip-flops that
                                                           an rx reset keeps
``u_link_receivers.cable_hold``                 local      cable reset synchronizers
``u_link_receivers.divider_rst``                local      CLKDIVF, IDDRX2F and toggle resets
``u_clock_reset.core_reset_request``            local      core reset synchronizer
``u_clock_reset.sys_reset_request``             local      sys and hram reset synchronizers
``u_clock_reset.sync_handshake_core.rst_in``    local      core handshake reset synchronizer
``u_clock_reset.sync_handshake_sys.rst_in``     local      sys handshake reset synchronizer
``u_eth_register_bridge.u_eth_mac.rx_reset_in`` local      rx reset synchronizer
``u_register_file.sync_crossing_hram.rst_in``   local      queue crossing reset synchronizers
=============================================== ========== ====================================

``scripts/pnr_summary.py`` checks every routed design against this table. It takes as a clock
or reset net every net that drives a clock input (flip-flop, LUT RAM write clock, EBR, I/O cell,
CLKDIVF) or an asynchronous reset (flip-flop with an asynchronous set or reset, I/O cell,
CLKDIVF), and names it as the routed design does without the ``$glbnet$`` prefix and the
``$TRELLIS_IO_IN`` and ``$eclk`` suffixes that nextpnr adds. A row matches the net of its name
and each bit of a vector of that name. The route is read from the wires of the net. A global
network has ``G_HPBX`` wires behind a DCCA, an edge clock has ECLK wires and no global wire, and
local routing has neither. The summary fails a seed when a net is routed otherwise than its row
says, when a net has no row or no routing, when it has global wires without a DCCA, and when a
row matches no net.

Clock crossings
---------------

Every signal that passes from one clock domain to another goes through one of the cells in
``rtl/cdc.sv`` or through one of the protocols below. Clocks from different PLLs, ``rgmii_rxc``
and the oscillator are unrelated. Within PLL A, the core, edge and cable clocks have fixed phases
but separate clock networks, and the design treats them as unrelated except where stated.

============================== ===============================================================
Method                         Rule
============================== ===============================================================
two-flop (``cdc_sync``)        a level, or a vector whose bits are used one by one
pulse (``cdc_pulse``)          a toggle through ``cdc_sync``, pulses at least 3 target cycles
                               apart
Gray (``cdc_gray_count``)      a count that changes by at most one between source cycles
EBR with bin tags              each word carries its bin and a valid bit, read 2 or more bins
                               after its write
tagged handshake               four-phase request and acknowledge with a 2-bit tag, fields
                               held from before the request until after it drops
four-phase handshake           request and acknowledge through ``cdc_sync``, data held while
                               the request is high
toggle and capture             a toggle through ``cdc_sync`` announces a held word, which the
                               target captures and acknowledges with a toggle of its own, and
                               the source changes the word only after the acknowledge returns
snapshot (``link_snapshot``)   a copy held for 16 source cycles, announced by a pulse, with
                               events collected since the last copy
whole-record FIFO              a dual-clock RAM whose write and read sides each pass a Gray
(``frame_fifo``)               record count, stepped by one per record, through ``cdc_sync``
fixed phase                    a timed path between two clocks of PLL B, held to the time
                               from the launching edge to the next capturing edge, less 1 ns
trained phase                  a timed path from ``hram_read_clk``, taken on the edge of
                               ``hram_clk`` that the trained read clock step selects
============================== ===============================================================

Crossing list
~~~~~~~~~~~~~

The bound is the largest routed delay from the source register to the first target register
that the crossing tolerates. Unless stated, it is one period of the faster clock, 8 ns between
two 125 MHz clocks, between a 125 MHz clock and the 100 MHz hram clock, and between the core clock
and the oscillator.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 26 12

   * - Signal
     - From, to
     - Method
     - Where
     - Bound
   * - ``core_divider[3]``
     - core, osc
     - two-flop
     - ``clock_reset`` ``sync_monitor``
     - 8 ns
   * - ``pll_a_locked``
     - PLL A, core
     - two-flop
     - ``link_clock_restart`` ``sync_locked`` (per bank)
     - 8 ns
   * - ``pll_a_locked``, ``pll_b_locked``, ``core_clock_present``
     - PLL A, PLL B, osc, sys
     - two-flop, bits used one by one
     - ``register_file`` ``sync_status``
     - 8 ns
   * - core reset request (power-on reset, PLL A lock, clock monitor)
     - osc, PLL A, core
     - reset synchronizer, its last stage copied per unit group
     - ``sync_core_reset``, ``g_core_reset``, ``sync_handshake_core``
     - none
   * - sys reset request (power-on reset, PLL B lock)
     - osc, PLL B, sys and hram
     - reset synchronizer
     - ``sync_sys_reset``, ``sync_hram_reset``
     - none
   * - ``sys_rst``
     - sys, core
     - reset synchronizer
     - ``sync_handshake_core``
     - none
   * - ``handshake_core_rst``
     - core, sys
     - reset synchronizer
     - ``sync_handshake_sys``
     - none
   * - ``core_req``
     - sys, core
     - tagged handshake
     - ``core_registers`` ``sync_req``
     - 8 ns
   * - ``core_req_write``, ``core_req_address``, ``core_req_wdata``, ``core_req_tag``
     - sys, core
     - tagged handshake, fields set one sys cycle or more before the request rises
     - captured by ``core_registers`` on the synchronized request
     - 8 ns
   * - ``core_ack``, ``core_up``
     - core, sys
     - tagged handshake
     - ``register_file`` ``sync_ack``, ``sync_core_up``
     - 8 ns
   * - ``core_ack_tag``, ``core_ack_error``, ``core_rdata``
     - core, sys
     - tagged handshake, fields set one core cycle before the acknowledge rises
     - read by ``register_file`` on the synchronized acknowledge
     - 8 ns
   * - ``core_bin``
     - core, cable (per bank)
     - Gray, 11 bits
     - ``link_receivers`` ``cross_bin``
     - 8 ns
   * - ``link_test``, ``playout_delay``
     - core, cable (per bank)
     - two-flop, taken when two samples agree
     - ``link_receivers`` ``sync_settings``
     - 8 ns
   * - ``cable_offset[c]``
     - core, cable
     - two-flop, no agreement, a torn value costs one tap step for one cycle
     - ``link_receivers`` ``sync_offset``
     - 8 ns
   * - ``clear_generation`` (steps at every ``clear_errors``)
     - core, cable (per bank)
     - two-flop, a change clears the bank's checks
     - ``link_receivers`` ``cross_clear``
     - 8 ns
   * - ``cable_hold``
     - core, cable (per bank)
     - reset synchronizer
     - ``link_receivers`` ``sync_rst``
     - none
   * - ``divider_rst``
     - core, edge and cable
     - reset released while the edge clock is stopped
     - CLKDIVF and IDDRX2F ``RST``, ``cable_toggle``
     - 64 ns
   * - up, late, in time of each cable
     - cable, core
     - two-flop, bits used one by one
     - ``link_receivers`` ``sync_state``
     - 8 ns
   * - arrival, arrival valid, clear generation and error bins of each cable (22 bits)
     - cable, core
     - snapshot, error bins collected between copies and announced once
     - ``link_receivers`` ``status``
     - 8 ns
   * - cable words (35 bits)
     - cable, core
     - EBR with bin tags
     - ``playout_buffer`` of each cable
     - none, late rule
   * - ``phase_good``
     - edge, core
     - two-flop
     - ``link_clock_restart`` ``sync_phase``
     - 4 ns
   * - ``core_toggle``
     - core, edge
     - none, phase sample
     - ``link_clock_restart`` ``core_sample``
     - 4 ns, with hold
   * - ``cable_toggle``
     - cable, edge
     - none, phase sample
     - ``link_clock_restart`` ``cable_sample``
     - 4 ns, with hold
   * - ``stop``
     - core, edge
     - none, checked by the phase check
     - ECLKSYNCB ``STOP``
     - none
   * - ``direction``, ``loadn``
     - core or cable, DELAYF
     - set one core cycle or more before ``move`` rises, held while it is high
     - ``link_delay_control``, DELAYF ``MOVE`` acts as the clock of its tap counter
     - 8 ns
   * - ``rx_clock_toggle``
     - rx, sys
     - two-flop
     - ``eth_mac`` ``sync_rx_clock``
     - 8 ns
   * - ``sys_rst``, ``rx_clock_lost``
     - sys, rx
     - reset synchronizer
     - ``eth_mac`` ``rx_reset_sync``
     - none
   * - ``sys_rst`` into rx flip-flops kept through an rx reset
     - sys, rx
     - asynchronous reset, see Resets and below
     - ``eth_mac``, ``eth_request_fifo``
     - none
   * - ``station_request``, ``station_ack``, ``station_hold`` (48 bits)
     - sys, rx and back
     - four-phase handshake
     - ``eth_mac`` ``sync_station_request``, ``sync_station_ack``
     - 8 ns
   * - ``pause_toggle``, ``pause_hold`` (16 bits)
     - rx, sys
     - toggle through two-flop, data held while it passes
     - ``eth_mac`` ``sync_pause``
     - 8 ns
   * - ``frame_good``, ``frame_bad``, ``request_dropped``
     - rx, sys
     - pulse
     - ``eth_mac`` ``cross_good``, ``cross_bad``, ``cross_dropped``
     - 8 ns
   * - request FIFO write count and read count (3 bits each)
     - rx, sys and back
     - Gray
     - ``eth_request_fifo`` ``write_crossing``, ``read_crossing``
     - 8 ns
   * - request FIFO words
     - rx, sys
     - dual-clock RAM, read only after the write count has crossed
     - ``eth_request_fifo`` ``memory``
     - 8 ns
   * - ``sys_rst``, ``hram_rst`` into the queue crossing
     - sys, hram and back
     - reset synchronizer
     - ``register_file`` ``sync_crossing_sys``, ``sync_crossing_hram``
     - none
   * - ``queue_toggle``
     - hram, sys
     - toggle and capture
     - ``register_file`` ``sync_queue_toggle``
     - 8 ns
   * - ``queue_hold`` (level, dropped count, lost record count and status, 77 bits)
     - hram, sys
     - toggle and capture, held from the toggle until the acknowledge returns
     - captured by ``register_file`` on the synchronized toggle
     - 8 ns
   * - ``queue_ack``
     - sys, hram
     - toggle and capture
     - ``register_file`` ``sync_queue_ack``
     - 8 ns
   * - ``limit_toggle``
     - sys, hram
     - toggle and capture
     - ``register_file`` ``sync_limit_toggle``
     - 8 ns
   * - ``limit_hold`` (``QUEUE_HIGH_WATER``, 13 bits)
     - sys, hram
     - toggle and capture, held from the toggle until the acknowledge returns
     - captured by ``register_file`` on the synchronized toggle
     - 8 ns
   * - ``limit_ack``
     - hram, sys
     - toggle and capture
     - ``register_file`` ``sync_limit_ack``
     - 8 ns
   * - ``published_gray`` of the frame FIFO (8 bits)
     - core, hram
     - whole-record FIFO, count kept through a core reset
     - ``frame_fifo`` ``sync_published``
     - 8 ns
   * - ``released_gray`` of the frame FIFO (8 bits)
     - hram, core
     - whole-record FIFO
     - ``frame_fifo`` ``sync_released``
     - 8 ns
   * - frame FIFO words (288 bits)
     - core, hram
     - dual-clock RAM, a record read only after its count has crossed
     - ``frame_fifo`` ``memory``
     - 8 ns
   * - ``high`` (queue above ``QUEUE_HIGH_WATER``)
     - hram, core
     - two-flop
     - ``sync_queue_high``
     - 8 ns
   * - ``published_gray`` of the transmit FIFO (8 bits)
     - hram, sys
     - whole-record FIFO, count kept through an hram reset
     - ``frame_fifo`` ``sync_published``
     - 8 ns
   * - ``released_gray`` of the transmit FIFO (8 bits)
     - sys, hram
     - whole-record FIFO
     - ``frame_fifo`` ``sync_released``
     - 8 ns
   * - transmit FIFO words (16 bits)
     - hram, sys
     - dual-clock RAM, a record read only after its count has crossed
     - ``frame_fifo`` ``memory``
     - 8 ns
   * - HyperRAM read words (``rise_word``, ``fall_word``, 18 bits)
     - hram read, hram
     - trained phase, taken on the hram clock edge away from their change
     - ``hyperram_phy`` ``early_sample``, ``late_sample``
     - 3 ns, with hold
   * - ``ck_enable_late``
     - hram, hram90
     - fixed phase, falling ``hram_clk`` edge to the next rising ``hram90_clk`` edge
     - ``hyperram_phy`` ``ck_cell``, ``ck_n_cell`` (ODDRX1F)
     - 6.5 ns, with hold

The pins that are sampled by a clock (backplane buses and ``macc`` on the core clock, cable lanes
on the edge clock, RGMII receive on ``rx_clk``) are interfaces rather than crossings and are
budgeted in :doc:`timing_budget`.

Readout crossings
~~~~~~~~~~~~~~~~~

The frame FIFO (core to hram) and the transmit FIFO (hram to sys) are both ``frame_fifo``, which
moves whole records between two clocks. Each side keeps its own slot base. The write side
publishes an 8-bit record count in Gray code at each record end, which reaches the read side
through ``sync_published``, and the read side returns its count of released records through
``sync_released``. Both counts are registers of their own domain and step by one bit per record.
They have no reset. Each count and slot base is loaded by a record end or release of its own
side, which comes from registers that take the side's reset on a clock edge, and the FIFO takes
no publish, release or word write on an edge at which its side's reset is high. Every count and
slot base therefore steps by whole records through a reset of either side, and a record cut by a
reset of the writer is never published and is written again from word 0 of the same slot. The words
stay in the block RAM, and the read side addresses only slots whose count has crossed, so they
have no routed path to bound.

The queue's ``high`` flag is a register of the hram domain and reaches the core through
``sync_queue_high`` for BUSY and the readout status. The queue level in the frame header is
written on the hram side, and the level, dropped count and lost record count reach the host
through the queue crossing above, so no count of the queue crosses into the core. The lost record
count and its pending flag live in the hram domain without a reset, and they take ``hram_rst``
two cycles late through the flip-flops ``sync_reset_seen`` of the same domain. This is not a
clock crossing, so it is not in the list below. The event builder's count of
the events that a core reset discards stays in the core domain and is read through the core
register handshake.

The PHY of the HyperRAM has two timed paths between clocks of PLL B, the read words and the
clock enable, which are described under special cases below.

Special cases
~~~~~~~~~~~~~

The core bin reaches each cable bank as a Gray code, which is exact only while the counter steps
by one. It jumps when the first sync mark after a core reset aligns it and when a sync mark
arrives away from bin 0. The bank adds ``CORE_BIN_LAG`` (5) to the bin that it receives, so in
the five core cycles after a jump its bin still counts on from the old count, and in the cycle
after them it can read as a value that the counter never held. An arrival measured at a frame
mark written in any of these cycles is wrong until the next frame mark, 2,048 bins later. When
the wrong arrival exceeds D - 2, the cable is masked as late until that mark.

The phase check of the cable clocks samples the core and cable toggles on the edge clock without
a synchronizer, because its result is only correct if those samples are exact. These are timed
paths between clocks of one PLL. Each must arrive within one edge clock period (4 ns) and after
the capturing edge, including the difference in clock insertion delay between the primary
network of the core and edge clocks and the CLKDIVF output. STOP enters the ECLKSYNCB without a
synchronizer as well. A late or early STOP only moves the restart by one edge clock cycle, and
the phase check then repeats the restart.

``sys_rst`` clears some rx flip-flops directly, so that a reset of the rx domain alone keeps them.
Its release is not synchronized to ``rx_clk``. It is harmless because ``rx_rst`` is released
five rx cycles after ``sys_rst``, so during the release every one of those flip-flops has its
reset value at its input. The receive clock toggle is the exception, and a late release only
delays it by one cycle. The one rx register outside this group that reads them, the slot
reservation of ``eth_rx``, takes ``rx_rst``, which the sys reset asserts two rx cycles later.

The HyperRAM read words are sampled on ``hram_read_clk`` and cross to ``hram_clk`` without a
synchronizer, because their phase is known once the read clock is trained. They are taken on the
rising edge of ``hram_clk`` for read clock steps 4 to 23 and on its falling edge otherwise, which
keeps 1 ns of setup and hold for a delay of up to 3 ns (see :doc:`design`, Read clock). This
assumes that each ``PHASESTEP`` pulse delays CLKOS3. With steps in the other direction, 24 of the
40 steps (4 to 15 and 24 to 35) would take the words less than 1 ns from their change, and the
training would pick its point among steps with less margin than stated.

``ck_enable_late`` is launched on the falling edge of ``hram_clk`` and taken by the ODDRX1F
cells of ``hr_ck`` and ``hr_ck_n`` on the next rising edge of ``hram90_clk``, 7.5 ns later. Its
bound of 6.5 ns keeps 1 ns for the setup of the output cell and for the part of the clock
arrivals that the routed delays do not show (see Checking the bounds). The previous
``hram90_clk`` edge lies 2.5 ns before the launch, which is the hold margin. The routed check
counts the arrival of ``hram_clk`` at the launching flip-flop and of ``hram90_clk`` at the
output cells on both sides.

Every reset is applied and released on its own clock, from the last sample stage of its
synchronizer to every flip-flop that it resets, so both are paths inside one domain that must
meet one period of its clock. For the core reset these are the paths from each copy to its group,
and the path from the common sample stage to the 17 copies.

Checking the bounds
~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 does not hold a crossing to a bound unless it relates the two clocks, and it
reports no hold figure for this device. Every full-device run (``scripts/run_pnr.sh``)
therefore writes the routed delays as SDF and checks them with two scripts, and a seed fails
when either does.

``scripts/check_crossings.py`` reads the list above, the SDF and the synthesized netlist. It
traces every flip-flop's clock back to its root (a PLL output, a CLKDIVF output or a clock pad)
and propagates the latest arrival from each launching clock through the routed wires and
logic. A crossing's delay is the clock-to-output time plus the wire and logic delay to the first
target register, without the clock insertion delay, except for the rows bounded with hold below.
A row covers an endpoint on its target
clock when the endpoint lies in an instance that the row names (``sync_req``), in any instance
of the row's module when the row names no instance, or when a register that launches into it
assigns one of the row's signals. Rows whose target is a primitive (DELAYF, CLKDIVF, the IDDRX2F
reset) are measured at the named pins of the I/O logic and clock cells. A row whose instance is
a block RAM written on the source clock and read on the target clock has no routed path and
passes on the clocks of its two ports. The script fails when a bounded row is over its bound or
covers no endpoint, when a crossing path reaches an endpoint that no row covers, and when a
flip-flop's clock root is none of the clocks of the list.

``scripts/check_hold.py`` computes the hold slack of every register-to-register path within one
clock root. In each of the SDF's min, typ and max corners the earliest arrival (launch clock,
clock-to-output, wire and logic delays) is compared with the capture clock arrival plus the
flip-flop's hold figure from the device database. Note that nextpnr gives the global clock
networks zero delay, so the skew between two flip-flops on one global clock is zero in this
check, and a clock on general routing has its routed skew. Both scripts stop with a failure on
any SDF line that they cannot read, and on a file without wires or a connected cell without its
own section.

The pre-pack step of the flow (``syn/carry_chains.py``) starts a carry chain from the spare upper
half of another chain's last cell and zeroes that half, so the link between the two chains
carries a constant zero. The SDF still times the link as a path from the first adder into the
second. ``scripts/check_crossings.py`` therefore cuts every carry link between two cells that the
synthesized netlist does not chain, where the later cell has a constant carry input and the upper
half of the earlier one has no load. It prints how many links it cut and names each cut between
chains that different clocks launch. The pre-pack step joins only chains of one clock, so such a
cut is not expected.

A row whose bound ends in "with hold" is a timed path between two outputs of one PLL, and
``scripts/check_crossings.py`` checks both of its sides in each of the SDF's min, typ and max
corners. Arrivals count from the launching PLL output edge and include the launch clock's
arrival at the launching flip-flop. The setup delay is the latest data arrival less the earliest
capture clock arrival, and it must not exceed the bound. The capturing cell's setup figure lies in
the margin of the bound. The hold slack is the earliest data arrival less the latest capture clock
arrival and the capturing cell's hold figure, plus the edge lead, which is the time by which the
capturing edge that must still take the old value precedes the launch. It must not be negative.
The check takes these edge relations from the special cases above:

========================== =========================================================== ==========
Row                        Capturing edge that must take the old value                 Edge lead
========================== =========================================================== ==========
``core_toggle``,           the edge clock edge that launches the toggle (rising)       0 ns
``cable_toggle``
HyperRAM read words        the hram edge before the launching read clock edge, rising  1 ns
                           for steps 4 to 23 and falling otherwise (4 steps of 250 ps)
``ck_enable_late``         the ``hram90_clk`` edge before the falling ``hram_clk``     2.5 ns
                           edge (rising)
========================== =========================================================== ==========

Such a row fails when it covers no endpoint, when an endpoint has no hold figure or is taken on
another clock edge than its relation says, when a clock cannot be followed back to a PLL output,
when its two clocks come from different PLLs, and when the script has no edge relation for it.
The report gives the setup delay, setup slack and hold slack of each corner.

The SDF of nextpnr-ecp5 shows only part of the clock insertion delay, and the check takes it as
written:

* The EHXPLLL has no timing arcs. The check takes the edges of two outputs of one PLL as aligned
  as configured (the read clock at its untrained phase), so their output skew, the feedback
  compensation and the duty cycle (the falling edge is taken at half the period) are not checked.
* The wire from a PLL output to its DCCA and from a CLKDIVF output to its DCCA is a fixed 150 ps
  in every corner. A DCCA and every wire of a global network to its loads have zero delay, so the
  core, edge, hram, ``hram90_clk`` and read clock arrivals are all 150 ps and cancel.
* The path of the edge clock to each CLKDIVF has fixed wires of 0 to 200 ps (ECLKBRIDGECS to
  ECLKSYNCB, ECLKSYNCB to the bank's edge clock buffer). The ECLKBRIDGECS, ECLKSYNCB, edge clock
  buffer (TRELLIS_ECLKBUF) and CLKDIVF cells have no delay of their own in the SDF. The check
  follows the cable clock through them as if their delay were zero and names them in its report,
  so the delay of the CLKDIVF is missing. The cable toggle's setup delay is short by that delay,
  and its hold slack is understated by it.
* The I/O logic cells (the ODDRX1F of ``ck_enable_late``) have the setup figure of 100 ps and the
  hold figure of 0 ps that nextpnr gives every I/O logic input, not figures from the device
  database.

The read words' hold relation assumes that the queue trains the read clock as described in the
special cases, which the SDF does not show. ``scripts/check_hold.py`` still stays within one clock
root. Flip-flops clocked on the falling edge are checked there as if they used the rising edge,
which understates their hold slack by half a period.
