.. ==========================================================================
.. clock_eco.rst : the clock pin ECO on the routed top, sign-off, hand-off
.. ==========================================================================

==============================================
Clock pin ECO on the routed top (R127 to R129)
==============================================

1. Cause
========

Main's layouts with the reset and overrun mends (R124, signed off in R125,
``runs/resets_and_overruns.rst``) put ``core_clk``'s latest register at
591.6 ps at SS, derated, on sign-off's extraction, against the 590 ps
insertion limit. Tracing the three late registers stage by stage on R126's
extraction (a scratch timing session, not committed) gave one cause: they
hang on ``clknet_leaf_7_core_tap_6_out``, whose BUFx8 drives ten registers
over 64.7 um of wire (14.4 fF of wire, 17.6 fF in all) and takes 33.3 ps,
and they stand 27 to 31 um west of that buffer, at the net's far end, 5 ps
of wire after it:

.. code-block:: text

   g_byte[6].u_ctrl.crc_event_q            591.57
   g_device[1].u_error_map.core_rst_q_n    591.52
   g_byte[6].u_ctrl.lane_core_rst_n        591.50
     clkbuf_leaf_7_core_tap_6_out   BUFx8     in 553.30  out 586.60  10 loads
     clkbuf_3_0__f_core_tap_6_out   BUFx12f   in 531.99  out 550.11   5 loads

The next register of the clock came at 589.4 ps, on the same leaf. The
same session sized that buffer up in place: BUFx12f put the leaf's latest
register at 582.3 ps, but the buffer draws about 2 uW more, and R125's top
power was 382.999 mW against 383.0 mW. A leaf net of the same tap,
``clknet_leaf_11_core_tap_6_out``, has its BUFx8 4 to 9 um from the three
registers and drives three registers over 5.1 fF of wire (output at
583.85 ps). Moving the three clock pins onto it shortens leaf 7's wire
by its far end and lengthens leaf 11's by a few um, so it adds no cell and
no power.

2. ECO stage
============

``flow/vostok_rdp/clock_eco.tcl`` runs on the detailed-routed top before
filler insertion (the flow's hook before that step), with its settings in
``flow/vostok_rdp/eco.mk``. Each register named there (by RTL name) leaves
its leaf net for the nearest leaf net of the same ungated tree (the first
cell above it that the tree builder did not place, here ``core_tap_6``)
whose buffer stands within 10 um and drives fewer than eight registers.
Only the nets that lose or gain a pin are routed again, incrementally; the
stage stops on a register without such a net, on unrouted nets or on route
violations. The Makefile gives it its own content stamp, so a change to it
keeps the detailed route. Its listing in R128
(``runs/clock_eco/clock_eco.txt``):

.. code-block:: text

   g_byte[6].u_ctrl.crc_event_q          clknet_leaf_7_core_tap_6_out -> clknet_leaf_11_core_tap_6_out  8.7 (was 31.4)
   g_byte[6].u_ctrl.lane_core_rst_n      clknet_leaf_7_core_tap_6_out -> clknet_leaf_11_core_tap_6_out  4.2 (was 26.8)
   g_device[1].u_error_map.core_rst_q_n  clknet_leaf_7_core_tap_6_out -> clknet_leaf_11_core_tap_6_out  6.1 (was 28.8)
   route violations: 0

The stage's failure paths (no leaf net within the radius, violations) were
not exercised on a bad input.

3. Runs
=======

R127 is ``make route-vostok_rdp TOOL_THREADS=6`` on a working copy equal
to commit 1a24037 but for a comment of ``eco.mk``, in a build folder
copied from R125's, followed by ``make check-clocks check-flat-timing``.
The edit of ``route.mk`` made global and detailed routing run again; the
final DEF has the same components as R124's (fillers included) and
differs in four of 39,141 nets: the two leaf nets and two signal nets that
the router moved aside. The layout tool's own timing summary equals
R124's. On sign-off's extraction the three registers arrive at 587.3 to
587.4 ps, the two others on leaf 11 (``u_output_1.mc_rcrc_err[2]`` and
``[3]``) at 588.8 ps, and ``core_clk``'s latest register is
``g_byte[7].u_ctrl.u_crc_count.count[1]`` at 589.1 ps, on another leaf.

R128 is ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=6`` on commit
1a24037 in R125's build folder (the top's routing and the ECO ran again;
the partition's layout is R125's). All four sign-off runs gave SIGNOFF
PASS and every own check passed (``runs/clock_eco/summary.txt``):

.. code-block:: text

   signoff-rdp_lane        SIGNOFF PASS rdp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-rdp_lane_1g1    SIGNOFF PASS rdp_lane_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-vostok_rdp      SIGNOFF PASS vostok_rdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-vostok_rdp_1g1  SIGNOFF PASS vostok_rdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-flat-timing       grades: 1000 ps PASS, 909 ps PASS
   check-worst-paths       grades: 1000 ps PASS, 909 ps PASS
   check-clocks            grades: 1000 ps PASS, 909 ps PASS

The figures against R125, in ps unless stated:

.. table::

   =====================================  ==============  ==============
   Figure                                 R125            R128
   =====================================  ==============  ==============
   top setup, 1.0 / 1.1 GHz (SS)          +91.4 / +0.4    +91.4 / +0.4
   top hold (FF, both modes)              +0.4            +0.4
   partition setup and hold               unchanged       unchanged
   top power, 1.0 / 1.1 GHz (TT), mW      382.999 /       382.996 /
                                          413.798         413.795
   top wire length, um                    668,779         668,760
   ``core_clk`` insertion, skew           547.8 to 591.6  547.8 to 589.1
                                          , 43.8          , 41.4
   flat timing, 1.1 GHz SS setup / FF     +1.8 / +0.4     +1.8 / +0.4
   hold
   =====================================  ==============  ==============

Every other figure of ``runs/signoff.csv`` equals R125's (commit
655048f). Excerpts of the four runs, the clock report and flat timing
are in ``runs/clock_eco/``.

R129 is ``make handoff`` on R128's build folder. It wrote all 50 views and
read them back, and failed, as R126 did, on the targets that release 1.3
also aims at (``runs/clock_eco/handoff.txt``): ``core_clk``'s mean lies
11.96 ps (SS) and 10.60 ps (TT) before release 1.2's, against 10 ps, and
the latest CSR register arrives at 604.0 ps at SS against the 590 ps that
the hand-off's clock report holds ``csr_clk`` to. Its ``core_clk``, lane
clocks and Gray buses pass.

4. Not done
===========

- No release run was made of these layouts.
- The hand-off's two targets above stay missed, as in release 1.3.
- Margins stay thin: top hold +0.4 ps at FF, top setup +0.4 ps at 1.1
  GHz, power 382.996 mW against 383.0 mW, ``core_clk``'s latest register
  0.9 ps inside 590 ps.
