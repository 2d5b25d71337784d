.. ==========================================================================
.. one_commit_closure.rst : runs R52 to R56, both levels at one commit
.. ==========================================================================

================================================
R52 to R56: both levels signed off at one commit
================================================

These runs remove the calibrated CSR correction, find why the shift-mode
hold on ``scan_in`` was thin, and end in one ``make signoff`` from a clean
checkout. R52 to R55 were made in a working copy with six threads; R56 is
the clean run. Latencies are at SS with the 5% derates unless FF is named.

CSR delay line on the extraction rules (R52)
--------------------------------------------

The top's clock tree stage balances the CSR delay line against the core
registers' mean clock arrival at FF. On R51 its estimate read the core
registers 376 ps after the port, against 326 ps extracted, and the line
was balanced to a target lowered by 34 ps, measured on R49. The layout
tool's estimate foretells extraction only from rules that its session has
read. Without them it takes the platform's wire values and ignores
``set_wire_rc -clock`` (the core arrival did not move when the clock wires
were set to any layer from M4 to M7, nor to 0.5 ohm and fF a um). The
clock tree stage now reads the extraction rules first, and the correction
is gone.

.. list-table::
   :header-rows: 1

   * - Figure, core and CSR registers of the top
     - R51 (correction)
     - R52 (rules)
   * - Estimate on the placed top, core registers, FF
     - 375.6 ps
     - 321.7 ps
   * - Estimate at the clock tree stage, CSR less core, FF and SS
     - -35.7, -21.4 ps
     - -4.9, +21.1 ps
   * - Extracted on the routed top, CSR less core, FF and SS
     - -1.0, +28.0 ps
     - -0.3, +28.6 ps
   * - Delay line stages
     - 8
     - 8

The extracted figures are from the flow's own extraction. Sign-off's
extraction of R51, read in the same session, put the CSR registers 8.3 ps
before the core registers at FF and 19.0 ps after them at SS. R52's top
met setup by 72.2 ps at SS and hold by 16.6 ps (func) and 18.3 ps (shift)
at FF in the flow's final report.

Shift-mode hold on scan_in (R53 to R55)
---------------------------------------

On R51, ``scan_in[0]`` into the first flop of a chain of ``u_lane0`` met
shift-mode hold at FF by 4.7 ps in the partition's sign-off and by 0.7 ps
in flat timing. The path was taken apart stage by stage in both analyses:

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Partition, sign-off's timer
     - Flat, the layout tool's timer
   * - Port arrival less the partition's reference register
     - 0.96
     - 36.09
   * - Capture clock less the reference register
     - 33.03
     - 71.70
   * - Lane clock multiplexer, A2 to Y
     - 31.21
     - 34.87
   * - Slack
     - +4.69
     - +0.70

Three terms make up the 4 ps. The layout tool's timer adds 3.3 ps on the
lane clock multiplexer, whose two inputs ``scan_clk`` drives together in
shift mode, which OpenSTA does not; the same flat session in OpenSTA read
+3.97 ps. The top delivers ``scan_in[0]`` 35 ps after the partition's
budget but clocks the partition 35.2 ps later, which nets -0.24 ps, and the
flow's extraction gives the port net 0.5 fF more.

The margin itself was short for another reason. The flow read the shift
constraints on scenes that had no wires yet, so the mean-arrival reference
was a register clocked 7.4 ps later at FF than the one that sign-off takes,
and hold repair stopped that much short. R53 gives each further mode its
FF scene first, wired (``MODE_REFERENCE_CORNER = fast``, partition only).
The partition alone then read +11.5 ps on the path, and flat timing +9.2.

R54 laid out the top on R53's partition. Flat timing then read +0.8 ps on
``scan_in[5]`` and +1.1 ps on ``scan_in[1]`` into ``u_lane0``, paths that
the partition alone read above +9 ps. The top sees the partitions through
their functional views, so its own repair never sees the chains' inputs,
and its delay from the ports varies from layout to layout. R55 repairs the
chains' inputs in the partition's repair-only shift modes for an arrival
15 ps before the budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - R51
     - R53
     - R54
     - R55
   * - Partition setup SS, flow
     - +63.1 ps
     - +45.9 ps (sign-off's timing only)
     - +44.1 ps
     - +36.3 ps
   * - Top setup SS, flow
     - +63.8 ps
     -
     - +53.0 ps
     - +38.6 ps
   * - Flat hold FF, func
     - +8.9 ps
     -
     - +8.7 ps
     - +9.5 ps
   * - Flat hold FF, shift
     - +0.7 ps (``scan_in[0]``)
     - +9.2 ps (R51's top)
     - +0.8 ps (``scan_in[5]``)
     - +9.5 ps (inside each partition)

The partition's setup fell from +63.1 to +36.3 ps over these runs. The
worst setup path moved from ``fifo_rd_en`` into the SRAM read enables to a
decode path inside the lane frame, and neither was given delay by the new
budgets: the repairs buffered differently each time. Every figure still
meets the specification.

One make signoff (R56)
----------------------

R56 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 506176b. The first call, with ``--record --release`` and an empty
build folder, built both levels to GDS, but the sign-off command refused
the two flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` was then called again with ``--record`` alone in the same
checkout; the layouts were up to date and were not built again. The
checkout stood where no locked limits lie beside it, so the lock check had
nothing to compare (N/A); it passed at the same commit in the working
tree. The layouts equal those of R55 byte for byte (both final DEFs).

.. code-block:: text

   SIGNOFF PASS rdp_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vostok_rdp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   rdp_lane    slack setup/func/SS 0.041656 ns, u_frame.g_shift[2].u_shift.shifted_q[26] to u_frame.g_group[2].u_group.data_q[21]
   rdp_lane    hold  func/FF 0.008601 ns, shift/FF 0.009462 ns
   rdp_lane    ir    drop/VDD 0.336 %, drop/VSS 0.365 % (at most 0.5)
   vostok_rdp  slack setup/func/SS 0.052001 ns, hold func/FF 0.018593 ns, shift/FF 0.017882 ns
   vostok_rdp  ir    drop/VDD 2.2793 %, drop/VSS 2.2866 % (at most 2.5)
   vostok_rdp  power 383 mW on the run test=workload, mode func, corner TT; each rdp_lane counts with the 44.35 mW of its own run
   vostok_rdp  goals die_area_um2 152272 (at most 152300)

The ten worst paths of each level, mode and corner are written by ``make
check-worst-paths``. The first lines of the binding lists, in the layout
tool's timer with the flow's extraction (flat for the top):

.. code-block:: text

   rdp_lane, func, ss: worst 10 setup paths
      36.26  lane_clk   u_frame.g_shift[2].u_shift.shifted_q[26]/QN   u_frame.g_group[2].u_group.data_q[21]/D
      36.69  lane_clk   u_frame.g_shift[6].u_shift.shifted_q[26]/QN   u_frame.g_group[6].u_group.illegal_q/D
      47.91  lane_clk   u_frame.g_shift[8].u_shift.shifted_q[40]/QN   u_frame.g_group[8].u_group.illegal_q/D
      48.16  lane_clk   u_frame.g_shift[0].u_shift.shifted_q[40]/QN   u_frame.g_group[0].u_group.illegal_q/D
      52.14  lane_clk   u_frame.g_shift[6].u_shift.shifted_q[40]/QN   u_frame.g_group[6].u_group.data_q[32]/D
      55.40 .. 61.04    five more decode paths of the lane frame
   rdp_lane, func, ff: worst 10 hold paths
       8.72  core_clk   cfg_group[12]                                 u_config.core_group_q[12]/D
       9.55  lane_clk   u_config.shift_q[0]/QN                        u_frame.g_group[0].u_group.data_q[6]/SI
       9.75 .. 10.47    eight scan paths inside the lane frame
   rdp_lane, shift, ff: worst 10 hold paths
       9.55  scan_clk   u_config.shift_q[0]/QN                        u_frame.g_group[0].u_group.data_q[6]/SI
       9.75 .. 10.48    nine scan paths inside the lane frame; no scan_in path
   vostok_rdp (flat), func, ss: worst 10 setup paths
      36.26  lane_clkN  u_laneN/...shifted_q[26]/QN to u_laneN/...data_q[21]/D, all eight partitions
      36.69  lane_clkN  u_laneN/...g_shift[6]...shifted_q[26]/QN to ...illegal_q/D
   vostok_rdp (flat), func and shift, ff: worst 10 hold paths
       9.55  u_laneN/u_config.shift_q[0]/QN to u_laneN/u_frame.g_group[0].u_group.data_q[6]/SI, all eight partitions
       9.75  u_laneN/u_frame.g_shift[7].u_shift.shifted_q[33]/QN to ...shifted_q[35]/SI

The top's own paths come after the partitions' in every list: its setup
at SS reads +52.0 ps in sign-off, on paths that the flat lists above do
not reach within ten.

.. list-table::
   :header-rows: 1

   * - Own check on R56
     - Result
   * - flat timing, func SS / FF, shift SS / FF
     - setup +36.3 ps, hold +28.2 / +9.5 / +28.2 / +9.5 ps
   * - clock report
     - core_clk 516.0 to 553.5 ps (skew 37.5), lane_clk 224.4 to 245.3 ps
       (20.9), Gray read 476.1 ps / 57.5 ps spread, write 149.9 / 36.0 ps
   * - SLVT share
     - 6.6% partition, 13.5% top
   * - scan shift
     - 80 chains, 23,640 flops, longest 314, all shift
   * - four-state check
     - pass (2 runs)
   * - floorplan
     - outline 49.9% as sized, 53.3% placed; channels 4.32 um
   * - formal runs on the surviving mutants
     - survivors 2, 96 and 105 equivalent by k-induction (111 to 140 s
       each); survivor 4 differs at the partition's ports (13 s); the
       self-test's caught mutant fails all three comparisons

``make signoff`` took 1 hour 40 minutes on 15 cores: 22 minutes to build
both levels to GDS, then 78 minutes for both sign-off runs and the own
checks.

Release run (R57)
-----------------

R57 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit 22aa400, which adds R56's record, beside the locked limits and with
an empty build folder, followed by ``make handoff``. Release 1.0 is that
commit, tagged ``v1.0``.

.. code-block:: text

   SIGNOFF PASS rdp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vostok_rdp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed

   check-floorplan .. formal-mutants-selftest   all thirteen own checks ran and passed
   handoff-readback: PASS (22 views, 8 logs, 0 failing)
   handoff-clocks: PASS (core, lane clocks and Gray buses: PASS, csr_clk: 0 corners failing, scan_clk: PASS)

The hand-off clock report of R57:

.. code-block:: text

   clock        sinks  memories      min      max  limit    skew  limit  result
   core_clk      7812        42    516.0    553.5    590    37.5    100  PASS
   lane_clk0..7  1886         5    224.4    245.3    350    20.9     80  PASS
   corner  clock       sinks      min      max     mean  csr-core  joint skew  limit  result
   ss      csr_clk       822    543.1    563.7    560.0     +20.5        47.7    100  PASS
   ff      csr_clk       822    363.6    378.4    374.4      -2.2        24.9    100  PASS
   scan_clk    23722        82    531.4    678.7   147.4          0  PASS   (shift mode, no limit)
   u_lane0..7  read       7       476.1    800    57.5    120  PASS   (Gray, worst of 8)
   u_lane0..7  write      7       149.9    800    36.0    120  PASS

``make signoff`` took 1 hour 34 minutes and ``make handoff`` 5.5 minutes.

Both final DEFs equal R56's byte for byte, and every figure of both
sign-off reports equals R56's but the simulator's run time (20.0 and
20.2 s in R56, 22.4 and 21.4 s in R57).
