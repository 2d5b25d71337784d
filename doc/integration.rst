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
streams to the controller on its north edge. Registers, clocks, resets and
scan enter on its west edge. Six copies serve twelve devices.

The block holds eight copies of the byte-lane partition ``rdp_lane`` in a row
along its south edge. The capture buffers, alignment units, output registers
and register file fill the strip above them. The outline of the signed-off
layout is listed below. Its derivation is given in the specification,
section 6.4.

The figures in this guide come from run R56 (commit 506176b), the run that
signed both levels off. Release 1.0 (commit 22aa400) was made by run R57,
whose layouts and sign-off figures are the same, and its hand-off views and
clock report are those that ``make handoff`` builds from that commit.

Release 1.1 (commit 5e6d698) was made by run R62, whose layouts of both
levels equal R56's byte for byte. Its hand-off takes the top as the
functional ECO leaves it (section 9): 14 cells added, three of them
registers, and no other cell moved (the configuration reset, section
5.1). The ECO's sign-off at R62 gave the same setup, functional hold, drop
and power figures as the frozen top's, and the hand-off clock report of
R62 reads ``core_clk`` at 516.0 to 553.7 ps (skew 37.7 ps) with the ECO's
three registers, against 553.5 and 37.5 ps without them. From release 1.1
the top's sign-off also times the partitions' shift-mode arcs, and its
shift-mode hold at FF is +12.9 ps, where R56 read +17.9 ps with the paths
from ``scan_in`` into the partitions untimed (sections 7 and 9).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Value
     - Run
   * - Die
     - 1,014.336 x 150.120 um (152,272 um2)
     - R56
   * - Core
     - 997.920 x 149.040 um, inset 8.208 um at the west and east edges and
       0.540 um at the south and north edges
     - R56
   * - Partitions
     - eight of 120.960 x 50.760 um, in byte order from the west, the first
       at x 8.208 um, all at y 3.240 um, with channels of 4.320 um
     - R56
   * - Signal routing
     - M2 to M7
     - R56
   * - Supply grid
     - rails and straps on M1, M2 and M5 to M9, with the supply pins on M9
     - R56
   * - Pin edges
     - PHY on the south edge, controller on the north edge, registers,
       clocks, resets and scan on the west edge. The east edge has no pin.
     - R56

The block uses every routing layer of the kit, with M8 and M9 straps over
the whole die. Routing of chip signals over the block, the spacing between
copies and any orientation other than R0 are not defined.

2. Pins
=======

The pins are listed below by interface. Positions are pin centres in um from
the die's south-west corner, taken from the routed layout of R56. Every signal
pin is a 0.024 x 0.084 um shape at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - Interface
     - Ports
     - Edge, layer
     - Position (R56)
   * - PHY, byte b (b = 0 to 7)
     - ``phy_sym_b[377:0]``, ``phy_vld[b]``, ``lane_clk[b]``,
       ``lane_rst_n[b]``
     - south, M5
     - x from 9.228 + 125.28b to 128.172 + 125.28b. From west to east the
       order is ``phy_vld[b]``, ``phy_sym_b[0]`` to ``phy_sym_b[188]``,
       ``lane_clk[b]`` (x 68.700 + 125.28b), ``lane_rst_n[b]`` and
       ``phy_sym_b[189]`` to ``phy_sym_b[377]``.
   * - Controller, device d (d = 0, 1)
     - ``mc_rdata_d[1055:0]``, ``mc_rcrc_err_d[3:0]``
     - north, M5
     - Byte k of device d lies over partition b = 4d + k. Its 264 data bits
       in ascending order and then ``mc_rcrc_err_d[k]`` are spread evenly
       over the partition's width, from x 8.460 + 125.28b.
   * - Controller, device d
     - ``mc_rvalid_d``
     - north, M5
     - over the channel between the device's two middle bytes, x 256.620
       (d = 0) and 757.740 (d = 1)
   * - Registers
     - ``axi_*``, 114 bits
     - west, M4
     - y 54.156 to 92.844
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``csr_clk``, ``csr_rst_n``
     - west, M4
     - y 93.180, 93.516, 93.852 and 94.188
   * - Test
     - ``scan_clk``, ``scan_en``, ``scan_in[79:0]``, ``scan_out[79:0]``,
       ``test_mode``
     - west, M4
     - y 94.524, 94.860, 95.196 to 122.220, 122.604 to 149.628 and 149.964
   * - Supply
     - ``VDD``, ``VSS``
     - M9
     - straps over the whole die (section 6.1)

The west pins stand in name order, about 0.34 um apart, from just above the
partitions to the north edge. Each PHY pin stands directly under the
matching pin of its partition, so the PHY wiring of byte b stays within the
partition's 120.96 um. The functions, clocks and bit order of every port are
given in the interface specification, sections 1 to 3.

3. Clocks
=========

The clocks are listed below. Insertion is the late arrival from the port to
every register and SRAM clock pin of the whole hierarchy, propagated and
derated at SS. The mean arrival is taken over the registers that face the
ports, and the port budgets of section 4 count from it where they do not
count from the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 26 26

   * - Clock
     - Period
     - Insertion and skew at SS
     - Mean arrival, SS, TT and FF
     - Ports that count from it
   * - ``core_clk``
     - 1.0 ns
     - 516.0 to 553.5 ps, skew 37.5 ps, limits 590 and 100 ps (R56, own
       clock report)
     - 513.8, 416.4 and 366.1 ps (R56, top sign-off)
     - ``mc_*``, ``core_rst_n``, core-domain scan chains
   * - ``csr_clk``
     - 2.0 ns
     - 543.1 to 563.7 ps, skew 47.7 ps together with the ``core_clk``
       pins, limits 590 and 100 ps (R56, hand-off clock report). The CSR
       registers are on average 0.8 ps earlier at FF and 25 ps later at SS
       than the top's core registers (R56, flat timing).
     - 526.5, 414.4 and 354.7 ps (R56, top sign-off)
     - ``axi_*``, ``csr_rst_n``, CSR scan chains
   * - ``lane_clk[b]``
     - 1.0 ns
     - 224.4 to 245.3 ps, skew 20.9 ps in every byte, limits 350 and 80 ps
       (R56, own clock report)
     - not used at the top. The partition's own mean is 208.8, 155.9 and
       128.1 ps (R56, partition sign-off).
     - none, the PHY ports count from the pin
   * - ``scan_clk``
     - 10 ns
     - 531.4 to 678.7 ps in shift mode, skew 147.4 ps, no limit (R56,
       hand-off clock report)
     - 528.9, 424.9 and 370.1 ps (R56, top sign-off)
     - every port in shift mode

The controller and the register master are timed against the mean arrival.
Their flops must therefore see each edge as long after the block's pin as
that mean, which at SS is 513.8 ps for ``core_clk`` and 526.5 ps for
``csr_clk`` (R56, top sign-off). The registers that face the ports lie within
22.1 ps of the core mean and 9.4 ps of the CSR mean at SS (R56, top
sign-off).

The PHY is timed against ``lane_clk[b]`` at the pin, and the block's tree
gives it no credit. The PHY therefore balances to the pin itself, and the
hold delay cells in each partition's south band absorb the lane tree. The
lane and core clocks must run at the same rate, because the FIFO never
stalls the PHY. The frequency offset that the FIFO tolerates, and how often
a release must then be repeated, are not defined.

``csr_clk`` must be ``core_clk`` divided by two, with the same rising edge at
the two west pins. Both pins are timed as ideal, and the skew allowed between
them is not defined. The CSR delay line is balanced at FF to the mean arrival
at the top's core registers, on placement estimates that follow the
extraction rules, with no correction. Its delay lies mostly in cells, which
slow down at SS more than the trunk's wires, so the CSR registers are later
there. In shift mode every clock root selects ``scan_clk``, and
``core_clk``, ``csr_clk`` and ``lane_clk[7:0]`` must be held low.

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
gives +97.4 ps of output setup at SS on ``mc_rvalid_1`` and +67.1 ps of
output hold at FF on ``mc_rdata_1[973]`` (R56, top sign-off).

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
       ``mc_rvalid_1`` are low from the first edge, and ``mc_rdata_d`` holds
       its last word. The other units take the reset two edges after the
       port. The lanes keep writing, and the saved alignment references are
       kept. Commands written during the reset are lost, and a capture read
       during the reset completes at once with SLVERR and data 0.
     - A release restores the saved alignment (section 5.2).
   * - ``csr_rst_n``
     - ``csr_clk`` mean arrival, 900 and 0 ps
     - Every register returns to its reset value, both devices are no
       longer released and every lane is loaded with its reset
       configuration, which disables it. The AXI ready and valid outputs are
       low while the reset is asserted. The partitions' configuration reset
       is held eight core cycles after the port rises, so a lane write in
       that time is loaded after the reset's own load.
     - The whole bring-up of section 5.2 is repeated.

No burst written before a reset is delivered after it, because every read
begins with a release. No order of the three resets at power-up is defined.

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
overrun and underrun flags clear with steady clocks. The latency to the
controller pins is five cycles plus the offset plus under one cycle, and the
bench measured it at 6 cycles plus the offset (R56, top sign-off, bench run
``test=workload``). A release sooner than the offset less 2 lane writes after
a lane restart gives a few invalid words, never old bursts (specification,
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
to 149.589 um. ``VDD`` has 184 straps with centres from x 15.128 to
1003.328 um, and ``VSS`` has 185 from x 12.528 to 1006.128 um, each on a
5.4 um pitch (R56).

6.2 Bumps assumed by sign-off
-----------------------------

The top's sign-off feeds the grid with ideal supplies from a bump array over
the block, given as feed points in ``power.sources`` of its settings. The
pattern is listed below. A chip whose bumps differ from it must analyse the
block's IR drop again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Pads
     - 16 um, three rows centred at y 25.02, 75.06 and 125.10 um
   * - Pads in a row
     - 40, centred at x = 12.5 + 25k um (k = 0 to 39), as the feed points
       imply
   * - Nets
     - ``VDD`` and ``VSS`` by turns along each row. The south and north rows
       start with ``VDD`` at the west end, and the middle row with ``VSS``.
   * - Pads of each rail
     - 60, one every 50 um along each row
   * - Feed
     - Each pad feeds every M9 strap of its net that it covers, at five
       points 3 um apart along the pad. This gives 780 ``VDD`` and 790
       ``VSS`` points.

6.3 IR drop
-----------

Static IR drop is shared out as 3% of each rail, 0.5% in a partition and
2.5% at the top (specification, section 6.3). The shares and the measured
drops are listed below.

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
     - R56, partition sign-off
   * - top
     - 2.5%
     - 2.28%, 16.0 mV, over ``u_lane1``
     - 2.29%, 16.0 mV, over ``u_lane4``
     - R56, top sign-off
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
devices stream without a gap. It is listed below by part.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Part
     - Power
     - Run
   * - Block
     - 383.0 mW
     - R56, top sign-off
   * - Eight partitions, counted with the 44.35 mW of the partition's own
       run
     - 354.8 mW
     - R56, partition sign-off, counted in the top sign-off
   * - Five FIFO SRAMs of one partition, within its 44.35 mW
     - 35.4 mW
     - R56, partition sign-off
   * - Two capture buffers
     - 11.6 mW
     - R56, top sign-off
   * - Top's own cells (clock 3.1, sequential 4.9 and combinational
       8.5 mW)
     - 16.5 mW
     - R56, top sign-off
   * - Six blocks on the chip
     - 2,298 mW
     - six times R56

Glitch power is left out, because the activity comes from a simulation
without cell delays. Idle power, leakage alone and shift-mode power are not
reported.

7. Scan
=======

``test_mode`` at 1 makes every clock root, at the top and in each partition,
select ``scan_clk``. ``scan_en`` at 1 shifts the chains and also enables
every clock gate through its test enable. Both are 0 in functional mode. The
80 chains are listed below with their lengths in the layout of R56, as the
project's scan shift check traced and shifted them.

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
     - 310
     - true
   * - ``scan_in[77]`` to ``scan_in[79]``
     - ``csr_clk``, top
     - 274
     - true

The chains hold 23,640 flops, and the longest has 315 against the limit of
320 (R56). A chain with an odd number of flops delivers its data inverted,
because each stage shifts from the inverted output of the kit's scan flop.
The chains are stitched by location after the first global placement of
each layout, so their order and lengths belong to the layout of R56.

``scan_clk`` runs at 10 ns. ``scan_in`` and ``scan_en`` may change up to
4.0 ns after the mean ``scan_clk`` arrival at the top's registers and must
not change before it, and ``scan_out`` is sampled on the same reference
(section 4.2). The functional clocks must be held low while the tester
shifts. Shift-mode hold at FF is +17.9 ps in the top's sign-off of R56,
which timed the partitions by their functional views, and +12.9 ps in that
of R62 (release 1.1), which times their shift-mode arcs too. In
flat timing it is +9.5 ps at FF, on a chain step inside every partition from
``u_config.shift_q[0]`` to ``u_frame.g_group[0].u_group.data_q[6]`` (R56),
and no path from a ``scan_in`` port is among the ten worst. The top's own
repair sees the partitions only through their timing views, so it leaves the
delay from ``scan_in`` into the chains as it is. The partition's layout
therefore repairs its chain inputs for a ``scan_in`` arrival 15 ps before the
budget, in its two repair-only shift modes. Sign-off times shift mode from
the plain constraints alone. No capture mode is constrained, and no fault
model or fault coverage is defined.
From release 1.1 the top holds three more registers, the ECO's counter
that holds the partitions' configuration reset (section 5.1). They are
plain flip-flops outside the chains, so the chains, their lengths and the
``scan_en`` tree are those of release 1.0, and those three registers can't
be loaded or observed by scan.

8. Estimates from typical-only SRAM views
=========================================

The FIFO SRAM (``fakeregfile_64x64``, five in each partition) and the
capture buffer (``fakeram_256x128``, two at the top) are the kit's SRAM
macros. Each has a typical timing and power view only, which also serves the
SS and FF corners. The figures that rest on these views are estimates, and
they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 38 20

   * - Figure
     - Basis
     - Run
   * - Setup and hold of every path into or out of an SRAM, at SS and FF
     - the typical view at every corner, with the SRAM's cell derate
       doubled to 0.90 and 1.10
     - R56, both sign-offs
   * - FIFO SRAM power, 7.1 mW each
     - the view's internal power and 1.5 mW from the sign-off settings
     - R56, partition sign-off
   * - Capture buffer power, 5.8 mW each
     - the view's 2.8 mW and 3.0 mW from the sign-off settings
     - R56, top sign-off
   * - Block power of 383.0 mW, of which the SRAMs draw 295.1 mW
     - the two SRAM figures above
     - R56, top sign-off
   * - Static IR drop at both levels
     - the power above
     - R56, both sign-offs

9. Hand-off views
=================

The views of both levels are built by ``make handoff`` (``handoff.mk``) into
``build/handoff``, in one folder for each level. The target first makes
the routed layouts, the partition's timing views and the top's ECO (the
configuration reset hold of the specification, section 3.4) by their own
targets, which leave an up-to-date layout as it is. The top's views are
taken from the layout that the ECO leaves, and the partition's from its
routed layout, which the ECO does not change. The views are listed below.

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
     - SS, TT and FF
   * - Constraints
     - ``<level>.<mode>.<corner>.sdc``, for the modes ``func`` and
       ``shift`` and the corners ``slow``, ``typical`` and ``fast``
     - Stand-alone, in ps and fF. Each file holds the budget references of
       its own corner and must be used with that corner's timing views and
       parasitics only (SS, TT and FF).

Sign-off times each corner in a session of its own. Its helper takes the
mean clock arrival at the registers of that corner and refers each budget
to the register on the port paths nearest that mean. Each hand-off SDC
names the pin that the helper takes at that file's corner, found from the
project's constraints on the hand-off netlist and parasitics in the timer
that sign-off runs, so its budgets count from the same arrival as sign-off's
at that corner. In the partition's shift mode the ``scan_clk`` mean lies
between the core registers and the later lane registers, so the pin that
sign-off takes lies 4 to 13 ps after the mean. The header of each file lists
the mean and the pin's arrival. Both are listed below in ps for a run on the
layouts of R57 (commit 22aa400), as mean and reference.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 21 21

   * - Level and mode
     - Clock
     - SS
     - TT
     - FF
   * - ``rdp_lane``, func
     - ``core_clk``
     - 123.35, 123.36
     - 90.74, 90.74
     - 73.51, 73.52
   * - ``rdp_lane``, func
     - ``lane_clk``
     - 210.01, 210.01
     - 156.64, 156.64
     - 128.61, 128.60
   * - ``rdp_lane``, shift
     - ``scan_clk``
     - 199.14, 211.78
     - 147.17, 154.91
     - 119.20, 123.60
   * - ``vostok_rdp``, func
     - ``core_clk``
     - 497.17, 498.41
     - 400.89, 400.89
     - 351.23, 351.23
   * - ``vostok_rdp``, func
     - ``csr_clk``
     - 521.36, 521.36
     - 409.10, 409.09
     - 349.45, 349.45
   * - ``vostok_rdp``, shift
     - ``scan_clk``
     - 514.16, 514.16
     - 411.05, 411.06
     - 356.83, 356.83

The constraints of release 1.0 named one pin per clock for all three
corners. Against the reference that sign-off takes at each corner, that pin
lay 3.2 ps (TT) and 5.0 ps (FF) away in the partition's shift mode, and
1.0 ps (TT and FF) in the top's functional mode.

These means are taken on the hand-off parasitics. They lie up to 16.6 ps
below the top's sign-off means of section 3 (``core_clk`` at SS), because
sign-off extracts the layout again.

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
the constraints of each mode at their own corner, in which every named
object must exist. The top's netlist is linked with the partition's views
of the mode. Each shift view must also carry the scan arcs above at every
corner. The outline of each GDS is compared with its LEF. Each SDC is also
read alone in the timer that sign-off runs, and the reference of each of
its budgets (the pin's arrival, moved by any change of the value against
the project's constraints) is compared with the reference that the helper
takes at that corner from the project's constraints. A reference more than
1 ps away fails, as does a missing or unread view. ``make handoff-selftest``
shows the read-back failing on a copy of
the partition's typical shift view without the arcs of ``scan_in[3]``.

The top on the partition's shift views times the paths from ``scan_in``
into the partitions as flat timing does. ``make handoff-scan-in`` lists the
worst setup and hold from each of the 64 ports at FF and SS in both
analyses, and the two agree within 0.16 ps on every port. The least hold is
+10.4 ps at FF, on ``scan_in[4]`` into ``u_lane0`` (layouts of R57, both
analyses in the layout tool's timer).

The top's own sign-off times each partition by one timing view a corner in
both modes. It reads ``build/flow/rdp_lane/views/rdp_lane_func_shift_<corner>.lib``
(``make views-rdp_lane-func-shift``), which holds the partition's functional
and shift views of that corner in one cell, each functional arc under
``!test_mode`` and each shift arc under ``test_mode``. The timer drops the
arcs whose condition the mode's ``test_mode`` value makes false. In a trial
on the layouts of R57 this left every functional figure and worst path of
the functional views as it was, and moved no functional path by more than
0.07 ps, always tighter, through the slew at the partition's outputs. In
shift mode it timed all 64 ``scan_in`` paths into the partitions, where the
functional views had timed the 16 of the core chains. The shift-mode hold
from ``scan_in`` into the partitions is therefore reported by the top's
sign-off, under ``timing/shift/<corner>/`` of its output, at +12.9 ps at
FF on ``scan_in[2]`` into ``u_lane0`` (layouts of R57, trial sign-off of the
timing group). The merged view serves that
sign-off alone, and a chip reads the views of the table above.

The clock and Gray report of the hand-off
(``build/handoff/clock_report.txt``) repeats the own clock report of
section 3 and adds two checks. The ``csr_clk`` pins are held to the
``core_clk`` limits together with the ``core_clk`` pins at SS and FF,
because the paths between the two clocks are timed. In shift mode
``scan_clk`` must reach every register and SRAM clock pin that a functional
clock reaches.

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
     - The top's DRC ran on 327 of the die's 1,632 windows (R56, top
       sign-off) and the partition's on 36 of 78 (R56, partition sign-off).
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
