.. ==========================================================================
.. repair_1_1.rst : repair cells of release 1.1's routed top
.. ==========================================================================

==============================================
Repair cells of release 1.1's routed top
==============================================

The routed top of release 1.1, run R62's routed top (commit 5e6d698),
holds 61,015 standard cells and macros, of which 41,293 were added by the
layout after synthesis: 40,665 buffers and delay cells, 241 gates of logic
that setup repair rebuilt, and 387 cells of the clock trees. They take
3,350.8 um2. ``make repair-classes`` classes each of them by the net it
serves and by the reason it was added. It was run on R62's saved stages,
read in place and not written:

.. code-block:: text

   make -f Makefile -f scripts/repair/repair.mk repair-classes \
     TOP_LAYOUT_DIR=/var/cache/vostok-rdp/release-build/flow/vostok_rdp/results/asap7/vostok_rdp/base

The README counts the same cells by master: 34,386 buffers and 6,666 hold
cells. Only 2,845 of those 6,666 delay cells are hold cells. The rest are
3,082 port buffers and 739 placement and setup buffers that setup repair
sized down to ``HB1xp67``, most of them at the detailed placement stage,
although the platform's list of barred cells names that family. Of the 7,971 hold cells,
5,126 are plain ``BUFx2`` to ``BUFx4`` cells.

Method
------

A cell belongs to the layout when the instance list of the global
placement's first step (``3_1``) does not hold it. The stage at which it
first appears is the first of the lists of ``3_3``, ``3_4``, ``3_5``,
``4_1``, ``5_1`` and ``5_2`` that holds it. The net class and the reason
follow from rules that are listed below.

Net classes are taken from the tags of the pins where the strip's logic
begins and ends, followed through every combinational and repair cell. A
cell's upstream tags are those of its input net, and its downstream tags
those of its output net, so a cell on one branch of a net (the scan input
of a register, say) is classed by the loads behind it. The first rule that
fits wins.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - clock
     - a clock port upstream, or only clock pins and clock gate enables
       downstream
   * - scan
     - only scan pins (``SI``, ``SE``, scan and test ports, the partitions'
       ``scan_*`` and ``test_mode``) downstream, or only scan sources
       upstream
   * - capture
     - a pin of a ``fakeram_256x128`` upstream or downstream
   * - read stream
     - an ``mc_*`` output port downstream
   * - ``rd_*``
     - a partition's ``rd_*`` pin upstream
   * - configuration
     - a partition's ``cfg_*``, ``sts_*``, ``fifo_level``, ``fifo_underrun``
       or ``fifo_overrun`` pin, an ``axi_*`` port, or a register of
       ``u_csr`` or ``u_cmd`` upstream or downstream
   * - other
     - none of these (PHY inputs, the training pattern of ``u_error_map``,
       resets, FIFO control, alignment and lane control)

Reasons are taken from the cells' names, which each repair command gives,
from the stage of first appearance, and from the repair summaries of each
stage's log. The degree of certainty differs by reason.

.. list-table::
   :header-rows: 1

   * - Reason
     - Evidence
     - Certainty
   * - hold
     - named ``hold*`` (``3_5``, ``4_1``, ``5_1``); the logs count 7,950
       hold buffers, the database 7,971
     - certain
   * - setup
     - ``rebuffer*`` first seen at ``3_5`` or ``4_1``, where only setup
       repair buffers, and ``remap*`` (rebuilt logic)
     - certain
   * - port buffer
     - ``input*`` and ``output*`` of the port buffering at ``3_3``, and
       the scan ports' own buffers
     - certain
   * - clock tree
     - the tree builder's ``clkbuf*`` and the trunk's cells
     - certain
   * - wire length
     - ``max_length*``; placement's ``rebuffer*`` (``3_3``) on nets of up
       to 16 loads spanning 50 um or more; ``load_slew*`` of ``5_1`` on
       nets that neither enter a partition nor pass over a macro
     - certain for ``max_length*``; inferred from the net's span for the
       rest. At ``5_1`` the log counts one slew violation and 4,853 long
       wires, so the 6,057 cells there are taken as wire length
   * - fanout
     - placement's ``rebuffer*`` on nets of more than 16 loads
     - inferred from the loads; the placer's log says only that its
       buffers serve slew, load and fanout
   * - slew or capacitance
     - ``load_slew*`` of ``3_3`` (the ``scan_en`` tree, 46 slew and 15
       capacitance violations in the log); placement's short nets of few
       loads
     - certain for ``3_3``'s repair, inferred for placement's
   * - slew cure
     - ``load_slew*`` of ``5_1`` on nets that enter a partition input or
       whose route guides lie over a partition or capture SRAM
     - inferred: the log of ``5_1`` counts 11,527 such nets taken to
       sharper edges against crosstalk, with no limit broken

The span threshold of 50 um is twice the pitch of about 25 um at which the
repair after global routing spaced its buffers (the median wire behind a
``5_1`` buffer is 18.6 to 25 um).

Hold paths are timed at FF on the final database and SPEF, in both modes,
with the partitions' fast timing views. For each end behind a hold cell,
the worse mode's path gives the slack, the delay of the hold cells on it,
and the slack without them (slack less that delay, which leaves out the
small change of load).

Result
------

The cells of each class, by reason, are listed below.

.. list-table::
   :header-rows: 1

   * - Class
     - Wire length
     - Fanout
     - Slew, cap.
     - Slew cure
     - Setup
     - Hold
     - Port buffer
     - Clock tree
     - Cells
     - Area, um2
   * - read stream
     - 4,420
     - 0
     - 6
     - 41
     - 238
     - 0
     - 1,968
     - 0
     - 6,673
     - 537.6
   * - ``rd_*``
     - 486
     - 17
     - 356
     - 794
     - 246
     - 560
     - 0
     - 0
     - 2,459
     - 190.3
   * - configuration
     - 6,606
     - 598
     - 823
     - 2,899
     - 1,634
     - 1,832
     - 59
     - 0
     - 14,451
     - 1,198.1
   * - capture
     - 1,124
     - 2
     - 27
     - 541
     - 133
     - 194
     - 0
     - 0
     - 2,021
     - 163.3
   * - scan
     - 1,714
     - 458
     - 355
     - 494
     - 790
     - 5,383
     - 98
     - 0
     - 9,292
     - 716.0
   * - clock
     - 7
     - 0
     - 0
     - 1
     - 8
     - 0
     - 3
     - 387
     - 406
     - 92.2
   * - other
     - 1,276
     - 849
     - 144
     - 421
     - 259
     - 2
     - 3,040
     - 0
     - 5,991
     - 453.3
   * - all
     - 15,633
     - 1,924
     - 1,711
     - 5,191
     - 3,308
     - 7,971
     - 5,168
     - 387
     - 41,293
     - 3,350.8
   * - area, um2
     - 1,306.5
     - 187.3
     - 128.4
     - 425.3
     - 276.1
     - 590.3
     - 347.3
     - 89.7
     -
     -

The configuration class splits into the CSRs' own nets (6,908 cells), the
partitions' configuration (5,037), the AXI4-Lite ports (1,655) and the
partitions' status (851). The rest holds the PHY inputs' port buffers
(3,033) and the training pattern that each device's ``u_error_map`` sends
to its four compare slices (2,436), with 521 cells of lane control,
alignment, FIFO control and resets and one cell without a tag.

By stage, 18,377 cells first appear at the global placement (``3_3``:
12,785 of its timing-driven buffering, 5,166 port buffers, 426 of the
``scan_en`` tree), 2,413 behind the detailed placement, 4,132 behind the
clock tree and 16,371 behind global routing (11,248 by repair of design
rules, 5,123 hold cells). Setup repair took 4,052 buffers out on the way.

The buffered nets and the chains of repair cells in series from a net's
driver to each of its ends are listed below. A net is classed by its driver
and loads, an end by the repair cell next to it.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Cells on them
     - Wire, um
     - Cells in series to an end, 10%, 50%, 90%, most
   * - read stream
     - 4,179
     - 9,262
     - 188,224
     - 0, 2, 4, 11
   * - ``rd_*``
     - 1,394
     - 2,471
     - 57,776
     - 0, 1, 2, 13
   * - configuration
     - 4,230
     - 16,901
     - 319,161
     - 0, 1, 6, 28
   * - capture
     - 614
     - 2,423
     - 51,446
     - 0, 1, 7, 18
   * - scan
     - 146
     - 3,370
     - 91,444
     - 1, 12, 25, 67
   * - other
     - 3,587
     - 6,240
     - 74,172
     - 1, 1, 12, 21

Hold cells stand in series of one to six before an end. The ends behind
them and the hold paths at FF are listed below (10%, 50% and 90% points,
in ps). Repair aimed at +20 ps (``HOLD_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Class
     - Ends (1, 2, 3, 4+ cells)
     - Hold cell delay
     - Slack
     - Slack without them
     - Ends that fail, meet within 20 ps, meet 20 ps, without them
   * - scan (``Q`` to ``SI``)
     - 4,353 (3,461, 749, 138, 5)
     - 15, 17, 29
     - 33, 37, 44
     - 12, 19, 24
     - 11, 2,847, 1,495
   * - configuration (CSR to lane registers)
     - 724 (165, 156, 241, 162)
     - 24, 53, 80
     - 53, 64, 75
     - -12, 10, 36
     - 181, 283, 215
   * - ``rd_*``
     - 428 (296, 132, 0, 0)
     - 14, 16, 30
     - 49, 52, 61
     - 31, 34, 38
     - 0, 0, 428
   * - capture
     - 166 (56, 78, 27, 5)
     - 15, 30, 50
     - 35, 45, 55
     - 0, 15, 30
     - 7, 48, 23

Timed ends number fewer than ends for configuration and capture, because
some of them are ports or have no hold check. Over all timed ends, 199 fail
hold at FF without their hold cells, 313 miss a 5 ps margin and 3,377 miss
the 20 ps margin; the hold cells number 7,971.

A representative ``rd_*`` hold path at FF (func) shows why none of them
needed a cell. The partition's own clock latency and clock-to-output time
come inside its timing view, so ``rd_data`` leaves 128 ps after the
partition's clock pin, 10 ps after the output register's clock has arrived
(6 to 13 ps over all 428 ends), and the common trunk returns 39 ps of
pessimism:

.. code-block:: text

   265.2 ^ u_lane3/core_clk (rdp_lane)
   393.0 v u_lane3/rd_data[231] (rdp_lane)
   409.3 v hold43516/Y (BUFx2_ASAP7_75t_R)
   383.2 ^ u_output_0.g_byte[3].data_q[231]$_DFF_P_/CLK
   -39.4   clock reconvergence pessimism
    48.6   slack (MET)

The scan paths are the chains' stitching from a register's ``QN`` to the
next register's ``SI`` a few microns away. The capture clock arrives 6 to
15 ps after the launch clock at most ends, and 50 ps after it in this one,
whose registers hang on different leaf buffers:

.. code-block:: text

   331.5 ^ g_device[0].u_error_map.capture_data[1]$_DFFE_PP_/CLK
   370.1 v g_device[0].u_error_map.capture_data[1]$_DFFE_PP_/QN
   386.7 v hold29129/Y (HB1xp67_ASAP7_75t_R)
   399.3 v hold43632/Y (BUFx2_ASAP7_75t_R)
   381.9 ^ g_device[0].u_error_map.capture_data[7]$_DFFE_PP_/CLK
    42.5   slack (MET)

The configuration paths that need hold cells run from the CSR lane banks
on ``csr_clk`` to the lane registers ``g_byte[b].u_ctrl.cfg_*`` on
``core_clk``. The worst got five cells (100 to 105 ps) for a slack without
them of -26 to -22 ps, and end at +76 to +79 ps. Each of their chains holds
one ``HB2xp67`` to ``HB4xp67`` from the repair behind the clock tree and
three or four ``BUFx2`` and ``BUFx4`` cells from the repair behind global
routing, where the delay cells were barred again.

Causes
------

Wire length, 15,633 cells. The configuration class has 6,606 of them. The
CSRs stand at the west end, and each lane's 73 configuration bits, its
status and its 64 counter bits for the read-back cross up to 1 mm of the
strip to and from the byte's slice. The read stream has 4,420: each of the
2,122 ``mc_*`` outputs runs from its output register straight up across the
96 um strip to its port on the north edge (median span 63 um), and the
repair after global routing spaced buffers about 25 um apart on it, behind
the port buffer. The scan class's 1,714 sit on ``scan_en`` and the chains'
long hops, 146 nets of a median span of 536 um. The training pattern
reaches all four compare slices of its device, about 500 um wide.

Hold, 7,971 cells. Only 199 of the 5,538 timed ends fail hold at FF
without their cells, mostly configuration ends. The rest were padded up to
the 20 ps margin, which was set for the CSR-to-core paths alone (so the
comment in the clock tree settings says), and past it: the repair after the clock tree found
2,095 ends under the margin and inserted 2,847 cells, the repair after
global routing found 365 and inserted 5,102. Hold at FF on ``rd_*`` was
not a cause, since every ``rd_*`` end meets the margin without its cells
(31 to 42 ps). The repair behind global routing had no delay cells, so its
5,126 hold cells are ``BUFx2`` and ``BUFx4`` cells of 12 to 16 ps each,
stacked on the delay cells of the pass before. The worst configuration
ends need about 45 ps to reach +20 ps, which one ``HB3xp67`` (32 to 39 ps
at FF in these paths) and one buffer give.

Slew cure, 5,191 cells. After global routing the repair took nets into the
partitions' inputs (3,747 cells, most on configuration nets) and nets whose
routes pass over the capture SRAMs (1,391) or the partitions (53) to
sharper edges, with one slew
limit broken in the whole design. The SRAMs stand in the middle of each
device's four bytes, so the read stream, the training pattern and the
configuration of bytes 1, 2, 5 and 6 pass over them.

Port buffers, 5,168 cells. 3,033 sit on the PHY inputs, whose nets run
3.4 um from the port to the partition's pin in the south band. 1,968 sit on
the ``mc_*`` outputs. Setup repair sized 3,046 of the PHY buffers down to
``HB1xp67``.

Placement's buffering, 12,785 cells of the 15,633, 1,924 and 1,711 above.
The timing-driven global placement kept the buffers it added for slew, load
and fanout (+40.8% of the cell area at its first timing pass). Behind the
clock tree, setup repair had 35 failing ends and removed 3,446 buffers.

Settings for the new top
------------------------

The new top's strip is about 44 um tall instead of 96 um, and its capture
buffers stand at the ends of the partition row. The settings below attack
each class at its cause. None of them was run; each needs a layout of the
new top to confirm it.

.. list-table::
   :header-rows: 1

   * - Class and reason
     - Setting
     - Why
   * - hold, all classes
     - ``HOLD_SLACK_MARGIN = 5``, with the hold repair mending only ends
       that miss the margin (the layout tool's setting for this is named in
       the tools notes)
     - 313 ends miss 5 ps against 3,377 that miss 20 ps; the cells went
       mostly to ends that met hold already
   * - hold, CSR to core
     - keep 20 ps on these paths alone, by an extra hold uncertainty of
       15 ps from ``csr_clk`` to ``core_clk`` in the layout's constraints
       only
     - the 14 ps by which sign-off read these paths worse than the layout
       is the only reason for the 20 ps margin
   * - hold, delay cells
     - ``HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
       HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R``, free during hold repair
       alone (``repair_timing -hold`` in a call of its own, setup repair
       before it with the cells barred)
     - the repair behind global routing then has delay cells too, and one
       HB3 replaces chains of four or five cells; setup repair must not
       size buffers down to delay cells, as it did to 3,821 cells of R62
   * - hold, threshold
     - delay cells and hold buffers at RVT only, as in R62 (7,970 of 7,971)
     - RVT gives the most delay a cell at the least leakage
   * - wire length and slew cure, threshold
     - new buffers at RVT, LVT only where setup needs it; ``BUF*_SL`` barred
       from repair (``DONT_USE_CELLS``) and kept for the clock trees
     - 7,029 repair cells of R62 are SLVT (5,584 of them wire length,
       slew cure and setup buffers), with +52 ps of setup at SS left
   * - read stream, wire length
     - output registers placed by region within 10 um of the north edge,
       as the compare slices are today; ``mc_*`` nets left to one port
       buffer
     - a 44 um strip makes each vertical net under 40 um, one buffer pitch
       or two, against 2 to 4 cells in series today
   * - configuration, wire length, hold and slew cure
     - each lane's CSR bank (``u_csr.g_lane_bank[b]``) held by a placement
       region above its partition, as the alignment units are
     - its 73 configuration bits and 64 counter bits no longer cross up
       to 1 mm; only the banks' shared write and read buses do
   * - slew cure
     - the layout tool's cure of nets into hardened blocks turned off for
       the partitions' inputs (setting named in the tools notes)
     - the partitions' inputs are registered and their 320 ps slew limit
       was met; 3,747 cells of R62
   * - capture, slew cure
     - none beyond the move
     - with the SRAMs at the row ends, no read-stream, pattern or
       configuration net passes over them (1,391 cells of R62)
   * - other, PHY port buffers
     - ``BUFFER_PORTS_ARGS = -outputs``
     - the PHY inputs reach the partition pins 3.4 um from their ports
       (3,033 cells)
   * - placement's buffering
     - ``GPL_KEEP_OVERFLOW`` set so that the placer's timing buffers are
       taken out before detailed placement, as a trial against the default
     - 12,785 cells; the repairs after it found 35 failing setup ends and
       removed 3,446 buffers, which suggests many were not needed

What was not run or checked
---------------------------

The classification reads the frozen top (``6_final``), not the top after
the ECO, whose 14 cells it does not hold. The wire length, fanout and slew
reasons of placement's buffers are inferred from each net's span and loads,
and the split of the routed repair's buffers between wire length and slew
cure from its log and the nets' route guides; the tool gives both the same
name. The slack without hold cells takes out their delay and not the small
change of load. Why setup repair at the detailed placement used
``HB1xp67`` cells, which the platform's list of barred cells names, was
not found. No setting of the last section was tried.
