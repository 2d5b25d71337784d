.. ==========================================================================
.. shift_mode_views.rst : shift-mode timing views on the layouts of R57
.. ==========================================================================

=============================================
Shift-mode timing views on the layouts of R57
=============================================

The hand-off views of release 1.0 modelled the functional mode only, so
chip integration had no view to time the block in scan shift, and the top's
sign-off timed the partitions' scan inputs in shift mode only where a
functional arc happened to stay alive. These runs add shift-mode views of
both levels, compare the top's analysis on them with flat timing, and try
one view of the partition that holds both modes for the top's sign-off.
They were made on a working copy of commit 22aa400 whose build folder holds
the layouts and sign-off outputs of R57, with four threads, but for the
first sign-off run below, which took the command's own six sessions at
once. ``make handoff`` ran no layout stage and took 2 minutes 50 seconds
once the views were made. The top's functional timing views that it wrote
again equal those of R57 byte for byte, and ``make handoff-selftest``
passed its nine cases.

Shift-mode views
----------------

``make handoff`` now also writes ``rdp_lane_shift_<corner>.lib`` and
``vostok_rdp_shift_<corner>.lib`` at SS, TT and FF, one corner a session,
from the shift-mode constraints without their driving cells. The
partition's views reuse the parasitics of its functional views, and each
top view is written with the partition's shift view of the same corner.

The partition's shift constraints put one clock on both the ``scan_clk``
and the ``core_clk`` port, because the top feeds ``scan_clk`` to both in
this mode. The timing model then refers every arc to the ``scan_clk`` pin,
the core chains' included, although the top reaches the two pins by
separate trunks. The view is therefore written with ``core_clk`` as a clock
of its own (``scan_clk_core``, same waveform). The top's analysis on both
versions of the view against flat timing, by ``make handoff-scan-in``, is
listed below as the least and most of views less flat, in ps, over the 16
ports of the core chains and the 48 of the lane chains.

.. list-table::
   :header-rows: 1

   * - Check
     - Core chains, one clock
     - Core chains, two clocks
     - Lane chains, one clock
     - Lane chains, two clocks
   * - FF hold
     - -7.31 to -0.75
     - +0.03 to +0.15
     - +0.03 to +0.06
     - +0.03 to +0.06
   * - SS hold
     - -12.63 to -3.67
     - -0.08 to +0.04
     - +0.01 to +0.04
     - +0.01 to +0.04
   * - FF setup
     - -5.88 to -0.05
     - -0.16 to -0.07
     - +0.01 to +0.06
     - +0.01 to +0.06
   * - SS setup
     - -10.70 to -3.47
     - -0.07 to +0.03
     - -0.08 to -0.04
     - -0.08 to -0.04

The one-clock view read the core chains up to 12.6 ps low, in setup and
hold alike, so it was pessimistic here. Nothing in the view bounds the sign
of that error on another layout. With two clocks both chain kinds agree
with flat timing within 0.16 ps.

The read-back loads each shift view, compares its pins with the abstract,
and requires setup and hold on every ``scan_in`` pin and a clock-to-output
arc on every ``scan_out`` pin, each from a pin that carries ``scan_clk``:

.. code-block:: text

   read_views: rdp_lane_shift_fast scan arcs from scan_clk, core_clk: 8 scan_in with setup and hold, 8 scan_out with clock-to-output, 0 incomplete
   read_views: vostok_rdp_shift_fast scan arcs from scan_clk: 80 scan_in with setup and hold, 80 scan_out with clock-to-output, 0 incomplete
   handoff-readback: PASS (28 views, 10 logs, 0 failing)

The top's netlist is now linked with the partition's shift views in shift
mode. Its FF hold there fell from +17.0 ps (functional views) to +10.7 ps,
near the +10.4 ps of the worst ``scan_in`` path below. The layout tool
warns that the partition's ``scan_clk`` and ``core_clk`` pins cannot be
known to switch together, which the read-back accepts for these pins
alone. The self-test
removes the two arcs of ``scan_in[3]`` from a copy of the partition's
typical shift view, and the read-back fails on it:

.. code-block:: text

   Error: read_views.tcl, 119 typical view lacks scan arcs at scan_in[3] (setup, hold)
   handoff-selftest: lost-scan-arcs failed as expected
   scan-in-paths: ff hold: the top on views times no path from scan_in[3], scan_in[11], scan_in[19], scan_in[27], scan_in[35]
   handoff-selftest: scan-in-untimed failed as expected

The second case runs the comparison below on the same fault in the fast
view, which then fails for want of the top's paths.

Scan inputs against flat timing
-------------------------------

``make handoff-scan-in`` times the worst setup and hold from each
``scan_in`` port twice in shift mode: on the top's netlist and parasitics
with the partition's shift views, and flat on both levels' netlists and
parasitics, as ``check-flat-timing`` reads them. Both use the layout tool's
timer, in a session of their own at each corner, and the flat session takes
the port budgets' reference pin from the top alone, as flat timing does. It
took 25 seconds. The ten worst hold paths at FF:

.. code-block:: text

   shift, ff, hold: 64 ports into u_lane*, views minus flat from +0.03 to +0.15 ps, mean +0.05 ps
     port            views ps   flat ps   diff ps  views endpoint           flat endpoint
     scan_in[4]         10.44     10.40     +0.04  u_lane0/scan_in[4]       u_lane0/u_frame.g_group[6].u_group.data_q[15]$_SDFF_PP0_/SI
     scan_in[0]         10.68     10.62     +0.06  u_lane0/scan_in[0]       u_lane0/u_frame.l1_sym_q[46]$_SDFF_PP0_/SI
     scan_in[2]         11.48     11.43     +0.05  u_lane0/scan_in[2]       u_lane0/u_frame.g_group[2].u_group.value_history_q[20]$_SDFF_PP0_/SI
     scan_in[5]         14.48     14.44     +0.04  u_lane0/scan_in[5]       u_lane0/u_frame.g_group[7].u_group.data_q[9]$_SDFF_PP0_/SI
     scan_in[3]         22.51     22.46     +0.05  u_lane0/scan_in[3]       u_lane0/u_frame.g_shift[4].u_shift.history_q[42]$_SDFF_PP0_/SI
     scan_in[1]         23.57     23.54     +0.03  u_lane0/scan_in[1]       u_lane0/u_frame.g_group[1].u_group.data_q[27]$_SDFF_PP0_/SI
     scan_in[7]         40.86     40.80     +0.06  u_lane0/scan_in[7]       u_lane0/u_read.read_base_q[4]$_SDFF_PP0_/SI
     scan_in[6]         49.62     49.56     +0.06  u_lane0/scan_in[6]       u_lane0/u_output.rd_data[29]$_SDFF_PP0_/SI
     scan_in[9]         56.78     56.75     +0.03  u_lane1/scan_in[1]       u_lane1/u_frame.g_group[1].u_group.data_q[27]$_SDFF_PP0_/SI
     scan_in[12]        59.73     59.69     +0.04  u_lane1/scan_in[4]       u_lane1/u_frame.g_group[6].u_group.data_q[15]$_SDFF_PP0_/SI

Each list of ten, ranked by flat slack, is summed up below (slack in ps).

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst, views
     - Worst, flat
     - Views less flat, ten worst
     - Ports of the ten
   * - FF hold
     - +10.44
     - +10.40
     - +0.03 to +0.06
     - ``scan_in[0]`` to ``[7]``, ``[9]``, ``[12]``
   * - SS hold
     - +77.34
     - +77.30
     - -0.02 to +0.04
     - ``scan_in[0]`` to ``[8]``, ``[12]``
   * - FF setup
     - +4,769.57
     - +4,769.70
     - -0.13 to +0.04
     - ``scan_in[25]``, ``[39]``, ``[51]``, ``[55]``, ``[56]``, ``[58]``
       to ``[62]``
   * - SS setup
     - +3,435.11
     - +3,435.11
     - -0.08 to 0.00
     - the same as at FF

Every port's worst path ends in partition b = port / 8 in both analyses,
at the partition's pin ``scan_in[port mod 8]`` on views and at the first
flop of that chain flat. The hold margin is least in ``u_lane0``, nearest
the west pins.

One view for both modes
-----------------------

The top's sign-off times each partition by one Liberty view a corner, in
every mode, from the flat layout with the partitions as their views
(``signoff help levels`` and ``timing``). A view that serves both modes
must therefore keep each mode's arcs out of the other mode. The merged view
of a corner (``scripts/handoff/merge_views.py``) holds the partition's
functional and shift-mode cells as one, with ``when : "!test_mode"`` on
every functional timing group and ``when : "test_mode"`` on every shift
group. Both of the top's modes hold ``test_mode`` by case analysis (0 in
functional, 1 in shift), and the timer disables an arc whose condition the
constants make false. The shift view's tables are renamed so that the two
views' templates do not clash.

A copy of the top's sign-off settings pointed at the merged views
(``build/trial/vostok_rdp.merged.toml``), and the timing group was run
with it and with the settings as committed, one after the other:

.. code-block:: text

   signoff run signoff/vostok_rdp.toml --only timing --out build/trial_func             37 min
   signoff run build/trial/vostok_rdp.merged.toml --only timing -j 4 --out build/trial_merged   48 min

Both ended ``SIGNOFF PARTIAL`` with all eight timing checks passed. Their
per-endpoint slack tables (``timing/<mode>/<corner>/sta.tsv``) compare as
listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional views
     - Merged views
   * - Functional mode, endpoints at each corner
     - 32,218
     - 32,218
   * - Functional mode, worst setup and hold at SS, TT and FF (ps)
     - +52.0 / +56.5, +213.4 / +32.7, +278.9 / +18.6
     - the same
   * - Functional mode, worst-path reports
     - reference
     - byte for byte the same
   * - Functional mode, endpoints that moved by more than 1.5 fs
     - reference
     - 80, 14 and 22 at SS, TT and FF, all tighter, at most 0.07 ps
       (output hold at ``scan_out[1]`` at FF, +273.15 to +273.08 ps)
   * - Shift mode, endpoints at each corner
     - 35,862
     - 42,150
   * - Shift mode, ``scan_in`` ports timed into the partitions
     - 16, the core chains
     - 64
   * - Shift mode, worst hold at SS, TT and FF (ps)
     - +56.5, +32.7, +17.9
     - +56.5, +32.7, +12.9
   * - Shift mode, worst ``scan_in`` hold into a partition at FF (ps)
     - +41.5, ``scan_in[7]``
     - +12.9, ``scan_in[2]``
   * - Shift mode, worst setup at SS (ps)
     - +3,449.2, ``scan_in[39]``
     - the same

The functional views leave the lane chains' ``scan_in`` pins untimed in
shift mode, because their arcs refer to the held ``lane_clk``. With the
merged views every one of the 64 ports is timed, and the worst shift-mode
hold at FF becomes ``scan_in[2]`` into ``u_lane0``. Sign-off's timer reads
these paths 1.5 to 3 ps higher than the layout tool's flat timing
(``scan_in[2]`` +12.9 against +11.4 ps, ``scan_in[4]`` +13.3 against
+10.4 ps).

No functional path got looser, and no functional figure or worst path
changed. The endpoints that moved are all timed from an output pin of a
partition (``rd_data``, ``fifo_overrun``, ``scan_out``): the timer takes
the driver's slew over every arc into the pin, the disabled arcs of the
other mode included. A session of sign-off's timer on the trial's layout
and parasitics confirmed it. With the functional groups left without a
condition and only the shift groups under ``test_mode``, the output hold at
``scan_out[1]`` still read +273.08 ps, and its slew at ``u_lane0/scan_out[1]``
was 16.4235 ps against 16.4361 ps with the functional view alone.

Sign-off's audit session listed 3,088 partition input pins at SS in each
mode whose other mode's setup arcs start at a held clock pin, which the
timer's own check counts as unconstrained. The ``constrained`` check of
sign-off passed in both modes (0 endpoints unconstrained).

The merged views are adopted. ``make views-rdp_lane-func-shift`` writes
``build/flow/rdp_lane/views/rdp_lane_func_shift_<corner>.lib`` from the
functional views and the hand-off's shift views, and the top's sign-off
settings point there. The top's layout reads the functional views as
before, so the layouts are unchanged. The shift-mode hold from ``scan_in``
into the partitions is now reported by the top's sign-off under
``timing/shift/<corner>/`` (``hold.rpt`` and ``sta.tsv``, item
``hold/shift/FF``).

Not checked
-----------

The comparison with flat timing uses the layout tool's timer on both
sides, as ``check-flat-timing`` does. Sign-off's timer reads the same paths
up to 3 ps higher, as R53 to R55 found for the lane clock multiplexer, and
sign-off has no flat run to compare with. The ``scan_out`` paths and the
top's own shift views were read back and not compared with flat timing.
No capture mode is constrained, so no capture view exists.
