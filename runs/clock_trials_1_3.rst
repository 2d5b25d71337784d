.. ==========================================================================
.. clock_trials_1_3.rst : clock tree trials on the top after release run R113
.. ==========================================================================

=====================================================================
Clock tree trials after release 1.3's release run (runs R114 to R119)
=====================================================================

Release run R113 (``runs/release_1_3.rst``) ended with ``make handoff``
failing on two targets of release 1.3: ``csr_clk``'s latest register at
627.3 ps at SS against the 590 ps that the hand-off's clock report holds
``csr_clk`` to with ``core_clk``'s pins, and ``core_clk``'s mean arrival at
SS 10.70 ps before release 1.2's (R76), where the release aims at 10 ps.
Runs R114 to R117 and R119 tried to close both on the top's clock tree at
909 ps; none was adopted, and R118 rebuilt release 1.3's layout from
commit e4b24ed. The partition was not changed. Every trial was routed with 6
threads on the development build's routed partition and its views, and
read by ``make handoff-clocks`` (the hand-off's own extraction, as
sign-off's, flat, both levels, derated late arrivals). Sign-off and the
hand-off read-back were not run on any trial.

1. Causes, read on R113's layout
================================

CSR registers. The CSR registers hang on eight taps of a CSR trunk, one a
partition column. The tap of the register file's column, ``csr_tap_3``,
takes 236 of the 822 registers: both training banks behind their gates,
whose registers the placer spread over 200 um (x 369 to 674 um), and the
register file's write and read data registers. The tree builder balanced
the tap's free registers to its gated trees, five to six buffers deep,
against three or four behind every other tap:

.. table::

   =========  =========  =========  =================  ==================
   Tap        Registers  Buffers    Arrival at SS, ps  Where
   =========  =========  =========  =================  ==================
   csr_tap_3  236        5 to 6     610.7 to 627.3     x 369 to 674 um
   the rest   586        3 to 4     547.4 to 556.9     above each column
   =========  =========  =========  =================  ==================

The latest is ``u_csr.g_train_bank[1].pattern_q[13]`` (627.3 ps), behind
the training bank's gate, its tree's root 30 um east of the gate and two
more levels.

Core mean. The top's core registers (4,095) arrive at a mean of 569.8 ps,
derated, with the latest at 589.4 ps (the error counters of byte 7, behind
their gates on the tree of ``core_tap_6``, two levels below the gate);
sign-off's mean at SS, not derated, over 4,093 sinks is 530.40 ps. The
target asks for at least 531.1 ps, so for the tree at least 0.75 ps later,
derated; at R113's spread from the top mean to the latest register (19.6
ps) the latest register then passes 590 ps. On R113's tree the two
targets leave no window.

2. Trials
=========

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Source
     - Change
   * - R114
     - commit 50ca526
     - ``csr_tap_3`` fed from the latest CSR trunk net within 150 um that
       is at least its lateness and 30 ps before the tap's input
       (``csr_trunk_q0_1``), through a buffer beside the tap and a delay
       line balanced at SS and FF to the other taps' registers; and device
       0's four port gates (``u_output_0``) sized to ICGx1 at SLVT, which
       brought its port registers 0.8 ps after device 1's on the estimate
   * - R115
     - e4b24ed with ``trial_b.diff``
     - the CSR tap feed alone
   * - R116
     - e4b24ed with ``trial_c.diff``
     - the CSR tap feed, and the trunk's rule at four times the least
       spacing on M6 and M7 in place of twice
   * - R117
     - e4b24ed with ``trial_d.diff``
     - R116, and the trunk's first buffer sized to move the core
       registers' mean 8 ps later on the estimate (BUFx5, +10.0 ps)
   * - R118
     - e4b24ed
     - none: release 1.3's flow; the routed DEF equals R113's byte for byte
   * - R119
     - e4b24ed with ``trial_e.diff``
     - R117, and 30 ps more setup uncertainty between ``csr_clk`` and
       ``core_clk`` in the layout's own constraints, for the paths that
       R117 missed

The patches are in ``runs/clock_trials_1_3/``. The clock figures of the
hand-off's clock report (SS, derated late arrivals in ps; "top mean" is
the top's own core registers, without the partitions'), and the layout
tool's own worst slack at 909 ps:

.. table::

   ======  ===============  ======  ========  ===============  ======  ========  =========  =========
   Run     core_clk         core    top       csr_clk          csr     csr less  setup, SS  hold, FF
           min to max       mean    mean      min to max       mean    core
   ======  ===============  ======  ========  ===============  ======  ========  =========  =========
   R118    556.9 to 589.4   573.3   569.8     547.4 to 627.3   572.5   -0.7      +12.9      +5.5
   R114    566.7 to 595.1   582.0             572.5 to 587.3   578.4   -3.6      +13.5      +4.0
   R115    564.2 to 598.0   581.6   579.1     564.5 to 580.2   571.0   -10.6     +10.6      +0.3
   R116    547.2 to 581.0   566.1   563.7     555.0 to 576.6   564.4   -1.8      +11.7      +2.2
   R117    561.3 to 589.4   574.3   571.9     563.4 to 582.0   570.0   -4.3      -16.4      +1.8
   R119    562.8 to 595.3   578.0   575.3     560.0 to 581.5   570.0   -8.0      +36.3      +2.5
   ======  ===============  ======  ========  ===============  ======  ========  =========  =========

R114's register arrivals were not kept, so its top mean is not given.
R119's setup figure includes its 30 ps of layout margin on the paths
between the two clocks. The joint spread of ``csr_clk`` and ``core_clk``
at SS was 79.9 ps in R118 and 28.1 to 35.3 ps in the trials.
``core_clk``'s insertion limit is 590 ps: R114, R115 and R119 broke it
(224 sinks over it in R115).

3. Findings
===========

- The early tap feed closes the CSR item in every trial: the CSR
  registers spread over 15 to 22 ps and the latest arrives at 576.6 to
  587.3 ps. In the layout's estimate ``csr_tap_3`` went from +63.5 ps
  against the other taps to +2.8 ps at SS and -3.8 ps at FF.
- The core trunk's delay moves from layout to layout with the signal
  wires beside it. The estimate at the clock tree stage read the same
  core mean (562.0 ps) in R115, R116 and R118, but on the layout's
  extraction the taps arrived 3 to 6 ps later in R114 and 5 to 9 ps later
  in R115 than in R118; in R115 from the port buffer on (+1.9 ps there,
  about +1 ps more a trunk segment). The one segment compared
  (``core_trunk_root_2``) was routed alike in both; the coupling
  capacitance of the first seven trunk segments to neighbouring wires, at
  double spacing, summed 32 fF in R118 and 47 fF in R115, of 152 and 158
  fF in all. At four times the spacing (R116) the tree came 7.2 ps
  earlier than R118's and 15.5 ps earlier than R115's.
- Device 0's port gates at ICGx1 (R114) moved its port registers 12.0 to
  20.3 ps later than R118's on the extraction, of which the trunk gave 3
  to 5 ps, against +7.5 ps on the estimate, and into the tail of the
  tree.
- The mean target and the insertion limit leave a window of about 2 ps:
  the top's mean at least 570.55 ps derated (R113's 569.8 ps is 530.40
  ps at sign-off) and the latest register at most 590 ps, at a spread of
  17.3 ps (R116) to 19.6 ps (R118). R117 placed the tree in it (top mean
  571.9 ps, latest 589.4 ps, CSR latest 582.0 ps), but its routed layout
  failed setup at 909 ps by 16.4 ps (-38.2 ps in all) on ``csr_clk`` to
  ``core_clk`` paths, from ``u_csr.w_strb_q[1]`` to
  ``g_device[1].u_align.ref_q[10]``: 782 ps through a rebuffered net with
  slews of 100 to 170 ps, which the repair had downsized for area on its
  estimate, against +12.9 ps on R118's layout. That is the spread of the
  long CSR-to-core paths between the layout's estimate and the extraction
  that ``runs/correlation.rst`` measured (up to 44 ps). The register
  file's read data registers also lost the 50 ps that their late clock
  had given them: the partitions' status into ``u_csr.r_data_q[14]`` fell
  from +48.3 ps (R118) to -7.1 ps.
- R119 gave those paths 30 ps more setup margin in the layout and met
  setup with it (+36.3 ps with the margin), but its tree came 3.4 ps later
  than R117's at the same settings but for the constraints, and its latest
  register reached 595.3 ps. At four times the spacing the tree still
  moves by a few ps from layout to layout, more than the window of 2 ps.
- R116 meets every limit of the specification that the clock report
  checks, with 9.0 ps left on ``core_clk``'s insertion, and closes the CSR
  item; its top mean lies 6.1 ps before R118's, so its sign-off means
  would lie about 16 ps (``core_clk``) and 14 ps (``csr_clk``) before
  R76's, by the ratio of R113's sign-off to derated means; they were not
  read back.

4. Decision
===========

Release 1.3 stays commit cadd6e2 and run R113. No trial met both targets
with every other figure kept: R114, R115 and R119 broke the
specification's insertion limit, R117 broke setup at 1.1 GHz, and R116
would move both means further from release 1.2's, which the controller's and the register
master's budgets count from (design review R19). Commit e4b24ed takes
50ca526 back, and R118 rebuilt R113's routed DEF byte for byte from it.
The two targets stay open in the README with these causes. What a next
attempt needs:

- the spread from the top's mean to its latest register narrowed well
  below 17 ps, so that the window is wider than the tree's movement from
  layout to layout (3 to 9 ps at double spacing, 3.4 ps between R117 and
  R119 at four times): the top's tail is its registers behind gates two levels down
  (byte 7's and byte 5's error counters, ``u_output_1``'s gated trees) and
  the capture SRAMs' one-stage delay lines, which end 7 to 13 ps past
  their target on the estimate;
- then the trunk at four times the spacing with the means placed by the
  trunk's first buffer (R117), and the paths between the two clocks with
  R119's layout margin, since the early CSR tap takes 50 ps from the read
  data registers' setup.

5. Measurements on R113's layout (R118)
=======================================

``make strip-terms`` and ``make repair-classes`` were run on R113's own
build, which release 1.3's record had listed as not run. Their reports are
``runs/strip_terms_1_3.txt`` and ``runs/repair_classes_1_3.txt``:

- Strip terms: the densest cut holds 787 nets at placement and 804
  routed, at x = 349 um (release 1.2's R70: 825 and 845, at 348 um), of
  which 183 are register read data (210 in 1.2): the lane read bus as an
  OR tree did not add a word there. The strip stays at 43.2 um against a
  routed term of 39.62 um.
- Repair classes: 12,699 repair cells and 1,014.4 um2 (R70: 12,933
  cells). Setup cells fell from 2,636 to 892 and hold cells rose from 709
  to 1,216, of which 917 are in the class ``other``. Every cell is
  classed.

6. Views per corner
===================

The sign-off help's corrected trap (write a partition's timing view for
each corner in a session of its own) was read against the flow:
``flow/write_views.tcl`` and ``scripts/handoff/level_views.tcl`` each read
one corner's libraries a session, and R113's partition views carry each
corner's own clock-to-output (the first register arc: 151.8 ps in the
fast view, 199.7 ps typical, 286.4 ps slow). The project has no pending
row whose reason starts with 'tool:'.
