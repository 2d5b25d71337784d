.. ==========================================================================
.. compact_top.rst : runs R63 to R70, the compact top of release 1.2
.. ==========================================================================

=================================================
R63 to R70: the compact top of release 1.2
=================================================

Release 1.2 rebuilds the top in a smaller outline and keeps the partition
as released. The capture buffers leave the strip for the ends of the
partition row, the strip drops from 96.12 to 43.20 um, and the die from
1,014.3 x 150.1 um (152,272 um2) to 1,057.4 x 97.2 um (102,780 um2). The
outline and the strip's four terms are derived in the plan, section 6.2,
from ``make strip-terms`` on R70 (``runs/strip_terms_1_2.txt``). Release
1.1's repair load, which set the repair of the new top, is classed in
``runs/repair_1_1.rst``, and the trial of the bump array on release 1.1's
layout in ``runs/ir_trial.rst``.

Every run below took the routed partition of release 1.1, whose netlist
and routed DEF the runs of this record did not change, from synthesis of
the top to GDS. The figures are those of the flow's own reports, setup at
SS and hold at SS and FF in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 6 10 44 10 12 10

   * - Run
     - Commit
     - Change
     - Setup (ps)
     - Hold SS, FF (ps)
     - Cells
   * - R63
     - 25fdd6a
     - compact floorplan, top RTL with the configuration reset hold;
       repeated at 8726683 with ``PNR_AIM_PARTS`` set, with the same
       figures
     - -234.9
     - 0.5, -0.3
     - 60,958
   * - R64
     - 4d1770c
     - crosstalk cures of the repair behind global routing turned off
     - 15.4
     - 18.6, 4.3
     - 51,911
   * - R65
     - 07ed92c
     - lane banks above their partitions (RTL), a ``csr_clk`` trunk with
       a tap in each column, hold repair of missing ends only
     - 86.8
     - 20.4, 2.2
     - 42,270
   * - R66
     - 1528880
     - two-mode partition views in the top's layout, chain inputs repaired
       with 10 ps of margin, lane banks held above their partitions
     - 43.7
     - 19.9, 2.6
     - 47,992
   * - R67
     - ce53176
     - PHY inputs' shift-mode arrival taken 25 ps later in layout repair
     - 40.0
     - 19.8, 3.2
     - 42,043
   * - R68
     - 43eb228
     - partition views written on sign-off's extraction
     - 101.7
     - 15.0, 4.9
     - 41,833
   * - R69
     - f34e2e0
     - port buffers on the inputs again
     - 53.6
     - 21.0, 3.7
     - 45,212
   * - R70
     - ab22799
     - slack past a 20 ps target given back to area
     - 42.3
     - 30.1, 2.8
     - 40,169

R63: the crosstalk cures
------------------------

The first layout missed setup by 234.9 ps, on ``read_address`` from the
register file to device 1's error map, through 48 ``BUFx12f`` cells about
13 um apart. The repair behind global routing had found "12766 net(s)
into or over blocks that need sharper edges" and buffered them, as it did
on release 1.1's top (5,191 cells there). No limit asks for these edges.
The flow variable that names the setting did not reach that repair (R63
repeated with it gave the same layout), so a hook sets it before global
routing. In R64 the miss was gone (+15.4 ps) and 9,047 cells with it.

R65: the lane banks
-------------------

R64 still added 25,076 cells, 11,000 of them on configuration nets (5,186
for wire length, 3,164 hold cells on the register file's paths into the
core registers). Each lane's 72 configuration bits and its status ran along
the strip to the register file, and its bank was clocked from a single
``csr_clk`` tap while the core registers that take its settings hung on the
tap of their partition's column. The lane banks and their read words moved
above their partitions (plan, section 3.4), and ``csr_clk`` got a trunk of
the core trunk's shape with a tap in each column. Configuration hold cells
fell from 3,164 to 34 and its wire-length cells from 5,186 to 1,751, and
the densest cut of the placed strip from 1,142 nets (release 1.1) to 840.
Hold repair now mends only the ends that miss its 5 ps margin: on R63 its
last pass had padded ends already past the margin with 1,215 buffers.

Flat timing of R65 missed shift-mode hold at FF by 9.6 ps, from
``scan_in[51]`` into ``u_lane6``. The partitions' chain ports now stand
straight above each partition, and the top's layout read the partitions'
functional views alone, which have no shift-mode arcs, so nothing repaired
those inputs. From R66 on the layout reads the two-mode views and repairs
the chain inputs with 10 ps of margin
(``constraints/vostok_rdp.shift_scan_margin.sdc``).

R66 to R68: the PHY inputs in shift mode
----------------------------------------

With the two-mode views, the repair behind global routing found 2,567 PHY
inputs short of shift-mode hold by up to 22 ps and put 6,152 buffers on
them. On R66's extracted wires every one of them met hold by 20 ps or more
without those buffers (``phy_sym_3[100]``: +56.4 ps with 36.5 ps of
buffers). The layout's repair therefore takes the PHY inputs' shift-mode
arrival 25 ps later, and sign-off times them from the plain constraints.
R68 read the partition's views from the hand-off's extraction, which
equals sign-off's (``runs/handoff_corrections.rst``).

R68 and R69: port buffers
-------------------------

R68 had left the inputs without port buffers, since each PHY input runs a
few microns to its partition pin. Sign-off's electrical check, run alone on
R68, failed: "3026 ports meet logic with no buffer or pad between". R69
buffers the inputs again, 3,040 cells.

R70: slack given back
---------------------

R69 met setup by 53.6 ps at SS with 45,212 cells, over the 45,000 of the
release's target. The placer's timed buffering and setup repair had spent
8,900 buffers before the clock tree. With slack past a 20 ps target given
back to area, R70 has 40,169 cells and meets setup by 42.3 ps.

Repair cells
------------

The layout's added cells of release 1.1 (R62) and of R70 are compared
below, by reason and by net class (``make repair-classes``; R70's tables
in ``runs/repair_classes_1_2.txt``).

.. list-table::
   :header-rows: 1

   * - Reason
     - R62
     - R70
   * - wire length
     - 15,633
     - 1,981
   * - fanout
     - 1,924
     - 1,532
   * - slew or capacitance
     - 1,711
     - 193
   * - slew cure (crosstalk)
     - 5,191
     - 13
   * - setup
     - 3,308
     - 2,636
   * - hold
     - 7,971
     - 709
   * - port buffer
     - 5,168
     - 5,397
   * - clock tree
     - 387
     - 472
   * - total
     - 41,293
     - 12,933

.. list-table::
   :header-rows: 1

   * - Net class
     - R62
     - R70
   * - read stream
     - 6,673
     - 2,146
   * - ``rd_*``
     - 2,459
     - 202
   * - configuration and status
     - 14,451
     - 4,005
   * - capture
     - 2,021
     - 465
   * - scan
     - 9,292
     - 912
   * - clock
     - 406
     - 479
   * - other
     - 5,991
     - 4,724

Each class fell at its cause. The read stream's vertical nets are shorter
in the lower strip, and their wire-length buffers went (4,420 to 0). Hold
on ``rd_*`` had not been a large class: on R62 every ``rd_*`` end behind a
hold cell met hold by 31 to 42 ps without it, and R70 puts no hold cell
there. The hold cells that remain are delay cells sized by the repair
behind global routing, where R62 stacked ``BUFx2`` and ``BUFx4`` cells. The
clock trees spend no latency on hold: the trunks are balanced trees and the
tree builder's skew bound is 30 ps. The PHY inputs' port buffers (3,040)
stand because sign-off asks for them, and the ``other`` class holds them.

Routing of R70
--------------

Global routing of R70 used 14.3% of the resources and left 48 gcell edges
one track over their adjusted capacity, all with free tracks ("Tightest
area (850.4, 62.7) (852.7, 65.0) um: 105% of what detailed routing can
fill; 0.0% of the die is above 100%"). None of the 46 edges of the
congestion report lies at the west end (x < 200 um) or in a buffer's
channel; they lie between x = 200 and 950 um in the strip's lowest rows,
where the partitions' north pins come up. At the densest cut, 845 routed
nets use 58% of the 1,461 M4 and M6 tracks across the strip. Detailed
routing ended with no violation, and the total wire length of global
routing is 718 mm (844 mm of signal wire in release 1.1).

Own checks on R70
-----------------

Flat timing of the whole hierarchy passed in both modes: setup +36.3 ps at
SS (inside a partition, as in release 1.1), hold +28.2 ps at SS and +2.9 ps
(functional) and +3.1 ps (shift) at FF. ``core_clk`` reaches every flop
and SRAM pin, the capture buffers' included, at 535.4 to 582.1 ps with
46.8 ps of skew, against 590 and 100 ps; the latest pin is
``g_byte[6].u_ctrl.u_illegal_count.count[17]``. The SLVT share is 14.1% at
the top (32,985 cells) and 6.6% in the partition. The floorplan check passed
(59 items) and its self-test failed on the turned buffer and the port on
M4, as it must. The scan shift through all 80 chains (23,643 flops, 379
shift cycles) passed.

Sign-off of R70 and R72
-----------------------

Run R71 is ``make signoff-vostok_rdp SIGNOFF_FLAGS=--record`` on R70, after
the partition's own sign-off on the same partition (SIGNOFF PASS, 28
checks, its figures unchanged in ``runs/signoff.csv``). It took 47
minutes. Every check but one passed: the die area goal (102,780 um2), IR
drop 2.47% at the top, power 379.4 mW at the workload, LVS, DRC, the
electrical limits with port buffers on every port, and the clock, timing
audit, crossings, bench, coverage and mutant checks. Hold missed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 228 s
         fail hold/func/FF: -0.004551 ns (at least 0),
           g_byte[7].u_regs.shift_q[24]$_SDFFE_PP0P_/QN to
           g_byte[7].u_ctrl.cfg_shift[24]$_DFF_P_/D; 8 of 13872 endpoints miss
         fail hold/shift/FF: -0.003686 ns (at least 0), the same path
   figures: ... cell_area_um2=4150.6 wire_length_um=6.3922e+05
     power_mw=379.42 period_ns=1 setup_slack_ns=0.03263 hold_slack_ns=-0.004551
   SIGNOFF FAIL vostok_rdp (not signed off): 28 passed; failed: slack

The layout had read the same path at +2.8 ps: sign-off's extraction puts
the lane banks' clock (``csr_clk``) later against the lane control's
(``core_clk``) than the layout tool's. R72 repairs the lane banks' paths
into the core registers with 10 ps more hold uncertainty from ``csr_clk``
to ``core_clk``, in the layout's functional constraints only
(``constraints/vostok_rdp.func_hold_margin.sdc``), and added 219 cells.
Run R73, sign-off's slack check alone on R72 with ``--record``, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 151 s
   figures: period_ns=1 setup_slack_ns=0.03229 hold_slack_ns=0.001804
   SIGNOFF PARTIAL vostok_rdp (not signed off): 1 passed

The least hold slack, +1.8 ps at FF, is now on device 1's capture buffer
address, a path whose SRAM view is typical only. ``runs/signoff.csv`` holds
R71's figures and R73's slacks, against which the release run compares.

Not done here
-------------

The runs of this record used the routed partition of release 1.1. The
trial of the M8 and M9 grid is in ``runs/ir_trial.rst``; the grid was not
changed.
