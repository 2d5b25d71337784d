.. ==========================================================================
.. readbus.rst : lane read bus as a tree for the 1.1 GHz grade
.. ==========================================================================

===================================================
Lane read tree for 909 ps (runs R105 to R107)
===================================================

Release 1.3 closes the top at 909 ps. The eight lane banks now return
their read words to the register file through a tree of ORs in place of a
chain along the strip (commit 9f9cb11). No register is added, moved or
removed, and the AXI read latency and every port cycle stay. The new top
is proved equal to release 1.2's at its ports, register for register
(commit 7d31896).

1. Cause
========

Run R78 timed release 1.2's routed top at 909 ps (``runs/measure_1g1.rst``).
One class fails at setup, listed below.

.. list-table::
   :header-rows: 1

   * - Session
     - Class
     - Clocks
     - Ends
     - WNS ps
     - TNS ps
   * - func SS
     - config, ``partition_status``
     - ``core_clk`` to ``csr_clk``
     - 7
     - -61.9
     - -142.2

Every failing end is ``u_csr.r_data_q``, read from partition 7's FIFO
level (worst ``u_lane7/fifo_level[1]`` to ``u_csr.r_data_q[1]``). The path
leaves the core domain at byte 7, passes byte 7's read select, then the OR
of each byte from 6 to 0 along about 1 mm of strip, and the register file's
read multiplexer, all in one core period. A trial layout at 909 ps, which
has no run record, showed the same path failing from the error counters of
``g_byte[7].u_ctrl`` into every bit of ``r_data_q``.

2. Change
=========

Each byte's read word is zero unless the read address selects it, so the
words can be ORed in any order. The chain ``lane_read[b] = lane_read[b + 1]
| read_data`` became a tree, and byte 7's word passes three ORs in place of
seven. The three kinds of node are listed below, each kept through
synthesis so that the words are not gathered in one place.

.. list-table::
   :header-rows: 1

   * - Node
     - Inputs
     - Meets at
   * - ``lane_pair[p]``
     - bytes 2p+1 and 2p
     - bytes 6, 4, 2 and 0
   * - ``lane_half[h]``
     - pairs 2h+1 and 2h
     - bytes 4 and 0
   * - ``lane_read``
     - both halves
     - byte 0, into ``u_csr``

Two chains of four bytes, merged at byte 0, were the other candidate. They
pass four ORs from byte 7 and, like the tree, carry a second word across
byte 2, where the strip's densest cut lies (plan, section 6.2). The tree
costs one word more than two chains, between bytes 5 and 4 and between
bytes 1 and 0, where R70's placement crossed at most 638 and 567 nets
against 825 at byte 2, and saves one OR more, so it was taken. Against the chain, the densest cut gains 32 nets:
857 placed and about 877 routed on R70's counts, against 876 at the 60% use
that the strip's 43.20 um allows.

3. Synthesis (R105, R106)
=========================

The top was synthesized at 909 ps with the project's script and settings,
release 1.2's RTL as R105 and the tree as R106, and the paths into
``u_csr.r_data_q`` were reported from the error counters of every byte.
Synthesis estimates wires by fan-out and knows nothing of the strip, so
the figures below measure the logic alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chain (R105)
     - Tree (R106)
   * - Registers
     - 4,915
     - 4,915
   * - Cells
     - 20,687
     - 20,686
   * - Cell area
     - 5,645.5 um2
     - 5,639.8 um2
   * - Worst lane read path
     - ``crc_count[31]`` of byte 7 to ``r_data_q[31]``
     - ``crc_count[13]`` of byte 7 to ``r_data_q[13]``
   * - Cells after the counter's flop
     - 12
     - 8
   * - Links of the read bus on it
     - 7 (AO221 each)
     - 3 (OR3, OR2, OR2)
   * - Arrival at ``r_data_q``
     - 716.2 ps
     - 492.7 ps
   * - Slack, ideal clocks and no strip
     - +151.9 ps
     - +375.4 ps

Synthesis folds each byte's select into its chain link as an AO221 of
about 51 ps, and the tree's ORs take 36 to 48 ps. The worst path of R105 is
shown below, from its report.

.. code-block:: text

   87.5   87.5  count[31] CLK -> QN     DFFHQNx1
   33.6  121.1  _26723_  A -> Y         INVx1
   49.9  171.1  _26725_  A1 -> Y        AO32x1   lane_read[255]
   51.3  222.3  _26726_  C -> Y         AO221x1  lane_read[223]
   ...                                           (five more links)
   57.9  537.3  _26732_  C -> Y         AO221x1  lane_read[31]
  179.0  716.2  three cells of u_csr to r_data_q[31]

The same for R106:

.. code-block:: text

  113.0  113.0  count[13] CLK -> QN     DFFHQNx1
   73.0  186.0  _24550_  B1 -> Y        OA332x1
   22.5  208.4  _24551_  B -> Y         OAI21x1
   48.2  256.7  _25856_  A -> Y         OR3x1    lane_pair[109]
   38.1  294.8  _25857_  B -> Y         OR2x2    lane_half[45]
   36.1  330.9  _25858_  B -> Y         OR2x2    lane_read[13]
  161.9  492.7  three cells of u_csr to r_data_q[13]

With the tree, the latest path into ``r_data_q`` in synthesis is the
status read from ``u_cmd.core_reset_status`` (arrival 622.1 ps).

4. Proof and bench (R107)
=========================

``make formal-readbus`` compares the top's RTL with release 1.2's
(commit 76154f9). Each register is cut into an input for its output and
outputs for its data and clock, and each SRAM, clock gate and partition
into inputs for its output pins and outputs for its input pins. Both tops
are then compared as logic over the same register and box outputs, which
proves them equal at their ports from every state, reset included. The
results of the proof and of the self-test's two faulty copies are listed
below.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``formal-readbus``
     - commit 7d31896
     - PASS, 738 register words and 2,701 ports paired by name, 16 s
   * - self-test ``late``
     - ``r_data_q`` loaded in the response state, one CSR cycle late
     - FAIL as expected, the solver's difference lies at ``r_data_q``'s
       data input
   * - self-test ``registered``
     - the east half's read word registered on ``csr_clk``
     - FAIL as expected, the register ``east_q`` has no partner

The equivalence checker of the flow takes no RTL as its candidate and did
not pair the registers of release 1.2's RTL and netlist by name, so the
comparison runs on Yosys's SAT solver. With its registers free, the
checker did prove release 1.2's RTL against the tree's synthesized netlist,
in a run by hand that is not a make target.

The locked testbench passed on a clean export of commit 7d31896 (sign-off's
``--only lock,design,bench,coverage``): PARTIAL with nothing failed, the
bench's 25 items and coverage's 3 passing, 2,112 bits per cycle and a
latency of 6 cycles. The export has no lock beside it, so its lock step
was not applicable. The lock passed (3 of 3) in a run of its own on the
working checkout, whose ``rtl/``, ``tb/`` and ``tests/`` equal the commit.

5. Not run
==========

No layout was run. The tree's gain at 909 ps, the repeaters of its three
nodes along the strip and the 32 nets that it adds at the densest cut are
for release 1.3's layout to show, with ``make strip-terms`` on its
placement. The proofs of the top's synthesized and routed netlists
against the RTL (``make equivalence-vostok_rdp`` and
``equivalence-vostok_rdp-routed``), the mutants and the rest of sign-off
were not run on the tree.
