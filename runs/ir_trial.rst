.. ==========================================================================
.. ir_trial.rst : static IR drop of a two-row bump array on 1.1
.. ==========================================================================

==============================================
Static IR drop of a two-row bump array on 1.1
==============================================

A compact outline of the top keeps the partition row where it is (y 3.24
to 54.0 um), lowers the strip above it from 96 to about 44 um and moves the
two capture buffers from the strip to the ends of the row. The die becomes
about 1,072 um wide and 94 to 102 um high, so it holds two rows of bumps
instead of three: 80 pads instead of 120, 40 for each rail. The partitions
still draw 355 of the block's 383 mW. These runs repeat the top's static IR
analysis of the sign-off command on the routed top of release 1.1 (the
layout of R62, read from its build folder), fed only from the pads that
lie inside the new outline.

1. Bump array
=============

The feed points of the top's settings follow the rule listed below, and
``scripts/power/bump_sources.py`` writes them from the die and the M9 strap
pattern. The straps are those of the top's grid script: 1.6 um wide, 1.0 um
apart, on a 5.4 um pitch whose first ``VSS`` strap is centred 4.32 um inside
the core, with the ``VDD`` strap 2.6 um east of it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - Rows
     - As many as the nominal 50 um pitch fits in the die height (rounded),
       sharing the height evenly, centred at (2r + 1) H / 2n. For 150.12 um
       this gives 25.02, 75.06 and 125.10 um.
   * - Pads in a row
     - 16 um pads centred at x = 12.5 + 25k um, kept where the pad lies
       wholly inside the die: k = 0 to 39 on 1.1's die.
   * - Nets
     - ``VDD`` and ``VSS`` by turns. The south row starts with ``VDD`` at
       the west end, and each row starts with the other net than the row
       below it, so each rail has a pad every 50 um, staggered by 25 um from
       row to row.
   * - Straps fed
     - Every M9 strap of the pad's net whose full width lies under the pad,
       two or three a pad.
   * - Feed points
     - Five on each strap fed, 3 um apart and centred on the pad.

A strap counted when its centre or any part of it lies under a pad would
give 1,755 or 1,945 points on 1.1's die instead of 1,570, so the full-width
rule is the one of the existing list. The generator reads the die and core
from a level's ``outline.mk``, or a die size with ``--margin`` (the core's
inset in x); the strap, pad and feed values are options whose defaults are
those above. ``--inside W H`` keeps only the pads that lie wholly inside a
smaller outline from the origin. It writes a ``[power]`` table with
``sources.VDD`` and ``sources.VSS`` under a header that names the command:

.. code-block:: text

   $ python3 scripts/power/bump_sources.py --outline build/flow/vostok_rdp/outline.mk -o runs/ir_trial/bumps_full.toml
   bump_sources: runs/ir_trial/bumps_full.toml, VDD 780 points, VSS 790 points

On 1.1's outline (1,014.336 x 150.120 um), and equally from ``--die
1014.336 150.120 --margin 8.208``, the two lists equal those of the top's
settings line for line (``diff`` of the two files from ``sources.VDD`` on
printed nothing). It fails on a die that holds no pad or no row, on an
outline it can't read, and on a rail that no pad feeds:

.. code-block:: text

   $ python3 scripts/power/bump_sources.py --die 10 10 --margin 1 -o bad.toml
   bump_sources: a die of 10.000 x 10.000 um holds no 16.000 um pad
   $ python3 scripts/power/bump_sources.py --die 1014.336 20 --margin 8.208 -o bad.toml
   bump_sources: a die 20.000 um high holds no row of bumps on a 50.000 um pitch

The sign-off command merges ``[power]`` across included files key by key,
as the top's settings already do (``macro_mw`` in the limits, ``sources``
in the common settings), but an included file can't set a key again to
another value:

.. code-block:: text

   SIGNOFF ERROR: build/ir_trial/t_sources.toml: power.sources.VDD is already set, to another value, by an included file

The generated file can therefore be included by the top's configuration
once the list is taken out of ``signoff/vostok_rdp.common.toml``. This
trial leaves the top's configuration as it is.

2. Trial configuration
======================

``runs/ir_trial/run.sh`` links ``build/flow/vostok_rdp``,
``build/flow/rdp_lane`` and ``build/signoff_lane`` to release 1.1's build
folder, writes both bump files, copies the top's common settings without
their ``[power]`` table to ``build/ir_trial/settings.toml``, and runs
``signoff run runs/ir_trial/CASE.toml --only ir -j 4 --out
build/ir_trial/CASE`` for one case at a time. With ``--only ir`` the
command also runs what the analysis needs: the layout export, the
workload's activity on the final netlist, the power of each instance and
the grid's connectivity. Each run took 28 to 31 minutes, of which the
two solves took 12 to 14.

The two-row file keeps the pads below 97.2 um (``--inside 1014.336
97.2``): the south and middle rows, 525 points on each rail. The middle
row's pads reach y 83.06 um and the north row's span 117.10 to 133.10 um,
so any height from 83.06 to 117.10 um, 94 and 102 um among them, keeps the
same pads, whether a pad must lie wholly or only partly inside. The compact die is wider than 1.1's, but its extra width lies beyond
1.1's layout and is not in the trial. Note that the generator run on the
compact die itself places its two rows evenly over its height (y 24.30 and
72.90 um for 97.2 um), 0.7 and 2.2 um below the rows analysed here.

The capture buffers can't be moved in 1.1's layout, so they keep their
power where 1.1 places them (x 248.4 and 749.5 um, y 60.5 to 144.5 um).
Each draws 5.82 mW in the analysis: 2.82 mW of internal and leakage power
from its Liberty view at the workload, and the 3 mW of ``macro_mw`` in the
limits added to it, 11.6 of the block's 383 mW. The analysis feeds each
buffer's current in at one node at its centre (y 102.4 um), above the
compact outline, so the trial carries it through the strip to the middle
row, while the compact top would feed it beside an end partition. The case
``two_rows_no_buffers`` takes the 3 mW of ``macro_mw`` off each buffer
(1 uW stands in, since the command takes no zero) to measure how much the
buffers' current moves the partitions' nodes.

3. Results
==========

The worst drop of each rail is listed below, each with the partition whose
supply node it is on, from the sign-off command's ``ir`` items. The limit
is 2.5%, of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Case
     - Pads a rail, points
     - VDD
     - VSS
   * - ``full_bumps``: 1.1's array
     - 60, 780 and 790
     - 2.2793%, 15.95 mV, ``u_lane1`` (193.968, 27.704)
     - 2.2866%, 16.01 mV, ``u_lane4`` (569.808, 29.16)
   * - ``two_rows``: south and middle rows
     - 40, 525 and 525
     - 2.2819%, 15.97 mV, ``u_lane1``
     - 2.2874%, 16.01 mV, ``u_lane4``
   * - ``two_rows_no_buffers``: the same, buffers 3 mW lower
     - 40, 525 and 525
     - 2.2804%, 15.96 mV, ``u_lane1``
     - 2.2874%, 16.01 mV, ``u_lane4``
   * - ``two_rows_wide``: M8 and M9 straps 2.2 um wide in place
     - 40, 525 and 525
     - 2.0004%, 14.0 mV, ``u_lane1``
     - 2.0154%, 14.1 mV, ``u_lane4``

The control run on 1.1's full array gives R62's figures exactly, item for
item:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1910 s
           note: static, with ideal supplies: VDD at the 780 points of power.sources; VSS at the 790 points of power.sources
   drop/VDD: 2.2793 % (at most 2.5), 16 mV at u_lane1 (193.968, 27.704)
   drop/VSS: 2.2866 % (at most 2.5), 16 mV at u_lane4 (569.808, 29.16)

With two rows the worst drop rises by 0.003 points on ``VDD`` and 0.001 on
``VSS``, at the same partitions. No partition's node moved by more than
0.02 mV, because each partition is fed from the pads of the south and
middle rows over and beside it, and the north row lies 70 um above the
row's top edge. The mean drop over all supply nodes rose from 0.58 to 0.98
mV (``VDD``) and from 0.59 to 0.88 mV (``VSS``), mostly above y 97.2 um,
outside the compact outline, where the mean over the cells' nodes rose from
0.19 to 0.85 mV (``VDD``). The strip's
worst node stays at 4.9 mV (``VDD``) and 5.0 mV (``VSS``), at its south
edge, and the buffers' nodes rose from 1.9 to 2.9 mV and from 1.8 to 2.3
mV.

Taking 3 mW off each capture buffer (6 mW of the 383 mW) moved the ``VDD``
node of the partitions beside them (``u_lane1``, ``u_lane2``, ``u_lane5``
and ``u_lane6``) by at most 0.010 mV, and those of the others by less than
0.002 mV, while the buffers' own nodes fell by 1.3 mV. On ``VSS`` the
same partitions moved by 0.006 mV, and the worst node not at all. The buffers'
whole 11.6 mW thus moves no partition's node by more than about 0.02 mV
(0.003 points). At the ends of the compact row each buffer lies beside an
end partition, at a distance from that partition's node like the one here,
and under pads of its own, so where the buffers sit changes the worst drop
by well under 0.01 points.

4. A stronger grid
==================

The sign-off command's ``ir`` check reads the straps from the DEF: its
layout export reads ``files.def``, and each feed point becomes a square of
the width of the strap under it. ``runs/ir_trial/widen_straps.py`` copies
1.1's DEF with every 1.6 um strap on M8 and M9 drawn 2.2 um wide about its
own centre (54 on M8, 369 on M9). Vias and the layers below stay as routed.
With the two rows this gave 2.0004% on ``VDD`` and 2.0154% on ``VSS``, at
the same partitions, 0.28 and 0.27 points below the 1.6 um straps.

If the part of the drop that lies in M8 and M9 scales with their sheet
resistance, the two runs put it at 1.03 points of ``VDD``'s 2.28% and 1.00
of ``VSS``'s 2.29%. The rest (1.25 and 1.29 points) lies in the vias, M7
and below, and the partitions. The widened copy breaks the 1.0 um spacing
that M8 and M9 need between straps 1 um wide or more, so the grids below,
which keep it, are scaled from the two runs by their metal share (strap
width over the pitch of one net). The scaling leaves out the change in
straps and vias under each pad (a 16 um pad covers two or three 1.6 um
straps of its net, but one or two 3.2 um straps).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - M8 and M9 straps (width, spacing, pitch)
     - Share a net
     - VDD, two rows
     - VSS, two rows
     - Source
   * - 1.6, 1.0, 5.4 um (1.1's grid)
     - 0.296
     - 2.282%
     - 2.287%
     - ``two_rows``
   * - 1.6, 1.0, 5.2 um (the least pitch)
     - 0.308
     - 2.24%
     - 2.25%
     - scaled
   * - 3.2, 1.0, 8.4 um
     - 0.381
     - 2.05%
     - 2.07%
     - scaled
   * - 2.2, 0.4 and 0.6, 5.4 um (widened in place, not legal)
     - 0.407
     - 2.000%
     - 2.015%
     - ``two_rows_wide``

The two-row array meets 2.3% on 1.1's grid, so no stronger grid is needed
for it. The compact top can keep M8 and M9 at 1.6 um on a 5.4 um pitch. If
its own analysis comes out above 2.3%, straps of 3.2 um on an 8.4 um pitch
are estimated to take about 0.2 points off, within the spacing rule.

5. What was run and what was not
================================

Run, one at a time, on release 1.1's routed top and partition views:
``full_bumps``, ``two_rows``, ``two_rows_wide`` at 2.2 um and
``two_rows_no_buffers``, each with ``--only ir``. A first run of
``two_rows_no_buffers`` with ``macro_mw`` at 0 stopped with ``power.macro_mw:
fakeram_256x128 must be a macro of the layout, with a power above zero``. Logs and the voltage and
current files are in ``build/ir_trial/CASE/``.

Not run: the compact top itself, which is not laid out, so its strip
cells, the buffers at the row ends and the pads over its extra width are
not in any figure here; the rows placed evenly over the compact die's
height; a legal grid of wider or narrower straps, whose figures above are
scaled from the widened copy; DRC, EM and the package and chip grid above
the bumps, which sign-off does not judge. The widened copy of the DEF
breaks the 1.0 um spacing rule of M8 and M9 and serves this estimate
only.
