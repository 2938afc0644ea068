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
at 169e70b two of four seeds meet every clock and crossing bound without one
(``runs/full-pnr-169e70b``), and the worst paths of the earlier runs were each removed in the
RTL rather than by placement. The picture shows seed 4, the seed of ``make pnr``, with the
eight patch slices and their loop groups in colour (one colour per slice number) and the event
builder and receivers in grey.

.. image:: ../runs/full-pnr-169e70b/placement.png
   :alt: placement of seed 4 at 169e70b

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
for seed 4 at 169e70b, from ``scripts/floorplan_report.py``.

==================== =========== ================ ================ ==== =================
Unit                 Logic sites X (central 80 %) Y (central 80 %) EBRs EBR columns
==================== =========== ================ ================ ==== =================
slice 0              4075        83-117           9-23             0    -
slice 1              3648        7-30             16-38            0    -
slice 2              4087        85-115           36-48            0    -
slice 3              3688        45-70            74-92            0    -
slice 4              4017        78-107           75-91            0    -
slice 5              3688        40-64            6-26             0    -
slice 6              3307        23-49            42-59            0    -
slice 7              3273        9-30             75-92            0    -
link delay and clip  6380        31-80            21-73            0    -
trigger path, rest   115         43-81            54-61            0    -
loop group 0         1522        79-96            9-26             0    -
loop group 1         1527        7-22             17-35            0    -
loop group 2         1514        77-105           30-37            0    -
loop group 3         1492        42-56            75-90            0    -
loop group 4         1512        85-108           80-91            0    -
loop group 5         1496        54-66            7-27             0    -
loop group 6         1505        32-49            38-51            0    -
loop group 7         1507        21-36            71-89            0    -
loop, sweep and RAMs 18349       18-97            13-89            3    53,55,82
board 0 receiver     1892        7-29             3-14             2    33,40
board 1 receiver     1891        22-51            2-9              2    51,53
board 2 receiver     1886        69-91            2-14             2    78,80
board 3 receiver     1883        83-122           2-20             2    84,87
board 4 receiver     1895        2-17             71-91            2    10,13
board 5 receiver     1894        100-124          17-32            2    100,102
board 6 receiver     1886        97-123           56-76            2    100,102
board 7 receiver     1890        93-123           73-91            2    93,96
cable 0 receiver     1524        6-22             57-68            1    22
cable 1 receiver     1548        2-18             57-72            1    19
cable 2 receiver     1521        2-11             8-52             1    17
cable 3 receiver     1551        3-17             42-52            1    105
receivers, rest      2271        12-97            20-72            2    93,96
core registers       7173        21-113           9-74             1    55
event builder        6346        46-86            48-67            81   51 columns, 4-120
frame FIFO           839         47-93            59-68            16   16 columns, 35-84
HyperRAM queue       2324        53-116           63-73            0    -
transmit FIFO        264         117-124          54-71            3    116,118,120
event source         522         113-122          55-66            0    -
Ethernet bridge      2026        108-123          32-59            2    111,114
register file        1097        104-117          51-62            0    -
timebase             156         78-86            51-57            0    -
clocks and resets    110         66-124           42-60            0    -
top level            3867        16-115           13-86            0    -
==================== =========== ================ ================ ==== =================

Resources
---------

The design uses these sites of the device (seed 4 at 169e70b).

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
has room for it: every ninth of the die keeps at least 2,680 free logic cells (seed 4 at
169e70b).

======== ======= =========== ==== ======
Columns  Rows    Logic cells Free Used %
======== ======= =========== ==== ======
X 0-40   Y 0-30  8960        3004 66.5
X 0-40   Y 31-61 8960        2707 69.8
X 0-40   Y 62-93 9280        2753 70.3
X 41-82  Y 0-30  9408        2958 68.6
X 41-82  Y 31-61 9408        3046 67.6
X 41-82  Y 62-93 9744        3019 69.0
X 83-124 Y 0-30  9184        3153 65.7
X 83-124 Y 31-61 9184        2680 70.8
X 83-124 Y 62-93 9512        2860 69.9
======== ======= =========== ==== ======

The resource ceiling is tighter. The design packs into 57,460 logic cells against the ceiling
of 58,500, so 1,040 remain. That is more than the estimate of the addition, but the estimate
is not a measurement, so the addition must be measured and found to fit before it is built.
