.. ==========================================================================
.. release_1_2_attempt.rst : run R74, first release run of release 1.2
.. ==========================================================================

==================================================
R74: first release run of release 1.2
==================================================

Run R74 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit f85a782, beside the locked limits and with an empty build folder,
followed by ``make handoff``. It started at 12:25 and the sign-off of the
top ended at 13:39.

Layouts
-------

The partition was rebuilt from its RTL. Its synthesized netlist, routed
DEF, routed netlist, abstract and functional timing views equal R62's byte
for byte; only the two-mode views that the top's sign-off reads differ,
since they now take their functional half from the hand-off's extraction
(``runs/handoff_corrections.rst``). The top's routed DEF and netlist equal
those of R72, which was built step by step in the working build, byte for
byte.

Sign-off
--------

The partition passed under the release bars:

.. code-block:: text

   SIGNOFF PASS rdp_lane: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The top passed every check but the record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 243 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
         fail cell_area_um2: 4238.1, recorded as 4150.6 (within 83)
   figures: ... die_area_um2=1.0278e+05 cell_area_um2=4238.1
     wire_length_um=6.4515e+05 power_mw=379.48 setup_slack_ns=0.03229
     hold_slack_ns=0.001804 timed_endpoints=37199
   SIGNOFF FAIL vostok_rdp (not signed off): 29 passed; failed: record

The recorded cell area was R71's, the sign-off of layout R70. R72 added
219 hold cells on the lane banks' paths, and after it only the slacks were
recorded again (R73), so the record kept R70's area, 2.1% under R74's
against the 2% that the release bars allow. The record now holds R74's
area, wire length and power, written by sign-off's own ``--record`` on the
same layout (run R75, ``--only size,placement,routing,power``). A new
release run is needed for the top to pass under the release bars.

Figures of the top: die 102,780 um2, 33,204 routed cells, power at the
workload 379.5 mW, IR drop 2.47%, setup +32.3 ps at SS, hold +1.8 ps at FF
in both modes, coverage 100% of lines and 97.9% of branches, mutants 29 of
30 and 20 of 20.

Own checks
----------

Every project check of ``make signoff`` ran and passed
(``build/signoff/summary.txt``): the top's synthesized and routed netlists
EQUIVALENT to the RTL and the self-test NOT-EQUIVALENT on the top without
the hold; the configuration reset check on ``rtl/``; both floorplan checks
(71 lines, 0 failures at the top) and the top's self-test (the turned
buffer and the port on M4 found); flat timing (setup +36.3 ps at SS, hold
+4.6 ps at FF in both modes); the worst paths (160 paths in 8 sessions);
the clock and Gray report (``core_clk`` 533.3 to 585.0 ps, skew 51.6 ps;
Gray buses 476.2 ps and 57.5 ps at most); the SLVT share (16.4% at the top,
6.6% in the partition); the scan shift through all 80 chains (23,643
flops); the scan exceptions; the four-state reset check; the self-tests;
and the formal runs (mutants and their self-test, the configuration hold,
the trace replays and the reload bench that catches mutant 4). ``make
signoff`` took 1 hour 24 minutes: the layouts and views about 15 minutes,
the partition's sign-off 14, the top's 45 and the own checks 10.

Hand-off
--------

``make handoff`` was started on R74's build after the sign-off and was
still running when the machine that held the build was shut down. Its log
and views were lost with the build folder and were not read, so R74 gives
no hand-off result. The next release run of 1.2 repeats ``make signoff``
and ``make handoff`` from a clean checkout.
