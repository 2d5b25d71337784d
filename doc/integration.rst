.. ==========================================================================
.. integration.rst : placing vostok_rdp on a chip
.. ==========================================================================

============================
vostok-rdp integration guide
============================

1. Block
========

``vostok_rdp`` is a hard block that realigns the read data of two GDDR7 x32
devices for one memory controller. It takes the PAM3 symbols of 64 DQ and 8
EDC pins from the PHY on its south edge and delivers two 1,056-bit read
streams to the controller on its north edge. Registers, clocks, resets,
test controls and the top's scan chains enter on its west edge, and the
partitions' scan chains on its north edge. Six copies serve twelve
devices.

The block holds eight copies of the byte-lane partition ``rdp_lane`` in a row
along its south edge, with a capture buffer at each end of the row. The
alignment units, output registers and register file fill the strip above
the partitions. The register file is split. Its AXI4-Lite slave, decode and
global registers stand at the west end, and each byte's lane registers (72
bits) stand above the byte's partition, fed by a write bus along the strip
and read over a tree of 32-bit ORs to the west end. The register map and its read
and write timing are the same as for a single register file (the
specification, section 3.4).

Release 1.2 is the compact top. Its capture buffers stand at the ends of
the partition row instead of in the strip, so the die is 97.2 um high where
release 1.1's was 150.1 um. The partitions' scan chains enter on the north
edge above their partitions, and the west ports are on M6. The configuration
reset hold of section 5.1 is part of the RTL, and its counter is scanned
like every other flop. Release 1.1 carried it as an ECO, and that release's
hand-off is rebuilt from its commit 5e6d698. The partition is unchanged from
release 1.1.

Release 1.3 is the 1.1 GHz grade on one layout, a drop-in for release 1.2:
the same ports, pin positions, outline, latency and cycle behavior at the
ports, except that after a core reset the lane reset status now stays
visible for two core cycles (the interface specification, section 4.1).
Each level was laid out at 0.909 ns and signed off at 1.0 GHz and 1.1 GHz
on the same files (runs R111 and R112, rebuilt byte for byte by release
run R113; ``runs/release_1_3.rst``). Where a figure of release 1.3 is
given below it is marked R112; the figures marked R70, R74, R76 or R62
are those of earlier releases.

Sections 5.1 and 5.2 describe the RTL after release 1.3, which changes
three rules at the ports: a device that has stopped reading sets no
overrun bits, a ``CMD`` or ``STICKY`` write in the last cycles before or
during a core reset is lost, and no burst written before a core reset is
delivered after it. Release 1.3 itself can flag false overruns, carry out
a command written in the last two cycles of a core reset, and deliver a
few bursts written just before a core reset. The layouts of the RTL after
release 1.3 are not a release (``runs/resets_and_overruns.rst``).

The layout figures in this guide come from run R70, the first layout of
release 1.2's top, except where R74 is named: R74, the first release run
of release 1.2 (commit f85a782), differs from R70 only by 219 hold cells
on the lane banks' paths, and its pins, outline and chains are R70's. R74's
top sign-off gave setup +32.3 ps at SS, hold +1.8 ps at FF, an IR drop of
2.47% and 379.5 mW at the workload, and failed only its record check.
Release 1.2 is commit 76154f9, signed off by run R76 (SIGNOFF PASS at both
levels under the release bars, followed by ``make handoff`` with every view
read back); every figure of R76 named in this guide equals R74's. Where this guide gives port timing,
mean arrivals or DRC coverage, they are those of release 1.1, made by run
R62 of commit 5e6d698, and are marked so. The layouts
of R62 equal those of run R56, which first signed both levels off, byte for
byte. The outline of R70 is listed below, and its derivation is given in
the specification, section 6.4.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Value
     - Run
   * - Die
     - 1,057.408 x 97.200 um (102,780 um2, against 152,272 um2 in release
       1.1)
     - R70
   * - Core
     - 1,055.248 x 96.120 um, inset 1.080 um at the west and east edges and
       0.540 um at the south and north edges
     - R70
   * - Partitions
     - eight of 120.960 x 50.760 um, in byte order from the west, the first
       at x 29.808 um, all at y 3.240 um, with channels of 4.320 um
     - R70
   * - Capture buffers
     - two ``fakeram_256x128`` of 16.720 x 84.000 um at y 2.160 um. Device
       0's stands at x 2.160 um, mirrored (MY), 10.928 um west of byte 0.
       Device 1's stands at x 1,038.528 um (R0), 10.800 um east of byte 7.
     - R70
   * - Signal routing
     - M2 to M7
     - R70
   * - Supply grid
     - rails and straps on M1, M2 and M5 to M9, with the supply pins on M9
     - R70
   * - Pin edges
     - PHY on the south edge. Controller and the partitions' scan chains on
       the north edge. Registers, clocks, resets, test controls and the
       top's scan chains on the west edge. The east edge has no pin.
     - R70

The block uses every routing layer of the kit, with M8 and M9 straps over
the whole die. Each capture buffer obstructs M1 to M4 over its outline, up
to y 86.160 um. Routing of chip signals over the block, the spacing
between copies and any orientation other than R0 are not defined.

2. Pins
=======

The pins are listed below by interface. Positions are pin centres in um from
the die's south-west corner, taken from the routed layout of R70. Every pin
on the south and north edges is a 0.024 x 0.084 um M5 shape at the die edge,
and every pin on the west edge a 0.070 x 0.032 um M6 shape.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - Interface
     - Ports
     - Edge, layer
     - Position (R70)
   * - PHY, byte b (b = 0 to 7)
     - ``phy_sym_b[377:0]``, ``phy_vld[b]``, ``lane_clk[b]``,
       ``lane_rst_n[b]``
     - south, M5
     - x from 30.828 + 125.28b to 149.772 + 125.28b. From west to east the
       order is ``phy_vld[b]``, ``phy_sym_b[0]`` to ``phy_sym_b[188]``,
       ``lane_clk[b]`` (x 90.300 + 125.28b), ``lane_rst_n[b]`` and
       ``phy_sym_b[189]`` to ``phy_sym_b[377]``.
   * - Controller, device d (d = 0, 1)
     - ``mc_rdata_d[1055:0]``, ``mc_rcrc_err_d[3:0]``
     - north, M5
     - Byte k of device d lies over partition b = 4d + k. Its 264 data bits
       in ascending order and then ``mc_rcrc_err_d[k]`` stand about 0.43 um
       apart from x 30.012 + 125.28b to 150.540 + 125.28b, with the
       partition's scan ports between data bits 264k + 162 and 264k + 163.
   * - Controller, device d
     - ``mc_rvalid_d``
     - north, M5
     - over the channel between the device's two middle bytes, x 278.220
       (d = 0) and 779.340 (d = 1)
   * - Partition scan, byte b
     - ``scan_in[8b+7:8b]``, ``scan_out[8b+7:8b]``
     - north, M5
     - x from 100.188 + 125.28b to 106.668 + 125.28b, 0.432 um apart, in
       the order ``scan_in[8b]`` to ``scan_in[8b+5]``, ``scan_out[8b]`` to
       ``scan_out[8b+5]``, then ``scan_in`` and ``scan_out`` of 8b + 6 and
       of 8b + 7
   * - Registers
     - ``axi_*``, 114 bits
     - west, M6
     - y 55.056 to 73.552
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``csr_clk``, ``csr_rst_n``
     - west, M6
     - y 73.680, 73.808, 73.936 and 74.064
   * - Test
     - ``scan_clk``, ``scan_en``, ``scan_in[79:64]``,
       ``scan_out[79:64]``, ``test_mode``
     - west, M6
     - y 74.192, 74.320, 74.448 to 77.328, 77.456 to 80.400 and 80.528
   * - Supply
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole die (section 6.1)

The 153 west pins stand in name order beside device 0's capture buffer, two
M6 tracks (0.128 um) apart, on the tracks that the M6 straps leave free.
Each PHY pin stands directly under the matching pin of its partition, so the
PHY wiring of byte b stays within the partition's 120.96 um. Each partition
scan port stands within 3.9 um in x of the matching pin of its partition.
The functions, clocks and bit order of every port are given in the interface
specification, sections 1 to 3.

3. Clocks
=========

The block is made in two speed grades from one layout: a ``core_clk``
period of 1.0 ns (1.0 GHz) and of 0.909 ns (1.1 GHz). ``csr_clk`` runs at
twice the period and ``lane_clk[b]`` at the period in both. The hand-off
files of each grade are listed in section 9.

The clocks are listed below. Insertion is the late arrival from the port to
every register and SRAM clock pin of the whole hierarchy, propagated and
derated at SS. The mean arrival is taken over the registers that face the
ports, and the port budgets of section 4 count from it where they do not
count from the pin. The insertion of release 1.2 was measured on the layout
tool's extraction (R74 and R76). On sign-off's extraction the same layouts
give the later figures marked R101 and R102, and ``core_clk`` and
``csr_clk`` then lie past the 590 ps limit at SS.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 26 26

   * - Clock
     - Period
     - Insertion and skew at SS
     - Mean arrival, SS, TT and FF
     - Ports that count from it
   * - ``core_clk``
     - 1.0 or 0.909 ns
     - 556.9 to 589.4 ps, skew 32.6 ps in release 1.3 (R111, own clock
       report); 556.9 to 614.6 ps, skew 57.7 ps, limits 590 and 100 ps
       (R76's layouts, R101, own clock report); 533.3 to 585.0 ps, skew
       51.6 ps on the layout tool's extraction (R74 and R76)
     - 530.4, 428.7 and 376.1 ps in release 1.3 (R112, top sign-off);
       541.1, 437.6 and 384.0 ps (release 1.2, R76, top sign-off);
       513.8, 416.4 and 366.1 ps in release 1.1 (R62)
     - ``mc_*``, ``core_rst_n``, core-domain scan chains
   * - ``csr_clk``
     - 2.0 or 1.818 ns
     - 567.6 to 598.6 ps, skew 57.7 ps together with the ``core_clk``
       pins, limits 590 and 100 ps (R76's layouts, R102, hand-off clock
       report); 546.4 to 578.4 ps and 51.6 ps on the layout tool's
       extraction (R74 and R76). The CSR registers are on average 4.3 ps
       later at SS than the top's core registers (R74 and R76, flat
       timing).
     - 533.5, 431.1 and 378.1 ps in release 1.3 (R112, top sign-off);
       540.0, 433.7 and 378.8 ps (release 1.2, R76, top sign-off);
       526.5, 414.4 and 354.7 ps in release 1.1 (R62)
     - ``axi_*``, ``csr_rst_n``, CSR scan chains
   * - ``lane_clk[b]``
     - 1.0 or 0.909 ns
     - 237.1 to 254.8 ps, skew 17.7 ps in every byte in release 1.3
       (R111, own clock report); 223.7 to 243.7 ps, skew 19.9 ps, limits
       350 and 80 ps (R76's layouts, R101, own clock report); 224.4 to 245.4 ps and
       20.9 ps on the layout tool's extraction (R70, R74 and R76)
     - not used at the top. The partition's own mean is 208.8, 155.9 and
       128.1 ps (release 1.1, R62, partition sign-off).
     - none, the PHY ports count from the pin
   * - ``scan_clk``
     - 10 ns
     - 569.4 to 702.4 ps in shift mode, skew 133.0 ps, no limit (R76's
       layouts, R102, hand-off clock report); 545.1 to 688.5 ps and 143.4
       ps on the layout tool's extraction (R76), 531.4 to 678.7 ps in
       release 1.1
     - 539.2, 433.2 and 378.0 ps in release 1.3 (R112, top sign-off);
       551.1, 443.8 and 387.7 ps (release 1.2, R76, top sign-off);
       528.9, 424.9 and 370.1 ps in release 1.1 (R62)
     - every port in shift mode

The controller and the register master are timed against the mean arrival.
Their flops must therefore see each edge as long after the block's pin as
that mean, which at SS is 530.4 ps for ``core_clk`` and 533.5 ps for
``csr_clk`` in release 1.3 (R112, top sign-off), against 541.1 and 540.0 ps
in release 1.2 (R76) and 513.8 and 526.5 ps in release 1.1 (R62). The
``core_clk`` mean of release 1.3 is 10.7 ps earlier at SS than release
1.2's, 0.7 ps more than the 10 ps that the release aims at, and a
controller balanced to release 1.2 gains that time on its output budget
and loses it from its hold. The registers that face the ports lie within
17.1 ps of the core mean and 52.1 ps of the CSR mean at SS in release 1.3
(R112, top sign-off's port skew, limits 50 and 100 ps), against 29.3 and
18.0 ps in release 1.2 (R76) and 22.1 and 9.4 ps in release 1.1 (R62).

The PHY is timed against ``lane_clk[b]`` at the pin, and the block's tree
gives it no credit. The PHY therefore balances to the pin itself, and the
hold delay cells in each partition's south band absorb the lane tree. The
lane and core clocks must run at the same rate, because the FIFO never
stalls the PHY. The frequency offset that the FIFO tolerates, and how often
a release must then be repeated, are not defined.

The core tree is a buffered trunk from the west pin to eight equal taps, one
beside each partition's ``core_clk`` pin, with leaf trees from each tap to
the registers of its partition column. Each capture buffer's clock takes a
delay line from the tap of its column. ``scan_clk`` has a trunk of the same
shape to the partitions' ``scan_clk`` pins, and ``csr_clk`` one with a tap
in each partition column, so the lane registers above each partition are
clocked with the core registers of their column.

``csr_clk`` must be ``core_clk`` divided by two, with the same rising edge at
the two west pins. Both pins are timed as ideal, and the skew allowed between
them is not defined. The ``csr_clk`` tree is balanced to the core tree at
FF only, on placement estimates that follow the extraction rules and with no
correction, and at SS the CSR registers are later (R70, table above). In
shift mode every clock root selects ``scan_clk``, and ``core_clk``,
``csr_clk`` and ``lane_clk[7:0]`` must be held low.

4. Port budgets
===============

4.1 Functional mode
-------------------

The budgets below are the part of each cycle that lies outside the block. An
input budget is the latest and earliest arrival after the reference edge. An
output budget is the time that the path outside needs before the next edge
(max) and its hold requirement (min).

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Ports
     - Reference
     - Input, max and min
     - Output, max and min
   * - ``phy_sym_b``, ``phy_vld[b]``, ``lane_rst_n[b]``
     - ``lane_clk[b]`` at the pin
     - 350 and 40 ps
     -
   * - ``mc_rdata_d``, ``mc_rvalid_d``, ``mc_rcrc_err_d``
     - ``core_clk``, mean arrival
     -
     - 450 and 0 ps
   * - ``core_rst_n``
     - ``core_clk``, mean arrival
     - 400 and 0 ps
     -
   * - ``axi_*``, ``csr_rst_n``
     - ``csr_clk``, mean arrival
     - 900 and 0 ps
     - 900 and 0 ps
   * - ``scan_in`` and ``scan_out`` 8b to 8b + 5 (lane chains)
     - ``lane_clk[b]`` at the pin
     - 350 and 40 ps, over eight cycles
     - 500 and 0 ps, over eight cycles
   * - ``scan_in`` and ``scan_out`` 8b + 6, 8b + 7 and 64 to 76 (core
       chains)
     - ``core_clk``, mean arrival
     - 500 and 0 ps, over eight cycles
     - 500 and 0 ps, over eight cycles
   * - ``scan_in`` and ``scan_out`` 77 to 79 (CSR chains)
     - ``csr_clk``, mean arrival
     - 900 and 0 ps, over eight cycles
     - 900 and 0 ps, over eight cycles
   * - ``scan_en``, ``test_mode``, ``scan_clk``
     - held at 0
     -
     -

The PHY inputs are driven through ``BUFx2_ASAP7_75t_R`` and all other inputs
through ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF. Every clock
carries 30 ps of setup and 10 ps of hold uncertainty, and cells and wires are
derated by 5% (10% for the SRAMs). Against these budgets the top's sign-off
of release 1.1 gave +97.4 ps of output setup at SS on ``mc_rvalid_1`` and
+67.1 ps of output hold at FF on ``mc_rdata_1[973]`` (R62, top sign-off).
Release 1.2's margins come from its sign-off run.

4.2 Shift mode
--------------

In shift mode the tester drives and samples every port on ``scan_clk``. Only
the chains and ``scan_en`` change while it shifts. The budgets are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Ports
     - Reference
     - Budget, max and min
   * - every input except ``test_mode`` and the functional clocks
     - ``scan_clk``, mean arrival at the top's registers
     - 4,000 and 0 ps
   * - every output
     - ``scan_clk``, mean arrival at the top's registers
     - 4,000 and 0 ps
   * - ``test_mode``
     - held at 1
     -
   * - ``core_clk``, ``csr_clk``, ``lane_clk[7:0]``
     - held at 0
     -

4.3 Read stream budget per register
-----------------------------------

The read streams leave the block through registers whose clock arrives
earlier or later than the mean ``core_clk`` arrival that the ``mc_*``
budgets of section 4.1 count from. The path from such a register to its
port has the time left by the controller's 450 ps and the 30 ps of setup
uncertainty, less the register's arrival past the mean. With T the core
period of the grade, a the register's clock arrival (midway between early
and late) and m the mean arrival at the same corner, each register's budget
is::

   B = T - 450 ps - 30 ps - (a - m)

This is 429 ps less (a - m) at the 1.1 GHz grade and 520 ps less (a - m) at
the 1.0 GHz grade. The hand-off writes a - m and B for every one of the 2,122
``mc_*`` ports at SS, TT and FF to ``vostok_rdp.read_budgets.<period>.csv``
and a summary to ``build/handoff/read_budgets.txt``. The registers of
release 1.3's layout are summarized below for the 1.1 GHz grade (R113,
hand-off, ps); the 1.0 GHz grade adds 91 ps to each budget.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 22 24

   * - Ports
     - Corner
     - a - m, least and most
     - B, least and most
     - B, mean
   * - ``mc_*_0``
     - SS
     - -12.1 and +6.7
     - 422.3 and 441.1
     - 432.2
   * - ``mc_*_0``
     - FF
     - -7.7 and +5.4
     - 423.6 and 436.7
     - 429.5
   * - ``mc_*_1``
     - SS
     - -4.0 and +17.1
     - 411.9 and 433.0
     - 426.2
   * - ``mc_*_1``
     - FF
     - -3.0 and +12.9
     - 416.1 and 432.0
     - 426.8

Release 1.2's layout gave 399.7 to 451.7 ps at SS for the same grade
(R102, hand-off of R76's layouts).

Device 1's registers lie later than the mean at every corner, so its ports
have the least budget, 411.9 ps at SS in release 1.3 (399.7 ps in release
1.2). The latest register is 17.1 ps past the mean, the port skew of
R112's top sign-off (section 3).

5. Resets and bring-up
======================

5.1 Resets
----------

Every reset is synchronous to its own clock and active low, and may be as
short as one cycle of that clock. The block has no reset synchronizer of its
own. ``core_rst_n`` is expected from the chip's synchronizer beside the west
edge. The effect of each reset asserted alone is summarized below from the
interface specification, section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 14 20 40 26

   * - Reset
     - Timed against
     - Effect
     - Afterwards
   * - ``lane_rst_n[b]``
     - ``lane_clk[b]`` at the pin, 350 and 40 ps
     - Byte b stops writing its FIFO and clears its pipeline, write pointer
       and sequence tag. The status is held until the core side has seen
       it. The device then drops ``mc_rvalid_d``, stops reading and clears
       its saved alignment reference.
     - Byte b loads its configuration once and writes again. The device
       needs a new release and a new alignment training.
   * - ``core_rst_n``
     - ``core_clk`` mean arrival, 400 and 0 ps
     - The read sides, alignment units, output registers, counters, sticky
       status and training state are cleared. ``mc_rvalid_0`` and
       ``mc_rvalid_1`` are low from the first edge. ``mc_rdata_d`` can load
       one more word at that edge, with ``mc_rvalid_d`` low, and then holds
       it. The other units take the reset two edges after the
       port. The lanes keep writing, and the saved alignment references are
       kept. A ``CMD`` or ``STICKY`` write is lost when its handshakes
       complete at a core edge from four before the reset's first edge to
       its last edge (the interface specification, section 4.2). A capture
       read during the reset completes at once with SLVERR and data 0.
     - A release restores the saved alignment (section 5.2).
   * - ``csr_rst_n``
     - ``csr_clk`` mean arrival, 900 and 0 ps
     - Every register returns to its reset value, both devices are no
       longer released and every lane is loaded with its reset
       configuration, which disables it. The AXI ready and valid outputs are
       low while the reset is asserted. A 3-bit counter on ``core_clk``
       holds the partitions' configuration reset for eight core cycles
       after the port rises, so a lane write in that time is loaded after
       the reset's own load.
     - The whole bring-up of section 5.2 is repeated.

No burst written before a reset is delivered after it, because every read
begins with a release, and the first reads of a release that reach back
past a lane restart or a core reset come out with ``rd_valid`` low. No
order of the three resets at power-up is defined.

5.2 Bring-up and training
-------------------------

The sequence below takes a block from reset to aligned streams. Registers
and fields are those of the interface specification, section 5, where d is
the device and b the byte.

.. list-table::
   :header-rows: 1
   :widths: 6 22 46 26

   * - Step
     - Action
     - Registers
     - Continue when
   * - 1
     - Reset
     - Release ``csr_rst_n``, ``core_rst_n`` and ``lane_rst_n[7:0]`` with
       every clock running, ``test_mode`` and ``scan_en`` low.
     - ``STATUS[24]`` and ``STATUS[15:8]`` read 0
   * - 2
     - Lane configuration
     - Write ``LANE_CFG`` (offset and valid delay), ``SHIFT_LO``,
       ``SHIFT_HI`` and ``GROUP`` of each byte. Each write loads the lane
       once.
     - ``STATUS[23:16]`` reads 0
   * - 3
     - Enable
     - Write ``LANE_EN`` with a bit for each byte. The FIFOs start writing.
     - ``STATUS[23:16]`` reads 0
   * - 4
     - Release
     - Write ``CMD[d]``. A release is refused, and ``STICKY[18 + d]`` set,
       unless all four bytes of the device are enabled and out of reset.
     - ``STATUS[d]`` reads 1
   * - 5
     - Framing training
     - Write ``TRAIN_PAT_LO``, ``TRAIN_PAT_HI``, ``TRAIN_LEN`` and
       ``TRAIN_ENTRY``, start a step with ``CMD[6 + d]`` and read the entry
       from the capture window. Change ``SHIFT_LO``, ``SHIFT_HI``, ``GROUP``
       and ``LANE_CFG[9:8]`` and repeat until the error bits are clear.
     - ``STATUS[6 + d]`` reads 0 after each step
   * - 6
     - Byte alignment
     - Slip single bytes with ``CMD[8 + b]``.
     - training finds the bytes aligned (rule not defined)
   * - 7
     - Save
     - Write ``CMD[2 + d]``.
     - ``STATUS[4 + d]`` reads 1

The FIFO offset (``LANE_CFG[5:0]``, 16 after reset) is the time in core
cycles that an entry spends in the FIFO. Offsets from 4 to 56 keep the
overrun and underrun flags clear with steady clocks. A byte's overrun is
recorded in ``STICKY`` only while its device has been released at each of
the last three core edges, so a device that has stopped reading, after a
``LANE_EN`` change, a CSR reset, a failed release or a lane reset of one of
its bytes, sets no overrun bits. The latency to the controller pins is five
cycles plus the offset plus under one cycle, and the bench measured it at 6
cycles plus the offset (R62, top sign-off, bench run ``test=workload``). A
release sooner than the offset less 2 lane writes after a lane restart or a
core reset gives a few invalid words, never old bursts (specification,
section 2.4).

Framing training finds each pin's symbol delay, its group setting and the
byte's valid delay together (specification, section 2.2). A change written
to a running lane takes effect at one lane edge, and training discards the
words formed partly with the old settings. The search over the settings is
not defined in the specification.

A slip holds one byte's read for exactly one core cycle, and the device's
word of that cycle is not valid. A slip is ignored while a release is in
progress or while the device is not released. The rule by which training
decides to slip a byte is not defined.

The save copies the device's expected tag differences into ``ALIGN_REFd``. A
later release, after a core reset for example, holds each byte until the
saved differences return. It fails with an alignment error in ``STICKY`` when
a byte would have to be held for more than 3 cycles (specification, section
3.1). The reference is cleared by the clear command (``CMD[4 + d]``), by a
CSR reset and by a lane reset of any of the device's bytes, and alignment
training must then be repeated from step 4.

6. Power
========

6.1 Grid and supply pins
------------------------

The top's grid has rails on M1 and M2, straps on M5 and M6 over the strip
and the port band, straps on M7 over the whole die, and straps on M8 and M9
that carry the supply from the bumps. The M7 straps land on each partition's
M6 supply pins, and the partitions are fed only there. The straps are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 14 34

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Covers
   * - M5
     - 0.120 um
     - 0.072 um
     - 4.32 um
     - 1.08 um
     - the strip and the port band
   * - M6
     - 0.288 um
     - 0.096 um
     - 4.32 um
     - 1.08 um
     - the strip and the port band
   * - M7
     - 0.544 um
     - 0.192 um
     - 8.64 um
     - 2.16 um
     - the whole die, partitions included
   * - M8
     - 1.6 um
     - 1.0 um
     - 5.4 um
     - 4.32 um
     - the whole die
   * - M9
     - 1.6 um
     - 1.0 um
     - 5.4 um
     - 4.32 um
     - the whole die, as the supply pins

The supply pins are the M9 straps, each 1.6 um wide and running from y 0.531
to 96.669 um. ``VDD`` has 195 straps with centres from x 8.000 to
1,055.600 um, and ``VSS`` has 195 from x 5.400 to 1,053.000 um, each on a
5.4 um pitch (R70).

6.2 Bumps assumed by sign-off
-----------------------------

The top's sign-off feeds the grid with ideal supplies from a bump array over
the block, given as feed points in ``power.sources`` of its settings. The
list is generated from the top's outline by
``scripts/power/bump_sources.py --exact-rows`` and committed beside its
generator, and ``make check-bumps`` fails when it no longer matches the
outline. The pattern is listed below. A chip whose bumps differ from it
must analyse the block's IR drop again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Pads
     - 16 um, two rows 50 um apart about the die's middle, centred at
       y 23.6 and 73.6 um
   * - Pads in a row
     - 42, centred at x = 12.5 + 25k um (k = 0 to 41)
   * - Nets
     - ``VDD`` and ``VSS`` by turns along each row. The south row starts
       with ``VDD`` at the west end, and the north row with ``VSS``.
   * - Pads of each rail
     - 42, one every 50 um along each row
   * - Feed
     - Each pad feeds every M9 strap of its net that it covers, at five
       points 3 um apart along the pad. This gives 555 ``VDD`` and 560
       ``VSS`` points.

Release 1.1's die held three such rows (60 pads of each rail). Before the
compact layout, the top's static IR analysis was run on release 1.1's
routed top fed by only two of its three rows, as case R15 of the design
review asks. It gave a worst drop of 2.287%, the same as with three rows,
so the grid of section 6.1 was kept.

6.3 IR drop
-----------

Static IR drop is shared out as 3% of each rail, 0.5% in a partition and
2.5% at the top (specification, section 6.3). The shares and the drops
measured in release 1.1 are listed below. Release 1.2's drops come from its
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - partition
     - 0.5%
     - 0.336%
     - 0.365%
     - R62, partition sign-off
   * - top, three rows of bumps
     - 2.5%
     - 2.28%, 16.0 mV, over ``u_lane1``
     - 2.29%, 16.0 mV, over ``u_lane4``
     - R62, top sign-off
   * - compact top, two rows of bumps
     - 2.5%
     - 1.98%, 13.8 mV
     - 2.47%, 17.3 mV
     - R74 and R76, top sign-off
   * - chip grid and package above the bumps
     - not defined
     -
     -
     -

The top's analysis carries every partition's current through the top's M7
to M9 straps, each partition counted with the power of its own sign-off run, and
the worst drop of each rail lies over a partition.

6.4 Power at the sustained workload
-----------------------------------

Power is given at TT for the bench run ``test=workload``, in which both
devices stream without a gap. The figures of release 1.1 are listed below
by part. Release 1.2's come from its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Part
     - Power
     - Run
   * - Block
     - 383.0 mW
     - R62, top sign-off
   * - Block, compact top (the same partitions; top's own cells and
       capture buffers 24.7 mW)
     - 379.5 mW
     - R74 and R76, top sign-off
   * - Eight partitions, counted with the 44.35 mW of the partition's own
       run
     - 354.8 mW
     - R62, partition sign-off, counted in the top sign-off
   * - Five FIFO SRAMs of one partition, within its 44.35 mW
     - 35.4 mW
     - R62, partition sign-off
   * - Two capture buffers
     - 11.6 mW
     - R62, top sign-off
   * - Top's own cells (clock 3.1, sequential 4.9 and combinational
       8.5 mW)
     - 16.5 mW
     - R62, top sign-off
   * - Six blocks on the chip
     - 2,298 mW
     - six times R62

Glitch power is left out, because the activity comes from a simulation
without cell delays. Idle power, leakage alone and shift-mode power are not
reported.

7. Scan
=======

``test_mode`` at 1 makes every clock root, at the top and in each partition,
select ``scan_clk``. ``scan_en`` at 1 shifts the chains and also enables
every clock gate through its test enable. Both are 0 in functional mode. The
80 chains are listed below with their lengths in the layout of R70, as the
project's scan shift check traced and shifted them. Chains 0 to 63 lie in
the partitions, and their ports stand on the north edge above their
partition. Chains 64 to 79 lie in the top, and their ports stand on the west
edge.

.. list-table::
   :header-rows: 1
   :widths: 28 32 14 26

   * - Chains
     - Functional domain
     - Flops
     - Data at ``scan_out``
   * - ``scan_in[8b]`` to ``scan_in[8b+4]``
     - ``lane_clk[b]``, inside ``u_lane<b>``
     - 314
     - true
   * - ``scan_in[8b+5]``
     - ``lane_clk[b]``, inside ``u_lane<b>``
     - 311
     - inverted
   * - ``scan_in[8b+6]``, ``scan_in[8b+7]``
     - ``core_clk``, inside ``u_lane<b>``
     - 230
     - true
   * - ``scan_in[64]`` to ``scan_in[75]``
     - ``core_clk``, top
     - 315
     - inverted
   * - ``scan_in[76]``
     - ``core_clk``, top
     - 313
     - inverted
   * - ``scan_in[77]`` to ``scan_in[79]``
     - ``csr_clk``, top
     - 274
     - true

The chains hold 23,643 flops, and the longest has 315 against the limit of
320 (R70). Every register of the block is in a chain, the three flops of the
configuration hold counter (section 5.1) among the top's ``core_clk``
chains. A chain with an odd number of flops delivers its data inverted,
because each stage shifts from the inverted output of the kit's scan flop.
The top's chains are stitched by location after the first global placement
of each layout, so their order and lengths belong to the layout of R70. The
partitions' chains are those of release 1.1.

``scan_clk`` runs at 10 ns. ``scan_in`` and ``scan_en`` may change up to
4.0 ns after the mean ``scan_clk`` arrival at the top's registers and must
not change before it, and ``scan_out`` is sampled on the same reference
(section 4.2). The functional clocks must be held low while the tester
shifts.

A partition's chain port stands straight above the partition's own pin,
43.2 um away across the strip, so the delay from ``scan_in`` to the chain's
first flop is short. The
top's layout reads the partition's timing views of both modes and repairs
the inputs of chains 0 to 63 in shift mode for a ``scan_in`` arrival 10 ps
before the budget. The partition's own layout repairs them for an arrival
15 ps before it. Sign-off times shift mode from the plain constraints alone.
In flat timing of R74 and R76, shift-mode hold at FF is +4.6 ps, at the address of
device 1's capture buffer, and no chain's first flop in a partition is
among the 20 worst ends. The top's sign-off of release 1.1 gave +12.9 ps at
FF, on ``scan_in[2]`` into ``u_lane0`` (R62), and release 1.2's figure comes
from its sign-off run. No capture mode is constrained, and no fault model or
fault coverage is defined.

8. Estimates from typical-only SRAM views
=========================================

The FIFO SRAM (``fakeregfile_64x64``, five in each partition) and the
capture buffer (``fakeram_256x128``, two at the top) are the kit's SRAM
macros. Each has a typical timing and power view only, which also serves the
SS and FF corners. The figures that rest on these views are estimates, and
they are listed below with release 1.1's values. Release 1.2's sign-off
rests on the same views.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Figure
     - Basis
     - Run
   * - Setup and hold of every path into or out of an SRAM, at SS and FF
     - the typical view at every corner, with the SRAM's cell derate
       doubled to 0.90 and 1.10
     - R62, both sign-offs
   * - FIFO SRAM power, 7.1 mW each
     - the view's internal power and 1.5 mW from the sign-off settings
     - R62, partition sign-off
   * - Capture buffer power, 5.8 mW each
     - the view's 2.8 mW and 3.0 mW from the sign-off settings
     - R62, top sign-off
   * - Block power of 383.0 mW, of which the SRAMs draw 295.1 mW
     - the two SRAM figures above
     - R62, top sign-off
   * - Static IR drop at both levels
     - the power above
     - R62, both sign-offs

9. Hand-off views
=================

The views of both levels are built by ``make handoff`` (``handoff.mk``) into
``build/handoff``, in one folder for each level. The target first makes
the routed layouts and the partition's timing views by their own targets,
which leave an up-to-date layout as it is, and takes each level's views from
its routed layout. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Files of each level
     - Notes
   * - Layout
     - ``<level>.gds``, ``<level>.lef``
     - The partition's LEF is the abstract that the top was built with.
   * - Netlist
     - ``<level>.v``
     - written from the routed layout
   * - Timing, functional mode
     - ``<level>_slow.lib``, ``<level>_typical.lib``,
       ``<level>_fast.lib``
     - SS, TT and FF, from the functional constraints
   * - Timing, shift mode
     - ``<level>_shift_slow.lib``, ``<level>_shift_typical.lib``,
       ``<level>_shift_fast.lib``
     - SS, TT and FF, from the shift-mode constraints
   * - Parasitics
     - ``<level>_slow.spef``, ``<level>_typical.spef``,
       ``<level>_fast.spef``
     - SS, TT and FF, the same extraction in each, since the kit has one
       set of extraction rules
   * - Constraints
     - ``<level>.<mode>.<corner>.<period>.sdc``, for the modes ``func``
       and ``shift``, the corners ``slow``, ``typical`` and ``fast`` and
       the periods ``1000`` and ``909``
     - Stand-alone, in ps and fF, with the grade's period written in. Each
       file holds the budget references of its own corner and must be used
       with that corner's timing views and parasitics only (SS, TT and FF).
   * - Read stream budgets (top only)
     - ``vostok_rdp.read_budgets.<period>.csv``
     - the budget of each ``mc_*`` port register at SS, TT and FF
       (section 4.3)

One layout of each level serves both speed grades of the block, 1.0 GHz
(``core_clk`` period 1,000 ps) and 1.1 GHz (909 ps), and ``csr_clk``
runs at twice the period in both. The files that serve each grade are
listed below. A clock's arrival does not depend on the period, so the
budget references are the same pins at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Files
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - GDS, LEF, netlist, Liberty of both modes, SPEF
     - the same files
     - the same files
   * - Constraints
     - ``<level>.<mode>.<corner>.1000.sdc``
     - ``<level>.<mode>.<corner>.909.sdc``
   * - Read stream budgets
     - ``vostok_rdp.read_budgets.1000.csv``
     - ``vostok_rdp.read_budgets.909.csv``

The shift-mode constraints do not depend on the period, so the files of the
two grades differ only in their header. The timing views are written once,
with the constraints of the 1.1 GHz grade.

The parasitics are extracted as sign-off extracts them, by the open tool's
extractor from the routed DEF with sign-off's via resistances, and every
timing view of both levels is written on them. The layout tool's own
extraction, which the hand-off used up to release 1.1, put the top's
``core_clk`` mean at SS 16.6 ps below sign-off's. On the layouts of release
1.1 the new parasitics give every clock's mean within 0.07 ps of sign-off's
at every mode and corner (``runs/handoff_corrections.rst``). The project's
own flat timing, worst-path report and clock reports read the same
parasitics.

Sign-off's timer runs each corner alone. In each run it takes the mean
clock arrival at the registers of that corner and refers each budget to the
register on the port paths nearest that mean, so the reference pin can
differ from corner to corner. Each hand-off SDC names the pin that sign-off's
timer takes in its run at that file's corner, found from the project's
constraints on the hand-off netlist and parasitics in the same timer, so its
budgets count from the same arrival as sign-off's at that corner. The header
of each file lists the mean and the pin's arrival.

Each timing view holds one mode, and the views that serve each mode are
listed below. A chip times the block in one mode at a time, with the
constraints and the timing views of that mode.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Constraints
     - Timing views of the block
     - Partition views read with the top's netlist
   * - functional
     - ``vostok_rdp.func.<corner>.sdc``
     - ``vostok_rdp_<corner>.lib``
     - ``rdp_lane_<corner>.lib``
   * - shift
     - ``vostok_rdp.shift.<corner>.sdc``
     - ``vostok_rdp_shift_<corner>.lib``
     - ``rdp_lane_shift_<corner>.lib``

The functional views give the scan ports only their functional budgets,
against the functional clocks, and no arc against ``scan_clk``. The
shift views are written with ``test_mode`` at 1 and the functional clocks
held low, and they give every ``scan_in`` pin setup and hold against
``scan_clk`` and every ``scan_out`` pin a clock-to-output arc from it. Every
view is written in a session of its own for each corner, from constraints
without driving cells, and the top's views are written with the partition's
view of the same mode and corner. In the partition's shift views the
``core_clk`` pin, which carries ``scan_clk`` in shift mode, is a clock pin
of its own, so the core chains (``scan_in[8b+6]``, ``scan_in[8b+7]``) are
timed from the pin that clocks them.

Every view is read back as integration reads it. The LEF and Liberty views
are loaded in the timer, and each netlist is linked with its parasitics and
the constraints of each mode, corner and grade, in which every named object
must exist. The top's netlist is linked with the partition's views of the
mode. Each shift view must also carry the scan arcs above at every corner.
The outline of each GDS is compared with its LEF. Each SDC is also read
alone in sign-off's timer, without the period in the environment, and the
reference of each of its budgets (the pin's arrival, moved by any change of
the value against the project's constraints) is compared with the reference
that sign-off's timer takes at that corner and grade from the project's
constraints. Each clock's mean arrival on the hand-off is also compared
with the mean of sign-off's run of the same level, mode, corner and grade.
A reference or a mean more than 1 ps away fails, as does a missing or
unread view or a missing sign-off run. The top's functional means must
also lie within 10 ps of release 1.2's at both grades, which are listed
below (R76, top sign-off, ps).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 541.1
     - 437.6
     - 384.0
   * - ``csr_clk``
     - 540.0
     - 433.7
     - 378.8

``make handoff-selftest`` shows the read-back failing on bad copies, for
example on the partition's typical shift view without the arcs of
``scan_in[3]``, on a sign-off run of the partition 2 ps later on
``core_clk`` and on a top whose ``core_clk`` mean at SS lies 12 ps past
the hand-off's.

The top's own sign-off times each partition by one timing view a corner in
both modes. It reads ``build/flow/rdp_lane/views/rdp_lane_func_shift_<corner>.lib``
(``make views-rdp_lane-func-shift``), which holds the partition's hand-off
views of both modes at that corner in one cell, each functional arc under
``!test_mode`` and each shift arc under ``test_mode``. The timer drops the
arcs whose condition the mode's ``test_mode`` value makes false, so the
top's sign-off times every path from ``scan_in`` into the partitions in
shift mode and reports it under ``timing/shift/<corner>/`` of its output.
The merged view serves that sign-off alone, and a chip reads the views of
the table above.

In each mode the top's sign-off audit lists 3,088 partition pins as
unconstrained: in every partition the PHY inputs, ``lane_rst_n`` and the
lane chains' inputs ``scan_in[0]`` to ``scan_in[5]``. In the merged view
the arcs of the other mode start at a clock pin that carries no clock in
this mode, and the audit counts such a pin. ``make handoff`` also runs
``make handoff-block-pins``, which fails unless each of these pins ends a
setup and a hold path at the top at SS, TT and FF in both modes and has a
clocked budget in the partition's own sign-off. On release 1.1's sign-off
runs it passes (``runs/handoff_corrections.rst``).

``make handoff-scan-in`` lists the worst setup and hold from each of the 64
partition chain ports at FF and SS, once on the top with the partition's
shift views and once in flat timing. On the layouts of release 1.1, with
flat timing still on the layout tool's extraction, the two differed by -6.0
to +5.9 ps over the ports and checks, and the least hold at FF was +10.69
ps on the views and +10.40 ps flat, on ``scan_in[4]`` (R62 layouts). Flat
timing now reads sign-off's extraction too, and the comparison has not
been repeated on it.

The clock and Gray report of the hand-off
(``build/handoff/clock_report.txt``) repeats the own clock report of
section 3 on the hand-off's parasitics and adds two checks. The ``csr_clk``
pins are held to the ``core_clk`` limits together with the ``core_clk``
pins at SS and FF, because the paths between the two clocks are timed. In
shift mode ``scan_clk`` must reach every register and SRAM clock pin that a
functional clock reaches. Clock arrivals do not depend on the period, so
the report is made once, at the 1.1 GHz grade.

10. Open items
==============

The items below are open, or are not defined in the project and must be
settled by the chip team.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Decoder table and CRC
     - Both stand in for the JESD239 definitions, which the project has not
       seen (specification, section 8). They must be replaced before the
       block is used with a real device, and the change reaches the
       partition's RTL.
   * - SRAMs
     - Typical views only (section 8). The SRAMs have no layout and are
       checked in DRC and LVS as their LEF pins.
   * - DRC, LVS and antenna
     - In release 1.1 the top's DRC ran on 327 of the die's 1,632 windows
       (R62, top sign-off) and the partition's on 36 of 78 (R62, partition
       sign-off). Release 1.2's coverage comes from its sign-off run.
       Markers in rules that the kit's own blocks also break are not
       judged. LVS traced the metal to the cell pins, because the kit has no
       LVS deck, and the kit has no antenna rules.
   * - Not defined
     - The skew allowed between the ``core_clk`` and ``csr_clk`` pins, the
       frequency offset allowed between the lane and core clocks, the order
       of the resets at power-up, the search of framing training and the
       rule for slips, the supply drop above the bumps, the spacing,
       orientation and over-the-block routing of the copies, a capture
       mode with its fault coverage, and idle and shift-mode power.
