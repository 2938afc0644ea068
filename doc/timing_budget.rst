Timing budget
=============

Every external interface of the sector trigger is budgeted here from its unit interval (UI).
Losses are peak to peak and are added linearly. Where the design trains a sampling point
(backplane pins, cable lanes, HyperRAM read), static skews are removed by the training, and what
counts is how far from the centre the training can leave the point and how far the eye moves
after it. Where it cannot train (the master accept pair and every output), the full spread over
process, voltage and temperature is counted.

nextpnr-ecp5 times register-to-register paths inside the device, including those into and out
of the I/O cells, but it does not time a pad against board or device figures. Most figures
below are therefore assumed. Before a release you replace each assumed figure with the value
from the source named beside it and check that every margin stays positive. The Source column
reads as follows.

================= ===================================================================================
Source            Meaning
================= ===================================================================================
requirements      a figure of the customer's requirements
specification     a figure of :doc:`specification`
RTL               a constant or behaviour of the RTL at commit f69ac12
derived           computed on this page from the rows above it
routed            read from nextpnr-ecp5 0.11.1 on the routed I/O stub at commit f69ac12
assumed           fixed by no document of the project, with the data sheet, specification or
                  simulation that must replace it
================= ===================================================================================

Summary
-------

=================== ======== ======= ====================== ====== ==========================================
Interface           Rate     UI (ps) Budget                 Margin Sampling point
=================== ======== ======= ====================== ====== ==========================================
Backplane bus       250 Mb/s 4,000   shorter side of eye    -325   trained per bus, offset per pin (DELAYF)
Cable LVDS          500 Mb/s 2,000   shorter side of eye    -425   trained per cable, offset per lane (DELAYF)
Master clock        125 MHz  8,000   PLL input jitter       100    PLL A input
Master accept pair  250 Mb/s 4,000   eye, peak to peak      1,700  fixed at build time (80 taps)
Trigger output      250 Mb/s 4,000   valid window           2,300  window offered to the master
BUSY output         level    8,000   delay within the bin   6,800  synchronized by the master
Accept lines        250 Mb/s 4,000   valid window           2,000  window offered to the digitizers
RGMII transmit      250 Mb/s 4,000   setup and hold         550    clock delayed in the PHY
RGMII receive       250 Mb/s 4,000   setup and hold         600    clock delayed in the PHY
HyperRAM write      200 Mb/s 5,000   setup and hold         900    clock at 90 degrees
HyperRAM read       200 Mb/s 5,000   eye, peak to peak      1,550  trained phase of PLL B CLKOS3
=================== ======== ======= ====================== ====== ==========================================

The backplane and cable margins are negative in the worst case. Their training places the
sampling point half a UI beyond the first tap at which the clock pin or clock lane shows its
transition, not beyond the middle of that transition. A transition that the sweep sees w wide
therefore leaves the point a further w/2 off centre. With a sharp transition (w = 0, as in the
testbench) the backplane keeps 300 ps and the cable 125 ps. With w as wide as the losses of the
budget, they lose 325 ps and 425 ps. Backplane data pins whose offsets were learned before a
retrain can lose 150 ps even with a sharp transition. The sections below derive these figures.
For the trigger output and the accept lines the margin is the valid window at the board's balls,
and for RGMII and the HyperRAM write it is the smaller of the setup and hold margins.

Device figures
--------------

============================================== ============== ========================================
Figure                                         Value          Source
============================================== ============== ========================================
DELAYF tap                                     25 ps          assumed, ECP5 data sheet (DELAYF)
DELAYF range (128 taps)                        3,200 ps       derived
Per-pin offset range (7-bit signed)            -64 to +63     RTL
                                               taps
IDDRX1F and IDDRX2F setup plus hold aperture   300 ps         assumed, ECP5 data sheet (GDDR inputs)
Core clock jitter (PLL A CLKOP, 125 MHz)       200 ps         assumed, ECP5 data sheet (PLL output)
Edge clock jitter (PLL A CLKOS, 250 MHz)       150 ps         assumed, ECP5 data sheet (PLL output)
PLL input jitter tolerance                     400 ps         assumed, ECP5 data sheet (PLL input)
Edge clock limit of the -8 grade               400 MHz        assumed, ECP5 data sheet (ECLK)
PLL VCO range                                  400 to 800 MHz assumed, ECP5 data sheet (PLL)
============================================== ============== ========================================

PLL A runs its VCO at 500 MHz, with CLKOP divided by 4 for the core clock and fed back, and
CLKOS divided by 2 for the edge clock. PLL B runs at 500 MHz as well (CLKOP 125 MHz, CLKOS,
CLKOS2 and CLKOS3 100 MHz). The 250 MHz edge clock is inside the assumed edge clock limit.

The DELAYF is not calibrated, and every tap count below is converted at exactly 25 ps. Each 1 %
by which the real tap differs moves a trained backplane point by up to 20 ps, a cable point by
10 ps and the fixed accept delay by 20 ps, in addition to the margins given here.

Backplane bus
-------------

Each pin carries 2 bits per 8 ns bin, so the UI is 4,000 ps or 160 taps. The bus is captured on
the core clock by an IDDRX1F behind a DELAYF. The training (``link_delay_control`` with
``UI_TAPS`` 160 and ``STEP_TAPS`` 4) steps all 26 pins together from tap 0 in steps of 4 taps and
watches the forwarded clock pin for 16 bins at each tap. The first tap t at which the clock pin
reads unclean, or reads otherwise than at tap 0, is taken as the edge, estimated at a = t - 2.
The base tap b of the bus follows from a, and every pin then moves to b plus its own offset
(``BOARD_PIN`` bits 6:0). The 128 taps do not span a UI, so b cannot always lie half a UI from
the edge.

In the table, w is the width in taps of the clock pin's transition as the sweep sees it in 16
bins, and every distance is taken to the middle of a transition, where the budget's losses are
centred.

======================= ====== =====================================================
Edge estimate a (taps)  Base b Distance from b to the nearer edge (taps), at least
======================= ====== =====================================================
2 to 46                 a + 80 78 - w/2
50 to 62                127    63 - w/2
66 to 78                0      the smaller of 64 + w/2 and 80 - w/2
82 to 122               a - 80 78 - w/2
no edge up to tap 124   64     60 + w/2
======================= ====== =====================================================

The nearest approach over all rows is the smaller of 60 + w/2 and 63 - w/2 taps. With a sharp
transition this is 60 taps (1,500 ps), which is the figure of the specification under Phase
drift, and the point can be 500 ps off centre. Once w/2 exceeds 1.5 taps the row of a = 50 to 62
is the worst, because a marks the start of the transition and b = 127 then lies on its far side.
The sweep can see anything from no width to the full width of the losses below, so the worst
case is w = 1,400 ps (56 taps), which leaves b 35 taps (875 ps) from the edge and 1,125 ps off
centre.

The per-pin offsets are kept through a retrain and added to the new base. Between the rows of
the table the place of b in the clock pin's eye changes by up to 37 taps, from 20 taps late in
the last row to 17 taps early in the second. A data pin centred by its offset at one training
can therefore lie 925 ps off centre after the next, when the clock edge has crossed a row
boundary in between (after a relock or a replug, with the drift below). For example, a sharp
edge that moves from tap 63.9 to 64.1 takes b from 127 to 0 and shifts every data pin by 33 taps
within its eye. A data pin whose offset
was learned at the current training is limited by the same 128 taps, so the first two columns
apply to it as well.

The losses act on both sides of the eye, so half of them comes off the shorter side. The phase
drift after training is the largest move in one direction, and it comes off the shorter side in
full. The specification compares it in the same way with the drift that a link holds.

================================================= ===== ========================================
Loss, peak to peak                                ps    Source
================================================= ===== ========================================
Digitizer output jitter and duty-cycle distortion 300   assumed, digitizer data sheet
Backplane intersymbol interference and crosstalk  400   assumed, backplane simulation
Digitizer clock jitter against the master clock   200   assumed, digitizer clock data sheet
Core clock jitter                                 200   assumed, ECP5 data sheet
IDDRX1F setup plus hold aperture                  300   assumed, ECP5 data sheet
Losses                                            1,400 derived
================================================= ===== ========================================

=============================================== ========= ======== ========== ==============================
Shorter side of the eye (ps)                    w = 0     w = 56   data pin,  Source
                                                                   retrained
=============================================== ========= ======== ========== ==============================
Half unit interval                              2,000     2,000    2,000      requirements
Half of the losses                              700       700      700        derived
Sampling point off centre                       500       1,125    925        derived from the RTL
Per-pin offset step                             0         0        25         RTL, assumed tap
Tap delay error                                 0         0        0          assumed, ECP5 data sheet
Drift held without retraining                   800       175      \-         derived
Phase drift after training, one direction       500       500      500        assumed, board temperature test
Margin                                          300       -325     -150       derived
=============================================== ========= ======== ========== ==============================

The margin is negative in the last two columns. Only the clock pin is watched, so with w wide a
drift of 175 ps takes the link down to retrain, and a retrained data pin with an old offset
corrupts its codes without taking the link down. The link test finds such a pin.

The budget at commit f69ac12 counted a centring loss of (4,000 - 3,200) / 2 = 400 ps peak
to peak, which is 200 ps on each side, while the specification's 60 taps leave the point up to
500 ps off centre on one side. Counted in that peak-to-peak form with the 500 ps, the losses
become 1,400 + 500 + 25 + 1,000 = 2,925 ps and the margin 1,075 ps instead of 1,675 ps. This page
keeps the 500 ps of the RTL and the UI of the requirements.

Cable LVDS
----------

Each lane carries 4 bits per bin at 500 Mb/s, so the UI is 2,000 ps or 80 taps. Lanes are
captured by an IDDRX2F on the 250 MHz edge clock of their bank behind a DELAYF. The training
(``UI_TAPS`` 80, ``STEP_TAPS`` 2) sweeps in steps of 2 taps and watches the clock lane, takes
a = t - 1 and sets b = a + 40. The 128 taps cover the UI, so an edge is always found by tap 82
and b is always half a UI beyond it. The nearer edge lies at least 39 - w/2 taps from b, which
is 975 ps with a sharp transition, as in the specification. The worst case is w = 1,100 ps
(44 taps), which leaves b 17 taps (425 ps) from the edge. Between two trainings with the same w
the place of b in the eye changes by at most 2 taps, so offsets stay valid through a retrain.

========================================================== ===== ========================================
Loss, peak to peak                                         ps    Source
========================================================== ===== ========================================
Transmitter jitter and duty-cycle distortion               200   assumed, LVDS transmitter data sheet
Cable and connector intersymbol interference and crosstalk 300   assumed, cable simulation
Transmitter clock jitter against the master clock          150   assumed, neighbour board clock data
                                                                 sheet
Edge clock jitter                                          150   assumed, ECP5 data sheet
IDDRX2F setup plus hold aperture                           300   assumed, ECP5 data sheet
Losses                                                     1,100 derived
========================================================== ===== ========================================

=============================================== ========= ======== ========== ==============================
Shorter side of the eye (ps)                    w = 0     w = 44   data lane, Source
                                                                   retrained
=============================================== ========= ======== ========== ==============================
Half unit interval                              1,000     1,000    1,000      requirements
Half of the losses                              550       550      550        derived
Sampling point off centre                       25        575      50         derived from the RTL
Per-lane offset step                            0         0        25         RTL, assumed tap
Tap delay error                                 0         0        0          assumed, ECP5 data sheet
Drift held without retraining                   425       -125     \-         derived
Phase drift after training, one direction       300       300      300        assumed, board temperature test
Margin                                          125       -425     75         derived
=============================================== ========= ======== ========== ==============================

With w wide the clock lane sits inside its own transition even without drift, so the link may
go down and retrain repeatedly.

Master clock
------------

``mclk`` enters PLL A on its dedicated input (C5), so no fabric routing lies between the ball and
the PLL. PLL A's output jitter enters the other budgets as core and edge clock jitter.

======================================== === ========================================
Item                                     ps  Source
======================================== === ========================================
PLL input jitter tolerance               400 assumed, ECP5 data sheet
Jitter of ``mclk`` at the master's balls 200 assumed, master interface specification
Jitter added by the cable and connector  100 assumed, cable simulation
Losses                                   300 derived
Margin                                   100 derived
======================================== === ========================================

Master accept pair
------------------

``macc`` carries 2 bits per bin, so the UI is 4,000 ps. It is captured by an IDDRX1F on the core
clock. It carries a sync mark every 2,048 bins and accepts at up to 30 kHz, which is too few
transitions to train on, so its sampling point is fixed at build time. PLL A reproduces the
master's clock phase at the core clock, so a fixed DELAYF of 80 taps (2,000 ps) on ``macc`` moves
the sampling point to the centre of the bit. The register map has no offset register for this
pair.

====================================================== ===== ========================================
Item                                                   ps    Source
====================================================== ===== ========================================
Unit interval                                          4,000 requirements
Skew between ``macc`` and ``mclk`` at the master       600   assumed, master interface specification
Skew between the two pairs in the cable                200   assumed, cable data sheet
Ball-to-IDDRX1F delay against the core clock, over PVT 1,000 assumed, ECP5 data sheet (PLL phase
                                                             error, clock tree, input buffer)
Core clock jitter                                      200   assumed, ECP5 data sheet
IDDRX1F setup plus hold aperture                       300   assumed, ECP5 data sheet
Error of the 80-tap delay                              0     assumed, ECP5 data sheet (DELAYF)
Losses                                                 2,300 derived
Margin (+/-850 about the nominal sampling point)       1,700 derived
====================================================== ===== ========================================

Trigger and BUSY outputs
------------------------

``trig_out`` is driven by an ODDRX1F on the core clock, bit 0 in the first half of the bin and
bit 1 in the second. The table gives the window in which both bits are valid at the board's
balls, measured against ``mclk`` at the same balls. The master's capture of that window,
including the cable's round trip, is part of the master's budget.

============================================================== ===== ========================================
Item                                                           ps    Source
============================================================== ===== ========================================
Unit interval                                                  4,000 requirements
PLL A phase, clock insertion and ODDRX1F clock-to-out over PVT 1,200 assumed, ECP5 data sheet
Duty-cycle distortion of the core clock and the LVDS driver    200   assumed, ECP5 data sheet
Core clock jitter                                              200   assumed, ECP5 data sheet
LVDS output transition and pair skew                           100   assumed, ECP5 data sheet and board
                                                                     simulation
Losses                                                         1,700 derived
Valid window at the balls                                      2,300 derived
============================================================== ===== ========================================

``busy_out`` is a level that changes at most once per bin and is set asynchronously by the core
reset, so the master must synchronize it. It needs no window. Its budget is the delay from its
register to the ball, which must end within the bin.

============================================================== ===== ========================================
Item                                                           ps    Source
============================================================== ===== ========================================
Bin                                                            8,000 requirements
PLL A phase, clock insertion and ODDRX1F clock-to-out over PVT 1,200 assumed, ECP5 data sheet
Margin                                                         6,800 derived
============================================================== ===== ========================================

Accept lines
------------

The eight ``acc_line`` outputs repeat the two accept bits at a fixed latency through ODDRX1F
cells on the core clock. ``macc`` is on the left side (bank 7) and the accept lines on the right
side (bank 3), so the path between their I/O cells crosses the die. On the routed I/O stub
(``tests/cases/pins/sector_trigger_io.sv``, default seed) a single register-to-register path from
the ``macc`` IDDRX1F to the ``acc_line[7]`` ODDRX1F needs 7.13 ns of routing and 7.73 ns in all,
against the 8 ns core period (routed). The top level therefore puts two registers on this path,
which the fixed latency of the accept lines absorbs.

====================================================== ===== ========================================
Item                                                   ps    Source
====================================================== ===== ========================================
Unit interval                                          4,000 requirements
Skew between the eight lines (one bank, adjacent rows) 300   assumed, ECP5 data sheet and board
                                                             simulation
Clock insertion and ODDRX1F clock-to-out over PVT      1,200 assumed, ECP5 data sheet
Duty-cycle distortion, LVCMOS25 with fast slew         300   assumed, ECP5 data sheet
Core clock jitter                                      200   assumed, ECP5 data sheet
Losses                                                 2,000 derived
Valid window at the balls                              2,000 derived
====================================================== ===== ========================================

RGMII transmit
--------------

``rgmii_txc`` and the transmit data leave through ODDRX1F cells on the sys clock, so clock and
data are edge-aligned at the board's balls. The PHY must be set to delay its transmit clock
internally, which centres the clock in the data. RGMII allows +/-500 ps of transmitter skew
between clock and data.

========================================================= ====== ========================================
Item                                                      ps     Source
========================================================= ====== ========================================
Half period of the 125 MHz clock                          4,000  requirements
Duty-cycle distortion of the sys clock                    200    assumed, ECP5 data sheet
Clock-to-data skew at the balls (one bank, one cell type) +/-200 assumed, ECP5 data sheet
Board trace mismatch                                      +/-50  assumed, board layout
Transmitter skew (200 + 50), inside the +/-500 ps limit   +/-250 derived
PHY internal clock delay                                  2,000  assumed, PHY data sheet
PHY setup and hold requirement, each                      1,000  assumed, PHY data sheet
Setup margin (2,000 - 250 - 1,000)                        750    derived
Hold margin (4,000 - 200 - 2,000 - 250 - 1,000)           550    derived
========================================================= ====== ========================================

RGMII receive
-------------

The PHY must be set to delay its receive clock internally, so the data are valid on both sides
of every ``rgmii_rxc`` edge at the PHY's balls. ``rgmii_rxc`` enters on a PCLK ball and reaches
the IDDRX1F cells through the primary clock network, whose insertion delay would otherwise move
the capture towards the end of the data window. To avoid this, the receive data and control pass
a DELAYF in ``SCLK_CENTERED`` mode, which matches the data delay to that insertion.

============================================================ ====== ========================================
Item                                                         ps     Source
============================================================ ====== ========================================
Data valid before and after ``rgmii_rxc`` at the PHY's balls 1,200  assumed, PHY data sheet
Board skew between clock and data                            +/-100 assumed, board layout
Input setup, DDR input with ``SCLK_CENTERED`` delay          500    assumed, ECP5 data sheet
Input hold, same                                             500    assumed, ECP5 data sheet
Setup margin (1,200 - 100 - 500)                             600    derived
Hold margin (1,200 - 100 - 500)                              600    derived
============================================================ ====== ========================================

HyperRAM device
---------------

The HyperRAM queue relies on these device figures. The latency is the queue's own choice,
written into configuration register 0 at start-up, and the clock numbers count from the clock
in which CS# falls.

=============================================== ======================================= ============================
Figure                                          Value                                   Source
=============================================== ======================================= ============================
Initial latency, fixed (configuration 0x8F0F)   5 clocks, always doubled to 10          assumed, HyperRAM data sheet
Latency count                                   10 clocks from the last of the 3        assumed, HyperRAM data sheet
                                                command clocks, first data word in
                                                clock 13
Register write                                  no latency, data in clock 4             assumed, HyperRAM data sheet
Configuration register 0                        word 0x800 of the register space        assumed, HyperRAM data sheet
Longest CS# low time (tCSM)                     4 us                                    assumed, HyperRAM data sheet
CS# low time of the queue                       3.75 us at most                         derived
Clock to DQ and RWDS in a read (read delay)     1.0 to 5.5 ns                           assumed, HyperRAM data sheet
Read delay the queue accepts                    any, as long as the last word arrives   derived
                                                within 16 clocks of the last CK cycle
RWDS in a read                                  high with bits 15:8 of a word, low      assumed, HyperRAM data sheet
                                                with bits 7:0
Reset pulse (tRP)                               at least 200 ns, 320 ns driven          assumed, HyperRAM data sheet
Wait after reset and power-up (tVCS)            at most 150 us, 150 us waited           assumed, HyperRAM data sheet
CS# setup to the first CK edge                  at least 3 ns, 12.5 ns driven           assumed, HyperRAM data sheet
CS# high between accesses                       at least 40 ns, 60 ns driven            assumed, HyperRAM data sheet
=============================================== ======================================= ============================

HyperRAM write
--------------

The HyperRAM runs at 100 MHz with data on both edges, so the UI is 5,000 ps. ``hr_dq`` and
``hr_rwds`` leave through ODDRX1F cells on the hram clock and ``hr_ck`` and ``hr_ck_n`` through
ODDRX1F cells on the hram clock at 90 degrees, so every clock edge falls 2,500 ps after a data
transition. PLL B sets 90 degrees as 1.25 VCO cycles (CLKOS2 one coarse step and 2 of 8 fine
steps after CLKOS), which is exact.

======================================================= ====== ========================================
Item                                                    ps     Source
======================================================= ====== ========================================
Clock edge after the data transition                    2,500  RTL
Duty-cycle distortion of the hram clock                 200    assumed, ECP5 data sheet
Clock-to-data skew at the balls (bank 4, one cell type) +/-200 assumed, ECP5 data sheet
Phase error between PLL B CLKOS and CLKOS2              +/-100 assumed, ECP5 data sheet
Board trace mismatch                                    +/-100 assumed, board layout
Device setup and hold at 100 MHz, each                  1,000  assumed, HyperRAM data sheet
Setup margin (2,500 - 400 - 1,000)                      1,100  derived
Hold margin (5,000 - 200 - 2,500 - 400 - 1,000)         900    derived
======================================================= ====== ========================================

HyperRAM read
-------------

Bank 4 has no DQS group or clock ball, so read data and RWDS are sampled by fabric flip-flops on
``hram_read_clk``, CLKOS3 of PLL B, whose phase is trained at start-up, and RWDS is sampled as
data. An I/O cell would need the hram clock for its output register and the read clock for its
input register, and an ECP5 I/O cell has only one clock. The training reads a pattern at each of
the 40 phase steps of a 10 ns period and takes the middle of the longest passing run, so it
removes the round trip through the board and the device's clock-to-data delay. Only the spread
within one read and the drift after training count.

=========================================================== ===== ========================================
Item                                                        ps    Source
=========================================================== ===== ========================================
Unit interval                                               5,000 requirements
Device skew between DQ and RWDS within one read             800   assumed, HyperRAM data sheet
Board skew between the nine read balls                      200   assumed, board layout
Routing skew from the nine read balls to their flip-flops   500   assumed, routed complete design
Duty-cycle distortion of ``hr_ck`` as seen in the read data 200   assumed, ECP5 and HyperRAM data sheets
PLL B jitter                                                200   assumed, ECP5 data sheet
Flip-flop setup plus hold aperture                          300   assumed, ECP5 data sheet
Trained phase step                                          250   RTL
Drift of the round trip after training                      1,000 assumed, board temperature test
Losses                                                      3,450 derived
Margin (+/-775 about the trained phase)                     1,550 derived
=========================================================== ===== ========================================

Checking the budget
-------------------

``tests/pins/test_timing_budget.py`` reads the tables of this page. It fails when a Losses row is
not the sum of the rows above it, a margin does not follow from its rows, written arithmetic is
wrong, a figure has no source or an assumed figure no source to replace it, or a summary margin
differs from its section. It also runs a model of the sweep and ``place_base`` of
``link_delay_control`` over every clock edge position within a UI (0.02-tap grid), with w/2 of 0,
3, 10, 17 and 28 taps, and compares the off-centre figures and every row of the placement table
with it. Seven planted errors in copies of this page must each fail the check.

The model is written from the RTL, and the test fails when the receivers' ``UI_TAPS`` and
``STEP_TAPS`` or the constants of ``place_base`` and of the sweep's end change under it. The RTL
itself has not been simulated with a transition of finite width, because the testbench's
serializer models have sharp edges, so the w = 0 columns are the only ones that a testbench case
covers (``drift_hold``). No assumed figure has yet been replaced by a data sheet value or a
board measurement.
