.. ==========================================================================
.. release_1_2.rst : run R76, the release run of release 1.2
.. ==========================================================================

==================================================
R76: release run of release 1.2
==================================================

Run R76 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 76154f9, beside the locked limits and with an empty build folder,
followed by ``make handoff`` on the same build. The sign-off started at
14:12 on 2026-12-21 and ended at 15:03 (51 minutes, both levels built from
their RTL to GDS, both sign-off runs and every own check); the hand-off
ran from 15:03 to 15:18. The layout tools ran at four threads, as in every
run of this release. Commit 76154f9 differs from f85a782, the commit of
the attempted release run R74 (``runs/release_1_2_attempt.rst``), by the
sign-off record of R75 and by documents and run records only.

Excerpts of the reports are committed beside this record:
``runs/release_1_2/summary.txt`` (the list of ``make signoff``),
``runs/release_1_2/signoff_rdp_lane.txt`` and
``runs/release_1_2/signoff_vostok_rdp.txt`` (each check's verdict and the
figures of the sign-off logs) and ``runs/release_1_2/handoff.txt`` (the
end of ``make handoff``). The README's picture of the routed top
(``doc/images/vostok_rdp_routed.png``) is this run's, scaled to 1,760
pixels wide.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rdp_lane: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS vostok_rdp: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults

Both levels passed under the release bars, the top's record check (17 of
17 items) included. Every figure that the two sign-off runs print equals
R74's to the digits printed:

====================================  ============  ============
Figure (sign-off)                     rdp_lane      vostok_rdp
====================================  ============  ============
die area, um2                         6,139.9       102,780
routed cells (``placed_cells``)       15,015        33,204
cell area, um2                        2,086.1       4,238.1
signal wire, mm                       85.2          645.1
synthesized cells                     11,120        20,961
power at the workload, TT, mW         44.35         379.48
setup slack, ps (SS)                  +41.7         +32.3
hold slack, ps (FF)                   +8.6          +1.8
IR drop, VDD and VSS                  0.34%, 0.37%  1.98%, 2.47%
lines and branches covered            100%, 98.8%   100%, 97.9%
mutants caught, all and control       28/30, 18/20  29/30, 20/20
====================================  ============  ============

The top's die area goal (at most 110,000 um2) and the locked ceiling
(152,300 um2) both passed in its goals check. The top's least hold slack
is device 1's capture SRAM address at FF, as in R74; that SRAM's timing
view is typical only, so the figure is an estimate.

The build folder of R74 was lost with its machine, so the layouts of R76
were not compared with R74's byte for byte. The figures above agree with
R74's, and the sign-off's record check compares cell area, wire length and
power with the record that R75 wrote from R74's layout.

Own checks
----------

Every project check of ``make signoff`` ran and passed
(``runs/release_1_2/summary.txt``):

- the top's synthesized and routed netlists EQUIVALENT to the RTL, and the
  self-test NOT-EQUIVALENT on the top without the configuration reset hold;
- the configuration reset check on ``rtl/`` (CFG_RESET PASS), whose
  self-test fails on the bad input;
- the floorplan checks of both levels (0 failures) and the top's
  self-test (the turned buffer and the west port on M4 found);
- flat timing of the whole hierarchy: setup +36.3 ps at SS, hold +28.2 ps
  at SS and +4.6 ps at FF, in both modes;
- the worst ten setup and hold paths of each level, mode and corner;
- the clock and Gray report: ``core_clk`` 533.3 to 585.0 ps, skew 51.6 ps
  (limits 590 and 100 ps), ``lane_clk`` 224.4 to 245.4 ps, skew 20.9 ps,
  Gray buses 476.2 ps and 57.5 ps at most;
- the SLVT share: 16.4% at the top (5,440 of 33,204 cells) and 6.6% in
  the partition (986 of 15,015);
- the scan shift through all 80 chains (23,643 flops, 379 shift cycles);
- the scan exceptions (80 scan inputs reach no register state and no
  output, 80 scan outputs each driven by one scan flop);
- the four-state reset check on RTL and netlist;
- the self-tests;
- the formal runs: the mutants and their self-test, the configuration
  hold, the trace replays and the reload bench, which passes on the RTL
  and catches mutant 4.

Hand-off
--------

``make handoff`` passed (``runs/release_1_2/handoff.txt``):

.. code-block:: text

   handoff-readback: PASS (36 views, 42 logs, 0 failing)
   handoff-clocks: PASS (core, lane clocks and Gray buses: PASS, csr_clk:
     0 corners failing, scan_clk: PASS)
   handoff-block-pins: PASS (2 modes, 0 faults)

All 18 clock means that the read-back compares (each clock, mode and
corner) lay within 0.005 ps of sign-off's, printed as +0.00 or -0.00 ps. The
partition pin audit names the same 3,088 pins a mode as in
``runs/handoff_corrections.rst`` (8 ``lane_rst_n``, 3,024 ``phy_sym``, 8
``phy_vld``, 48 ``scan_in``), each ending setup and hold paths at the top
at SS, TT and FF, and all 386 of the partition's ports clocked in its own
run. ``csr_clk`` lies within ``core_clk``'s limits together with it: a
joint skew of 51.6 ps at SS and 34.9 ps at FF. In shift mode ``scan_clk``
reaches all 23,725 clock pins, 545.1 to 688.5 ps.

Targets of release 1.2
----------------------

=======================================  ================  ==============  ==============
Target                                   Limit             Release 1.1     R76
=======================================  ================  ==============  ==============
top die area                             110,000 um2       152,272 um2     102,780 um2
top routed cells                         45,000            61,005          33,204
block power at the workload, TT          383.0 mW          383.0 mW        379.5 mW
top IR drop                              2.5%              2.28%           2.47%
SLVT share, top and partition            28%               13.5%, 6.6%     16.4%, 6.6%
core_clk insertion, skew                 590 ps, 100 ps    516.0 to        533.3 to
                                                           553.5, 37.5     585.0, 51.6
=======================================  ================  ==============  ==============

Every target is met. Three margins are thin: hold +1.8 ps at FF, the
latest ``core_clk`` pin 5.0 ps inside its limit, and the IR drop 0.03
points inside its share. They are listed as open in the README.
