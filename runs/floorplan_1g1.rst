.. ==========================================================================
.. floorplan_1g1.rst : floorplan check held to release 1.2's layouts
.. ==========================================================================

=================================================================
Floorplan check against release 1.2 (runs R108 and R109)
=================================================================

Release 1.3 replaces release 1.2 in place, so both levels keep release
1.2's outlines and pin positions. From commit 7b09545 the floorplan check
(``make check-floorplan`` for the partition, ``make
check-floorplan-vostok_rdp`` for the top) compares every placed layout
with a reference of release 1.2 and fails on any difference. Its other
verdicts (pin edges and layers, macros, scan chains, partitions and
buffers, layers) are unchanged.

1. Reference
============

The reference is one file a level in ``scripts/floorplan/release_1_2``,
written by ``scripts/floorplan/floorplan_reference.py`` from the placed
DEF and the final DEF of release 1.2's build (commit 76154f9, run R76). The
script refuses DEFs that differ in any line of the reference, and both
pairs agree. Each file holds the die, the core as the rows' bounding box
and every signal pin's name, placement point, layer and edge, as listed
below. The supply pins are left out.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition (``rdp_lane``)
     - Top (``vostok_rdp``)
   * - Die, um
     - 0 0 120.960 50.760
     - 0 0 1,057.408 97.200
   * - Core (rows), um
     - 0.864 1.080 120.096 49.680
     - 1.080 0.540 1,056.294 96.660
   * - Signal pins on M5
     - 420 north, 381 south
     - 2,250 north, 3,048 south
   * - Signal pins on M6
     - none
     - 153 west
   * - Die area goal
     - 6,140 um2
     - 102,800 um2 (110,000 before)

The top's rows end on the last whole site, 34 nm inside the 1,056.328 um
core edge of its settings, so the reference names the rows' edge. Die,
core and pins are compared in DEF units (1 nm) with no tolerance. The
verdicts ``reference_die``, ``reference_core`` and ``reference_pins``
fail on any difference, and the last counts moved pins, pins on another
layer, missing and new pins, and lists the first five.

2. Utilization
==============

The partition's core used to be sized from the synthesized cells, macros
and an allowance of 2,700 hold cells at 50% use, and the check held that
sizing to 50% within 0.5 points. Since commit f0e412b the core is kept at
release 1.2's 119.232 x 48.600 um (``LANE_CORE_SIZE``), so its planned use
follows the cell count and the old window no longer tests the sizing. The
check now holds the planned use to 50% within 5 points: 55% is the
outline script's own limit for a kept core, and a use under 45% would mean
a core far larger than its cells. The outline itself is held by the
reference. The planned use of both builds is given below.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells and macros, um2
     - With hold allowance, um2
     - Planned use
   * - Release 1.2 (R108)
     - 2,734.4
     - 2,891.9
     - 49.9%
   * - Development, 909 ps (R109)
     - 2,766.1
     - 2,923.5
     - 50.5%

The old window of 0.5 points would have passed the development build's
50.45%, and failed it with 3 um2 more of cells.

3. Results
==========

Each run called ``scripts/check_floorplan.py`` directly with the
Makefile's arguments, the settings of commit 7b09545's checkout, each
build's ``outline.mk`` and its partition abstract. The results are listed
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Level
     - DEF
     - Die, core, pins
     - Failures
   * - R108
     - Release 1.2
     - Partition
     - placed, final
     - equal, 801 pins
     - 0, 0
   * - R108
     - Release 1.2
     - Top
     - placed, final
     - equal, 5,451 pins
     - 0, 0
   * - R109
     - Development, 909 ps
     - Partition
     - final
     - equal, 801 pins
     - 0
   * - R109
     - Development, 909 ps
     - Top
     - final
     - equal, 5,451 pins
     - 0

Nothing in release 1.2's layouts fails the new verdicts or the new die area
goals (6,139.9 and 102,780.1 um2). The development build's partition
(final DEF of 17:37, 11,385 cells and macros) and top (final DEF of 17:41)
keep every pin and both outlines, as these lines of R109 show::

   check_floorplan: pass reference_pins 0 of 801 pins differ from release 1.2 (0 moved, 0 on another layer, 0 missing, 0 new)
   check_floorplan: pass reference_pins 0 of 5451 pins differ from release 1.2 (0 moved, 0 on another layer, 0 missing, 0 new)
   check_floorplan: pass die_area die 102780.1 um2, at most 102800

4. Self-test
============

``make check-floorplan-selftest`` now also writes three layouts of each
level from its reference and checks them. The layouts hold no cells, so
only the verdicts in the table are read. All six cases gave their findings
in R108, and the two earlier cases still fail their pin edge and
utilization verdicts.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Findings required
   * - ``same``
     - none
     - the level, die, core and pin comparisons pass
   * - ``moved``
     - ``lane_clk`` 0.288 um east (partition), ``axi_awvalid`` 0.128 um north (top)
     - ``reference_pins`` fails on exactly that pin, pin edges and layers pass
   * - ``wide``
     - die and rows 0.432 um wider to the east
     - ``reference_die`` and ``reference_core`` fail, pins pass

A copy of the check that compared pins by name only made the self-test
fail at the partition's ``moved`` case. The top's own self-test (device
0's buffer turned, ``axi_awvalid`` on M4) was run by hand on release 1.2's
placed top and fails as before, now also on ``reference_pins``.

5. What was run and what was not
================================

Run: the check on release 1.2's placed and final DEFs of both levels and
the top's self-test on its placed top (R108), ``make
check-floorplan-selftest`` with its build folders moved to a scratch
folder (R108), and the check on the development build's final DEFs of
both levels (R109).

Not run: ``make check-floorplan``, ``check-floorplan-vostok_rdp`` and
``check-floorplan-vostok_rdp-selftest`` themselves, which would place the
layout in the build they are given. The development build's placed DEFs
(``place/*.def``) had not been written when R109 ran, since its sign-off
runs come before its floorplan checks, so only its final DEFs were
checked. The development build's ``check-floorplan`` runs the checkout of
that build, which may predate commit 7b09545.
