.. ==========================================================================
.. rdp_lane_signoff.rst : runs R15 to R21, sign-off of the routed partition
.. ==========================================================================

=============================================
R15 to R21: sign-off of the routed rdp_lane
=============================================

The routed partition was signed off with ``signoff run
signoff/rdp_lane.toml`` in five whole runs (S1 on R15, S2 on R16, S3 on
R19, S4 on R20 and S5 on R21) and checks of the layout's drop alone in
between. The testbench is that of the top, run through ``u_lane0``. In S1
to S3 one of its runs failed on the RTL as well as on the netlists, with a
different test each time as the bench and the RTL changed. It passed from
S4 on.

First run (S1 on R15)
---------------------

S1 failed in electrical, slack, crossings, exceptions and ir, besides the
bench. The lines are listed below.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or
                      pad between: scan_clk, scan_en, scan_in[0], scan_in[2]
   FAIL  slack        fail hold/shift/SS: -0.20553 ns, scan_in[2] to
                      u_frame.l1_sym_q[118]$_SDFF_PP0_/SI; 786 of 7031
                      endpoints miss
   FAIL  crossings    fail unlisted/func: 86 crossings with no [[crossing]] entry
   FAIL  ir           fail drop/VDD: 1.4551 % (at most 0.5), 10.2 mV at
                      g_sram[1].u_sram.u_ram (40.9, 22.56)

The flow buffers ports before global placement, when the scan inputs
drive nothing and ``scan_out`` is tied low, and it leaves out inputs under
case analysis. The scan stitch now puts a buffer beside each scan port pin,
and on ``scan_en``, ``scan_clk`` and ``test_mode``.

The flow timed the functional mode alone, so no repair had seen the shift
paths. The shift constraints counted every port against ``scan_clk`` at the
pin, 210 ps ahead of the lane registers. Their inputs now count from the
mean register arrival, as the top's scan ports do, and their outputs stay
at the pin, since the mean lies some 80 ps after the core registers that
launch them. The repairs behind the clock tree and in global routing now
time both modes as scenes of one session. That found 81 shift endpoints
short of the hold margin (the lane ``scan_in`` ports, the core-to-lane
synchronizer inputs, which share one clock in shift mode, and a few
``scan_en`` pins) and mended them with 177 buffers.

The crossings are the eight ``rdp_sync`` chains and the lane copy of the
configuration, now listed. The resets are synchronous inputs timed on
their own clocks and no crossing, and the FIFO words cross inside the
SRAM's model, which the check does not see. Entries for them failed the
check (a reset scheme that finds no synchronizer, and an entry that matches
no crossing), so they are not listed.

The exception line pointed at a shift constraint that had moved while the
run read the file, and passed in S2 unchanged.

The drop was at the SRAMs. The core's M5 straps left each SRAM one strap
of each net, and its 1.45 mA came up through one M5-to-M6 via of two
cuts, about 6 ohms. Each SRAM now has its own M5 straps every 1.08 um,
which meet every M6 strap above it.

Second run (S2 on R16)
----------------------

S2 passed electrical, slack, crossings and exceptions. The drop fell to
0.68% on VDD and 0.60% on VSS, still at the SRAMs, now from the lateral
resistance of the 0.288 um M6 straps between the landing points of the
top's M7 straps, every 8.64 um. The sign-off power gives each SRAM 7.1 mW,
the plan's 1.5 mW and 5.6 mW of internal power from the SRAM's Liberty
view. A shift-mode input budget also failed in sdc, because the
configuration still said that shift inputs count from the pin, and now
says from the mean.

Between S2 and S3 the partition was made again at ``FRAME_WINDOW`` 28
(R17 to R19), with 0.544 um M6 straps, M5 straps at 2.16 um, and a hold
margin of 10 ps. The drop was checked alone after each change.

Third run (S3 on R19)
---------------------

S3 passed every layout, timing and logic check, and failed ir on VSS by
0.03 points. The M6 straps were then widened to 0.608 um and the SRAMs'
own M5 straps to 0.216 um (R20), which took the drop to 0.32% on VDD and
0.35% on VSS.

Fourth run (S4 on R20)
----------------------

S4 passed everything but one hold check in shift mode at FF:

.. code-block:: text

   FAIL  slack  fail hold/shift/FF: -0.003851 ns (at least 0), scan_in[0] to
                u_frame.l1_sym_q[42]$_SDFF_PP0_/SI; 1 of 7409 endpoints miss

The flow had the same path at +5.3 ps. Its shift inputs counted from a
register clocked at 128 ps at FF, and sign-off's from one at 115 ps, the
register nearest the mean arrival in each case. The flow read the mode
constraints, and so chose that register, before any wire was estimated in
the global routing step and before extraction in its reports, while
sign-off reads them on extracted wires. Both now read them on the stage's
own wires (estimated placement wires before global routing).

Fifth run (S5 on R21)
---------------------

R21 was made from synthesis on, because the RTL had changed meanwhile
(``lane_rst_n`` registered beside its pin, commit 125ea3a). S5 gave
SIGNOFF PASS with 27 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, goals, faults). The last lines of its report are
listed below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 270 s
   PASS  ir           2 of 2 items passed, 1179 s
   figures: ... setup_slack_ns=0.079946 hold_slack_ns=0.006578 ...
   SIGNOFF PASS rdp_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The figures of the five runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (R15)
     - S2 (R16)
     - S3 (R19)
     - S4 (R20)
     - S5 (R21)
   * - setup WNS, func SS
     - +52.3 ps
     - +37.2 ps
     - +44.7 ps
     - +29.1 ps
     - +79.9 ps
   * - hold WNS, worst of both modes
     - -205.5 ps
     - +1.4 ps
     - +0.5 ps
     - -3.9 ps
     - +6.6 ps
   * - drop, VDD and VSS
     - 1.46%, 1.40%
     - 0.68%, 0.60%
     - 0.49%, 0.53%
     - 0.32%, 0.35%
     - 0.35% (worse net)
   * - failed checks of the layout
     - electrical, slack, crossings, exceptions, ir
     - sdc, ir
     - ir
     - slack
     - none

In S5 the mean clock arrival at SS was 211 ps at the lane registers and
122 ps at the core registers. The largest skew that sign-off reports,
102 ps, lies between the lane and core trees, which share ``scan_clk`` in
shift mode. The skew within each tree and the latency at the top's pins
are left to the project's flat timing report. The SRAM timing views are
typical only, so the paths through the SRAMs are estimates.
