.. ==========================================================================
.. handshake_fix.rst : lane reset acknowledge held after a core reset
.. ==========================================================================

=================================================================
Lane reset acknowledge held after a core reset
=================================================================

Release 1.3 keeps the lane reset acknowledge of ``rdp_lane_reset`` from
rising for four core cycles after a core reset has cleared it while it was
raised (commit a478386). With it the core side sees every lane reset status
for at least two core cycles, which the formal search of the partition had
found broken in release 1.2 (``runs/mutant4.rst``, trace ``pulses_clean``).
Nothing else changes at the partition's ports. Commit 0cb9ca2 adds the
formal runs. Runs R80 to R82 were made on a clean copy of commit 7ee5f7a,
and the sign-off runs R83 and R84 in the checkout, all in ``build/h1``.

1. Cause
========

In release 1.2 the core reset cleared the acknowledge at once. When it cut
an acknowledge that the lane had already taken, the lane cleared its status
and saw the acknowledge low early. A core release of one cycle in the next
two cycles then raised the acknowledge again, because ``sts_lane_reset``
still showed the cleared status. If a lane reset raised a new status in
between, that stale acknowledge cleared it after one lane cycle. The
sequence below is the end of the trace of ``status_1_2`` (run R80), the
status property on release 1.2's block. Each row is one edge, with the
reset that it samples and the flops after it. A lane reset acts one lane
edge after it is sampled, at the pin's register.

.. code-block:: text

   step edge  inputs  status ack ack_seen sts_lane_reset
     50 core  1            1   1        0              1
     54 core  0            1   0        0              1
     55 lane  1            1   0        1              1
     58 core  1            1   1        1              1
     59 lane  0            0   1        0              1
     62 core  0            0   0        0              1
     63 lane  1            1   0        1              1
     66 core  0            1   0        1              0
     67 lane  0            0   0        0              0
     70 core  0            0   0        0              1
     74 core  0            0   0        0              0

The acknowledge raised at step 50 is cut at step 54, and the lane clears
its status at step 59 on the value it had seen. The one-cycle release
sampled at step 58 raises the acknowledge again while ``sts_lane_reset``
still shows that status. The lane reset sampled at step 59 raises a new
status at step 63, which the stale acknowledge clears at step 67, so
``sts_lane_reset`` is high at step 70 alone. In ``pulses_clean`` the same
sequence let the core start a load at the edge where the status appeared,
and the reload that ended the status took the request before the toggle
had crossed, so request and acknowledge ran one toggle out of step and the
lane took two loads on consecutive edges (step 111).

2. Fix
======

A four-bit register ``settle_q`` in the core domain is cleared by a core
reset edge that finds the acknowledge raised, and otherwise shifts in a one
at each core edge. The acknowledge may rise only when its top bit is set,
and once raised it follows ``sts_lane_reset`` down as before. The lane can
clear its status on a cut acknowledge up to two lane edges after the cut,
and the core side sees that two core edges later, so four core cycles cover
it at one clock rate. With a wait of three, the status property fails at
step 90 (PDR, offset clocks, on a working copy), so the wait has no cycle
to spare in that model. The register fills with ones from any start, so
after a power-up reset of four core edges it is known in a four-state
simulation, and the core reset still opens the loop through both
synchronizers. The change adds four flops to the partition and touches no
other file of the RTL.

The status property checks ``sts_lane_reset`` at the partition's ports: a
core edge that sees it rise is followed by one that still sees it high. It
is run with every input rule free (``cfg_rst_n`` of any length,
``cfg_update`` at any spacing, lane and core resets free) after a power-up
reset of twelve edges. k-induction in the solver did not close at 40, 80
or 160 steps, because its induction step starts from synchronizer states
that no power-up reaches, so the property is proved by PDR
(``status_offset`` and ``status_jitter`` in ``make formal-cfg-hold``). The
self-test ``status_1_2`` runs the same proof on release 1.2's
``rdp_lane_reset.sv``, taken from commit 76154f9, and must fail.

``make formal-reset-compare`` proves the new block equal to release 1.2's,
outputs and acknowledge, at one rate with a drifting phase, after a
power-up reset of six edges with both resets free, except that no core
reset is asserted while the acknowledge is raised. Every other lane reset
sequence is therefore unchanged cycle for cycle at the partition's ports.
Its self-test allows those core resets and fails at step 18.

3. Results
==========

The checks before and after the fix are listed below. The release 1.2
column of the status property is the self-test, and that of
``pulses_clean`` the same bounded search on a copy of commit 7ee5f7a with
release 1.2's block, which fails the make rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 block
     - Release 1.3 block
   * - ``pulses_clean``, run pattern, power-up of 12 edges
     - break at step 111
     - no break in 400 steps (BMC, 4 s)
   * - Status property, offset clocks
     - fails at step 74 (``status_1_2``)
     - proved by PDR (8 s)
   * - Status property, drifting phase
     - not run
     - proved by PDR (3 s)
   * - Block against release 1.2, no core reset with the acknowledge raised
     - not applicable
     - proved equal by PDR, self-test fails at step 18
   * - ``pulses_clean``'s rows in the reload bench
     - mutant 4 caught
     - RTL and mutant 4 both pass (29 valid words, working copy)
   * - ``short_clean``'s rows in the reload bench
     - not run
     - RTL passes, mutant 4 caught
   * - Flops compared by ``make formal-replay``
     - 19
     - 20 (``settle_q`` added)

The partition's sign-off with ``--only lock,design,bench,coverage,mutants``
(R83, commit 0cb9ca2) and the top's with ``--only lock,design,bench`` (R84,
commit 7ee5f7a) gave the lines below. Mutant 4 is caught by the reload
bench, as before. The draw changed with the RTL (the retimed decode stage
of ``runs/retiming.rst`` and the new register), and its survivors are now
3, 96 and 106, where release 1.2's were 2, 96 and 105.

.. code-block:: text

   rdp_lane   PASS  lock         3 of 3 items passed, 0 s
              PASS  design       14 of 14 items passed, 6 s
              PASS  coverage     3 of 3 items passed, 290 s
                      note: lines: 99.1% by the design's own bench alone
                      note: branches: 97.7% by the design's own bench alone
              PASS  bench        17 of 17 items passed, 294 s
              PASS  mutants      2 of 2 items passed, 406 s
                      all 96.667 % (at least 85), 29 of 30 caught
                      control 90 % (at least 70), 18 of 20 caught
                      4,all,caught,rdp_lane_reload_tb.test=reload,rtl/rdp_lane_frame.sv:38: u_frame.run_last_q inverted
              SIGNOFF PARTIAL rdp_lane (not signed off): 5 passed
   vostok_rdp PASS  lock         3 of 3 items passed, 0 s
              PASS  design       14 of 14 items passed, 8 s
              PASS  bench        25 of 25 items passed, 91 s
              SIGNOFF PARTIAL vostok_rdp (not signed off): 3 passed

4. Expectations changed
=======================

``pulses_clean`` was a search that had to fail. It is now a bounded search
that must reach 400 steps without a break, more than twice the old depth of
160. With no break in the partition's input rules, its trace no longer
exists, so the reload bench and the replays take the trace of a new search,
``short_clean``: the same power-up of twelve edges and ``cfg_update`` pulses
two cycles apart, no lane or core reset afterwards, and ``cfg_rst_n``
pulses of any length. It breaks the run pattern at step 87 with two
``cfg_rst_n`` pulses of one cycle, the case that the interface specification
(section 2) leaves outside the input rules. ``tests/cases/reload_rows.txt``
is written again from that trace. The replays ``short_clean`` and
``clean_unknown`` follow it from the trace's start state and from unknown
flops from step 48, as ``pulses_clean``'s did. ``pulses_offset``,
``short_offset`` and ``pulses_quiet_core`` still fail at steps 75, 39 and
83, since they rest on a power-up of two edges or a short ``cfg_rst_n``.

The reload bench therefore catches mutant 4 only outside the input rules.
Within them no search breaks the run pattern any more, so mutant 4 may be
equivalent at the partition's own ports, which the bounded searches do not
prove.

5. Runs
=======

.. code-block:: text

   make -j 1 formal-cfg-hold formal-replay formal-reload-bench formal-mutants formal-reset-compare
                              on a clean copy of 7ee5f7a, 9 min 16 s (R80 to R82)
     formal-cfg-hold          every proof, search and cover gave its expected result
                              status_offset, status_jitter: abc pdr returned PASS (8 s, 3 s)
                              status_1_2: FAIL as expected, step 74
                              pulses_clean: PASS as expected, no break in 400 steps
                              short_clean: FAIL as expected, step 87
     formal-replay            every replay gave its expected outcome (12 replays)
     formal-reload-bench      the bench passes on the RTL and catches mutant 4
     formal-mutants           every proof and search gave its expected result
     formal-reset-compare     compare PASS by PDR, compare_selftest FAIL at step 18
   make build/formal/cfg_hold/pulses_clean.result
                              on a copy of 7ee5f7a with release 1.2's block (R80)
                              formal: pulses_clean did not give PASS (step 111)
   make formal-mutants-selftest
                              on a working copy of a478386 with the formal files of 0cb9ca2 (R82)
                              the caught mutant fails in every comparison
   signoff run signoff/rdp_lane.toml -j 3 --only lock,design,bench,coverage,mutants --out build/h1/bench_lane
                              SIGNOFF PARTIAL, 5 passed, none failed, 6 min 47 s (R83)
   signoff run signoff/vostok_rdp.toml -j 3 --only lock,design,bench --out build/h1/bench_top
                              SIGNOFF PARTIAL, 3 passed, none failed, 1 min 33 s (R84)

The figures marked as taken on a working copy come from exploratory runs
of R80 on working copies of the partition: waits of two and three cycles,
k-induction at 40, 80 and 160 steps, the reload bench with
``pulses_clean``'s rows on the fixed RTL, and the four-state reset check on
the RTL. During R84 the checkout also held uncommitted layout flow files of
other work, which the bench does not read.

6. What was not run
===================

The partition was not synthesized or laid out again. Its layout, views and
netlist are release 1.1's and lack the four new flops, so the partition's
equivalence, scan chains, timing and every layout check of sign-off, the
top's coverage and mutants, ``make signoff`` and ``make handoff`` were not
run. The four-state reset check ran on the RTL alone, in a working copy
(``XPROP PASS``, 2,040 core cycles judged). Its netlist half needs the new
synthesis. ``make check-cfg-reset`` was not run, since it drives the top's
configuration reset, which the fix does not touch.

The formal models of R80 keep both clocks at one rate. The wait of four
core cycles is the least that the offset model accepts, and the drifting
phase model accepts it too. A lane clock slower than the core clock was
taken up later, in run R120 (section 7). The bounded searches do not prove that mutant 4 is equivalent
within the input rules, and the search with drifting phase under
``pulses_clean``'s rules was stopped after 79 steps (1,200 s) without a
result.

7. A slower lane clock (R120, R121)
===================================

Two further clock models let the lane clock run slower than the core
clock (``scripts/formal/clock_slow_lane.v``): the core clock has a period
of four steps, and the lane clock's count may be held for a step, with at
least three (or two) steps between held steps, so that the lane clock runs
at any rate from the core clock's down to three quarters (or two thirds) of
it, at any phase, changing from cycle to cycle. The status property
(``sts_lane_reset`` high for two core cycles or more after every lane
reset) was run with every input rule free, as ``status_offset``:

.. code-block:: text

   make -j 4 formal-cfg-hold   on commit f7642dd, 57 s (R120)
     status_slow     lane clock down to 3/4 of the core clock's rate
                     abc pdr returned PASS (53 s), as expected
     status_slower   lane clock down to 2/3 of the core clock's rate
                     FAIL as expected: sts_lane_reset high for one core
                     cycle, step 90 (11 s)
     every other proof, search and cover gave its expected result

So the four-cycle acknowledge wait after a core reset keeps the status for
two core cycles with a lane clock at three quarters of the core clock's
rate or faster, and not at two thirds. The lane clocks run at the core
clock's rate, asynchronous to it (the specification, section 3.5), so the
margin is a quarter of the rate. Exploratory runs of the same property on
working copies, with the gap between held steps fixed in the model: any
number of held steps (the lane clock free to stop) fails at step 94, one
step between held steps fails at step 90, and four, eight, sixteen and
thirty-two pass by PDR.

The run pattern (the hold of the lane pipeline's clock gate around a
configuration load, which the frame proof assumes) was then held to the
slower clocks too, with a third model in which the lane clock loses a
quarter period at most once in sixteen steps, as an asynchronous lane clock
of the core clock's rate does now and then:

.. code-block:: text

   make -j 4 formal-cfg-hold   on commit b4ac6a0, 70 s (R121)
     top_slow        cfg_update 6 cycles apart (the least that the top's
                     register writes were measured to give in simulation),
                     lane clock down to 3/4
                     abc pdr returned PASS (56 s), as expected
     spaced4_slip    cfg_update 4 cycles apart, a quarter period lost at
                     most once in 16 steps: abc pdr returned PASS (65 s)
     spaced_slip     cfg_update 3 cycles apart (the rule of spaced_*, proved
                     at one rate), the same clocks: FAIL as expected, run
                     pattern broken at step 75
     status_slow     PASS (25 s); status_slower FAIL at step 94
     every other proof, search and cover gave its expected result

So the configuration load keeps the run pattern, with the lane clock down
to three quarters of the core clock's rate, at the update spacing that the
top gives, and with occasional lost quarter periods down to four cycles
between updates. The spacing of three cycles, proved with both clocks at
one rate, is broken by a single lost quarter period. The partition's rules
put no least spacing on ``cfg_update`` until then, and two cycles apart
broke the pattern at one rate before (``pulses_offset``); the
specification (plan section 2.6) and the interface notes now ask for
pulses at least four cycles apart, which the top keeps with room. Exploratory runs on working copies: four cycles apart
fails at step 91 with the lane clock down to three quarters, and three
cycles apart fails with one lost quarter period in 16, 41 or 101 steps. The
``frozen_*`` proof (the top's pulses before the hold) passed by k-induction
with the lane clock down to three quarters; ``spaced_offset``'s rules with
that clock fail by PDR (step 71).
