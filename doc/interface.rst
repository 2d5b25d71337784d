.. ==========================================================================
.. interface.rst : ports, registers and access rules of vostok-rdp
.. ==========================================================================

=====================================
vostok-rdp interface specification
=====================================

1. Top-level ports
==================

vostok_rdp is the block that chip integration instantiates. Every port is
listed below with its clock and the edge of the die on which it is placed.
All resets are synchronous to their own clock and active low.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 8 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - ..
     - west
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - core
     - west
     - core-domain reset
   * - ``csr_clk``
     - in
     - ..
     - west
     - register clock, 500 MHz, ``core_clk`` divided by two and phase-aligned
   * - ``csr_rst_n``
     - in
     - csr
     - west
     - register-domain reset
   * - ``lane_clk[7:0]``
     - in
     - ..
     - south
     - receive clock of byte b, 1.0 GHz, asynchronous
   * - ``lane_rst_n[7:0]``
     - in
     - lane b
     - south
     - lane-domain reset of byte b
   * - ``phy_sym_0`` .. ``phy_sym_7`` [377:0]
     - in
     - lane b
     - south
     - 21 symbols for each of 9 pins of byte b (section 3)
   * - ``phy_vld[7:0]``
     - in
     - lane b
     - south
     - word of byte b holds the first symbol of a burst on DQ0
   * - ``mc_rdata_0``, ``mc_rdata_1`` [1055:0]
     - out
     - core
     - north
     - read stream of device 0 (bytes 0 to 3) and device 1 (bytes 4 to 7)
   * - ``mc_rvalid_0``, ``mc_rvalid_1``
     - out
     - core
     - north
     - the word on ``mc_rdata_d`` is a burst
   * - ``mc_rcrc_err_0``, ``mc_rcrc_err_1`` [3:0]
     - out
     - core
     - north
     - error flag of each byte of the word
   * - ``axi_*``
     - ..
     - csr
     - west
     - AXI4-Lite slave, 16-bit address, 32-bit data (section 5)
   * - ``scan_clk``
     - in
     - ..
     - west
     - shift clock, 100 MHz
   * - ``scan_en``
     - in
     - scan
     - west
     - shift enable
   * - ``test_mode``
     - in
     - ..
     - west
     - selects ``scan_clk`` at every clock root
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - in, out
     - scan
     - west
     - scan chains (section 6)

The AXI4-Lite ports are ``axi_awaddr[15:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[15:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. The protection
signals are not implemented.

1.1 Controller stream bit order
-------------------------------

Byte k of device d (byte b = 4d + k) occupies ``mc_rdata_d[264k + 263 :
264k]``. Inside a byte, bit ``33p + 11g + i`` is bit i of group g of DQ pin
p (p = 0 to 7, g = 0 to 2, i = 0 to 10). ``mc_rcrc_err_d[k]`` is the error
flag of byte k. The stream carries no EDC bits.

2. Partition ports
==================

``rdp_lane`` is hardened once and instantiated as ``u_lane0`` to ``u_lane7``.
Its ports are listed below. The PHY ports sit on the south edge in DQ order,
and all others on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - lane
     - receive clock and lane reset
   * - ``phy_sym[377:0]``, ``phy_vld``
     - in
     - lane
     - PHY word, as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - core
     - core clock and reset from the top's clock root
   * - ``cfg_rst_n``
     - in
     - core
     - configuration reset, asserted by the top during a CSR reset, low
       for at least eight core cycles
   * - ``cfg_shift[44:0]``
     - in
     - core
     - symbol delay of pin p in bits [5p+4:5p], 0 to ``FRAME_WINDOW`` - 1
   * - ``cfg_group[17:0]``
     - in
     - core
     - groups back of pin p in bits [2p+1:2p], 0 to 2
   * - ``cfg_vld_delay[1:0]``
     - in
     - core
     - valid delay in words, 0 to 2
   * - ``cfg_lane_en``
     - in
     - core
     - FIFO writes enabled
   * - ``cfg_offset[5:0]``
     - in
     - core
     - FIFO offset in core cycles
   * - ``cfg_update``
     - in
     - core
     - one-cycle pulse: load the configuration into the lane domain; pulses
       at least four core cycles apart (plan section 2.6)
   * - ``fifo_release``
     - in
     - core
     - one-cycle pulse: load the read pointer
   * - ``fifo_rd_en``
     - in
     - core
     - read one entry in this cycle
   * - ``fifo_level[6:0]``
     - out
     - core
     - occupancy seen from the core side
   * - ``fifo_underrun``
     - out
     - core
     - an entry was read that the core side had not seen written
   * - ``fifo_overrun``
     - out
     - core
     - the lane overwrote an entry that had not been read
   * - ``rd_data[263:0]``
     - out
     - core
     - decoded DQ bits of the word read, in the order of section 1.1
   * - ``rd_edc[32:0]``
     - out
     - core
     - decoded EDC bits, group g in bits [11g+10:11g]
   * - ``rd_illegal[8:0]``
     - out
     - core
     - pin p had an illegal code or a slicer error in its burst
   * - ``rd_valid``
     - out
     - core
     - the word was read and holds a burst
   * - ``rd_tag[3:0]``
     - out
     - core
     - lane sequence tag of the word
   * - ``rd_crc_err``
     - out
     - core
     - CRC of the word differs from its EDC bits
   * - ``sts_lane_reset``
     - out
     - core
     - lane reset status, synchronized to the core clock
   * - ``sts_cfg_busy``
     - out
     - core
     - a configuration load is pending or in flight
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - scan
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan
     - chains 0 to 5 in the lane domain, 6 and 7 in the core domain

The ``rd_*`` outputs come from the partition's output register (stage C1).
They change only on ``core_clk`` and are meaningful only with ``rd_valid``,
except ``rd_tag``, which is also used with ``rd_valid`` low during a slip.

A ``cfg_rst_n`` pulse shorter than eight core cycles is outside the
partition's input rules (plan section 2.6). After such a pulse the request
and acknowledge of the configuration load can be out of step, so
``sts_cfg_busy`` can fall while a load is in flight and the lane can take
two loads on consecutive lane edges. A burst in flight at those edges is
then dropped or written one edge late. The outcome at the ports
(``rd_valid``, the FIFO's contents and the framing) is not defined for such
a pulse, because the handshake has no state that tells the cut load from
the reset's own load. The top never makes one.

3. PHY word
===========

A PHY word carries 21 symbols on each of nine pins. Pin p is DQ p for p = 0
to 7 and EDC for p = 8. Symbol k of pin p (k = 0 is the earliest in time) is
``phy_sym[42p + 2k + 1 : 42p + 2k]``. A symbol is the thermometer code of the
two slicers, as listed below.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - Digit
   * - 00
     - -1
     - 0
   * - 01
     - 0
     - 1
   * - 11
     - +1
     - 2
   * - 10
     - slicer error
     - 1, and the group is illegal

``phy_vld`` is high on the word that holds the first symbol of a burst on
DQ0. A burst is 21 consecutive symbols on each pin, that is three groups of
seven. Every pin of a byte carries the same burst with its own skew, which
read training removes.

4. Reset and access rules
=========================

4.1 Reset of one domain alone
-----------------------------

The effect of each reset asserted alone is given below. A reset may be as
short as one cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``lane_rst_n[b]``
     - Byte b stops writing its FIFO and clears its lane pipeline, write
       pointer and sequence tag. The status is held in the lane domain until
       the core side has acknowledged it (plan section 2.5), so no reset is
       missed. The device of byte b drops ``mc_rvalid_d`` in the cycle after
       the status reaches the core side, stops reading, clears its saved
       alignment reference and waits for a new release. When the status
       clears, byte b loads its configuration once and writes again.
   * - ``core_rst_n``
     - All read sides, both alignment units, the output registers, the
       counters, the sticky status and the training state are cleared.
       ``mc_rvalid_0`` and ``mc_rvalid_1`` are low from the first edge of
       the reset, and stay low until a new release. ``mc_rdata_d`` can load
       one more word at the first edge, with ``mc_rvalid_d`` low, and then
       holds it. The other units take the reset two edges after the port,
       registered beside the west port and again beside each unit. The lanes
       keep writing with their configuration. The saved
       alignment references are kept. Commands written during the reset are
       lost (section 4.2). A capture-buffer read during the reset completes
       at once with SLVERR and data 0.
   * - ``csr_rst_n``
     - Every register returns to its reset value. Both devices are released
       no longer and every lane is loaded with its reset configuration,
       which disables it. While the reset is asserted ``axi_awready``,
       ``axi_wready`` and ``axi_arready`` are low, and ``axi_bvalid`` and
       ``axi_rvalid`` are low. A training step that is running goes on and
       writes its entry.

No burst written before a reset is delivered after it, because every read
begins with a release, and a release loads the read pointer from the write
pointer. The FIFO marks as stale the first reads of a release that reach
back past the writes seen since the last lane restart, lane enable or core
reset, and the count of those writes is held at 0 while the partition's
``core_rst_n`` is low, two core edges after the top's port. Such reads come
out with ``rd_valid`` low (plan section 2.4).

The lane reset acknowledge after a core reset is the one intended
difference between release 1.3 and release 1.2 at the partition's ports.
In release 1.2 a core reset cleared the acknowledge at once, and a release
of one or two core cycles could raise it again for a status that the lane
had already cleared, while ``sts_lane_reset`` still showed that status. The
stale acknowledge then cleared the next lane reset status after one lane
cycle, so ``sts_lane_reset`` was high for a single core cycle and the
configuration load started in that cycle ran one toggle out of step. In
release 1.3 a core reset that clears a raised acknowledge keeps it from
rising again for four core cycles, and ``sts_lane_reset`` is high for at
least two core cycles after every lane reset (plan section 2.5, proved in
run R80). That holds with the lane clock running at the core clock's rate
or slower down to three quarters of it, at any phase (run R120); at two
thirds of the core clock's rate a core reset during the handshake can leave
the status high for one core cycle. Where no core reset is asserted while the acknowledge is raised,
every port behaves as in release 1.2, cycle for cycle (run R81).

4.2 Requests that meet
----------------------

The outcome wherever two requests can meet on one address or resource is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and AXI write valid in the same ``csr_clk`` cycle
     - The write is accepted first. The read is accepted in the cycle after
       the write response is accepted, so it returns the written value.
   * - AXI write address and write data in different cycles
     - An idle slave raises ``axi_awready`` and ``axi_wready`` together in
       the ``csr_clk`` cycle after it first sees ``axi_awvalid`` or
       ``axi_wvalid``, and ``axi_arready`` in the cycle after it first sees
       ``axi_arvalid``. Each ready stays high until its transfer. The write
       takes place when both have been accepted.
   * - Second AXI request before the response of the first is accepted
     - Not accepted. One read and one write are in flight at most, and the
       write waits for a read in flight and the reverse.
   * - Capture-buffer read and training write in the same core cycle
     - The write is done first. The read follows in the next core cycle and
       returns the new entry.
   * - Capture-buffer read while a training write is pending
     - The read waits until the write is done.
   * - Configuration write to a running lane
     - The lane copy changes at one lane edge (plan section 2.6). The words
       in the lane pipeline at that edge are formed partly with the old
       settings. Training discards them. Writes that arrive during a load
       are merged and loaded once the load in flight has ended.
   * - Configuration write during the lane's reset status
     - Loaded when the status has cleared, after the load that ends the
       reset.
   * - Configuration write in the first cycle after ``csr_rst_n`` ends
     - Accepted. Loaded after the load that ends the reset, once the
       partition's ``cfg_rst_n`` has ended eight core cycles later.
   * - ``LANE_EN`` bit of a released device changed
     - The device is no longer released and must be released again.
   * - Two commands in one ``CMD`` write
     - All are carried out in the same core cycle. Release and slip of one
       device together: the release is carried out and the slip ignored.
       Save and release of one device together: the save uses the state from
       before the release.
   * - Save and clear of one device in one ``CMD`` write
     - The save is done first, so the reference ends cleared.
   * - Clear and release of one device in one ``CMD`` write
     - The clear is done first, so the release is made without a reference.
   * - Slip and save of one device in one ``CMD`` write
     - The save stores the expected tag differences from before the slip.
   * - ``ALIGN_REFd`` written while a release of device d is in progress
     - The release aligns as with the old or the new value, or sets the
       alignment error of the device. It then either fails or delivers
       words with their error flags forced.
   * - Slips of several bytes of one device in one ``CMD`` write
     - Each held byte is held for one cycle in the same cycle, and each
       adjustment is made. A slip of all four bytes changes no alignment.
   * - Release while a byte of the device is disabled or in reset status
     - Ignored. ``STICKY.release_err`` of the device is set. A byte is
       enabled when its ``LANE_EN`` bit is set, whether or not its lane has
       loaded the enable yet.
   * - Slip of a byte whose device is not released
     - Ignored.
   * - Training start while a step of the device runs
     - The running step is abandoned without a write and a new step starts.
   * - AXI access in the first cycle after ``csr_rst_n`` ends
     - Accepted normally. Registers read their reset values.
   * - ``CMD`` or ``STICKY`` write around a core reset, with ``core_rst_n``
       sampled low at core edges a to a + L - 1 and both handshakes of the
       write complete at core edge w
     - Lost for w from a - 4 to a + L - 1. The write reaches the core side
       three edges after its handshakes and loads its command one edge
       later, and it is dropped when ``core_rst_n`` is low at any edge from
       w to w + 4. A write at a - 5 or earlier is carried out before the
       reset reaches the units, and the reset then clears what it resets,
       so only a save or a clear of a reference stays. A write at a + L or
       later is carried out, which includes every command written in the
       first ``csr_clk`` cycle after ``core_rst_n`` ends.
   * - Access to an unmapped address
     - Write ignored with BRESP SLVERR. Read returns 0 with RRESP SLVERR.
   * - Write to a read-only register or to the capture window
     - Ignored with BRESP OKAY, and SLVERR for the capture window.

5. Registers
============

The registers are 32 bits wide at byte addresses on ``axi_*``. Bits not
listed read 0 and ignore writes. Byte strobes are honoured on RW registers.
A bit of ``CMD`` or ``STICKY`` acts only where its byte strobe is set. RO
counters saturate at 2^32 - 1. The global registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5244_5001
   * - 0x0004
     - ``LANE_EN``
     - RW
     - [7:0] FIFO writes of byte b enabled. Reset 0.
   * - 0x0008
     - ``CMD``
     - WO
     - [1:0] release device d. [3:2] save alignment reference of device d.
       [5:4] clear alignment reference of device d. [7:6] start a training
       step of device d. [15:8] slip byte b by one burst. [16] clear all
       counters. Reads 0.
   * - 0x000C
     - ``STATUS``
     - RO
     - [1:0] device d released. [3:2] device d aligned (``mc_rvalid_d`` may
       rise). [5:4] alignment reference of device d valid. [7:6] training
       step of device d running. [15:8] lane reset status of byte b. [23:16]
       configuration load of byte b busy. [24] ``core_rst_n`` was sampled low
       at the last ``core_clk`` edge.
   * - 0x0010
     - ``STICKY``
     - RW1C
     - [7:0] overrun of byte b. [15:8] underrun of byte b. [17:16] alignment
       error of device d. [19:18] release refused on device d. Reset 0.
   * - 0x0014
     - ``ALIGN_REF0``
     - RW
     - [3:0], [7:4], [11:8] reference tag difference of bytes 1, 2 and 3 to
       byte 0 of device 0. [31] valid. Reset 0.
   * - 0x0018
     - ``ALIGN_REF1``
     - RW
     - the same for device 1 (bytes 5, 6 and 7 to byte 4)

Each device d has a training block at 0x0040 + 0x20d, listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``TRAIN_PAT_LO``
     - RW
     - [31:0] expected pin pattern bits 31 to 0. Reset 0.
   * - 0x04
     - ``TRAIN_PAT_HI``
     - RW
     - [0] expected pin pattern bit 32. Reset 0.
   * - 0x08
     - ``TRAIN_LEN``
     - RW
     - [19:0] length of a step in core cycles, 0 taken as 1. Reset 1024.
   * - 0x0C
     - ``TRAIN_ENTRY``
     - RW
     - [7:0] capture-buffer entry of the next step. Reset 0.
   * - 0x10
     - ``WORD_COUNT``
     - RO
     - valid words delivered on ``mc_rdata_d``. Reset 0, cleared by a core
       reset, a CSR reset and ``CMD[16]``.

Each byte b has a lane block at 0x0100 + 0x20b, listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``LANE_CFG``
     - RW
     - [5:0] FIFO offset in core cycles, reset 16. [9:8] valid delay in
       words, reset 0.
   * - 0x04
     - ``SHIFT_LO``
     - RW
     - symbol delay of pins 0 to 5, 5 bits each in [29:0]. Reset 0.
   * - 0x08
     - ``SHIFT_HI``
     - RW
     - symbol delay of pins 6 to 8 in [14:0]. Reset 0.
   * - 0x0C
     - ``GROUP``
     - RW
     - groups back of pins 0 to 8, 2 bits each in [17:0]. Reset 0.
   * - 0x10
     - ``LEVEL``
     - RO
     - [6:0] ``fifo_level``
   * - 0x14
     - ``ILLEGAL_COUNT``
     - RO
     - valid words read with any ``rd_illegal`` bit set. Reset 0, cleared
       by a core reset, a CSR reset and ``CMD[16]``.
   * - 0x18
     - ``CRC_COUNT``
     - RO
     - valid words read with ``rd_crc_err`` set. Reset 0, cleared by a
       core reset, a CSR reset and ``CMD[16]``.

The capture windows are read-only. Entry e of device d lies at 0x1000 +
0x1000d + 16e. Word w (at +4w) returns bits [32w+31:32w] of the entry.

Addresses 0x0000 to 0x0018, 0x0040 to 0x0050, 0x0060 to 0x0070, 0x0100 to
0x01F8 (offsets 0x00 to 0x18 of each lane block) and 0x1000 to 0x2FFC are
mapped. Every other address is unmapped. Only the low 16 address bits are
decoded, and bits [1:0] are ignored.

6. Scan
=======

In shift mode ``test_mode`` is 1 and ``scan_clk`` clocks every register.
Chains are listed below. No chain crosses a clock domain of functional mode
or holds more than 320 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
   * - ``scan_in[8b+5:8b]``
     - ``lane_clk[b]``, inside ``u_lane<b>``
   * - ``scan_in[8b+7:8b+6]``
     - ``core_clk``, inside ``u_lane<b>``
   * - ``scan_in[76:64]``
     - ``core_clk``, top
   * - ``scan_in[79:77]``
     - ``csr_clk``, top

Scan outputs are tied low in the RTL and connected when the chains are
stitched.

In functional mode ``test_mode`` and ``scan_en`` are held at 0. Every
register then loads its functional input, and no ``scan_in`` bit reaches a
register or an output, so the scan inputs may change at any time. Each
``scan_out`` bit carries the last flop of its chain through buffers and
changes on that flop's functional clock. The receiver must sample
``scan_out`` only in shift mode, on ``scan_clk``, and must ignore it in
functional mode. The same holds at the partition's scan ports. On these
rules the top's functional constraints give every path from ``scan_in`` and
to ``scan_out`` eight core cycles.
