.. ==========================================================================
.. plan.rst : specification of the vostok-rdp read data path
.. ==========================================================================

===========================================
vostok-rdp read data path specification
===========================================

1. Design
=========

vostok-rdp takes the PAM3 symbols that a GDDR7 PHY samples for two x32
devices and delivers two aligned read streams of 1,056 bits per core cycle
to the memory controller. Each device has four bytes, and each byte has
eight DQ pins and one EDC pin. The block is built in ASAP7 for 1.0 GHz at
SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF. It keeps the
order of the bursts that it receives and holds no protocol state. Read
ordering and replay after a CRC error belong to the memory controller.

The block is one byte-lane partition, hardened once and placed eight times,
under a top level. The levels are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - partition
     - ``rdp_lane``
     - ``u_lane0`` to ``u_lane7``
     - 22,000 each
     - five ``fakeregfile_64x64`` (two-clock, 64 x 64)
   * - top
     - ``vostok_rdp``
     - one
     - 14,000
     - two ``fakeram_256x128`` (single port, 256 x 128)

Every SRAM, clock gate, clock multiplexer and synchronizer is instantiated
through a wrapper: ``rdp_sram_2clk_64x64``, ``rdp_sram_1p_256x128``,
``rdp_clock_gate``, ``rdp_clock_mux`` (``rdp_root_mux`` at the top's clock
roots) and ``rdp_sync``. Ports and registers
are given in the vostok-rdp interface specification.

2. Lane partition
=================

2.1 Pipeline
------------

On every lane cycle the PHY presents one word of 21 symbols on each of nine
pins with a valid bit. The stages of the partition are listed below. A word
sampled into L1 at lane edge n is written into the FIFO at lane edge n + 3.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Stage
     - Clock
     - Function
     - Register bits
   * - L1
     - lane
     - input register at the south edge
     - 379
   * - L2
     - lane
     - symbol shifter (section 2.2) and digit codes (section 2.3)
     - 379, and 2 x 9 x (``FRAME_WINDOW`` - 1) of history
   * - L3
     - lane
     - 27 decoders (section 2.3), group select and valid delay
     - 297 data, 9 illegal, 1 valid, 216 of group history
   * - FIFO
     - lane write, core read
     - 64 entries of 320 bits in five SRAMs (section 2.4)
     - 7-bit Gray pointers
   * - C1
     - core
     - CRC check (section 2.7) straight from the SRAM outputs into the
       output register at the north edge
     - 312

2.2 Framing
-----------

Framing places each pin's burst in one word, in two steps. Let S[21n + k] be
symbol k of pin p in PHY word n. With the pin's symbol delay s
(``cfg_shift``, 0 to ``FRAME_WINDOW`` - 1), the symbol shifter gives word n
of L2 as

   Y[n][k] = S[21n + k - s],   k = 0 to 20.

It keeps the last ``FRAME_WINDOW`` - 1 symbols of each pin as history. A
setting of ``FRAME_WINDOW`` or more acts as ``FRAME_WINDOW`` - 1.

The decoders turn Y[n] into three groups, G[3n + g] for g = 0 to 2, from
symbols 7g to 7g + 6. With the pin's group setting b (``cfg_group``, 0 to
2, where 3 acts as 2), the group select gives group g of L3 word n as

   Z[n][g] = G[3n + g - b].

A pin's burst is thus delayed by D = s + 7b symbols, from 0 to
``FRAME_WINDOW`` + 13. Any burst phase on any pin is covered, and up to
``FRAME_WINDOW`` - 7 symbols of skew between the pins of a byte. The
illegal flag of pin p in word n is the OR of the flags of the three
selected groups.

The valid bit takes the same route in whole words. With the valid delay v
(``cfg_vld_delay``, 0 to 2, where 3 acts as 2), the valid marker of L3 word
n is ``phy_vld`` of word n - v. ``phy_vld`` marks the word that holds DQ0's
first burst symbol, so v is 0 when the burst starts at symbol 0 of that word
and DQ0 needs D < 21, 1 when it starts later or D reaches 21, and 2 when
both. Training finds s, b and v together.

``FRAME_WINDOW`` is 28, which allows 21 symbols of skew between the pins of
a byte. The plan allows 14 to 28, and every value works with the group
select. The value was set at the first synthesis, where 28 gave the most
cells, nearest the plan's 22,000 (run record R01, first synthesis).

2.3 Decoder table
-----------------

The JESD239 11b7s table is not available to the project. The decoders
implement the table below, which has the same shape (2,048 codes out of
2,187, 139 illegal) and is stated here so that the reference model, the
bench and the RTL agree. It must be replaced by the standard's table before
the block is used with a real device.

A group holds symbols c0 to c6, c0 earliest, each mapped to a digit d by
the table of the interface specification, section 3. The group value is

   N = d0 + 3 d1 + 9 d2 + 27 d3 + 81 d4 + 243 d5 + 729 d6.

The decoded 11 bits are N mod 2048, bit 0 being the least significant. The
group is illegal when N is 2048 or more, or when any symbol is a slicer
error (10).

The conversion of symbols to digits does not depend on the pin's settings,
so it is made in L2 behind the symbol shifter, and L2 holds digit codes in
place of symbols. The code of a symbol is listed below. The decoders in L3
take the digit codes, form N and the illegal flag, and the group select
follows them. The code costs L2 one gate behind the shifter's multiplexer
and takes the conversion off the decode path of L3, which was the
partition's worst path at 909 ps (run R77). The word that L3 delivers is
the same as with symbols in L2, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Digit code in L2
     - Digit
   * - 00
     - 00
     - 0
   * - 01
     - 01
     - 1
   * - 11
     - 10
     - 2
   * - 10 (slicer error)
     - 11
     - 1

2.4 FIFO
--------

Each partition has an elastic FIFO of 64 entries in five
``rdp_sram_2clk_64x64``. It is written on the lane clock and read on the
core clock. The entry layout is listed below. Bit j of an entry is column j
mod 64 of SRAM j / 64.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Content
   * - [263:0]
     - DQ bits, in the order of the interface specification, section 1.1
   * - [296:264]
     - EDC bits, group g in [264 + 11g + 10 : 264 + 11g]
   * - [305:297]
     - illegal flag of pin p in bit 297 + p
   * - [306]
     - valid marker
   * - [310:307]
     - lane sequence tag
   * - [319:311]
     - not written, masked

The FIFO is written at every lane edge while the lane is enabled and its
reset status is clear. It never stalls the PHY, so overrun and underrun are
errors. The write pointer and the read pointer are 7-bit binary counters
with 7-bit Gray copies. Each Gray copy crosses to the other clock through a
two-flop ``rdp_sync`` per bit. These are the partition's two Gray pointer
buses.

The read side is idle until a release. In the core cycle in which
``fifo_release`` is high, the partition loads

   rptr = wptr_sync - ``cfg_offset`` + 2

at the next core edge, where wptr_sync is the synchronizer's output in that
cycle. From then on each core cycle with ``fifo_rd_en`` high reads entry
rptr at the next edge and advances rptr. With the two-flop synchronizer the
entry read at an edge was written between ``cfg_offset`` and ``cfg_offset``
+ 1 cycles earlier. This time is the FIFO offset. When a write pointer
change meets a core edge inside the synchronizer's setup window, it is
taken one cycle later, and the FIFO time of that release is one cycle
longer. Section 3.1 gives the alignment unit's cure.

The read side ignores ``fifo_rd_en`` until its first release, after a core
reset, and while the lane reset status is set. ``fifo_release`` is ignored
while the lane reset status is set. ``cfg_offset`` is registered in the
partition, so a release uses the offset of the cycle before it. A register
write always precedes a release by several core cycles.

The core side also counts the writes that it has seen since the lane reset
status cleared, the lane was enabled or a core reset ended, up to 64. The
lanes keep writing through a core reset, so the count is held at 0 while
the partition's ``core_rst_n`` is low, two core edges after the top's port.
A release whose load reaches back past the counted writes would read
entries left from before the restart or the core reset, or never written.
That many first reads are therefore marked stale: they are read, and come
out with ``rd_valid`` low. A release sooner than ``cfg_offset`` - 2 writes
after a restart or a core reset so gives a few invalid words, never old
bursts.

The core side computes d = (wptr_sync - rptr) mod 128 and reports
``fifo_level`` as d for d up to 64, 64 for d from 65 to 95, and 0 for d of
96 or more (the read pointer ahead) or while the lane reset status is seen.
``fifo_underrun`` is high in the cycle after a read with d equal to 0 or of
96 or more. Both outputs are registered. The lane side sees the read
pointer through its synchronizer and a one-bit read-active flag. At each
write while the flag is set, it flags an overrun when (wptr - rptr_sync)
mod 128 is 64 or more, that is when it overwrites an entry not yet read.
The overrun flag is held for two lane cycles, crosses to the core side
through ``rdp_sync`` and appears on ``fifo_overrun``. The read-active flag
falls at every release, at a core reset and when the lane reset status
reaches the core side, and rises two core cycles after the read pointer is
loaded. A device that stops reading in another way (a change of its
``LANE_EN`` bits, a CSR reset, a failed release or a lane reset of another
of its bytes) leaves the flag set, and its lanes go on comparing with a
read pointer that no longer moves. Their overruns are not reported, because
a byte's overrun reaches ``STICKY`` only while its device has been released
(``STATUS[d]``) at each of the last three core edges. The Gray copy of the
read pointer follows the binary pointer one cycle late, so the lane side
never reads a pointer while it jumps. Offsets from 4 to 56 keep both flags
clear with steady clocks.

The valid marker of a word read is ANDed with the registered read enable,
so a word that was not read is never valid. ``fifo_overrun`` is reported
only once the read-active flag has stood for eight core cycles, so a lane
flag still in flight from before a release or a core reset is dropped.

2.5 Lane reset
--------------

``lane_rst_n`` is registered once beside its pin, because it reaches flops
across the whole partition, so a lane reset acts one lane cycle after it is
sampled. It sets a reset status register in the lane domain. While it is
set the lane pipeline is held clear, FIFO writes stop, and the tag is held
at 0. The write pointer clears at the lane edge after the status rises, so
the core side sees the status before the pointer jumps. The status crosses
to the core side through ``rdp_sync`` and is output as ``sts_lane_reset``.
The core side returns it as an acknowledge, also through ``rdp_sync``. The
status clears once ``lane_rst_n`` is high and the acknowledge has been seen
high. A reset that arrives while the acknowledge of the previous one is
still high stops the lane at once, but raises the status only after the
acknowledge has fallen, so the core side always sees a full pulse. A core
reset clears the acknowledge. If the acknowledge was high, it is kept low
for four more core cycles, until the status that the lane may have cleared
on it has left the synchronizer, so a short core release never acknowledges
a status that is gone. A reset of one lane cycle is
therefore never missed, and the core side always sees the status for at
least two core cycles. The core side drops its read-active state and
ignores the synchronized write pointer while the status is set.

The lane's configuration copy is cleared by the reset and loaded once at
the first lane edge after the status clears (section 2.6).

2.6 Configuration load
----------------------

The configuration of a lane (``cfg_shift``, ``cfg_group``,
``cfg_vld_delay`` and ``cfg_lane_en``) arrives as core-domain signals. The
partition keeps a core-side copy and a lane-side copy. A ``cfg_update``
pulse starts a load: the core side captures the inputs into its copy and
toggles a request bit. The lane side sees the toggle through ``rdp_sync``,
loads its copy from the core-side copy at the next lane edge, and returns
the toggle as an acknowledge. ``sts_cfg_busy`` is high from the request
until the acknowledge has returned. All lane settings change at that one
lane edge. A ``cfg_update`` that arrives while a load is busy or while the
lane reset status is set is remembered, and its load starts when both are
clear, with the inputs of that cycle.

When the lane reset status clears, the lane side loads the core-side copy
once without a request. The core side starts no load while it sees the
status, so the copy is stable at that edge. ``cfg_rst_n`` sets the core-side
copy to its reset values (lane disabled) and starts a load when it ends.

A round trip of the request and acknowledge takes at least three core
cycles, so after a ``cfg_update`` pulse that starts a load ``sts_cfg_busy``
is high from the next cycle for at least three cycles. ``cfg_rst_n`` must be
held low for at least eight core cycles while ``lane_clk`` runs. The request
bit is cleared by the reset, so a load that is in flight when the reset
starts is answered by the lane within that time, and the lane may load the
copy once or twice more while it is being cleared. The load that ends the
reset then gives every lane setting its reset value. After a shorter pulse
the acknowledge of the cut load can return after the reset's own request,
so ``sts_cfg_busy`` can fall while that load is still in flight and a
following ``cfg_update`` can change the copy as the lane loads it. The top
never makes a shorter pulse (section 3.4).
``cfg_update`` pulses must be at least four core cycles apart. Three
cycles apart keep the lane pipeline's run pattern only while both clocks
hold one phase relation, and a lane clock that loses a quarter period
against the core clock, as an asynchronous lane clock of the same rate
does now and then, breaks it; four cycles apart keep it (run R121). The
top's back-to-back register writes give them at least six cycles apart (a
figure measured in simulation, not proved from the top's RTL), which keeps
it with the lane clock down to three quarters of the core clock's rate.
``core_rst_n`` does not touch the configuration, so the lanes keep writing
through a core reset.

2.7 CRC
-------

The CRC polynomial of the JESD239 EDC is not available to the project
either. The partition checks one CRC-11 per group, with the polynomial

   P(x) = x^11 + x^9 + x^8 + x^7 + x^2 + 1.

For group g, let m_j (j = 11p + i) be bit i of group g of DQ pin p, and
M(x) the sum of m_j x^j for j = 0 to 87. The check value is

   C(x) = (x^11 M(x) + x^88 I(x)) mod P(x),  I(x) = 1 + x + ... + x^10,

which is a register preset to all ones that shifts in m_87 first. Bit i of
EDC group g must equal the coefficient of x^i in C(x). ``rd_crc_err`` is set
when any of the three groups differs. The check is computed from the SRAM
outputs into the C1 register in the read cycle.

2.8 Output register
-------------------

C1 loads ``rd_data``, ``rd_edc``, ``rd_illegal``, ``rd_tag`` and
``rd_crc_err`` in every cycle that reads, and holds them otherwise.
``rd_valid`` is loaded in every cycle with the valid marker ANDed with the
read.

2.9 Sequence tag
----------------

The tag counts lane cycles, modulo 16, from the end of the lane reset
status. Each entry carries the tag of the cycle in which it is written.
Bytes whose lanes run at the same rate keep constant tag differences, which
the alignment unit checks.

3. Top
======

3.1 Alignment unit
------------------

Each device (bytes 0 to 3, and 4 to 7) has an alignment unit. In the text
below, byte k is byte 4d + k of device d, and t_k is its ``rd_tag``.

A release command is carried out when all four bytes are enabled and none
has its lane reset status set. A byte counts as enabled when its
``LANE_EN`` bit is set, whether or not its lane has loaded the enable yet.
The unit then drives ``fifo_release`` of its four partitions high in the
same core cycle, and ``fifo_rd_en`` from the next cycle on. The first words
read appear on ``rd_*`` three cycles after the release cycle. Otherwise the
release is refused and ``STICKY`` records it.

Words read before a release are not delivered after it. A release restarts
the reads at the offset, and no entry is read in the release cycle. When
the device was delivering, bursts around the release are therefore skipped,
or can be delivered twice when the offset has been raised since the last
release. How many depends on the offset and on the synchronizers' lags at
both releases.

The unit keeps an expected difference e_k for k = 1 to 3. A word in which
all four bytes were read is checked: it matches when t_k - t_0 = e_k modulo
16 for every k. The unit is aligned once it may deliver words, and
``mc_rvalid_d`` is high for a word read in all four bytes, with all four
``rd_valid`` high, while the unit is aligned and released. A word that
fails the check is delivered with its four CRC flags forced, and the
alignment error of the device is set in ``STICKY``.

The first word after a release that is read and valid in all four bytes
sets e, because the first reads after a lane restart can be stale entries
(section 2.4) whose tags mean nothing. Without a valid reference in
``ALIGN_REFd``, e_k takes t_k - t_0 of that word and the unit is aligned
from that word on. With a valid reference r_k, the unit computes for each
byte the error f_k = (t_k - t_0 - r_k) mod 16, taken from -8 to 7, with
f_0 = 0, and holds the read of byte k for h_k = f_k - min(f) cycles. The
holds begin in the third core cycle after the word that sets e is on
``rd_*``, and the reads in the two cycles between are not held. When any
h_k exceeds 3 the release fails: reading stops, the device is no longer
released, and the alignment error is set. Otherwise e takes r, and the unit
becomes aligned two core cycles after the first word read and valid in all
four bytes after the holds that matches, and delivers from the word on
``rd_*`` in that cycle. A mismatch there also fails the release. When no
byte needs a hold, the unit is aligned without that check two core cycles
after the word that sets e, and delivers from the word on ``rd_*`` in that
cycle. A repeated release thus restores the alignment that training found,
even when a synchronizer's lag has changed (section 2.4).

The save command copies e into ``ALIGN_REFd`` and sets it valid. The
reference is held in the core domain and kept through a core reset. The
clear command, a CSR reset and a lane reset of any of the device's bytes
set ``ALIGN_REFd`` to 0, the difference fields included. A lane reset
restarts its byte's tag, and while the lane reset status of any of the
device's bytes is set on the core side, the reference stays cleared and a
save or a write of ``ALIGN_REFd`` has no effect. Alignment training must
then be repeated.

The slip command holds the read of one byte for exactly one core cycle. The
device's word of that cycle is not valid. e is adjusted in time for the
first word read after the hold: e_k falls by one for a slip of byte k, and
all three rise by one for a slip of byte 0. A slip while a release is in
progress, or while the device is not released, is ignored.

The unit drops its released state, and ``mc_rvalid_d`` falls, when any
byte's lane reset status reaches the core side, when a byte's ``LANE_EN``
changes, at a core reset and at a CSR reset.

3.2 Output stage
----------------

Each device's 1,056 data bits, valid and four error flags are registered at
the north edge (stage C2). The data register loads only for a valid word
and holds otherwise. The error flag of byte k is ``rd_crc_err`` OR any
``rd_illegal`` bit of byte k OR a failed alignment check of the word.

3.3 Training compare and error map
----------------------------------

A compare slice above each partition compares the byte's 297 decoded bits
(DQ and EDC) with the expected pattern. Every pin is expected to carry the
33-bit pattern of ``TRAIN_PAT_HI`` and ``TRAIN_PAT_LO``, group g being
pattern bits [11g + 10 : 11g]. The error bit of pin p, group g of byte k is
bit 27k + 3p + g of the step's entry.

A start command begins a step. The step takes ``TRAIN_PAT_LO``,
``TRAIN_PAT_HI``, ``TRAIN_LEN`` and ``TRAIN_ENTRY`` when it starts, so
writes to them during the step act on the next one. The step clears its
error bits and count, then runs for ``TRAIN_LEN`` core cycles. In each of
them, every byte with ``rd_valid`` high is compared. A pin's error bit for a
group is set when the group differs from the pattern or the pin's illegal
flag is set. The count, 20 bits and saturating, counts cycles in which all
four bytes were valid.
When the step ends, the entry {count[19:0], errors[107:0]} is written once
into the device's capture buffer at ``TRAIN_ENTRY``.

The capture buffer is one ``rdp_sram_1p_256x128`` per device on the core
clock. An AXI read of the capture window becomes a core-domain read request
for one entry. A training write has priority: a read request that meets a
pending write waits for it, and then returns the new entry.

3.4 Register file
-----------------

The AXI4-Lite slave and the registers run on ``csr_clk``. ``csr_clk`` is
``core_clk`` divided by two and phase-aligned, so paths between the two are
timed, and no synchronizer is used between them. A value launched on
``csr_clk`` is seen on two core edges, so every command is carried as a
toggle and becomes exactly one core-cycle pulse. The counters, the sticky
status and the alignment references live in the core domain and are read
directly from ``csr_clk`` over timed paths, so a read returns a value that
was stable for a whole core cycle.

The register file is split. The AXI4-Lite slave, the address decode, the
global and training registers and the read response stand at the west
end. Each lane's configuration registers (72 bits) and its part of the read
multiplexer stand above their partition in ``rdp_lane_regs``, beside the
lane control that takes their settings and counts its errors. The west end
drives a write bus along the strip (one write strobe for each lane, the
register index, the write data and byte mask). Each lane's 32-bit read word
is zero unless the read address selects it, and the eight words are ORed
in a tree on their way to the west end: in pairs at bytes 6, 4, 2 and 0,
then in halves at bytes 4 and 0, then once at byte 0, so byte 7's word
passes three ORs. Release 1.2 ORed them in a chain from byte 7, where that
word passed seven, and the chain missed 909 ps on the register read across
the strip (run R78). The register map, the reset values and the read and
write timing are those of a single register file.

A write to a lane's configuration registers, or a change of its
``LANE_EN`` bit, gives that partition one ``cfg_update`` pulse. A CSR reset
asserts ``cfg_rst_n`` of every partition and holds it low for eight core
cycles after ``csr_rst_n`` has ended, because a CSR reset may be as short as
one ``csr_clk`` cycle and the partition needs eight core cycles (section
2.6). A configuration write in those cycles is accepted, and its
``cfg_update`` pulse follows once ``cfg_rst_n`` has ended, so it is loaded
after the load that ends the reset.

3.5 Clock roots
---------------

``core_clk`` and ``csr_clk`` enter at the west end and each passes an
``rdp_root_mux`` that selects ``scan_clk`` when ``test_mode`` is 1. It
instantiates the kit's AO22, because the multiplexer as synthesized
(OA222, with the clock on two inputs) took 39 ps at SS in front of the
whole tree. ``test_mode`` is static, so the AND-OR form needs no hazard
cover. Each partition has its own ``rdp_clock_mux`` on ``lane_clk``. The top's core
tree is planned from the west port through its multiplexer to eight equal
taps at the partitions' ``core_clk`` pins (section 6).

4. Latency and throughput
=========================

Latency is counted from the lane edge that samples a burst's last symbol at
the PHY pins to the core edge that launches the burst at the controller
pins, for a latest pin whose delay D is below 21. It is listed below stage
by stage.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - L1 sample
     - FIFO write (L2, L3, write edge)
     - 3
   * - FIFO write
     - FIFO read
     - offset, plus under one of phase
   * - FIFO read
     - C2 launch (C1, C2)
     - 2

The latency is therefore five cycles plus the offset plus under one cycle,
which the bench reports, rounded up and less the offset, as
``latency_cycles`` (6). The limit is 9. Each device delivers 1,056 bits in
every core cycle of sustained traffic, 2,112 in all, because each lane
writes one burst per lane cycle and the lane and core clocks have the same
rate.

5. Clocks, resets and modes
===========================

The clocks are listed below with their SDC names.

.. list-table::
   :header-rows: 1

   * - Clock
     - SDC name
     - Period
     - Notes
   * - core clock
     - ``core_clk``
     - 1.0 ns
     - insertion at most 590 ps, skew at most 100 ps at every flop and
       SRAM pin through the hierarchy
   * - lane clocks
     - ``lane_clk0`` to ``lane_clk7`` (top), ``lane_clk`` (partition)
     - 1.0 ns
     - asynchronous to ``core_clk`` and to each other, insertion at most
       350 ps, skew at most 80 ps
   * - CSR clock
     - ``csr_clk``
     - 2.0 ns
     - synchronous 2:1 with ``core_clk``, balanced to the core tree
       (section 6.2)
   * - scan clock
     - ``scan_clk``
     - 10 ns
     - shift mode only

There are two timing modes. In ``func``, ``test_mode`` and ``scan_en`` are
0. In ``shift``, ``test_mode`` is 1, every clock root selects ``scan_clk``
and ``scan_en`` is a timed input. Resets are synchronous and active low,
one per domain. Their effect is given in the interface specification,
section 4.1. Clock gates (``rdp_clock_gate``, the kit's ICG with its test
enable on ``scan_en``) cover the lane pipeline, the read pipeline, the
output registers, the training compare and the register banks. The top's
layout swaps its gates for the ICGx4 cell at SLVT, whose delay heads every
register behind a gate.

Every crossing between a lane clock and ``core_clk`` goes through
``rdp_sync`` (Gray pointers, status, acknowledges, toggles) or is a word
held stable by such a synchronized signal (the configuration copy). The
crossings are bounded by ``set_max_delay -ignore_clock_latency`` of 800 ps
with the hold check removed. Each Gray bus must also arrive with a
bit-to-bit spread of at most 120 ps.

6. Floorplan and power
======================

The sizes in this section come from the architecture estimate and are
recomputed from each synthesis. The run records give the measured figures.

6.1 Partition
-------------

A partition is a rectangle about 2.5 times as wide as tall with cells and
SRAMs at 50% of its core. With about 3,000 um2 of cells (including about
2,700 hold delay cells for the PHY and SRAM inputs) and five SRAMs of
8.36 x 28 um (1,170 um2), the core is about 8,340 um2, or about 144 x 58 um.
The 378 symbol pins and ``phy_vld`` sit on the south edge in DQ order, with
``lane_clk`` and ``lane_rst_n`` at its centre. Read data in the top's output
bit order, FIFO control, configuration, ``core_clk``, ``core_rst_n`` and the
scan ports sit on the north edge. Signal pins are on M5 and supply pins on
M6, and the partition routes on M1 to M6. Data flows north. The input
registers, their hold delay cells and the shifter fill the south band. The
decoders fill the middle and extend into the SRAM channels. The five SRAMs
stand in one row below a north band, with halos, and their pin edges face
logic channels. The C1 registers and the CRC fill the channels and the
north band.

6.2 Top
-------

The top is a strip above the row of partitions, which abut its south edge
in byte order with channels of 4.32 um between them. A capture buffer
stands at each end of the row: device 0's west of byte 0, mirrored so that
its pin edge faces the byte, and device 1's east of byte 7 as drawn. Each
buffer's pins (M4, along one long side) face a channel of at most 12 um
that leads straight up into the strip. Only the pins below the partitions'
top need the channel: 128 read data and 44 write data pins, 172 wires that
run north on M5 and M7. At 60% of the 32.2 tracks per um that the straps
leave on those layers, they take 8.9 um, and with the buffer's halo the
channel is 10.8 um (10.9 um at the west end, where partition 0 stands on the
0.432 um grid). The buffer's interface registers (entry and read address,
write strobe, read request and read data) stand in the strip directly above
its channel. A band of a few rows along the south edge holds the top's
cells for the PHY ports.

Each byte's output register slice, compare slice, lane control and lane
bank sit directly above its partition, so that each device's stream
converges vertically, and the controller ports and the partition's eight
scan chain ports of byte b lie on the north edge above partition b. Each
device's alignment unit sits above the middle of its four partitions. The
rest of the register file, the clock roots and the reset inputs sit at the
west end. The AXI4-Lite, clock, reset and test ports and the top chains'
scan ports enter on the west edge beside device 0's buffer, on M6 tracks
clear of the M6 straps, two tracks a pin, since the buffer blocks M1 to M4
there. The top routes signals on M1 to M7 and its supply on M8 and M9, with
M7 straps reaching the partitions' M6 supply pins.

The strip's height is the largest of four terms, derived below. The routing
and cell terms are measured on a placed top by ``make strip-terms``; the
figures are those of run R70 (``runs/strip_terms_1_2.txt``).

.. list-table::
   :header-rows: 1

   * - Term
     - Arithmetic
     - Height
   * - Buffer overhang
     - buffer from 2.16 um, 84.0 um tall, halo 1.08 um, less the partitions'
       top at 54.0 um
     - 33.24 um
   * - Routing at the densest vertical cut
     - 825 nets at x = 348 um on the placement (845 routed), against the
       20.8 M4 and 13.0 M6 tracks per um that the straps leave, at 60%
       use (20.29 nets per um)
     - 40.66 um (41.64 routed)
   * - Cell density
     - 412.6 um2 of placed cells in the densest 50 um window, at 50% of
       the rows
     - 16.50 um
   * - West edge ports
     - 153 ports at two M6 tracks a pin, less the straps' tracks, from
       55.1 um up beside device 0's buffer
     - 23.56 um of edge, up to 80.5 um

The routing term sets the height. Release 1.1's densest cut grew by 5%
from placement to routing (1,142 to 1,200 nets), so the strip is the placed
routing term with 5% added, 42.73 um, rounded up to two rows: 43.20 um.
The densest cut lies in the device 0 half, where the register read bus,
the write bus and the alignment unit's buses cross. The read tree of
section 3.4 carries two words across byte 2 where R70's chain carried one.
On R70's counts that makes 857 nets placed and about 877 routed, against
the 876 that 43.20 um holds at 60% use, so the term is measured again on
release 1.3's placement. Before the lane banks
moved above their partitions, release 1.1's densest cut held 1,142 nets,
which would have needed 56.4 um.

The core clock runs about 1,040 um from the west port to the farthest
capture buffer pin. It is a buffered tree on M6 and M7 with SLVT buffers:
a binary trunk from the west port to eight equal taps beside the
partitions' ``core_clk`` pins, and leaf trees from each tap to the
registers of its partition column. Each capture buffer's clock pin takes a
buffer beside it and a delay line from the tap of its column, lengthened
until it is clocked with the core registers on average. ``scan_clk`` has a
trunk of the same shape to the partitions' ``scan_clk`` pins in a row of
its own, and ``csr_clk`` has one to a tap in each partition column, since
the lane banks stand above their partitions beside the core registers that
take their settings. The ``csr_clk`` tree is balanced to the core tree at
FF on estimates that follow the extraction rules. The plan's double-width
rule is not drawn, because the kit's width table on M6 and M7 (0.032, 0.16,
0.288 um and wider) has no width of twice the least. The trunk has double
spacing at the least width instead. Core-side hold is fixed with delay
cells, not with clock latency.

6.3 Power
---------

Static IR drop is shared out as 0.5% in a partition and 2.5% at the top,
3% in all. The top is fed from a bump array, and a partition's own analysis
is fed where the top's M7 straps land on its M6 pins. For the analysis each
two-clock SRAM takes 1.5 mW and each capture buffer 3 mW.

The bump array has 16 um pads on a 25 um step in rows 50 um apart, VDD and
VSS by turns. The compact die holds two rows, at 23.6 and 73.6 um, where
release 1.1's held three: 42 pads of each rail. Each pad feeds the M9
straps of its net that lie wholly under it. The partitions still draw most
of the current through the same M8 and M9 mesh (1.6 um straps on a 5.4 um
pitch). On release 1.1's routed top, the two lower rows alone gave a drop
of 2.28% (VDD) and 2.29% (VSS), as three rows did, because the worst nodes
lie over the partitions, under the lower rows (``runs/ir_trial.rst``). The
grid was therefore kept.

6.4 Utilization and outline
---------------------------

The partition's 50% utilization is measured on the synthesized netlist, and
the outline is computed from it at every synthesis. The cell area is the
total of synthesis's cell report. It holds the standard cells and the five
SRAMs, counted at the area of their Liberty view (229.3 um2 each, against
8.36 x 28 um = 234.1 um2 in their LEF). To it are added 2,700 hold buffers
(``HB1xp67_ASAP7_75t_R``, 0.216 x 0.27 um), because hold repair inserts them
only in the layout. The core area is this sum divided by 0.50.

The core is then shaped at an aspect ratio of 2.5. Its height is the square
root of the core area over 2.5, rounded up to two rows (0.54 um). Its width
is the core area over that height, rounded up to 0.432 um, the grid common to
the sites and the M3 and M5 tracks. The die adds two grid steps on each side,
0.864 um in x and 1.080 um in y. The frozen outline is derived below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Cells and SRAMs, synthesized
     - 11,125 instances
     - 2,734.4 um2
   * - Hold buffers
     - 2,700 x 0.0583 um2
     - 157.5 um2
   * - Core area at 50%
     - (2,734.4 + 157.5) / 0.50
     - 5,783.8 um2
   * - Core height
     - square root of 5,783.8 / 2.5 is 48.10 um, rounded up to 0.54 um
     - 48.600 um
   * - Core width
     - 5,783.8 / 48.600 is 119.01 um, rounded up to 0.432 um
     - 119.232 um
   * - Core
     - 119.232 x 48.600 um
     - 5,794.7 um2
   * - Die
     - (119.232 + 2 x 0.864) x (48.600 + 2 x 1.080) um
     - 120.960 x 50.760 um, 6,139.9 um2

The rounding leaves the synthesized area at 49.9% of the core. The floorplan
check holds this sizing to 50% within half a point. It also reports the
placed figure, which it does not hold. That figure sums the LEF area of every
placed instance except fill and decap cells, with the SRAMs at 1,170.4 um2
and the layout's buffers and tap cells included, over the same core area.
Run R56 placed the partition at 53.3%, and its routed layout is at 57.0% by
the count of the partition's sign-off.

The top's outline follows from the partition's abstract, the capture
buffer and fixed margins, each rounded up to the same grid
(``scripts/flow_outline.py``). The core is inset by 1.080 um in x and by
two rows (0.540 um) in y. Each buffer's halo touches the core's edge, so
the west buffer stands at x = 2.160 um. Partition 0 starts at 29.808 um,
where the buffer (16.720 um) and a 10.8 um channel end, rounded up to
0.432 um. Eight partitions of 120.960 um and seven channels of 4.320 um
end at 1,027.728 um. The east buffer starts 10.8 um later, rounded up to
1,038.528 um, and the die ends its width and halo and the core's margin
later, at 1,057.408 um. The height is the port band of 3.240 um, the
partition's 50.760 um and the strip of 43.200 um, 97.200 um in all. The
die is thus 1,057.408 x 97.200 um, or 102,780 um2, against 152,272 um2 in
release 1.1 and the goal of 110,000 um2 that release 1.2 set itself. The
locked limits now hold the die to 102,800 um2.

7. Targets
==========

The targets are listed below with the check that measures each. Sign-off is
the installed ``signoff`` command, and the other figures come from the
project's own scripts.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold, both modes, SS and FF
     - no negative slack
     - signoff at each level, and own flat timing
   * - core_clk insertion and skew
     - 590 ps, 100 ps
     - own flat-timing report
   * - lane_clk insertion and skew
     - 350 ps, 80 ps
     - own flat-timing report
   * - Gray pointer buses, all 16
     - 800 ps data path, 120 ps spread
     - signoff maximum delay, own report for the spread
   * - latency less offset
     - 9 cycles
     - bench figure ``latency_cycles``
   * - throughput
     - 2,112 bits per core cycle
     - bench figure ``stream_bits_per_cycle``
   * - SLVT share
     - 28% of cells
     - own script
   * - partition utilization, top channels
     - 50%, 12 um
     - own floorplan check in CI
   * - static IR drop
     - 0.5% partition, 2.5% top
     - signoff at each level

8. Open items
=============

The decoder table (section 2.3) and the CRC (section 2.7) stand in for the
JESD239 definitions, which the project has not seen. Both are confined to
``rdp_decode_11b7s`` and ``rdp_crc_check`` and to the matching functions of
the reference model.

The formal search of the partition's configuration load (run record
``runs/mutant4.rst``) found that, after a full power-up reset, core resets
during a lane reset's handshake can leave the core side seeing the lane
reset status for one core cycle, where section 2.5 asks for two. Release
1.3 closes it with the four-cycle wait of section 2.5
(``runs/handshake_fix.rst``), and its partition layout contains the wait.

9. RTL freeze
=============

The RTL was frozen from commit 3092fdd on, with its last change before
the freeze in commit 125ea3a. After the freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
Release 1.2 changed the top's RTL twice for such reasons: the eight-cycle
configuration reset hold of section 3.4, which release 1.1's frozen RTL
lacked (its configuration reset check failed, and release 1.1 carried the
hold as a functional ECO), and the lane banks of section 3.4, which the
compact top's densest cut needed (section 6.2). The partition's RTL is
unchanged up to release 1.2. Release 1.3 moves the decoders' symbol
conversion into L2 (section 2.3), because the decode stage of release
1.2's layout missed 909 ps by 49.3 ps at SS (run R77). Latency and the
stage of every setting stay. Release 1.3 also adds the lane reset
acknowledge's four-cycle wait after a core reset (section 2.5), because the
formal search of the partition found the reset status seen for one core
cycle. After release 1.3, failing tests changed three rules at the top's
ports: the overrun report of a device that has stopped reading (section
2.4), the commands written at the end of a core reset (interface
specification, section 4.2) and the stale reads after a core reset
(section 2.4). The top's clock roots became ``rdp_root_mux`` (section
3.5), because the tree laid out with those changes passed the insertion
limit. The outlines are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``rdp_lane``
     - 120.960 x 50.760 um (6,139.9 um2)
     - 119.232 x 48.600 um (5,794.7 um2)
   * - ``vostok_rdp``
     - 1,057.408 x 97.200 um (102,780 um2); release 1.1 1,014.336 x
       150.120 um (152,272 um2)
     - 1,055.248 x 96.120 um (101,431 um2)
