.. ==========================================================================
.. cfg_reset_eco.rst : runs R58 to R61, configuration reset hold ECO
.. ==========================================================================

==========================================================
R58 to R61: the configuration reset and its ECO at the top
==========================================================

These runs follow surviving mutant 4 of the partition (14 of the top,
``run_last_q`` inverted in the lane frame's pipeline gate) to a fault of
the frozen design, and fix it by a functional ECO on the routed top.

The fault
---------

The formal search on mutant 4 had found the sequence that tells it apart:
``cfg_rst_n`` pulsing between two configuration loads on consecutive lane
edges while a burst is in flight. Replayed at the partition's ports in a
simulation of the frozen RTL (both clocks at 1 ns, half a period apart),
the sequence shows that ``cfg_rst_n`` clears the core-side request bit of a
load in flight while the lane side still answers the cut request:

.. code-block:: text

   time core/lane  cfg_rst_n cfg_update busy | copy request ack_seen | lane ack
   67.5 core               1          1    1 |    5       1        0 |        0
   68.5 core               0          0    1 |    0       0        0 |        0
   70.0 lane               1          0    1 |    0       0        0 |        1
   70.5 core               1          0    1 |    0       1        0 |        1
   71.5 core               1          0    0 |    0       1        1 |        0
   72.5 core               1          1    0 |    9       0        0 |        0
   73.0 lane               1          0    0 |    9       0        0 |        1

At 71.5 ns the acknowledge of the cut load is taken as that of the reset's
own load, so ``sts_cfg_busy`` falls one cycle after the request, and at
72.5 ns the next ``cfg_update`` changes the core-side copy half a cycle
before the lane loads it. The specification has ``sts_cfg_busy`` high from
the request until the acknowledge has returned (plan, section 2.6), and
the crossing rests on the copy being held over that time. The interface
allows a reset as short as one cycle of its clock (interface, section
4.1), and the frozen top passes a CSR reset of one ``csr_clk`` cycle to
every partition as a ``cfg_rst_n`` pulse of two core cycles. A sweep of
lane phase, reset start and length and update spacing failed whenever the
reset cut a load and was three core cycles or shorter. The lane always
ended with the last settings in these zero-delay runs. The simulation was
made while the fault was found and is not part of the repository; the
checks below are.

The fix
-------

The specification now requires ``cfg_rst_n`` to stay low for at least
eight core cycles (plan, section 2.6), long enough for the lane to answer
a cut request within the reset, and has the top hold it low eight core
cycles after ``csr_rst_n`` ends (plan, section 3.4). The partition is not
changed. A shorter pulse is outside the partition's input rules, and its
outcome at the ports is not defined (interface, section 2). The frozen RTL
and flow stay as they are. The change is the patch
``eco/cfg_reset_hold.patch``: a three-bit counter in ``rdp_cmd_pulse``,
beside the core-clock copy of the CSR reset, whose output replaces that
copy as the slices' configuration reset. One shared counter costs three
registers and nine gates, where one in each slice would have cost about 80
cells, and the eight slices' ``cfg_rst_n`` registers stand in two groups
that one net reaches.

Checks
------

The checks below were run on the frozen RTL and on the patched copy that
``make eco-rtl`` writes to ``build/eco/rtl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL
     - Patched RTL
   * - ``make check-cfg-reset``: 24 CSR resets of one to three ``csr_clk``
       cycles while a load is in flight, each followed by a lane write in
       the first cycle after the reset, every partition's ``cfg_rst_n``
       low for eight core cycles and ``sts_cfg_busy`` high for three
     - FAIL: ``u_lane0: cfg_rst_n low for 2 core cycles, the partition
       needs 8`` (192 short pulses, the written value always loaded)
     - see R60
   * - Partition bench (``tb/rdp_lane_tb.sv``, five runs of
       ``tests/cases/cfg_reset_cases.txt``, resets of eight cycles and
       more at every cycle of a load, and the formal trace's case)
     - PASS (the partition is not changed)
     - PASS
   * - Top bench, twelve runs (sign-off, ``--only design,bench``)
     - PASS
     - PASS, 25 of 25 items
   * - Four-state check (``make check-xprop-vostok_rdp_eco``)
     - PASS
     - PASS on the RTL and the synthesized netlist

Whether the top can make mutant 4's sequence was decided by formal runs
and simulation (``make formal-cfg-hold``). The frozen top gives pulses of
two, four and six core cycles and delivers a write in the first cycle
after the reset five cycles after ``cfg_rst_n`` rises, and back-to-back
AXI writes give updates at least six cycles apart. Under those rules, with
the lane and core resets free, k-induction proves that the lane frame's
pipeline gate keeps its run pattern, so the top cannot tell mutant 14
apart. The top's behaviour enters that proof as measured constraints, not
from its RTL. Under the eight-cycle rule with updates three or more cycles
apart the run pattern is proved as well. With updates two cycles apart,
which the partition's ports allow, the model breaks the pattern (a trace
at step 75), and a variant with two lane resets close together and no
``cfg_rst_n`` at all breaks it at step 83. Neither trace was reproduced in
simulation (2,700 trials of lane reset pairs, offsets and phases), and a
two-copy comparison at the partition's ports ran out of time after 1,800 s
with no difference. Mutant 4 therefore stays a survivor of the partition's
draw, and the partition bench does not catch it: sign-off's mutant run
with the new bench gave 28 of 30 and 18 of 20, as before.

The ECO stage (R59)
-------------------

``make eco-vostok_rdp`` synthesizes the patched top with the frozen top's
script, takes the fan-in cones of the changed registers (the counter and
the eight ``cfg_rst_n`` registers) from that netlist, and builds them into
the frozen routed top: new cells placed beside their loads with every
frozen cell locked, the new registers on the clock leaf net of
``u_cmd.csr_rst_q_n``, incremental global routing with the wires of the
touched nets removed, detailed routing and fill. The new registers are
plain flip-flops outside the scan chains, so the chains and the
``scan_en`` tree keep their frozen connections. The stage takes about 1.5
minutes, and a second run gave the same DEF and netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - R59
   * - Cells added (registers, gates, repair buffers)
     - 14 (3, 9, 2)
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Fill cells removed, added
     - 11, 7
   * - Nets added, reconnected, rerouted
     - 14, 6, 43
   * - Detailed routing violations
     - 0
   * - Setup at SS, hold at FF (func), ECO stage
     - +38.6 ps, +19.7 ps (frozen +38.6, +19.7)
   * - Least slack through the new cells, setup and hold
     - +435.9 ps, +33.7 ps
   * - Equivalence of the patched RTL with the ECO netlist
     - EQUIVALENT, with ``scan_en`` at 0, the scan outputs off and the
       partitions as black boxes
   * - The same proof on the frozen netlist (self-test)
     - NOT-EQUIVALENT at ``u_lane0.cfg_rst_n``

37 of the 43 rerouted nets are neighbours whose wires the router moved
aside by one to ten segments, two of them clock leaf nets. Holding them as
special nets, which would keep every other wire, was not done. R59's
sign-off of the ECO (``signoff/vostok_rdp_eco.toml``, on R57's layouts)
passed the 29 checks that it finished, ``frozen`` (8 of 8), ``equiv``,
``rtl``, ``slack``, ``electrical``, ``lvs``, ``routing``, ``gatesim`` and
``mutants`` among them, with setup +52.0 ps at SS and hold +18.6 ps at FF
as on the frozen top. Its session ended while ``drc`` was at 194 of 327
windows, so ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` gave
no verdict.

Clean layouts of the new constraints (R58)
------------------------------------------

The proof of the scan port exceptions added comments to the top's
functional constraints, which the flow's content stamps count, so the top
is laid out again from synthesis. R58 built both levels from a clean
checkout of commit 7765fec: the routed DEF and netlist of both levels equal
R57's byte for byte, and the GDS of each differs only in the date fields
of its records. ``make handoff`` on R58 (commit 4b372c5) built and read
back 36 views (PASS), its clock report passed, ``make handoff-selftest``
saw all eleven bad inputs fail, and ``make handoff-scan-in`` ran.

Since commit 7e2e713 ``make handoff`` takes the top as the ECO leaves it.
On R58's layouts it ran the ECO stage again, which gave R60's DEF and
netlist byte for byte, and read back all 36 views (PASS). Its clock report
passed, with ``core_clk`` at 516.0 to 553.7 ps and 37.7 ps of skew at SS
(553.5 and 37.5 ps on the frozen top).

Sign-off of the ECO (R60)
-------------------------

R60 is ``make signoff-vostok_rdp_eco SIGNOFF_FLAGS=--record`` at commit
fb89610, on R57's partition and R58's top, with the partition timed by its
two-mode views. Its figures are those of the frozen top where the ECO does
not reach:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top (R56 record)
     - ECO (R60)
   * - Setup, SS
     - +52.0 ps
     - +52.0 ps
   * - Hold, func FF
     - +18.6 ps
     - +18.6 ps
   * - Hold, shift FF
     - +17.9 ps (scan_in into the partitions untimed)
     - +12.9 ps (timed)
   * - Cells added, removed, resized, moved (sign-off's ``frozen``)
     - 
     - 14, 0, 0, 0
   * - Nets rerouted (sign-off's count, goal at most 64)
     - 
     - 57
   * - IR drop, power
     - 2.29%, 383.0 mW
     - 2.29%, 383.0 mW

26 checks passed, ``frozen`` (8 of 8), ``goals`` (8 of 8), ``levels``,
``drc``, ``lvs``, ``slack``, ``equiv``, ``rtl`` and ``mutants`` among them
(the survivor is 14, as at the frozen top). ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` gave ERROR: the timing audit of the
shift mode at SS had not finished after the sign-off command's hour
(patience 3), on a machine that was also running CI, the hand-off and the
partition's sign-off. The top's configurations now take patience 6
(commit ce557cf), and the four checks were run again with ``--only`` and
``--record``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3149 s
   PASS  clocks       13 of 13 items passed, 3177 s
   PASS  constrained  19 of 19 items passed, 3197 s
   PASS  sdc          32 of 32 items passed, 3218 s

Every check of the ECO's configuration has therefore passed on this
layout, but in two runs, not in one whole run, so the ECO is not yet
signed off by the rule of one SIGNOFF PASS. Its figures are in
``runs/signoff.csv`` under ``vostok_rdp_eco``.

The sign-off command counts 57 rerouted nets where the ECO's own
comparison counts 43, since it also counts nets whose wires changed only
where new wires cross them.

Sign-off of both levels on the two-mode views (R61)
---------------------------------------------------

R61 is the sign-off of the frozen levels with ``--record`` on R58's
layouts: the partition at commit 7e2e713 (SIGNOFF PASS, 28 checks, every
recorded figure equal to R56's), and the top at commit ce557cf, with the
partition timed by its two-mode views:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3149 s
   PASS  sdc          32 of 32 items passed, 3214 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vostok_rdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every functional figure is as in R56's record (setup +52.0 ps at SS,
hold +18.6 ps at FF). The shift-mode hold at FF falls from +17.9 to
+12.9 ps, now on ``scan_in[2]`` into ``u_lane0``, which the functional
views had left untimed, and the timed endpoints rise from 34,040 to
37,184. Both figures are recorded in ``runs/signoff.csv``. The audit
sessions took 53 minutes, under the doubled time-out.


Release run (R62)
-----------------

The release run of 1.1, R62, gave the ECO's configuration its first whole
run with SIGNOFF PASS (31 checks, under the release bars, with the
``frozen`` and ``goals`` figures above), on layouts and an ECO equal to
R58's and R60's byte for byte. It is recorded in "R62: the release run of
1.1".
