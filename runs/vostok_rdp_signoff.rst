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
CSR delay line is balanced to the core registers at SS, but its delay is
mostly in cells, which speed up at FF more than the wire-bound core trunk,
and the flow's hold repair reads the FF corner on one extraction, 14 ps
more optimistic than sign-off. R46 repairs hold to a 20 ps margin. The two clock
ports now have a buffer ahead of their multiplexer.

The drop is set by M8 and M9, which sign-off gives 0.4 ohm a square. The
partition row draws 8 x 44 mW in 1,000 x 54 um, about 6.5 W/mm2, four
times the density at which 50 um bumps on one strap each read 1.3%. R46
sets the M8 and M9 straps at a 5.4 um pitch instead of 21.6 um, so each
16 um bump covers two or three straps of its net, and feeds each of them.

Second run (R46)
----------------

The whole sign-off of R46 was started at commit e72ddfa. After 48 minutes
these checks had reported:

.. code-block:: text

   FAIL  design  fail macros: 1 macros of the RTL are missing from "macros": rdp_lane
   PASS  electrical  13 of 13 items passed
   FAIL  slack   fail hold/func/FF: -0.016626 ns (at least 0), u_csr.w_data_q[31]$_DFFE_PP_/QN to
                 g_device[0].u_align.ref_valid$_SDFFE_PP0P_/D; 2 of 13866 endpoints miss
                 fail hold/shift/FF: -0.015667 ns, the same path; 2 of 15736 endpoints miss
   PASS  ir      2 of 2 items passed (2.28% on VDD, 2.29% on VSS, against 2.5%)
   PASS  lock, size, structure, placement, equiv, rtl, bench, coverage, parasitics,
         corners, grid, crossings, macros, gatesim, power, mutants, lvs, routing

The design description has listed ``rdp_lane`` among its macros since
(``--only design`` passes). The hold repair to a 20 ps margin took the FF
misses from 73 endpoints to 2, on one CSR register into the alignment
unit. The drop fell from 6.1% to 2.3% with the M8 and M9 straps at 5.4 um.
At that point drc, clocks, sdc, constrained, exceptions, levels, goals and
record had not reported; the shift-mode audit of the constraints had run
for 40 minutes at SS.

The project's own checks on R46 gave the figures below.

.. list-table::
   :header-rows: 1

   * - Check
     - R45
     - R46
   * - flat timing, functional SS setup and FF hold
     - +22.2 ps, +3.1 ps
     - +28.6 ps, +2.1 ps
   * - flat timing, shift FF hold
     - -12.2 ps, TNS -446 ps
     - -9.6 ps, TNS -494 ps
   * - core_clk insertion and skew, flat
     - 512 to 560 ps, 48 ps
     - 545 to 595 ps, 50 ps
   * - lane_clk insertion and skew, flat
     - 226 to 245 ps, 19 ps
     - 226 to 245 ps, 19 ps
   * - Gray buses, worst path and spread
     - 322 ps, 41 ps
     - 322 ps, 41 ps
   * - SLVT share of the top
     - 13.8%
     - 11.4%
   * - scan shift, 80 chains
     - pass
     - pass

R46 misses the 590 ps insertion by 5 ps. The port buffers put 18 ps ahead
of the trunk, and the trunk reached its taps 15 ps later under the denser
M8 and M9 straps. The trunk's first segments, or the leaf trees' share of
the latency, have to give back these 33 ps in the next run.

The run ended after 59 minutes with this verdict:

.. code-block:: text

   FAIL  drc     fail rule/M4.W.3: 1676 of 'M4 vertical width may not be an even integer
                 multiple of its minimum width' at (198.94, 14.14) in vostok_rdp ...; stock blocks have none
   PASS  clocks, sdc, constrained, exceptions, levels, goals
   ERROR record  runs/signoff.csv has no row for vostok_rdp
   figures: setup_slack_ns=0.031702 hold_slack_ns=-0.016626 power_mw=383.65
            die_area_um2=1.5227e+05 wire_length_um=8.4624e+05
   SIGNOFF FAIL vostok_rdp (not signed off): 26 passed; failed: design, drc, slack, record

Every M4.W.3 marker lies inside one of the eight partitions (y from 3.2 to
54 um), none in the strip or the port band. The partition's own run checks
a fifth of its windows and passed, so the markers belong to the
partition's layout as merged. The design failure is answered by the design
description, and ``--only design`` passes.
