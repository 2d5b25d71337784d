.. ==========================================================================
.. release_1_1.rst : run R62, the release run of release 1.1
.. ==========================================================================

===============================
R62: the release run of 1.1
===============================

R62 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 5e6d698, beside the locked limits and with an empty build folder,
followed by ``make handoff``, on 15 cores with nothing else running.
Release 1.1 is that commit. It holds the frozen RTL and layout scripts of
release 1.0, the functional ECO on the routed top (``eco/``, described in
the run record "R58 to R61: the configuration reset and its ECO at the
top"), the shift-mode timing views, the hand-off constraints of each mode
and corner, and the proof of the scan port exceptions.

Result
------

Under the release bars the sign-off command gave SIGNOFF PASS on all three
configurations: the partition, the frozen top, and the top as the ECO
leaves it. Each compared the lock and the record (``runs/signoff.csv``,
figures within 2%) and passed both.

.. code-block:: text

   signoff-rdp_lane        SIGNOFF PASS rdp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-vostok_rdp      SIGNOFF PASS vostok_rdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-vostok_rdp_eco  SIGNOFF PASS vostok_rdp_eco: 31 passed; not applicable: antenna, rebuilt, faults

Excerpt of the ECO's run (``build/signoff/signoff-vostok_rdp_eco.log``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 1456 s
   PASS  exceptions   3 of 3 items passed, 2617 s
   PASS  clocks       13 of 13 items passed, 2617 s
   PASS  constrained  19 of 19 items passed, 2642 s
   PASS  sdc          32 of 32 items passed, 2659 s
   PASS  drc          3 of 3 items passed, 3276 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

   goals  cells_added 14 (at most 16), cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
          nets_rerouted 57 (at most 64)
   frozen ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes each

This is the ECO's first whole sign-off run with SIGNOFF PASS: in R60 four
of its checks had stopped at the time-out, and passed only in a rerun of
those four. With twice the patience (commit ce557cf) and nothing else on
the machine, the timing audit's checks were done 44 minutes into the
run.

Every project check of ``make signoff`` ran and passed
(``build/signoff/summary.txt``): the ECO's equivalence (EQUIVALENT) and
its self-test (the frozen netlist NOT-EQUIVALENT, as expected), the
four-state reset check and the configuration reset check on the patched
copy, both floorplan checks, flat timing, the worst paths, the clock and
Gray report, the SLVT share, the scan shift through all 80 chains, the
scan port exceptions, the four-state reset check of the frozen top, the
self-tests, the formal runs on the surviving mutants with their self-test,
and the formal runs on the configuration hold. The frozen RTL's
configuration reset check (``make check-cfg-reset``) is not part of
``make signoff``: it fails on the frozen RTL, which ``signoff/pending``
lists, and the release run did not run it.

``make handoff`` then built and read back every view:

.. code-block:: text

   handoff-readback: PASS (36 views, 42 logs, 0 failing)
   handoff-clocks: PASS (core, lane clocks and Gray buses: PASS, csr_clk: 0 corners failing, scan_clk: PASS)

Each hand-off constraint file's reference lay 0.00 ps from sign-off's at
its corner. The hand-off clock report, taken on the top as the ECO leaves
it:

.. code-block:: text

   clock        sinks  memories      min      max  limit    skew  limit  result
   core_clk      7815        42    516.0    553.7    590    37.7    100  PASS
   lane_clk0..7  1886         5    224.4    245.3    350    20.9     80  PASS
   corner  clock       sinks      min      max     mean  csr-core  joint skew  limit  result
   ss      csr_clk       822    543.1    563.8    560.1     +20.5        47.8    100  PASS
   ff      csr_clk       822    363.6    378.4    374.5      -2.2        25.0    100  PASS
   scan_clk    23725        82    531.4    678.7   147.4          0  PASS   (shift mode, no limit)
   u_lane0..7  read       7       476.2    800    57.5    120  PASS   (Gray, worst of 8)
   u_lane0..7  write      7       149.9    800    36.0    120  PASS

The ECO's three registers add three sinks to ``core_clk`` and to
``scan_clk``, and raise the latest core pin from 553.5 to 553.7 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Frozen top
     - Top after the ECO
   * - Setup, SS
     - +41.7 ps
     - +52.0 ps
     - +52.0 ps
   * - Hold, func, FF
     - +8.6 ps
     - +18.6 ps
     - +18.6 ps
   * - Hold, shift, FF
     - +9.5 ps
     - +12.9 ps (``scan_in[2]`` into ``u_lane0``)
     - +12.9 ps
   * - IR drop, VDD and VSS
     - 0.34%, 0.37%
     - 2.28%, 2.29%
     - 2.28%, 2.29%
   * - Power at the workload, TT
     - 44.3 mW
     - 383.0 mW
     - 383.0 mW
   * - Lines, branches covered
     - 100%, 98.8%
     - 100%, 97.9%
     - 100%, 97.9%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Timed endpoints
     - 13,141
     - 37,184
     - 37,190

Own checks on the frozen levels: flat timing setup +36.3 ps (func, SS),
hold +9.5 ps (func and shift, FF); ``core_clk`` 516.0 to 553.5 ps, skew
37.5 ps; SLVT 6.57% and 13.53%. Flat timing, the worst paths and the own
clock report read the frozen top, not the top after the ECO; on the ECO's
layout the timing is that of its sign-off run above and of the hand-off
clock report.

Repeatability
-------------

The routed DEF and netlist of both levels, and the ECO's DEF and netlist,
equal those of R58 (commit 7765fec) byte for byte, and so do all hand-off
views and the clock report but the two GDS files, which hold the dates of
their writing. Every recorded figure of the three sign-off runs equals
its row in ``runs/signoff.csv``.

Time
----

``make signoff`` took 2 hours 32 minutes: 12 minutes to build both levels
to GDS, 12 for the partition's sign-off, 58 for the frozen top's, 2 for
the ECO stage, 55 for the ECO's sign-off, and 14 for the own checks.
``make handoff`` took 25 minutes.

The routed pictures were not in the build folder after the run, though
their logs end as usual and without an error; the picture step was run
again by hand with the same command on the same layouts, and wrote them.
The committed pictures of R56 stand for this layout, which is the same.
