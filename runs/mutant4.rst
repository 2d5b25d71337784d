.. ==========================================================================
.. mutant4.rst : replays of the formal traces and mutant 4 of the partition
.. ==========================================================================

==================================================
Mutant 4: the formal traces replayed, and its kill
==================================================

Mutant 4 of the partition's draw inverts ``run_last_q`` in the lane frame's
pipeline gate, so the gate misses the edge after ``run`` falls and clears
the pipeline one edge later. It changes a FIFO write only when ``run`` is
low for a single lane edge with ``hold`` low, the run pattern that ``make
formal-cfg-hold`` checks. Formal searches had broken that pattern at the
partition's ports (traces at steps 75 and 83), but neither trace was
reproduced in simulation, and mutant 4 was listed as undecided. These runs
were made on branch mutant4 from commit a24204e, on the frozen RTL.

The traces in the simulator
---------------------------

Every search's trace was replayed in the simulator on the RTL, cycle for
cycle (``make formal-replay``). The replay starts every flop of the model
at its value in step 0 of the trace, changes the clocks at each step and
the other inputs a quarter step later, so that an edge samples the inputs
of the step before it as the model does, and compares every flop of the
model at every step. Flops that the model dropped from a property's cone
are left out of the comparison. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Trace
     - Steps
     - Flops compared
     - From the trace's start state
     - From unknown flops
   * - ``pulses_offset`` (step 75)
     - 77
     - 19
     - follows
     - leaves it at step 24
   * - ``pulses_quiet_core`` (step 83)
     - 85
     - 19
     - follows
     - leaves it at step 12
   * - ``pulses_clean`` (step 111)
     - 113
     - 19
     - follows
     - follows from step 48
   * - ``short_offset``, ``spaced_cover``
     - 40, 73
     - 19
     - follows
     - not run
   * - ``run_pattern`` (``make formal-mutants``)
     - 18
     - 128
     - follows
     - not run
   * - ``differs_4``, original and mutant
     - 36
     - 62 and 61
     - follows
     - not run
   * - self-test: ``differs_4``'s mutant replayed on the original frame
     - 36
     - 61
     - leaves it at step 12, as expected
     - not run

The model and the simulator therefore agree step for step on all eight
traces, including the latch of the clock gates and the flops on the gated
clocks. The step-83 variant was not in the repository. ``pulses_quiet_core``
(updates two cycles apart, no core reset after power-up), now a task of
``make formal-cfg-hold``, gives a trace that also fails at step 83, with
two lane resets close together and no ``cfg_rst_n`` after power-up, and
stands for it here.

The cause
---------

Both traces begin in states that the model's power-up rule allows and a
simulation does not reach. The model starts every flop free and holds each
reset for two edges of its clock. That does not flush the lane reset and
load handshakes, whose synchronizers and acknowledges need more edges, so
the solver chose start values that steer them (all flops at zero in the
step-75 trace, the reset status and its acknowledge set in the step-83
trace). A simulation starts every flop unknown. Given the traces' own
inputs from unknown flops, the simulator still holds the lane in its reset
status at step 24 of the step-75 trace (``hold_q`` and ``status_q`` set),
where the trace has released it, and differs at step 12 of the step-83
trace (``u_config.u_sync_ack.stage2_q`` 0 against 1). From there on neither simulation
breaks the run pattern. A hand-made variant of the generated testbench that
changed the inputs at the clock edges instead of between them left the
step-75 trace at step 14 (``u_reset.ack_q`` 0 against 1), because the
model's inputs change between edges and an edge samples those of the step
before. The earlier simulation is not in the repository. Its record names
a sweep of lane reset pairs, offsets and phases, not a replay of the traces'
own inputs, and the step-75 trace also needs core resets.

With every reset held for twelve edges at power-up (``pulses_clean``) the
start state no longer matters: from unknown flops the simulator follows
that trace from step 48 on. It breaks the pattern at step 111 through core
resets during a lane reset's handshake, with updates two cycles apart. The
same search with no core reset after power-up found no break in 140 steps.
That search is bounded, and k-induction to depth 100 did not close, so it is
no proof.

The sequence at the end of ``pulses_clean`` is listed below. Each row is
one edge. The inputs are those that the edge samples (core: ``core_rst_n``,
``cfg_update``, ``cfg_lane_en``; lane: ``lane_rst_n``), and the flops are
the values after it.

.. code-block:: text

   step edge  inputs  status status_seen | request request_seen ack ack_seen | copy lane_en run
     78 core  1 0 0        0           0 |       1            1   0        0 |    0       0   0
     79 lane      0        0           0 |       1            1   1        0 |    0       0   0
     82 core  0 1 0        0           0 |       1            1   1        0 |    0       0   0
     83 lane      1        1           0 |       1            1   0        0 |    0       0   0
     86 core  0 0 0        1           0 |       1            1   0        1 |    0       0   0
     87 lane      1        0           0 |       1            1   0        1 |    0       0   0
     90 core  0 0 0        0           1 |       0            1   0        0 |    0       0   0
     91 lane      1        0           1 |       0            1   1        0 |    0       0   0
     94 core  0 1 0        0           0 |       0            1   1        0 |    0       0   0
     95 lane      1        0           0 |       0            0   1        0 |    0       0   0
     98 core  0 0 1        0           0 |       1            0   1        1 |    1       0   0
     99 lane      1        0           0 |       1            0   0        1 |    1       1   1
    102 core  0 1 0        0           0 |       0            0   0        1 |    0       1   1
    103 lane      1        0           0 |       0            1   0        1 |    0       1   1
    106 core  0 0 0        0           0 |       0            1   0        0 |    0       1   1
    107 lane      1        0           0 |       0            0   1        0 |    0       0   0
    110 core  0 1 1        0           0 |       1            0   1        0 |    1       0   0
    111 lane      0        0           0 |       1            0   0        0 |    1       1   1

The lane reset sampled at step 79 clears the lane's load acknowledge at
step 83 while the load of step 70 is in flight. Its status is cleared
after one lane cycle on an acknowledge that a one-cycle core release had
let through for the previous status (step 78), and reaches the core side
for one core cycle only, at step 90, the edge at which the core starts the
next load.
From then on request and acknowledge are one toggle out of step, so at
step 110 the core changes its copy a quarter cycle before the lane loads
it, and the lane takes two loads on consecutive edges: ``cfg_lane_en`` 0
at step 107 and 1 at step 111, with ``run`` low for that one edge.

The model and the verdicts
--------------------------

``make formal-mutants`` and ``make formal-cfg-hold`` rest on the same
model of the RTL: ``read_slang`` of ``rtl/``, the clock gate model of
``scripts/sim/clock_gates.v`` with its latch, the register file model, and
sby's multiclock semantics, in which a flop takes the value of the step
before its edge. They differ in the harness. The frame proofs take
``rdp_lane_frame`` alone with its clock, ``run`` and ``hold`` free, and
``equal_4_writes`` assumes the run pattern. ``formal-cfg-hold`` proves
that pattern on ``rdp_lane`` with the clock models of ``clock_*.v`` and
the top's update spacing. Both start from free flops with two reset edges,
which contains every start that twelve edges or a simulation give.

The replays show no fault in that model, so every verdict stands. The
proofs (``equal_2``, ``equal_4_writes``, ``equal_96``, ``equal_105``,
``spaced_*`` and ``frozen_*``) hold over a set of start states that
includes the real ones. The searches' traces are behaviours of the RTL
from their start states. ``equal_4_writes`` proves that mutant 4 changes
no FIFO write while the run pattern holds. The ``frozen_*`` proofs give that
pattern under the frozen top's timing, so mutant 14 of the top stays
equivalent. At the partition's own ports, ``pulses_clean`` breaks it from
a full power-up reset with inputs that the interface specification allows
(resets as short as one cycle, ``cfg_rst_n`` low for 17 cycles, and
``cfg_update`` pulses two cycles apart), so mutant 4 is not equivalent
there.

Mutant 4 caught
---------------

The bench ``tests/rdp_lane_reload_tb.sv`` drives the partition alone. It
holds every reset for 16 cycles, then replays the rows of
``tests/cases/reload_rows.txt``, which ``scripts/formal/trace_rows.py``
writes from ``pulses_clean``'s trace, with the lane edge a quarter period
after the core edge as in the trace. The PHY sends a burst in every lane
cycle, each with slicer errors that encode the number of its sampling edge
in ``rd_illegal``. After the rows every reset stays high, the read side is
released with an offset of 16, and 48 cycles are read. A word sampled at
lane edge n is written at edge n + 3 (specification, section 2.1) with the
tag of its write (section 2.9), so every valid word read must have the
same tag less sampling edge. The original clears its pipeline at the edge
with ``run`` low and writes three invalid entries. Mutant 4 keeps two
words over that edge and writes them one edge late.

.. code-block:: text

   rtl:      98.100 ns  31 valid words tagged 11 lane edges after their sampling, the first sampled at edge 46
   rtl:      BENCH PASS
   mutant 4: 98.100 ns  31 valid words tagged 11 lane edges after their sampling, the first sampled at edge 46
   mutant 4: 98.100 ns  2 valid words tagged 12 lane edges after their sampling, the first sampled at edge 43
   mutant 4: BENCH FAIL 98.100 ns the valid words read carry 2 different tag spacings
   formal-reload-bench: the bench passes on the RTL and catches mutant 4

The same bench built by Verilator 5.046 with random flop starts (seeds 1
to 3) gave the same lines on the RTL and on the mutant. The bench is a
second extra bench of the partition's sign-off configuration. Sign-off's
mutation check is compared below with the release run R62.

.. list-table::
   :header-rows: 1

   * - Figure
     - R62 (release bars)
     - This run (``--only mutants``)
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30 (mutant 4 by ``rdp_lane_reload_tb.test=reload``)
   * - Mutants caught, control
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 2, 4, 96, 105
     - 2, 96, 105
   * - By the design's own bench alone
     - 28 of 30, 18 of 20
     - 93.3% and 90.0% (28 of 30, 18 of 20)

At a release only the design's own bench counts. That bench is the top's
testbench of twelve runs, and the top cannot make the sequence (the
``frozen_*`` proofs), so the figure at a release stays 28 of 30, above the
bar of 26.

Runs
----

.. code-block:: text

   make formal-mutants formal-mutants-selftest (-j 2, 6 min)
                              every proof and search gave its expected result
                              the caught mutant fails in every comparison
   make formal-cfg-hold       every proof, search and cover gave its expected result (18 s)
                              pulses_quiet_core step 83, pulses_clean step 111
   make formal-replay         every replay gave its expected outcome (12 replays, 1 min 32 s)
   make formal-reload-bench   the bench passes on the RTL and catches mutant 4
   signoff run signoff/rdp_lane.toml --only design,bench --out build/signoff_bench
                              PASS design 14 of 14, PASS bench 17 of 17, SIGNOFF PARTIAL
   signoff run signoff/rdp_lane.toml --only mutants --out build/signoff_mutants
                              PASS mutants 2 of 2 items passed, 248 s
                              all 96.667 % (at least 85), 29 of 30 caught
                              control 90 % (at least 70), 18 of 20 caught
   signoff run signoff/rdp_lane.toml --only coverage --out build/signoff_coverage
                              PASS coverage 3 of 3 items passed, 152 s

What was not run
----------------

The whole sign-off of the partition was not run (only its design, bench,
coverage and mutants checks), and nothing was run at the top. The search with twelve
reset edges and no core reset is bounded and not part of ``make``. The
clock models keep both clocks at one rate, so a frequency offset between
the lane and core clocks, which the integration guide leaves undefined,
is not covered by any of the proofs. The README's open item on mutant 4
was not changed.

In ``pulses_clean`` the core side sees the lane reset status for one core
cycle (step 90), where the specification states at least two (section
2.5). The cause is the core reset that lets an acknowledge of the previous
status through. It is left as it is, with the RTL frozen.
