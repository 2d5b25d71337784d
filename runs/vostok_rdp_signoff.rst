.. ==========================================================================
.. vostok_rdp_signoff.rst : runs R45 and R46, sign-off of the top
.. ==========================================================================

==================================
R45 and R46: sign-off of the top
==================================

The routed top of R45 was run through the whole sign-off with the
partitions as their routed views and GDS, whose own run had passed. The
run was stopped once the layout of R46 was ready, so R45 has no verdict.
Its failing lines were these:

.. code-block:: text

   FAIL  design  fail macros: 1 macros of the RTL are missing from "macros": rdp_lane
   FAIL  electrical  fail port_buffers: 2 ports meet logic with no buffer or pad between: core_clk, csr_clk
   FAIL  slack   fail hold/func/FF: -0.011088 ns, u_csr.g_lane_bank[4].shift_q[8] to
                 g_byte[4].u_ctrl.cfg_shift[8]; 73 of 13866 endpoints miss
                 fail hold/shift/FF: -0.012605 ns; 95 of 15736 endpoints miss
   FAIL  ir      fail drop/VDD: 6.1237 % (at most 2.5), 42.9 mV at u_lane1 (193.968, 27.704)
                 fail drop/VSS: 5.5847 % (at most 2.5), 39.1 mV at u_lane6 (820.368, 29.16)

Equivalence, the bench on the netlist, crossings, LVS, routing, placement,
power and the grid passed.

The hold misses are CSR registers launching into core registers at FF. The
CSR delay line is balanced to the core registers at SS, but its short
wires speed up at FF more than the long wires of the core trunk, and the
flow's hold repair reads the FF corner on one extraction, 14 ps more
optimistic than sign-off. R46 repairs hold to a 20 ps margin. The two clock
ports now have a buffer ahead of their multiplexer.

The drop is set by M8 and M9, which sign-off gives 0.4 ohm a square. The
partition row draws 8 x 44 mW in 1,000 x 54 um, about 6.5 W/mm2, four
times the density at which 50 um bumps on one strap each read 1.3%. R46
sets the M8 and M9 straps at a 5.4 um pitch instead of 21.6 um, so each
16 um bump covers two or three straps of its net, and feeds each of them.
