.. ==========================================================================
.. ir_1g1.rst : static IR drop of release 1.2's top at 1.1 GHz
.. ==========================================================================

=================================================
Static IR drop of release 1.2's top at 1.1 GHz
=================================================

Release 1.3 runs the core and lane clocks at 909 ps and ``csr_clk`` at
1,818 ps. Before the top is laid out again, the sign-off command's static
IR analysis was run on release 1.2's routed top and partition (the layouts
of R76, read from their build folder) with the workload at 909 ps, first on
the top's own grid and then with M8 and M9 straps drawn anew. The top's
share of the drop is 2.5%, and the new layout aims at about 2.3% at
1.1 GHz. Run R89's grid, 2 um straps on M8 and M9 with M9 on a 6.25 um
pitch, gives 2.32% and is now the top's grid.

1. Runs
=======

Each run is ``signoff run CONFIG --only ir -j 1``, which also runs the
layout export, the workload on the final netlist and the power of each
instance. The runs were made on a checkout of commit cb10a1e, whose
configurations they used as scratch copies with the changes listed below.

- The functional constraints read ``CORE_PERIOD_PS`` from the environment,
  which was set to 1000 or 909 for each run. The ``vars`` entry of a
  configuration does not reach them: without the variable the power step
  stopped with ``can't read "::env(CORE_PERIOD_PS)": no such variable``.
- At 1.1 GHz the workload needs the grade's period. The bench runs at
  1 ns unless told otherwise, and the command then gives no power (``the
  workload test=workload runs lane_clk at 1 ns, and the mode func signs it
  off at 0.909 ns; pass the bench that period in power.workload``). Both
  levels therefore had ``[power] workload = "test=workload
  +period_ns=0.909"``.
- A run of ``--only ir`` writes no power figure into its report, so the
  top took the partition's power at 1.1 GHz from R86's instance powers, as
  ``macro_mw.rdp_lane = 47.929``.
- The candidates' configurations name the candidate's DEF in ``files.def``
  and, where M9 moved, the bump list written for its straps.

The runs are listed below. Each analysis of the top took 15 to 18 minutes
in the ``ir`` check, after the power step.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Run
     - Level
     - Grid and grade
   * - R85
     - ``vostok_rdp``
     - own grid, at 1.0 and 1.1 GHz
   * - R86
     - ``rdp_lane``
     - release 1.2's partition at 1.1 GHz
   * - R87
     - ``vostok_rdp``
     - grid A (2 um M8), at 1.0 and 1.1 GHz
   * - R88
     - ``vostok_rdp``
     - grid B (2 um M8 and M9), at 1.0 and 1.1 GHz
   * - R89
     - ``vostok_rdp``
     - grid C (2 um M8, 2 um M9 on a 6.25 um pitch), at 1.0 and 1.1 GHz

2. Power
========

The workload's power at the two grades is listed below. The top's figure
is its cells', the partitions' own runs' (eight times) and the capture
buffers' with their 3 mW of ``macro_mw`` each.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Block
     - 1.0 GHz
     - 1.1 GHz
     - Rise
   * - ``vostok_rdp``, the whole block (R85)
     - 379.5 mW
     - 409.9 mW
     - 8.0%
   * - ``rdp_lane``, each (R76 and R86)
     - 44.35 mW
     - 47.93 mW
     - 8.1%
   * - ``vostok_rdp``, its own cells (R85)
     - 18.68 mW
     - 20.49 mW
     - 9.7%

The 1.0 GHz figure of R85 equals R76's (379.48 mW). The candidate grids
move the top's cell power by less than 0.01 mW, through the extraction of
the M7 wires under the new M8 straps, so each gives 379.5 mW at 1.0 GHz
(R87 to R89), within the 383.0 mW of release 1.2.

3. Candidate grids
==================

The deck's rules M8.S.8 and M9.S.8 ask 1 um between any two edges of 1 um
or longer, so every long strap on M8 and M9 needs 1 um of spacing,
whatever its width. The technology LEF gives M8 a maximum width of 2 um,
and pdngen refuses a wider strap. The deck states the same 2 um for M9
(M9.W.5), although its rule as coded flags only shapes over 4 um. The trial's 3.2 um straps (runs/ir_trial.rst, section 4)
therefore can't be drawn, and 2 um straps on a 6 um pitch carry the most
metal that the rules allow: a third of the area for each net, against
0.296 for 1.6 um on 5.4 um.

``scripts/power/ir_candidates.sh`` draws each candidate on a copy of the
routed database (``6_final.odb``) in the layout tool, through
``scripts/power/redraw_straps.tcl``. It removes the M8 and M9 straps, the
M7 to M8 and M8 to M9 vias and the M9 pins, has pdngen draw M8 and M9 with
the grid script's commands and connects, writes the DEF, and writes the
bump list of the candidate's M9 straps with ``bump_sources.py``. The own
grid drawn this way gives the routed DEF's special nets line for line,
but for the ends of the M9 straps and pins, which stop at y 0.540 and
96.660 um instead of 0.531 and 96.669 um. Run again on release 1.2's
routed top, the script gives the DEFs of R85 to R89 byte for byte and the
same bump lists. It refuses straps wider than 2 um or closer than 1 um:

.. code-block:: text

   redraw_straps: M8 straps of 3.2 um are wider than 2.0 um
   redraw_straps: M8 straps stand 0.600 um apart, less than 1.0 um
   redraw_straps: M8 straps stand 0.800 um apart, less than 1.0 um

The grids are listed below, each strap set as width, spacing, pitch and
offset in um, with the straps and vias of each net (VDD, VSS) and the feed
points of the bump list.

.. list-table::
   :header-rows: 1
   :widths: 10 17 17 11 11 12 12 10

   * - Grid
     - M8
     - M9
     - M8 straps
     - M9 straps
     - M7-M8 vias
     - M8-M9 vias
     - Feed points
   * - own
     - 1.6, 1.0, 5.4, 4.32
     - 1.6, 1.0, 5.4, 4.32
     - 17, 17
     - 195, 195
     - 2144, 2114
     - 3315, 3315
     - 555, 560
   * - A
     - 2.0, 1.0, 6.0, 4.32
     - 1.6, 1.0, 5.4, 4.32
     - 15, 16
     - 195, 195
     - 1893, 1992
     - 2925, 3120
     - 555, 560
   * - B
     - 2.0, 1.0, 6.0, 4.32
     - 2.0, 1.0, 6.0, 4.32
     - 15, 16
     - 175, 176
     - 1893, 1992
     - 2625, 2816
     - 490, 490
   * - C
     - 2.0, 1.0, 6.0, 4.32
     - 2.0, 1.0, 6.25, 5.17
     - 15, 16
     - 168, 169
     - 1893, 1992
     - 2520, 2704
     - 420, 630

The pads stay where they are, 42 a rail. A candidate whose M9 moves
changes which straps each pad covers, so its bump list changes with it.

4. Results
==========

The worst drop of each rail is listed below, from the ``ir`` items of
each run, against the 2.5% limit of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Grid
     - Run
     - VDD, 1.0 GHz
     - VSS, 1.0 GHz
     - VDD, 1.1 GHz
     - VSS, 1.1 GHz
   * - own
     - R85
     - 1.9786%
     - 2.4716%
     - 2.1383%
     - 2.6711%, fails
   * - A
     - R87
     - 2.0087%
     - 2.3231%
     - 2.1709%
     - 2.5109%, fails
   * - B
     - R88
     - 1.9193%
     - 2.2430%
     - 2.0743%
     - 2.4240%
   * - C
     - R89
     - 1.9346%
     - 2.1507%
     - 2.0907%
     - 2.3243%

R85 at 1.0 GHz repeats R76 item for item. At 1.1 GHz the own grid fails
the limit:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 902 s
           fail drop/VSS: 2.6711 % (at most 2.5), 18.7 mV at u_lane5 (716.688, 29.16)

The partition at 1.1 GHz (R86) drops 0.3616% on ``VDD`` and 0.3929% on
``VSS``, 2.75 mV at ``g_sram[1].u_sram.u_ram`` (41.764, 24.72), within
its 0.5%.

5. Where the drop lies
======================

The worst node of every run is a partition's supply node, and ``VSS`` is
the worse rail. The partition pitch of 125.28 um is five bump steps and
0.28 um, so the pads over the partitions alternate. The south row (pads
from y 15.6 to 31.6 um) lies over the partition row and holds three
``VSS`` pads over ``u_lane0``, 2, 4 and 6 but two over ``u_lane1``, 3, 5
and 7, whose ``VSS`` nodes drop twice as far. ``VDD`` shows no such
pattern. The drop of each partition's node at 1.1 GHz is listed below
(mV), with the ``VSS`` straps that the south row feeds over each.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 9 9

   * - Grid and rail
     - lane0
     - lane1
     - lane2
     - lane3
     - lane4
     - lane5
     - lane6
     - lane7
   * - own, ``VSS`` (R85)
     - 9.0
     - 17.8
     - 8.5
     - 17.5
     - 8.9
     - 18.7
     - 8.5
     - 18.3
   * - own, straps fed
     - 8
     - 6
     - 8
     - 6
     - 8
     - 5
     - 8
     - 5
   * - own, ``VDD`` (R85)
     - 14.5
     - 13.6
     - 14.2
     - 14.0
     - 13.4
     - 15.0
     - 13.2
     - 13.7
   * - C, ``VSS`` (R89)
     - 7.5
     - 16.3
     - 7.6
     - 16.1
     - 7.7
     - 16.0
     - 7.6
     - 15.9
   * - C, straps fed
     - 9
     - 6
     - 9
     - 6
     - 9
     - 6
     - 8
     - 6
   * - C, ``VDD`` (R89)
     - 13.0
     - 14.3
     - 13.0
     - 14.4
     - 13.0
     - 14.6
     - 13.1
     - 14.6

Most of the drop at the odd partitions lies in carrying the current of two
pads sideways over the partition, which M8 does. Wider M8 straps (A) took
1.1 mV off ``VSS`` at 1.1 GHz, but its 15 ``VDD`` straps instead of 17
have 251 fewer M7 to M8 vias, and ``VDD`` rose by 0.2 mV. Wider M9 straps
as well (B) fed each pad over larger squares and took another 0.6 mV off
``VSS``, with ``VDD`` 0.5 mV lower than the own grid's. On a 6.25 um
pitch, a quarter of the 25 um bump step, the M9 straps stand alike under
every pad of a net (C). The offset puts three ``VSS`` straps under each
``VSS`` pad and two ``VDD`` straps under each ``VDD`` pad, which took
0.5 to 0.9 mV off the odd partitions' ``VSS`` and added up to 1.2 mV to
their ``VDD``, which stays 0.23 points below ``VSS``.

6. Choice
=========

Grid C is taken: M8 straps 2 um wide on a 6 um pitch and M9 straps 2 um
wide on a 6.25 um pitch, at offsets of 4.32 and 5.17 um. At 1.1 GHz it
gives 2.3243% on ``VSS`` and 2.0907% on ``VDD`` (R89), 0.35 points below
the own grid's ``VSS``, and it is the only candidate near 2.3%. At 1.0 GHz
it gives 2.1507% and 1.9346%. Its
``VSS`` lies 0.02 points above 2.3%, and the odd partitions still drop
twice as far as the even ones, so the new layout must be analysed again.

The grid is in ``flow/vostok_rdp/pdn.tcl``. Its M9 straps moved, so the
bump list was written again for them: the same 84 pads, with 630 feed
points on ``VSS`` and 420 on ``VDD``. ``make check-bumps`` gives the
generator the grid's M9 straps, passes with the new list and fails with
release 1.2's:

.. code-block:: text

   check-bumps: signoff/vostok_rdp.bumps.toml matches the outline
   check-bumps: FAIL .../old_bumps.toml differs from the list for .../outline.mk

7. What was run and what was not
================================

Run: the five runs of section 1, up to three analyses at a time, on
release 1.2's routed top and partition, the candidates as DEF copies of
that top. Before the candidates were drawn, the analysis script that the
command wrote for R76's top was run again outside it with the resistance
of M7, M8, M9, or V7 and V8 halved in turn, which showed M8 to carry the
largest part of the drop. Those runs are no sign-off figures and are not
listed.

Not run: the new layout with grid C, which the flow will draw; the
candidates' DRC, LVS and routing checks, since they exist as DEF alone,
with no GDS; current density, which the command does not judge; the
partition's full sign-off at 1.1 GHz, whose report would give the top its
power without ``macro_mw``; M9 straps over 2 um, which the deck's rule
states against although its code allows them up to 4 um; and straps of
different widths for the two nets, which pdngen does not draw in one
grid (a second set on the same layer with ``-nets`` drew nothing).
