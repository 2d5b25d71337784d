.. ==========================================================================
.. release_1_3.rst : layouts, sign-off and release of the 1.1 GHz grade
.. ==========================================================================

====================================================
Release 1.3 layouts (runs R110 to R113)
====================================================

1. Trials (R110)
================

Before both levels were built again, the top was laid out at 909 ps on a
copy of release 1.2's routed partition and views, several times, each from
the commit of the day. The trials found the causes that the development
build then answered:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Trial
     - Finding and answer
   * - top at 909 ps, release 1.2's RTL
     - The whole lane register read bus failed from ``g_byte[7].u_ctrl``'s
       counters into ``u_csr.r_data_q``, -101 ps at global route and
       -115.9 ps routed (the class of R78). The read bus became a tree of
       ORs (``runs/readbus.rst``); the next trial met setup by +40.9 ps.
   * - the same, with the estimates of ``runs/correlation.rst``
     - The CSR registers' delay line kept one BUFx4 stage that left them
       15.4 ps after the core registers at SS. The line is now balanced at
       SS and FF together, aimed 6 ps before the core registers, and its
       last stage takes the buffer size that leaves the smaller offset
       (BUFx12f, 3.5 to 3.9 ps from both targets).
   * - clock tree experiments
     - The core tree's mean at the clock tree stage moved from 562.4 ps to
       578.4 ps with BUFx16f trunk buffers and to 613.6 ps with BUFx10, to
       586.9 ps at a trunk spacing of 110 um and 574.0 ps at 280 um, and
       stayed within 4 ps with a slew aim of 45 ps or clusters of 40
       sinks. The trunk of BUFx12f at 160 um stays.

The trials' own figures are those of the layout tool's extraction, which
reads clock arrivals about 25 ps earlier than sign-off's.

2. Development build (R111)
===========================

Run R111 is ``make signoff TOOL_THREADS=6`` on commit f0e412b in a build
folder of its own, the partition rebuilt from its floorplan after the
outline was kept at release 1.2's. Its sign-off runs of the partition and
of the top at 1.0 GHz failed only the record (no row yet) and, at the top,
the constraint check of the CSR scan chains' budget, which commit 3669a70
corrected in the settings without a change to the layout. Its top run at
1.1 GHz was stopped and made again as the record run of section 4. Every
own check ran and passed, flat timing, the worst paths and the clock
report at both grades. The figures below are those of the four sign-off
runs on R111's layouts, the top's from section 4 (ps unless stated):

.. table::

   ===============================  ============  ============  ============  ============
   Figure                           Partition     Partition     Top           Top
                                    1.0 GHz       1.1 GHz       1.0 GHz       1.1 GHz
   ===============================  ============  ============  ============  ============
   setup, worst                     +61.1         +21.9         +104.8        +13.8
   hold, worst (FF)                 +7.9          +7.9          +4.3          +4.3
   power at the workload, TT        44.53 mW      48.12 mW      381.5 mW      412.2 mW
   static IR drop                   0.36%         0.39%         2.16%         2.33%
   die area, um2                    6,139.9       6,139.9       102,780       102,780
   routed cells                     15,240        15,240        32,999        32,999
   ===============================  ============  ============  ============  ============

The top's mean clock arrivals at its port registers (sign-off, the same at
both grades) against release 1.2's (R76):

.. table::

   ==========  ======  =========  =========  =======
   Clock       Corner  R111       R76        Change
   ==========  ======  =========  =========  =======
   core_clk    SS      530.4      541.1      -10.7
   core_clk    TT      428.7      437.6       -8.9
   core_clk    FF      376.1      384.0       -7.9
   csr_clk     SS      533.5      540.0       -6.5
   csr_clk     TT      431.1      433.7       -2.6
   csr_clk     FF      378.1      378.8       -0.7
   ==========  ======  =========  =========  =======

``core_clk`` at SS lies 0.7 ps outside the 10 ps that release 1.3 aims at.
The own clock report on the hand-off's extraction puts ``core_clk``'s
latest register (``g_byte[7].u_ctrl.u_illegal_count.count[2]``) at 589.4
ps, derated, against the 590 ps limit, with the earliest at 556.9 ps, so
moving the tree later by 0.7 ps would pass the latest register past the
limit. Release 1.2's tree, on the same extraction, reached 614.6 ps.

Own checks of R111 at both grades:

.. table::

   ======================================  ======================  ======================
   Check                                   1.0 GHz                 1.1 GHz
   ======================================  ======================  ======================
   flat timing, func SS setup / FF hold    +102.7 / +2.4           +11.7 / +2.4
   flat timing, shift SS / FF hold         +23.2 / +4.2            +23.2 / +4.2
   core_clk insertion, skew                556.9 to 589.4, 32.6    556.9 to 589.4, 32.6
   lane_clk insertion, skew                237.1 to 254.8, 17.7    237.1 to 254.8, 17.7
   Gray buses, worst path and spread       453.9, 11.9             453.9, 11.9
   SLVT share, top and partition           9.2% and 3.8%           (once)
   scan shift                              80 chains, 23,675 flops (once)
   ======================================  ======================  ======================

3. Correlation after (R111)
===========================

``make correlation`` on the development build's global-routed databases
against its sign-off runs at 1.0 GHz (difference = layout slack less
sign-off slack, mean and largest, ps):

.. table::

   ========  ===================================  ============  ============
   Level     Ends                                 R95 (1.2)     R111
   ========  ===================================  ============  ============
   top       100 worst setup, SS                  -46.0, -111.6 -11.9, -44.2
   top       100 worst hold, func, FF             +1.8, +16.4   +2.1, +28.0
   top       CSR to core, 100 worst               +4.3, +16.4   -5.8, -10.2
   top       partition chain inputs, shift        -9.5, -28.8   +4.5, +9.4
   top       PHY inputs, shift                    -16.6, -28.1  +2.8, +5.8
   ========  ===================================  ============  ============

The partition's global-route estimate read its 100 worst setup ends 4.6 ps
harsher than sign-off on average (largest 20.5), its hold ends within 3.4
ps, its chain inputs within 3.7 ps and its PHY inputs within 4.2 ps. No
margin's own paths agree within 3 ps at the top, so the three flow-only
margins stay, with the causes of ``runs/correlation.rst``.

4. Sign-off record (R112)
=========================

The four configurations were run again on R111's layouts with
``--record`` (commit 3669a70's settings), which wrote their figures into
``runs/signoff.csv`` (commit cadd6e2). Each gave SIGNOFF PASS, the record
check not applicable:

.. code-block:: text

   SIGNOFF PASS rdp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdp_lane_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vostok_rdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vostok_rdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's runs took 50 and 46 minutes side by side, with R111's own checks
running beside them. At 1.1 GHz the top's worst setup path is +13.8 ps and
its block power 412.2 mW, 8.0% above 1.0 GHz's 381.5 mW.

5. Release run (R113)
=====================

Run R113 is ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=6`` on a
clean checkout of commit cadd6e2 with an empty build folder, followed by
``make handoff``. ``make signoff`` took 66 minutes (19:47 to 20:53): both
levels to GDS in 11 minutes, the partition's sign-off runs side by side,
then the top's side by side with the own checks beside them. Every check
ran and passed (``runs/release_1_3/summary.txt``):

.. code-block:: text

   signoff-rdp_lane        SIGNOFF PASS rdp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-rdp_lane_1g1    SIGNOFF PASS rdp_lane_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-vostok_rdp      SIGNOFF PASS vostok_rdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-vostok_rdp_1g1  SIGNOFF PASS vostok_rdp_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-flat-timing       grades: 1000 ps PASS, 909 ps PASS
   check-worst-paths       grades: 1000 ps PASS, 909 ps PASS
   check-clocks            grades: 1000 ps PASS, 909 ps PASS

The record check of each run, against the rows of R112, passed, and every
figure of the four runs equals R112's (section 2). The routed DEF, the
routed netlist and the synthesized netlist of both levels, and the
partition's timing views, equal R111's byte for byte (``cmp``), so the
release run rebuilt the development build's layouts exactly at 6 threads.
Excerpts of the four sign-off runs are in ``runs/release_1_3/``.

``make handoff`` then ran for 21 minutes (20:53 to 21:14) and failed on
two targets of the release, while every view was written and read back
(``runs/release_1_3/handoff.txt``):

.. code-block:: text

   handoff-readback: FAIL (50 views, 78 logs, 2 failing)
   handoff-clocks: FAIL (core, lane clocks and Gray buses: PASS, csr_clk: 1 corners failing, scan_clk: PASS)
   handoff-budgets: RAN (2 grades)
   handoff-block-pins: PASS (2 modes, 0 faults)

- All 50 views (GDS, LEF, netlists, the Liberty of each mode and corner,
  the SPEF of each corner, the constraints of each mode, corner and grade,
  and the read-stream budgets of each grade) read back, and every clock
  mean equals sign-off's to 0.005 ps. The two failing logs are the top's
  functional constraints at SS of each grade: ``core_clk``'s mean of
  530.40 ps lies 10.70 ps before release 1.2's 541.1 ps, where the release
  aims at 10 ps. TT (-8.92 ps), FF and every ``csr_clk`` mean are within.
- The clock report holds ``csr_clk``'s registers to ``core_clk``'s limits.
  At SS the latest CSR register arrives at 627.3 ps, derated, against 590
  ps (joint spread 79.9 ps against 100 ps); at FF it passes. Release 1.2's
  layouts read 598.6 ps on the same extraction (R102). ``core_clk``,
  every ``lane_clk`` and the 16 Gray buses pass.
- The read-stream budget of each ``mc_*`` port register at 909 ps is 411.9
  to 441.1 ps at SS (``runs/release_1_3/read_budgets.txt``).

6. Not run
==========

The partition's timing at 909 ps was not read in shift mode, which does not
depend on the period. The strip's routing terms (``make strip-terms``)
were not measured on release 1.3's placement, and ``make repair-classes``
was not run on it.
