.. ==========================================================================
.. vostok_rdp_clock_tree.rst : runs R40 and R41, core trunk and taps
.. ==========================================================================

========================================
R40 and R41: core trunk and taps of the top
========================================

The top's core clock runs from the ``core_clk`` port through the root
multiplexer to a buffered trunk on M6 with a double-width rule, split
three times into eight equal branches, and ends at a tap buffer above each
partition's ``core_clk`` pin. The top's registers and clock gates hang from
the tap of the partition column that they stand in, and the tree builder
builds only under the taps and under the clock gates. ``csr_clk`` gets a
trunk of its own to the middle of the CSR registers. Both runs used the
routed partition views of that time and were extracted after detailed
routing. Latencies are at SS with the 5% derates, measured on the top's
SPEF.

First route (R40)
-----------------

R40 left each partition's ``core_clk`` pin on its tap net, so the tree
builder balanced the top's registers to the partition's internal insertion
delay from its timing view (111 to 136 ps at SS). The trunk used BUFx16f
repeaters every 120 um, and each SRAM clock pin was hung on the nearest
leaf net after the tree. Setup was close, but the insertion delay was not:

.. code-block:: text

   slow  setup WNS  -8.5 ps  TNS -10.0 ps  hold WNS 8.8 ps
   fast  setup WNS 221.0 ps               hold WNS -2.4 ps
   core_clk registers 526 to 582 ps (median 573), SRAM clk 619 ps
   partition core_clk pins 443 to 460 ps, taps 405 to 421 ps

The tree builder put a buffer of 37 ps in front of every partition pin, so
the partitions' own registers reached 555 to 596 ps. One SRAM had been
hung on a leaf behind a clock gate, whose clock stops with the gate's
enable, and came 45 ps after the registers. The route also left 53
spacing violations between the VDD and VSS straps on M8 and M9, which
were 1.6 um wide at 0.4 um spacing where the technology asks 1.0 um.

Partitions straight on their taps (R41)
---------------------------------------

For R41 the partition pins and SRAM clock pins are taken off the clock
before the tree and joined after it: each partition straight to its tap,
and each SRAM through a buffer beside its pin and a delay line from its
tap, lengthened until the SRAM is clocked with the top's registers. The
CSR registers get the same kind of delay line at their root. The trunk
repeaters became BUFx12f every 160 um, which has the lower delay at these
loads, and the M8 and M9 straps moved to 1.0 um spacing. The latencies
then met the limits:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - R40
     - R41
   * - partition ``core_clk`` pins
     - 443 to 460 ps
     - 411 to 423 ps
   * - top core registers
     - 526 to 582 ps
     - 541 to 575 ps
   * - capture SRAM clock pins
     - up to 619 ps
     - 555 and 558 ps
   * - CSR registers
     - 469 to 562 ps
     - 513 to 544 ps
   * - setup WNS, TNS
     - -8.5 ps, -10.0 ps
     - -106.0 ps, -199.2 ps
   * - router violations
     - 53
     - 0

Most of the top's insertion delay comes from the clock gates, not from the
partitions. The trees behind the 46 clock gates are built first, and the
tree builder then balances the other registers of each tap to them, about
130 ps below the tap. The top's registers are clocked 10 to 40 ps after
the partitions' own.

R41 missed setup on the enables of the output stage's clock gates:

.. code-block:: text

   u_output_1.g_byte[3].u_gate.u_icg/ENA  required 1339.77  arrival 1445.75  -105.98
   u_output_1.g_byte[2].u_gate.u_icg/ENA                                    -68.34
   u_output_1.mc_rvalid$_SDFF_PP0_/D                                        -15.82

The path runs from ``u_lane7/sts_lane_reset`` (357 ps from the pin inside
the partition) 320 um west to the alignment logic of device 1, which
placement had put at x = 600 um, and 320 um back east to the gate above
byte 7. The gate's clock pin is about 130 ps earlier than its registers,
so the enable has that much less time. The alignment units are held over
the middle of their device in the runs of the routing record.
