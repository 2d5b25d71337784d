.. ==========================================================================
.. trial_placement.rst : runs R02 to R05, placement at 1.0 GHz
.. ==========================================================================

=====================================
R02 to R07: trial placement at 1.0 GHz
=====================================

Both levels were placed at 1.0 GHz at SS with scan flops, clock gates, 5%
OCV and the uncertainty in the constraints, before any clock tree. The top
used the placed partition's views. The goal was a WNS no worse than -50 ps.

In R02 the partition met setup with 27 ps to spare. Its worst path ran from
the symbol shifter through a decoder and the group select into the L3
register. In R03 the top missed by 208 ps. The worst path went from
``g_device[1].u_error_map.in_flight_q`` to ``capture_ack`` over about 1 mm
of buffered wire, and the next ones from the ``core_rst_n`` port to the
command flops and ``u_output_1.mc_rvalid``.

A setup repair on the legal placement, before the clock tree, was added to
the flow for R04 and R05. It took the partition to +43.9 ps and the top to
-29.1 ps. The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (R02, R03)
     - After (R04, R05)
   * - rdp_lane WNS, TNS
     - +27.1 ps, 0
     - +43.9 ps, 0
   * - vostok_rdp WNS, TNS
     - -208 ps
     - -29.1 ps, -260 ps

The remaining top misses were the raw ``core_rst_n`` paths, 9 to 29 ps. The
core reset's input budget was then set to 400 ps outside and 600 ps inside
the block (commit 2ec77b6), since a register stage at the port had moved
every command by one cycle and failed the one-cycle core reset run of the
bench. Hold at placement was at most 10 ps short with ideal clocks, and is
repaired after the clock tree. Global routing of the top reported 166
overflows in R05. The congestion report puts the worst of them on M2 to M4
just above the partitions' north edge, at x = 250 to 262 um (the channel
between ``u_lane1`` and ``u_lane2``, under device 0's capture buffer) and
at x = 437 and 501 um (above ``u_lane3``, where timing-driven placement put
the register file rather than at the west end).

R06 and R07 repeat the placement at ``FRAME_WINDOW`` 28, on a clean clone
of commit 8d344c9 (the CI flow and ``make place-vostok_rdp``). The partition
grew to 11,232 cells after synthesis and 14,401 placed, at 53.3%
utilization in a 121 x 51 um die, with 77.4 ps of setup slack at SS and no
global-routing overflow. Its worst path is still the shifter into the group
select.

The top missed by 148 ps in R07, on one path in each lane clock: the
``lane_rst_n`` pin of every partition. The partition's slow timing view,
written from the placed partition of the newer flow, gives that pin a
setup check of 500 to 620 ps, which the top reads as a required arrival of
222 ps after the lane clock, against the 350 ps input budget that the top
gives the PHY ports. The partition alone meets the same
budget, so the view and the partition's own timing disagree on this pin.
The cause is open, and the top is judged again on the routed partition's
views. Every other top path meets timing, with the PHY symbols at +133 ps
and the controller stream flags at +67 ps.
