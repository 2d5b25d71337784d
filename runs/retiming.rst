.. ==========================================================================
.. retiming.rst : decode stage retimed for the 1.1 GHz grade
.. ==========================================================================

=================================================================
Decode stage retimed for 909 ps
=================================================================

Release 1.3 closes the partition's layout at 909 ps. The partition's RTL
now converts symbols to digits in L2, behind the symbol shifter, instead of
in the decoders of L3 (commit 7d72f05). Latency, the register count and
the stage of every setting are unchanged, and the retimed stages are proved
equal to release 1.2's at one pin's ports.

1. Release 1.2 at 909 ps
========================

Run R77 timed release 1.2's routed partition at 909 ps with sign-off's
layout, extraction and libraries, in the timer alone, func mode. The full
table is in ``runs/measure_1g1_partition.txt``. The same script at 1000 ps
repeats sign-off's +41.7 ps. The figures per corner are listed below (ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Failing endpoints
     - WNS
     - TNS
     - L2 ``shifted_q``
     - L3 ``data_q``, ``illegal_q``
   * - SS
     - 38
     - -49.3
     - -610.0
     - +57.8
     - -49.3, -48.4
   * - TT
     - 0
     - +110.2
     - 0
     - +322.6
     - +233.0, +233.7
   * - FF
     - 0
     - +152.1
     - 0
     - +462.7
     - +386.4, +390.4

Of the 38 failing endpoints at SS, 37 lie in the decode stage of pins 0,
2, 3, 5, 6 and 8 (``data_q``, ``illegal_q``, ``value_history_q`` and
``illegal_history_q``), and every one starts at ``shifted_q`` of its pin.
The 38th is ``rd_crc_err`` in C1, short by 0.02 ps through a hold buffer.
The worst path, from ``shifted_q[26]`` to ``data_q[21]`` of pin 2, is shown
below with its delays summed by step.

.. list-table::
   :header-rows: 1

   * - Step
     - Delay (ps)
   * - clock to output of ``shifted_q``
     - 61.0
   * - symbol to digit (OR2, INV, OR2, INV)
     - 140.3
   * - base-3 sum
     - 613.1
   * - group select (OA332, INV)
     - 64.3

The shift stage's own worst path at SS is the setting path from
``u_config.shift_q`` through the select decode and the multiplexer into
``shifted_q``, +57.8 ps. The symbols through the multiplexer have +374.1
ps (from ``l1_sym_q``) and +388.5 ps (from ``history_q``). Any logic placed
behind the multiplexer lengthens the setting path as well, so only about
one gate fits there.

2. Change
=========

The conversion to digits depends on no setting and feeds only the
decoders, so it was moved behind the multiplexer, ahead of ``shifted_q``.
L2 holds a 2-bit digit code per symbol in place of the symbol: the high
bit is the symbol's high bit, and the low bit is the XOR of both. Digits 0
to 2 are coded 00, 01 and 10, and a slicer error (10) becomes the spare
code 11. The decoder takes digit bit 0 straight from the flop and digit
bit 1 through one AND, flags code 11 as a slicer error and forms the same
base-3 sum. The group select and its history are unchanged. The plan
(sections 2.1, 2.3 and 9) and the reference model's framer follow the
change, and a new model test compares the decode of every digit code
sequence with that of its symbols.

The pairing of symbols into base-9 digits was tried first. Its adders
behind the multiplexer put about 250 ps on the setting path in
synthesis's estimate, against the 57.8 ps that the layout left, and it
was dropped.

3. Synthesis
============

Both RTL trees were synthesized at 909 ps with the project's script and
settings, release 1.2's as R90 and the retimed one as R91. The counts and
synthesis's estimate of the layout are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R90)
     - Retimed (R91)
   * - Registers
     - 2,341
     - 2,341
   * - Cells
     - 11,157
     - 11,392
   * - Cell area
     - 2,737.6 um2
     - 2,766.0 um2
   * - Estimated slack at 909 ps
     - +1 ps
     - +6 ps
   * - Latest decode path, arrival and slack
     - 867.7 ps at ``data_q``, +1.2 ps
     - 855.7 ps at ``illegal_q``, +5.7 ps
   * - Inputs of the 27 base-3 sums ready at
     - 218.5 ps
     - 188.4 ps
   * - Outputs of the sums built for speed
     - 709.0 to 714.9 ps (27)
     - 670.9 to 676.9 ps (18)

The 235 added cells are mostly the 189 XORs of L2. Synthesis spends the
decode stage's gain on area where its estimate allows: nine of the 27
sums are built small, with outputs at 747.1 ps. With ideal clocks and no
wires, the worst L2 endpoint moves from +133.5 to +114.6 ps by the XOR,
and the worst L3 endpoint from +68.3 to +66.4 ps. The gain in the decode
stage is thus about 30 ps, smaller than the 49.3 ps that R77 found at SS,
and the layout's repair at 909 ps has to provide the rest. Release 1.2's
layout was repaired against 1000 ps, where the decode paths had +41.7 ps
and the setting paths of L2 +148.8 ps.

A further step, not taken, registers digit bit 1 and the slicer error of
each symbol as well (189 more registers). Synthesis then has the sums'
inputs ready at 130.1 ps and builds all 27 small, with the latest path at
+2.5 ps.

4. Equivalence
==============

``make formal-retime`` compares one pin's shift and decode stages of
release 1.2 (``rdp_symbol_shift``, ``rdp_decode_11b7s`` and
``rdp_group_select`` of commit 76154f9) with the retimed ones (R92). Both
start from reset (``run`` low at the first edge), and the symbols,
``shift`` (all 32 values), ``group_back`` and ``run`` are free at every
edge. ``data_q`` and ``illegal_q`` are asserted equal at every later edge.
The proof ends in k-induction at depth 6, with the base case passing to
the same depth, in 100 s. Every register of both copies is rewritten at
every edge, so depth 6 covers the three stages of state. The units alone
are not compared, since their ports carry symbols before and digit codes
after. ``rdp_lane_frame`` changed only in the name of its L2 bus.

``make formal-retime-selftest`` runs the same comparison with the group
setting registered together with the shifted word, so that the group
select works one stage early, as it would if it were folded into the
shift stage (R93). It fails at step 3, where ``group_back`` changes with
``run`` high, as expected.

The models of the existing frame tasks (the four proofs, the self-tests
and both searches) still build, and each mutant's selection still finds
exactly one cell.

5. Bench
========

``signoff run signoff/rdp_lane.toml -j 3 --only
lock,design,bench,coverage,mutants`` on the retimed RTL (R94) gave SIGNOFF
PARTIAL with nothing failed: lock, design and bench (17 items, 251 s)
passed, coverage 100.0% of lines and 98.8% of branches, mutants 29 of 30
and 18 of 20 caught (93.3% and 90.0% by the design's own bench). The
survivors are those of release 1.2, under new numbers: bit 14 of pin 3's
``data_q`` reset value (now mutant 3, was 2) and the two clock gate
enables (96 and 105). Mutant 4, ``run_last_q`` inverted, is caught by the
reload bench as before. The bench's figures are 2,112 bits per cycle and
a latency of 6 cycles. The model's tests pass (61).

6. Not run
==========

No layout was made with the retimed RTL, so its timing at 909 ps is
synthesis's estimate only. Equivalence of the synthesized netlist with
the RTL, the gate-level runs and the other sign-off checks were not run.
Of the existing formal targets, only the models were built and
``equal_2`` was proved again. The shift mode was not timed, since its
constraints do not depend on the period.
