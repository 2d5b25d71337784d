.. ==========================================================================
.. vostok_rdp_route.rst : runs R42 to R45, routes of the top
.. ==========================================================================

=================================
R42 to R45: routes of the top
=================================

The top was taken from the clock tree of the clock tree record to GDS,
with signals on M2 to M7, supply on M8 and M9, and the partitions' GDS
merged. Each run was judged at global routing before the detailed route.
The partitions are the routed ones of their own flow at the time of each
run, 120.96 x 50.76 um from R42 on.

Alignment units (R42)
---------------------

To shorten the enables of R41, each device's alignment unit was held in a
placement region over the middle of its four partitions. Global routing of
R42 failed three times:

.. code-block:: text

   [WARNING GRT-1285] 1560 nets must cross the edge of the area from
   (224.0, 0.0) to (258.8, 53.0) um, but at these settings the router
   counts 686 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The placer keeps every other cell out of a region. With a region the full
height of the strip over bytes 1 and 2, it pushed 191 registers of the
output stage into the port band south of the partitions, and their wires
through the 4.3 um channels (146,906 overflows). A region of 140 x 30 um on
the partitions' north edge still pushed the compare logic of bytes 2 and 5
down into the channels below it (4,066 overflows). The region is now
140 x 30 um and starts 20 um up the strip, and the channels carry soft
placement blockages.

Final routes (R43 to R45)
-------------------------

R43 routed globally with 235 overflows on 9.6% of the capacity, as R41
had, and in detail with no violation. The alignment logic of device 1 now
sits over bytes 5 and 6, and the enable paths of the output stage met
timing after the clock tree. R44 repeats R43 on the partition's next routed
views, at commit 1212a55.

The project's flat timing of R44 then failed hold in shift mode by up to
358 ps at FF, on the crossings inside every partition:

.. code-block:: text

   u_lane7/u_config.core_shift_q[29] -> u_lane7/u_config.shift_q[29]   -357.68
     launch clock 361.35 ps (core trunk)   capture clock 818.02 ps (scan_clk pin)

In shift mode the partitions' lane registers take ``scan_clk`` at their own
``scan_clk`` pin, and their core registers through the core trunk. Held at
0 in functional mode, ``scan_clk`` had only been buffered as a plain net,
and reached the far partition some 450 ps after the core trunk. R45 gives
``scan_clk`` a trunk of the same shape from beside the core multiplexer to
each partition's ``scan_clk`` pin, so each partition sees both clocks
together. R45, at commit c711d3e, is the layout of the sign-off record. The figures after
extraction are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R41
     - R43
     - R44
     - R45
   * - setup WNS at SS, functional
     - -106.0 ps
     - +43.4 ps
     - +50.3 ps
     - +22.2 ps
   * - hold WNS at FF, functional
     - +3.6 ps
     - +4.1 ps
     - +3.5 ps
     - +3.1 ps
   * - hold WNS at FF, shift
     - +14.9 ps
     - +6.4 ps
     - +1.1 ps
     - +10.4 ps
   * - flat hold WNS at FF, shift
     - 
     - 
     - -357.7 ps
     - -12.2 ps
   * - global routing overflow
     - 
     - 235
     - 971
     - 397
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - partition ``core_clk`` pins
     - 411 to 423 ps
     - 403 to 420 ps
     - 407 to 422 ps
     - 401 to 417 ps
   * - top core registers
     - 541 to 575 ps
     - 526 to 559 ps
     - 539 to 560 ps
     - 532 to 560 ps
   * - capture SRAM clock pins
     - 555, 558 ps
     - 538, 548 ps
     - 551, 556 ps
     - 545, 554 ps
   * - CSR registers
     - 513 to 544 ps
     - 505 to 527 ps
     - 512 to 540 ps
     - 516 to 542 ps

The partitions add 111 to 136 ps inside at SS (their timing views). The
flat clock report of R45 puts every ``core_clk`` register and SRAM pin
through the hierarchy at 512 to 560 ps, within the 590 ps of the
specification with 48 ps of skew, and the lane clocks at 226 to 245 ps
with 19 ps of skew. The trunk reaches the partition pins at up to 417 ps
with the multiplexer, 17 ps over the plan's 400 ps share, which the
smaller internal latency of the routed partition leaves room for. The
trunk takes 44 ps from the port through the multiplexer to its first
buffer, and about 46 ps for each of the seven stages of up to 160 um after
that.

The remaining flat miss of R45 is the shift-mode hold of ``mc_rdata``
outputs, up to 12.2 ps at FF (TNS -446 ps). The output budget counts from
the mean arrival of ``scan_clk`` at the registers, and the flat session
takes that mean over the partitions' lane registers too, which ``scan_clk`` reaches
about 95 ps after the top's output registers. Sign-off, which reads the
partitions as timing views, takes the mean over the top's registers and
meets this hold. The flat and sign-off lines are in the sign-off record.
