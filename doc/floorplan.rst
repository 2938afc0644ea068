Floorplan
=========

The LFE5U-85F is a grid of 126 by 96 tiles. Logic tiles fill it except for four rows of block
RAM (EBR) at rows 22, 46, 70 and 82, each of 52 EBRs, and the I/O banks around the edge. The
backplane buses enter at the top (banks 0 and 1), on the right (banks 2 and 3) and at the lower
left (bank 6), the cables and the master clock on the left (banks 6 and 7), and the HyperRAM at
the lower right (bank 4), as :doc:`pinout` gives. PLL A, which makes the core and edge clocks
from ``mclk``, sits at the upper left (X1/Y4), and PLL B, which makes the sys and hram clocks
from ``osc25``, at the lower right (X124/Y94).

Placement
---------

The flow constrains only the pins. Every other cell is placed by nextpnr's static placer, so
each unit falls where its connections pull it. No region or placement constraint is needed:
at acf1708 three of four seeds meet every clock without one (``runs/full-pnr-acf1708``), and
the worst paths of the earlier runs were each removed in the RTL rather than by placement.
The picture shows seed 1, the seed of ``make pnr``, with the eight patch slices and their loop
groups in colour (one colour per slice number) and the event builder and receivers in grey.

.. image:: ../runs/full-pnr-acf1708/placement.png
   :alt: placement of seed 1 at acf1708

Each receiver lies along the edge of its bank, because its DELAYF, IDDR and edge clock cells
are fixed at the pins, and its two playout EBRs sit in the nearest EBR columns. The slices have
no fixed cells, so the placer spreads them over the whole die, each with its loop group beside
it, since a slice and its group exchange the sums, thresholds and hit counts of their patches
every bin. Which slice lands where changes from seed to seed. The event builder takes the
middle, between the slices that feed its ring and the 81 EBRs of the ring and its accept store,
which are spread along all four EBR rows. The frame FIFO's EBRs lie by the builder, and the
HyperRAM queue stretches from them to bank 4. The transmit FIFO, the event source, the Ethernet
bridge and the register file sit on the right, by bank 2 and PLL B.

The table gives the central 80 % of each unit's logic in X and Y and the columns of its EBRs,
for seed 1 at acf1708, from ``scripts/floorplan_report.py``.

==================== =========== ================ ================ ==== =================
Unit                 Logic sites X (central 80 %) Y (central 80 %) EBRs EBR columns
==================== =========== ================ ================ ==== =================
slice 0              4030        79-107           55-68            0    -
slice 1              3604        41-69            80-93            0    -
slice 2              4042        84-107           4-23             0    -
slice 3              3646        69-101           33-49            0    -
slice 4              3971        88-117           75-87            0    -
slice 5              3646        18-49            6-20             0    -
slice 6              3264        12-37            45-62            0    -
slice 7              3228        10-35            72-91            0    -
link delay and clip  6380        38-88            14-76            0    -
trigger path, rest   286         22-79            39-54            0    -
loop group 0         1525        71-91            63-74            0    -
loop group 1         1535        59-76            77-90            0    -
loop group 2         1522        75-98            15-25            0    -
loop group 3         1495        67-84            29-42            0    -
loop group 4         1520        82-114           84-92            0    -
loop group 5         1506        18-34            11-25            0    -
loop group 6         1512        24-39            42-57            0    -
loop group 7         1493        12-26            69-89            0    -
loop, sweep and RAMs 18315       20-96            18-89            3    40,46
board 0 receiver     1796        4-20             3-23             2    19,28
board 1 receiver     1824        14-58            2-18             2    51,60
board 2 receiver     1831        58-79            2-23             2    62,64
board 3 receiver     1766        101-121          3-20             2    102,107
board 4 receiver     1832        3-21             66-92            2    17,19
board 5 receiver     1798        105-124          12-29            2    109,111
board 6 receiver     1812        107-123          49-66            2    109,111
board 7 receiver     1786        102-124          64-88            2    102,105
cable 0 receiver     1436        2-14             38-60            1    8
cable 1 receiver     1479        3-22             37-71            1    31
cable 2 receiver     1545        3-19             16-39            1    87
cable 3 receiver     1556        2-23             31-44            1    75
receivers, rest      3309        5-120            9-73             2    37,116
core registers       7752        14-109           7-73             1    55
event builder        6277        42-74            43-71            81   47 columns, 4-120
frame FIFO           873         42-59            35-67            16   14 columns, 33-89
HyperRAM queue       2186        44-121           44-71            0    -
transmit FIFO        307         91-124           40-45            3    55,64,114
event source         178         104-111          42-48            0    -
Ethernet bridge      2093        106-122          24-38            2    105,116
register file        1259        105-116          31-41            0    -
timebase             119         37-42            30-37            0    -
clocks and resets    101         49-123           39-49            0    -
top level            3845        17-111           9-85             0    -
==================== =========== ================ ================ ==== =================

Resources
---------

The design uses these sites of the device (seed 1 at acf1708).

=============== ===== ====== ====
Site            Used  Device %
=============== ===== ====== ====
TRELLIS_COMB    58096 83640  69.5
TRELLIS_FF      57014 83640  68.2
TRELLIS_RAMW    170   10455  1.6
DP16KD          128   208    61.5
TRELLIS_IO      289   365    79.2
IOLOGIC         161   224    71.9
SIOLOGIC        116   141    82.3
DCCA            10    56     17.9
EHXPLLL         2     4      50.0
ECLKSYNCB       2     10     20.0
CLKDIVF         2     4      50.0
ECLKBRIDGECS    1     2      50.0
TRELLIS_ECLKBUF 2     8      25.0
=============== ===== ====== ====

The clock resources are two of the four PLLs, one ECLKSYNCB and one CLKDIVF per cable bank
(bank 7 through an ECLKBRIDGECS, as :doc:`pinout` explains), and ten DCCAs, seven inserted by
nextpnr for the promoted clocks and three instantiated for the oscillator, ``hram90_clk`` and
``hram_read_clk``. Only the first 8 of the 16 global networks can reach a logic input
(:doc:`design`, Global networks), and seven clocks need one of them. The core reset runs on
local routing from 17 copies of its last sample stage, one per unit group. :doc:`clocks_resets` gives the
route of every clock and reset net, and ``scripts/pnr_summary.py`` checks it on every seed.

=============== ================================================ ========
Site            Cell                                             Location
=============== ================================================ ========
CLKDIVF         u_link_receivers.g_bank[0].divider               X0/Y46
CLKDIVF         u_link_receivers.g_bank[1].divider               X0/Y46
DCCA            $gbuf$core_clk                                   X67/Y0
DCCA            $gbuf$edge_clk                                   X67/Y0
DCCA            $gbuf$hram_clk                                   X123/Y46
DCCA            $gbuf$rgmii_rxc$TRELLIS_IO_IN                    X123/Y46
DCCA            $gbuf$sys_clk                                    X123/Y46
DCCA            $gbuf$u_link_receivers.cable_clk[0]              X3/Y46
DCCA            $gbuf$u_link_receivers.cable_clk[1]              X3/Y46
DCCA            u_clock_reset.clock_buffer_hram90                X123/Y46
DCCA            u_clock_reset.clock_buffer_osc                   X123/Y46
DCCA            u_clock_reset.clock_buffer_read                  X123/Y46
ECLKBRIDGECS    u_link_receivers.g_bank[1].g_bridge.edge_bridge  X0/Y46
ECLKSYNCB       u_link_receivers.g_bank[0].edge_gate             X0/Y47
ECLKSYNCB       u_link_receivers.g_bank[1].edge_gate             X0/Y46
EHXPLLL         u_clock_reset.pll_a                              X1/Y4
EHXPLLL         u_clock_reset.pll_b                              X124/Y94
TRELLIS_ECLKBUF u_link_receivers.bank_edge_clk[0]$eclk6_0$buffer X0/Y47
TRELLIS_ECLKBUF u_link_receivers.bank_edge_clk[1]$eclk7_1$buffer X0/Y46
=============== ================================================ ========

Room for the adjacency requirement
----------------------------------

The later adjacency requirement adds to trigger formation, growing it by under a tenth. Trigger
formation, the ring and the event builder are one row of the unit table at 4,500 LUTs, so the
addition is under 450 LUTs, spread over the compare and hit logic of the eight slices. The die
has room for it: every ninth of the die keeps at least 2,500 free logic cells (seed 1 at
acf1708).

======== ======= =========== ==== ======
Columns  Rows    Logic cells Free Used %
======== ======= =========== ==== ======
X 0-40   Y 0-30  8960        2628 70.7
X 0-40   Y 31-61 8960        2555 71.5
X 0-40   Y 62-93 9280        2860 69.2
X 41-82  Y 0-30  9408        3295 65.0
X 41-82  Y 31-61 9408        3157 66.4
X 41-82  Y 62-93 9744        2928 70.0
X 83-124 Y 0-30  9184        2686 70.8
X 83-124 Y 31-61 9184        2782 69.7
X 83-124 Y 62-93 9512        2653 72.1
======== ======= =========== ==== ======

The resource ceiling is tighter. The design packs into 58,108 logic cells against the ceiling
of 58,500, so 392 remain, fewer than the addition may need. Before the adjacency requirement
is built, either logic must be freed elsewhere or the addition must be measured and found to
fit.
