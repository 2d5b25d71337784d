.. ==========================================================================
.. measure_1g1.rst : release 1.2's layouts timed at the 1.1 GHz period
.. ==========================================================================

=====================================
Release 1.2 at 909 ps (runs R77, R78)
=====================================

1. Method
=========

Release 1.2's routed layouts (run R76, commit 76154f9) were timed at the
1.1 GHz grade's period in the timer alone, before any change for the grade.
Each level was read with sign-off's own extraction of that run (its
``parasitics/<corner>.spef``) and the grade's functional constraints
(``CORE_PERIOD_PS=909``, ``csr_clk`` at 1,818 ps), at SS, TT and FF, in
both modes. The top was timed by ``make grade-ends`` (scripts/timing/),
which lists every failing end and sorts it into the net classes of
``make repair-classes`` by the pins where its path starts and ends. The
partition was timed on sign-off's layout with the same constraints, one
pin's register groups at a time.

The same scripts at 1,000 ps give the top +29.1 ps of setup at SS, where
sign-off read +32.3 ps, and +1.8 ps of hold at FF as sign-off did, and the
partition +41.7 ps of setup at SS, as sign-off did.

2. Top (R78)
============

The table lists every failing end of the top, with the margin at the pins
of the typical-only capture buffers in the constraints (commit e816381).
Without that margin the hold rows are absent and FF hold is +1.8 ps.

.. table::

   ========  =====  =========  ================  =================  ====  ========  ========
   Session   Check  Class      Detail            Clocks             Ends  Worst ps  TNS ps
   ========  =====  =========  ================  =================  ====  ========  ========
   func SS   setup  config     partition_status  core_clk > csr_clk    7     -61.9    -142.2
   func FF   hold   capture    --                core_clk             4      -3.2      -8.9
   shift FF  hold   capture    --                scan_clk             4      -3.2      -8.9
   ========  =====  =========  ================  =================  ====  ========  ========

Every failing setup end is ``u_csr.r_data_q`` from ``u_lane7/fifo_level``,
the register read of the last partition's FIFO level across the strip
(worst ``u_lane7/fifo_level[1]`` to ``u_csr.r_data_q[1]``). TT and the
shift mode have no failing setup end, and SS no failing hold end. The
classes that the plan expected to bind (the read enable into the
partitions' SRAMs, the read streams to the controller ports, the capture
path and ``csr_clk`` to ``core_clk``) have no failing end. Worst slack of
each session:

.. table::

   =======  ======  =======  ======
   Mode     Corner  Setup    Hold
   =======  ======  =======  ======
   func     SS        -61.9  +29.2
   func     TT       +106.6  +15.7
   func     FF       +156.7   -3.2
   shift    SS      +3215.3  +29.2
   shift    TT      +4084.4  +15.7
   shift    FF      +4573.1   -3.2
   =======  ======  =======  ======

3. Partition (R77)
==================

Only SS fails, in the decode stage: 38 ends from ``shifted_q`` into
``data_q``, ``illegal_q`` and the group history of pins 0, 2, 3, 5, 6 and
8, WNS -49.3 ps and TNS -610.0 ps. TT (+110.2 ps) and FF (+152.1 ps) have
none. The worst path, ``shifted_q[26]`` to ``data_q[21]`` of pin 2, spends
140 ps in the symbol-to-digit gates, 610 ps in the base-3 sum and 65 ps in
the group select. Worst slack of each stage at SS, TT and FF:

.. table::

   ============================  ======  ======  ======
   Stage                         SS      TT      FF
   ============================  ======  ======  ======
   L2 ``shifted_q``               +57.8  +322.6  +462.7
   L2 ``history_q``              +215.4  +342.2  +391.4
   L3 ``data_q``                  -49.3  +233.0  +386.4
   L3 ``illegal_q``               -48.4  +233.7  +390.4
   L3 ``value_history_q``         -18.1  +259.9  +404.4
   L3 ``illegal_history_q``       -13.2  +258.7  +400.7
   ============================  ======  ======  ======

The shift stage's worst path is the setting path (``u_config.shift_q``
through the select decode into ``shifted_q``, +57.8 ps). Its data paths
from ``l1_sym_q`` and ``history_q`` through the mux have +374.1 and +388.5
ps, so logic on the symbols ahead of the mux lengthens only those. The full
list by register group and pin is in ``runs/measure_1g1_partition.txt``.

4. What the grade changes answer
================================

* Partition, decode stage (R77): the symbol-to-digit conversion moves into
  L2 behind the shift mux (record ``runs/retiming.rst``).
* Top, ``config``/``partition_status`` core to CSR (R78): seven ends of one
  register read, left to the layout's repair at 909 ps.
* Top, ``capture`` hold at FF (R78): the new margin at the typical-only
  capture buffers, left to the layout's hold repair.

5. Not run
==========

The partition was not timed in shift mode, which does not depend on the
period. The top's sessions read the kit's libraries with the clock gates'
enable conditions taken off the sequential ones, as sign-off times them,
not sign-off's own copies.
