.. ==========================================================================
.. correlation.rst : R95 to R99, layout timing against sign-off's
.. ==========================================================================

=================================================================
R95 to R99: layout estimates against sign-off's extraction
=================================================================

The layout repairs hold on estimated wires: on the placement behind the
clock tree and on the global routes. Sign-off times the routed layout on
its own extraction, made from the platform's extraction rules with its own
via resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
6.3 ohm). Where the two disagree on hold, the layout's constraints carry a
margin that sign-off does not read. Three such margins stand in release
1.2: 10 ps more hold uncertainty from ``csr_clk`` to ``core_clk``, the
partitions' chain inputs taken 10 ps earlier and the PHY inputs taken 25 ps
later in shift mode. This record measures the disagreement on release
1.2's layouts, moves every estimate onto sign-off's values, decides each
margin and removes the barred delay cells from setup repair and port
buffers.

1. Method
---------

``make correlation`` times a saved stage of one level in the layout tool
and compares each end with sign-off's run of the same layout. Both sides
read sign-off's effective constraints of the mode and corner (the port
budgets' reference registers included) and the same cell libraries, so
only the parasitics and the timer differ. The layout side is a placement
estimate, a global-route estimate or a SPEF. The comparison covers the 100
worst setup ends at SS and the 100 worst hold ends at FF in both modes by
sign-off's slack, and each margin's own ends:

* CSR to core: functional hold at FF, launched by ``csr_clk`` and captured
  by ``core_clk``, in the layout tool's worst path to the end (730 to 746
  ends, as the worst path changes with the wires);
* partition chain inputs: shift hold at FF from ``scan_in[0]`` to
  ``scan_in[63]`` (64 ends);
* PHY inputs: shift hold at FF from ``phy_sym_*``, ``phy_vld`` and
  ``lane_rst_n`` (3,040 ends at the top, 380 in the partition).

The difference is the layout's slack less sign-off's, so a positive value
is an end that the layout reads kinder than sign-off. Release 1.2's
databases were read in place from the release build (run R76), and the
sessions were run with three threads:

.. code-block:: text

   make correlation LEVEL=vostok_rdp CHECK_THREADS=3 \
     CORRELATION_DB=<release build>/flow/vostok_rdp/results/asap7/vostok_rdp/base/5_1_grt.odb \
     CORRELATION_SIGNOFF=<release build>/signoff_top \
     CORRELATION_VIEWS=<release build>/flow/rdp_lane/views \
     CORRELATION_PARASITICS=global_routing CORRELATION_SETTINGS=<settings>

The global-route database holds the final netlist, so the placement
estimate was taken on it too. The flow's own extraction is its
``6_final.spef`` on ``6_final.odb``. As a control, sign-off's own SPEF read
in the layout tool gave the worst hold ends within 0.2 ps of sign-off's at
the partition and within 2.6 ps at the top. The timer's own share is
larger on the top's setup ends (1.8 ps harsher on average, up to 6.0), the
top's CSR to core ends (1.8 ps harsher) and the partition's PHY inputs
(3.4 to 3.8 ps harsher, the tool's 3.3 ps on the lane clock multiplexer in
shift mode).

2. Correlation of release 1.2 (R95)
-----------------------------------

Run R95 compares the estimates that release 1.2's flow made with
sign-off's extraction. The placement estimate of the partition and of the
top's placement stages took the platform's wire values with clock wires
as M5. The top's clock tree stage read the extraction rules (its row is
under R96, since the new settings give the same values there), and both
global routes took the platform's values. Figures are in ps: mean, the
largest difference and the range.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 18

   * - Level
     - Ends
     - Placement estimate
     - Global-route estimate
     - Flow's extraction
   * - Top
     - 100 worst setup, SS
     - -70.3, -197.9
     - -46.0, -111.6
     - +7.8, +22.4
   * - Top
     - 100 worst hold, func, FF
     - +1.4, +20.4
     - +1.8, +16.4
     - +1.2, +10.2
   * - Top
     - CSR to core, 100 worst
     - -9.1 (-16.9 to +4.1)
     - +4.3 (-2.2 to +16.4)
     - +3.7 (+1.0 to +10.4)
   * - Top
     - partition chain inputs
     - +13.8 (-2.4 to +25.7)
     - -9.5 (-28.8 to +8.3)
     - -0.5 (-5.2 to +8.9)
   * - Top
     - PHY inputs, shift
     - +2.7 (-1.1 to +4.9)
     - -16.6 (-28.1 to -6.8)
     - -4.6 (-6.6 to -0.9)
   * - Partition
     - 100 worst setup, SS
     - -13.2, -20.6
     - -14.3, -27.1
     - -5.8, -10.2
   * - Partition
     - 100 worst hold, func, FF
     - +0.8, +4.9
     - +0.5, +4.8
     - +0.4, +1.7
   * - Partition
     - chain inputs, shift
     - +5.8 (-2.7 to +17.5)
     - +0.3 (-4.8 to +6.1)
     - -3.1 (-6.8 to +1.1)
   * - Partition
     - PHY inputs, shift
     - -5.3 (-9.8 to +0.3)
     - -0.4 (-4.6 to +2.6)
     - -2.3 (-3.2 to -0.7)

The global-route estimate read the top's setup ends 46 ps harsher than
sign-off and its PHY inputs 17 ps harsher in shift mode, which is the
disagreement that the PHY margin was set for.

3. Estimates on sign-off's values (R96)
---------------------------------------

Every stage of both levels now reads ``tools/estimate_rules.tcl`` in place
of the platform's wire values (``LAYER_PARASITICS_FILE`` in
``flow/platform.mk``): the extraction rules and sign-off's via resistances.
Each ``set_wire_rc -clock -layer M5`` of the hooks before the tree, before
global routing and in the placement report is gone, because the trial
showed that one such line ends the estimate by rules for every wire, data
included (its R96 figures equal R95's exactly). The top's trunk hook keeps
its own line, so the clock tree settings source the estimate settings
again behind it. The via values were already sign-off's in the platform's
file, and the estimate reads them from there and not from the rules: ten
times the values moved the top's 100 worst setup ends by 139 ps, while the
technology's cut resistances moved them by under 1 ps.

Run R96 repeats R95 with the new settings, re-estimated in scratch sessions
on the same global-route databases, with the hook of commit b620972 on a
working copy of cb10a1e.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Level
     - Ends
     - Placement estimate
     - Global-route estimate
   * - Top
     - 100 worst setup, SS
     - -29.9, -108.1
     - -14.6, -54.3
   * - Top
     - 100 worst hold, func, FF
     - +2.1, +11.1
     - +2.0, +13.5
   * - Top
     - CSR to core, 100 worst
     - +3.9 (-1.9 to +12.0)
     - +5.4 (+0.2 to +15.3)
   * - Top
     - partition chain inputs
     - +9.2 (-6.1 to +16.8)
     - +2.6 (-6.2 to +11.8)
   * - Top
     - PHY inputs, shift
     - +7.0 (+3.8 to +9.7)
     - -1.5 (-6.7 to +2.5)
   * - Partition
     - 100 worst setup, SS
     - -8.2, -17.4
     - -7.6, -18.8
   * - Partition
     - 100 worst hold, func, FF
     - +0.5, +4.9
     - +0.4, +4.0
   * - Partition
     - chain inputs, shift
     - 0.0 (-6.8 to +6.2)
     - -1.6 (-5.4 to +2.9)
   * - Partition
     - PHY inputs, shift
     - -3.8 (-8.5 to -0.9)
     - -1.0 (-5.0 to +1.9)

The rules take out most of the setup disagreement at both levels and the
PHY inputs' disagreement on the global routes. The placement estimate now
reads the top's PHY inputs and chain inputs kinder than sign-off.

4. Margins
----------

A margin is removed only where its own ends agree within 3 ps under both
new estimates. None does, so all three stay, each with its measured cause
beside it in its constraint file.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14

   * - Margin
     - Measured (R96)
     - Decision
   * - CSR to core hold, 10 ps
     - 100 worst ends read +5.4 ps on average and up to +15.3 ps on the
       global routes. The estimate reads each core trunk stage up to 5.5
       ps fast at FF, so device 0's core registers are clocked 21 ps early
       against 13 ps for the CSR registers (end
       ``g_device[0].u_error_map.address_q[7]``, 22.5 against 7.1 ps)
     - kept
   * - partition chain inputs, 10 ps
     - -6.2 to +11.8 ps on the global routes, -6.1 to +16.8 ps on the
       placement
     - kept
   * - PHY inputs in shift, 25 ps
     - -6.7 to +2.5 ps on the global routes (the 100 worst +0.3 to
       +2.4), against -28.1 to -6.8 ps before; +3.8 to +9.7 ps on the
       placement
     - kept

The PHY inputs' disagreement was mostly the platform's wire values, not
a cause beyond layer resistance. Once a layout made with the rules
confirms the global-route figures, that margin can be lowered. The
partition's own shift margins (``rdp_lane.shift_scan_late.sdc`` and
``rdp_lane.shift_core_late.sdc``) cover the top's trunk skew and were not
changed.

5. Barred cells in setup repair and port buffers
------------------------------------------------

The platform bars ``*xp*_ASAP7*``, which names the ``HB1xp67`` to
``HB4xp67`` delay cells. The clock tree stage frees the ``_R`` delay cells
for its repair on purpose (``HOLD_DELAY_CELLS``). Release 1.2's top holds
4,984 of them, only 831 of which are hold cells. None stood before the
detailed placement stage, and 4,071 after it: 3,960 port buffers (633 of
them SLVT) and 111 setup buffers, all ``HB1xp67``. The stage's log shows
the setup repair's sizing:

.. code-block:: text

   [INFO RSZ-0051] Resized 24317 instances: 8251 up, 0 up match, 9779 down, 6287 VT

The stock detailed placement step sets no barred cells, unlike the global
placement, resizing, clock tree and global routing steps, and the layout
tool does not keep the bar in the database. The setup repair of
``flow/repair_place.tcl``, which runs in that step, therefore had every
cell. Giving slack back to area, it sized port buffers and setup buffers
down to ``HB1xp67`` at every threshold, and 7,382 logic cells to barred
gates (``INVxp33``, ``XOR2xp5`` and others). The fix sets the platform's
bar at the start of that hook. The clock tree stage's repair fixes setup
and hold in one call with the delay cells freed, so it can still take
them for port buffers.

Runs R98 and R99 placed the partition from synthesis in scratch copies of
the flow in ``build/h4`` (three threads, about one minute each). R98 is
commit cb10a1e unchanged, and R99 the same with the files of commits
b620972, ca53ef5 and b1f07a9. Each then built its clock tree. The counts below are of ``HB`` cells by the
name of the step that added them.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Cells
     - R98 placed
     - R99 placed
     - R98 tree
     - R99 tree
   * - ``HB`` port buffers
     - 454
     - 0
     - 453
     - 54
   * - ``HB`` setup buffers
     - 14
     - 0
     - 5
     - 0
   * - ``HB`` hold cells
     - 7
     - 0
     - 2,000
     - 1,956
   * - other barred cells
     - 2,844
     - 745
     - 2,567
     - 745
   * - setup at SS, hold at FF (ps)
     - +42.1, -2.6
     - +39.0, -12.0
     - +1.4, +10.2
     - +10.9, +9.8
   * - cell area (um2)
     - 1,874.3
     - 1,918.1
     - 2,072.5
     - 2,109.4

The 745 barred cells of R99 come from the floorplan step, whose stock
setup repair sets no bar either; they were not removed here. The 54 port
buffers of R99's tree are the clock tree repair's.

6. Check of the comparison
--------------------------

``make correlation`` fails when a report or constraint file is missing,
when a line of sign-off's or the layout's slacks cannot be read, and when
one of sign-off's ends is not timed by the layout. Run R97 showed the
first two on release 1.2's partition:

.. code-block:: text

   Error: end_slacks.tcl, 16 end_slacks: cannot read .../empty_run/timing/func/SS/effective.sdc
   correlation: FAIL session func_SS
   correlation: FAIL .../bad_run/timing/func/FF/sta.tsv:9921: unparsed slack: 0.0086O1

The same run with the report intact passed.

7. Not run
----------

No layout was made with the new settings beyond R99's partition to its
clock tree, so the after correlation on new layouts is still to be made
with ``make correlation``. The top was not placed with the fix. The top's
trunk hook still prices its own wires and the trees behind its clock gates
as M5. The floorplan step's barred cells and the clock tree repair's delay
cells in port buffers stand. The CSR to core classes come from the layout
tool's worst path to each end, and the sign-off libraries were the
platform's, with the clock gates' conditions taken off as sign-off does.
