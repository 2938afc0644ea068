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
each unit falls where its connections pull it. No region or placement constraint is used:
at 3e377e3 two of four seeds meet every clock and crossing bound without one
(``runs/full-pnr-3e377e3``), and the worst paths of the earlier runs were each removed in the
RTL rather than by placement. The picture shows seed 1, the seed of ``make pnr``, with the
eight patch slices and their loop groups in colour (one colour per slice number) and the event
builder and receivers in grey.

.. image:: ../runs/full-pnr-3e377e3/placement.png
   :alt: placement of seed 1 at 3e377e3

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
for seed 1 at 3e377e3, from ``scripts/floorplan_report.py``.

==================== =========== ================ ================ ==== =================
Unit                 Logic sites X (central 80 %) Y (central 80 %) EBRs EBR columns
==================== =========== ================ ================ ==== =================
slice 0              4075        97-115           21-39            0    -
slice 1              3648        37-59            5-25             0    -
slice 2              4088        53-87            79-92            0    -
slice 3              3690        7-28             23-40            0    -
slice 4              4020        90-111           56-79            0    -
slice 5              3690        67-83            14-40            0    -
slice 6              3309        24-44            40-63            0    -
slice 7              3270        13-36            71-92            0    -
link delay and clip  6380        38-89            30-84            0    -
trigger path, rest   115         39-67            66-73            0    -
loop group 0         1523        95-114           11-23            0    -
loop group 1         1530        47-65            4-17             0    -
loop group 2         1523        47-65            78-92            0    -
loop group 3         1511        12-35            18-29            0    -
loop group 4         1521        92-110           68-83            0    -
loop group 5         1499        76-89            13-29            0    -
loop group 6         1510        30-50            40-52            0    -
loop group 7         1488        14-30            67-88            0    -
loop, sweep and RAMs 18342       19-106           12-86            3    46,107,111
board 0 receiver     1899        7-26             2-13             2    26,28
board 1 receiver     1887        11-39            3-13             2    35,37
board 2 receiver     1875        62-93            2-23             2    60,62
board 3 receiver     1877        90-120           2-11             2    89,91
board 4 receiver     1883        2-15             75-91            2    15,17
board 5 receiver     1883        91-124           12-44            2    93,96
board 6 receiver     1881        89-124           56-76            2    96,100
board 7 receiver     1885        74-123           78-92            2    69,71
cable 0 receiver     1521        3-15             54-64            1    15
cable 1 receiver     1554        2-19             62-73            1    13
cable 2 receiver     1525        2-16             13-45            1    19
cable 3 receiver     1554        2-14             37-52            1    10
receivers, rest      2266        13-93            23-77            2    89,91
core registers       7176        19-109           12-78            1    98
event builder        6375        43-75            48-73            81   46 columns, 4-120
frame FIFO           867         54-84            60-72            16   16 columns, 44-93
HyperRAM queue       2297        76-120           69-92            0    -
transmit FIFO        264         115-120          60-72            3    114,116,118
event source         523         114-122          47-67            0    -
Ethernet bridge      2025        101-123          31-49            2    100,114
register file        1087        101-117          47-57            0    -
timebase             155         81-86            56-65            0    -
clocks and resets    110         73-124           37-62            0    -
top level            3873        17-116           17-87            0    -
==================== =========== ================ ================ ==== =================

Resources
---------

The design uses these sites of the device (seed 1 at 3e377e3).

=============== ===== ====== ====
Site            Used  Device %
=============== ===== ====== ====
TRELLIS_COMB    57472 83640  68.7
TRELLIS_FF      57332 83640  68.5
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
has room for it: every ninth of the die keeps at least 2,731 free logic cells (seed 1 at
3e377e3).

======== ======= =========== ==== ======
Columns  Rows    Logic cells Free Used %
======== ======= =========== ==== ======
X 0-40   Y 0-30  8960        2988 66.7
X 0-40   Y 31-61 8960        2739 69.4
X 0-40   Y 62-93 9280        2896 68.8
X 41-82  Y 0-30  9408        2731 71.0
X 41-82  Y 31-61 9408        3203 66.0
X 41-82  Y 62-93 9744        2918 70.1
X 83-124 Y 0-30  9184        2871 68.7
X 83-124 Y 31-61 9184        3085 66.4
X 83-124 Y 62-93 9512        2737 71.2
======== ======= =========== ==== ======

The resource ceiling is tighter. The design packs into 57,472 logic cells against the ceiling
of 58,500, so 1,028 remain. That is more than the estimate of the addition, but the estimate
is not a measurement, so the addition must be measured and found to fit before it is built.
