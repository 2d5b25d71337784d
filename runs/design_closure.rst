.. ==========================================================================
.. design_closure.rst : runs R22, R23 and R47 to R51, closing both levels
.. ==========================================================================

================================================
R22, R23 and R47 to R51: closing both levels
================================================

These runs answer the misses of the top's sign-off on R46: hold at FF from
the CSR registers into the alignment units, M4.W.3 markers inside the
partitions, core_clk insertion over 590 ps and the flat shift-mode hold.
Every run was made from a clean build folder, with eight threads (R50 and
R51 with six). The partition's routed DEF and the top's reports of R49
came out the same at both thread counts. Latencies are at SS with the 5%
derates unless FF is named.

Partition via pads (R22, R23)
-----------------------------

The SRAMs' M4 supply pins are 0.096 um high, four least widths, and the
grid's M4-M5 vias filled each crossing with a pad of the same height. The
deck bars an even multiple of the least width (M4.W.3). R22 grew the pads
to 0.120 um, which overhung the pins, and the partition's sign-off, which
draws the SRAM pins from their LEF, then found bends:

.. code-block:: text

   FAIL  drc  fail rule/M4.AUX.3: 37 of 'M4 may not bend' at (82.51, 10.85) in rdp_lane ...

R23 shrinks each pad to 0.072 um with one row of cuts, inside the pin. Its
GDS has no M4 shape of an even multiple, and the partition's sign-off
passed (below). The partition's IR drop stayed at 0.34% and 0.37%.

Trunk and clock gates (R47, R48)
--------------------------------

R47 swapped the top's 46 clock gates for ICGx4 at SLVT and balanced the
CSR delay line at FF. The flow's FF hold then passed, but the clock report
read 605.7 ps at ``g_byte[3].u_compare.errors[0]``. The taps were uneven:

.. code-block:: text

   core_tap_0 .. core_tap_3   464.9 465.1 469.2 468.9
   core_tap_4 .. core_tap_7   439.2 439.5 433.6 433.5

The root segment ran along the taps' row from the west end to the middle,
so the west half's branches shared their channel with it and with the scan
trunk. Extracted, the west branch segments had 45% more resistance and
twice the coupling of their east twins (``core_trunk_q0_2_out`` 41.8 fF
and 15.3 fF coupled, ``core_trunk_q1_2_out`` 36.9 fF and 8.3 fF). Flat
timing also found -21.5 ps of shift-mode hold at FF inside partitions 4
to 7, from the core-side configuration copy to the lane side.

R48 ran the root east at the multiplexer's height and the scan trunk's
root in a row of its own, drew the trunk 0.16 um wide (the next legal
width above the least on M6 and M7), and delayed ``scan_clk`` into the
root multiplexers by five buffers. The routed taps came within 7 ps, but
the global router's estimate priced the wide trunk at the least width, 651
to 682 ps at the taps against 424 to 431 ps once extracted, and the repair
at global routing added 4,700 buffers. Setup missed by 122.7 ps at SS on
the CSR write strobe into the alignment units, and shift-mode hold missed
by 48.8 ps on the Gray write pointer into the core side, where the core
pin now came 80 ps after the scan pin.

Shift-mode margin and the CSR line (R49 to R51)
-----------------------------------------------

Inside a partition, the lane registers are clocked about 130 ps after the
core registers, and the partition's own repair left a few ps of hold on
the paths between them with both pins clocked together. The two top
trunks share no buffer, so derates alone open about 30 ps between the
pins at FF. R49 takes the partition from two repair-only shift modes, each
with one clock pin 40 ps late, and keeps the least-width trunk with double
spacing, the separate root rows and one delay buffer ahead of the scan
trunk for the multiplexer. The taps came within 9 ps and flat timing
passed in both modes.

The CSR registers were then 36 ps after the core registers at FF and 92 ps
after them at SS. The placement estimate that balances the line read the
core registers' clock 48 ps late at FF, and the line's own 14 ps late.
R50 lowered the target by the difference, 34 ps, and R51 also keeps the
stage count nearest the target rather than the first past it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R47
     - R48
     - R49
     - R50
     - R51
   * - core_clk insertion, skew
     - 531 to 606 ps, 75 ps
     - 522 to 573 ps, 51 ps
     - 516 to 554 ps, 38 ps
     - 512 to 552 ps, 40 ps
     - 512 to 553 ps, 41 ps
   * - CSR less core registers, FF and SS
     -
     -
     - +36, +92 ps
     - +13, +52 ps
     - -1, +28 ps
   * - flat setup SS, hold FF (func)
     - +53.8, +9.5 ps
     - -122.7, +4.9 ps
     - +49.3, +8.9 ps
     - +51.5, +6.8 ps
     - +63.8, +8.9 ps
   * - flat hold FF (shift)
     - -21.5 ps
     - -48.8 ps
     - +4.6 ps
     - +4.0 ps
     - +0.7 ps

The flat figures of R47 were taken with the old reading of the port
budgets; its worst paths lie inside the partitions, where the reading
makes no difference. The shift-mode worst of R49 to R51 is ``scan_in[0]``
into the first flop of a lane chain of ``u_lane0``, whose budget counts
from the mean ``scan_clk`` arrival at the top's registers.

Sign-off
--------

The whole sign-off of R49 was stopped after ten minutes, once it had shown
that no hold miss stood under the two pending hold rows:

.. code-block:: text

   FAIL  slack  36 of 38 items passed
                fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
                fail pending/hold/shift/FF: nothing fails under the pending row ...: remove the row

The partition's whole run on R23 gave:

.. code-block:: text

   PASS  slack    setup/func/SS 0.063105 ns, hold/shift/FF 0.004689 ns (scan_in[0] to u_frame.l1_sym_q[46]/SI)
   PASS  drc      ran 258 rules
   PASS  ir       drop/VDD 0.336 %, drop/VSS 0.365 % (at most 0.5)
   PASS  coverage lines 100 %, branches 98.81 %
   PASS  mutants  27 of 30 caught, control 18 of 20
   SIGNOFF PASS rdp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first whole run of the top on R51 passed every check but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       fail rdp_lane: no run of its own has judged this GDS
   SIGNOFF FAIL vostok_rdp (not signed off): 28 passed; failed: levels

A call of the partition's routing target after its sign-off run had merged
its GDS again, and a merge writes a new date into the file. The flow's
finishing stage is now called only when the routing before it changes
(commit 0f86305), the partition's whole run was made again on the GDS as
it stands (SIGNOFF PASS, 27 checks, figures as above), and then the top's.
The outcome of that run is given in the README and in
``runs/signoff.csv``.

Outline at the RTL freeze
-------------------------

RTL freeze starts from commit 3092fdd, the commit of R51. The outline of
each level then joins the targets. The figures below are read from the
routed DEF of R23 and R51 and from the layout settings that set them.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Utilization, routed
   * - ``rdp_lane``
     - 120.960 x 50.760 um, 6,139.9 um2
     - 119.232 x 48.600 um, 5,794.7 um2
     - 57.0% (53.3% placed)
   * - ``vostok_rdp``
     - 1,014.336 x 150.120 um, 152,272 um2
     - 997.920 x 149.040 um, 148,730 um2
     - 39.4%, the partitions counted as macros

