.. ==========================================================================
.. handoff_corrections.rst : hand-off parasitics, pictures, audit pins
.. ==========================================================================

=================================================================
Hand-off corrections on the layouts of R62
=================================================================

The hand-off of release 1.1 (run R62, commit 5e6d698) gives chip integration
each level's netlist, abstract, Liberty of both modes, SPEF and stand-alone
constraints. Three faults of that hand-off are corrected here: its
parasitics put the clocks of the top up to 16.6 ps earlier than sign-off
does, the picture step of the flow could end without an image and without
failing, and the top's sign-off audit lists 3,088 partition pins a mode as
unconstrained while its ``constrained`` check passes.

The runs of this record were made in a build folder that started as a copy
of R62's flow and ECO folders and of the timing outputs of R62's sign-off
runs of the partition and of the ECO. The copies are older than the
checkout, so the flow rebuilt both levels from the floorplan: the partition
in a trial of the picture step (``make route-rdp_lane``, called from another
make), the top and the ECO in ``make handoff``. That ``make handoff`` is the
run of this record, on the tree of commit 4390bbc before the change of one
self-test case, with four threads; it took 39 minutes. The routed DEF,
netlist, database and SPEF of the partition and of the frozen top, the ECO's
DEF, netlist and database, and the partition's own views
(``views-rdp_lane``) equal R62's byte for byte.

Parasitics of the hand-off
--------------------------

Each hand-off constraint file counts its port budgets from the mean clock
arrival that sign-off's helper takes on the hand-off's parasitics. On R62's
hand-off those means stood away from the means of sign-off's own runs on the
same layouts, as listed below (ps, hand-off less sign-off; the top is that
of the ECO, against sign-off's run of the ECO).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Clock
     - SS
     - TT
     - FF
   * - Partition, func
     - ``core_clk``
     - +0.31
     - +0.19
     - +0.06
   * - Partition, func
     - ``lane_clk``
     - +1.24
     - +0.76
     - +0.46
   * - Partition, shift
     - ``scan_clk``
     - +1.53
     - +0.92
     - +0.56
   * - Top, func
     - ``core_clk``
     - -16.62
     - -15.51
     - -14.84
   * - Top, func
     - ``csr_clk``
     - -5.14
     - -5.28
     - -5.30
   * - Top, shift
     - ``scan_clk``
     - -14.74
     - -13.83
     - -13.26

The via resistances, which were taken to be the cause, are in the hand-off's
parasitics. The layout tool's database holds the platform's values (V1 to V3
17.2 ohm a cut, V4 and V5 11.8, V6 and V7 8.2, V8 6.3), and ``setRC.tcl``
sets them again in the unit of the Liberty read before it, kilohms; the
resistor from a clock buffer's pin into its wire reads 17.16 ohm in the
hand-off's SPEF and 17.2 ohm in sign-off's. With the cuts set to 0 the
layout tool puts a resistance of its own at each via (27.7 ohm at the same
pin), and the top's ``core_clk`` mean at SS moves from 497.25 to 510.07 ps.
The difference lies in the extractor. Sign-off extracts with the open tool's
extractor, from the DEF, with the platform's cut resistances (V9 as V8) and
model 0 of the rules. On the hand-off's netlist and Liberty, R62's SPEF of
sign-off's ECO run gives 513.87 ps for ``core_clk`` and 526.57 ps for
``csr_clk`` at SS, exactly sign-off's means, and the partition's SPEF of
sign-off gives its means too (123.04 and 208.77 ps). The two extractors cut
and load long wires otherwise: the core trunk's first net
(``core_trunk_start_out``) holds 1,750 ohm in both SPEFs, with 1,595 ohm of
it in one resistor between two nodes in sign-off's and spread over 36
resistors in the layout tool's, and the partition's wires carry 9% more
capacitance in the layout tool's. On the hand-off's netlist the difference
grows stage by stage along the core trunk, to 18.5 ps at
``u_output_0.g_byte[2].data_q[126]$_DFF_P_/CLK`` at SS (533.56 ps on R62's
hand-off SPEF, 552.06 ps on sign-off's). The open tool's extractor without
cut resistances gives 496.26 ps, near the hand-off's 497.25 ps, so that
figure alone does not tell the two causes apart.

The hand-off now extracts both levels as sign-off does
(``scripts/handoff/parasitics.tcl``, in the open tool, from the partition's
final DEF and the ECO's DEF), once a level, and the file serves SS, TT and
FF, as sign-off's does. Past their first lines, which hold a date, both
files equal the SS SPEF of sign-off's runs in R62 byte for byte. Every view
of the hand-off is written on them: the partition's functional views by
``flow/write_views.tcl``, which now reads a given SPEF (``VIEW_SPEF``)
instead of extracting, the shift views and the top's views as before. The
top's sign-off reads the partition through views of both modes merged into
one cell, and the functional half of these now comes from the hand-off as
the shift half already did.

The layout's own views of the partition (``views-rdp_lane``) keep the layout
tool's extraction. The top is placed and routed against them, and a change
of their content would start the frozen top again from its placement. They
were written again by the edited script and equal R62's byte for byte. The
partition's netlist, LEF and routed DEF are unchanged.

The partition's functional views differ from R62's in their values only: the
same 801 pins, the same 4,524 timing tables on the same arcs. Taken at the
middle of each R62 table's range, the changes are listed below (ps, new less
old).

.. list-table::
   :header-rows: 1

   * - Tables
     - SS
     - TT
     - FF
   * - Delay tables (666 each edge)
     - -7.33 to +0.39, mean -2.1
     - -4.65 to +0.26, mean -1.3
     - -2.89 to +0.20, mean -0.8
   * - Setup and hold (934 each edge)
     - -8.78 to +6.10
     - -5.37 to +4.80
     - -3.90 to +4.41
   * - Output transition (662)
     - -0.22 to +1.98
     - -0.10 to +2.01
     - -0.03 to +2.19

Pin capacitances moved by -0.41 to +0.38 fF. Most tables are indexed at
other slews and loads than R62's, since the model follows them. ``make
handoff-scan-in`` times each ``scan_in`` port in shift mode on the top with
the partition's shift views and flat on both levels' flow SPEF. With the
views on sign-off's extraction and flat timing on the layout tool's, the two
now differ by -6.0 to +5.9 ps over the 64 ports and four checks, where both
on the layout tool's agreed within 0.16 ps. The least FF hold is +10.69 ps
on the views and +10.40 ps flat (``scan_in[4]``; R62's views gave +10.44
ps).

The read-back now compares each clock's mean, as the helper takes it for the
project's constraints on the hand-off, with the mean of the sinks in
sign-off's facts of the same mode and corner (``timing/MODE/CORNER/sta.tsv``
of ``build/signoff_lane`` and ``build/signoff_eco``), and fails beyond 1 ps
or when a run is missing (``scripts/handoff/check_references.py``). On R62's
hand-off it fails 11 of the 18 means above. On this run:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Clock
     - SS
     - TT
     - FF
   * - Partition, func
     - ``core_clk``
     - 0.00
     - 0.00
     - 0.00
   * - Partition, func
     - ``lane_clk``
     - 0.00
     - 0.00
     - 0.00
   * - Partition, shift
     - ``scan_clk``
     - 0.00
     - 0.00
     - 0.00
   * - Top, func
     - ``core_clk``
     - -0.07
     - -0.05
     - -0.04
   * - Top, func
     - ``csr_clk``
     - 0.00
     - 0.00
     - 0.00
   * - Top, shift
     - ``scan_clk``
     - -0.05
     - -0.04
     - -0.03

.. code-block:: text

   check_references: vostok_rdp.func.slow.sdc slow core_clk: mean arrival 513.80 here, 513.87 in sign-off's run over 4093 sinks, off by -0.07 ps
   handoff-readback: PASS (36 views, 42 logs, 0 failing)
   handoff-clocks: PASS (core, lane clocks and Gray buses: PASS, csr_clk: 0 corners failing, scan_clk: PASS)

The top's remaining offsets come from the partition's views that its netlist
is linked with: the hand-off's new views here, R62's views in sign-off's
run. With R62's partition views the top's ``core_clk`` mean at SS on the new
parasitics is 513.87 ps, sign-off's.

Each hand-off constraint file's references now fall on the registers that
sign-off takes, for example ``u_output.rd_data[214]`` for the partition's
``core_clk`` at SS, where R62's took ``u_output.rd_data[75]``.
The self-test adds a case with sign-off's partition run 2 ps later on
``core_clk``, which fails:

.. code-block:: text

   check_references: FAIL rdp_lane.func.slow.sdc slow core_clk: mean arrival 123.04 here, 125.04 in sign-off's run over 460 sinks, off by -2.00 ps, over 1.0 ps
   handoff-selftest: late-signoff-run failed as expected

On sign-off's parasitics the shift mode of the partition takes the same
reference register at SS, TT and FF, so its SS constraints read at FF no
longer differ from its FF constraints, and the self-test case that read
them so passed. It now reads the functional FF constraints at SS, which
put ``lane_clk``'s reference 3.97 ps early, and fails. All 13 cases of
``make handoff-selftest`` failed as expected.

Pictures
--------

In R62 the routed pictures (``build/flow/*/route/*.png``) were missing after
the run, while each picture log ended as usual. The picture step did not
fail, so this was found only by looking. Each picture is now removed before
its session, ``flow/picture.tcl`` stops with an error on a missing or empty
image and logs its size, and the Makefile checks the file after the call.
The last check also catches a session that ends normally without running the
script to its end. On the placed partition with the picture session replaced
by ``/bin/true`` (``make place-rdp_lane OPENROAD=/bin/true``), the step
fails:

.. code-block:: text

   build/flow/rdp_lane/place/rdp_lane.png: no image written
   make: *** [Makefile:117: place-rdp_lane] Error 1

The cause was not found. These were ruled out, each by running the routed
partition's picture with the same command line:

- The override of the layout tool by the open tool reached the session: the
  R62 logs begin with the open tool's command.
- A bad image path gives a warning, ``GUI-0078 Failed to write image``, which
  R62's logs lack; it now fails the step.
- ``DISPLAY`` set to no server aborts the session with exit status 134,
  which fails make; with a live X server the image is written. Without
  ``DISPLAY`` the flow sets ``QT_QPA_PLATFORM=offscreen``.
- Under ``nohup`` or ``setsid`` without a terminal, in a make called from
  another make (as ``make signoff`` and ``make handoff`` call it), and with
  the session sharing one core with a busy loop, the image is written each
  time.
- Nothing in the Makefile, ``handoff.mk`` or the flow's scripts removes a
  picture after it is written.

The dates in R62's folders bear on it. The partition's routed picture was
made by hand at 08:07:40 as a new file, so none was there after the two
routed picture sessions of the run (05:09 in ``make signoff`` and 07:38 in
``make handoff``). The top's folder last changed at 07:39:03, before its
picture session of 07:39:11 to 07:39:20, and its picture was written by hand
at 08:06:31 into a file that already stood there, as the viewer rewrites a
file in place. A file of that name was therefore in the top's folder before
08:06; what it held then is not known. In R62 the placed pictures of both
levels (07:27, in ``make signoff``) were written. In the run of this record
every picture step wrote its image: the routed partition's of 1,828,597
bytes and the routed top's of 5,301,560, the sizes of R62's pictures made by
hand.

Partition pins in the top's audit
---------------------------------

The top's sign-off audit (``timing/MODE/SS/audit.tsv`` of the frozen top and
of the ECO) lists 3,088 partition pins in each mode as unconstrained: in
each of the eight partitions the 378 ``phy_sym`` bits, ``phy_vld``,
``lane_rst_n`` and ``scan_in[0]`` to ``[5]``, the inputs of the lane chains.
These are the partition's inputs that have setup and hold arcs in both
modes. In the merged view their functional arcs refer to the ``lane_clk``
pin (under ``!test_mode``) and their shift arcs to the ``scan_clk`` pin
(under ``test_mode``). The functional constraints hold the ``scan_clk`` port
at 0, and the shift constraints hold the ``lane_clk`` ports at 0, so in each
mode the other mode's arcs start at a clock pin without a clock. The audit
counts such a pin as unconstrained. The timer disables those arcs by their
condition, and the ``constrained`` check passes. The core chains' inputs
``scan_in[6]`` and ``[7]`` are not listed, since their arcs of both modes
refer to the ``core_clk`` pin, which carries a clock in both modes.

Every path through these pins is timed. At the top each of the 3,088 pins
ends a setup and a hold path at SS, TT and FF in both modes, in the runs of
the frozen top and of the ECO. Inside the partition, the partition's own
sign-off gives each of the 386 ports a budget clocked by ``lane_clk`` in
functional mode and by ``scan_clk`` in shift mode, and its audit lists
nothing unconstrained. ``make handoff-block-pins``
(``scripts/handoff/check_block_pins.py``) reads these runs and fails on a
pin that either side leaves untimed:

.. code-block:: text

   func: 3088 partition pins unconstrained in the top's audit: 8 lane_rst_n, 3024 phy_sym[*], 8 phy_vld, 48 scan_in[*]
     top, setup and hold at each: SS 3088, TT 3088, FF 3088
     partition, 386 ports: 386 clocked (386 by lane_clk), 0 unconstrained in its audit
   shift: 3088 partition pins unconstrained in the top's audit: 8 lane_rst_n, 3024 phy_sym[*], 8 phy_vld, 48 scan_in[*]
     top, setup and hold at each: SS 3088, TT 3088, FF 3088
     partition, 386 ports: 386 clocked (386 by scan_clk), 0 unconstrained in its audit
   handoff-block-pins: PASS (2 modes, 0 faults)

A copy of the ECO's run without the paths that end at ``u_lane3/phy_vld`` at
FF fails it (a case of ``make handoff-selftest``). No view or constraint was
changed for these pins.

What was run and what was not
-----------------------------

Run: ``make handoff`` as described above (and once more at commit 4390bbc,
where it found every view up to date and passed), ``make handoff-selftest``
(13 cases), ``make handoff-scan-in``, ``make handoff-block-pins`` on R62's
sign-off runs of the frozen top and of the ECO, the picture trials listed
above, and sessions of the open tool and the layout tool on R62's files for
the extraction figures.

Not run: sign-off of any level. The top's sign-off now reads merged views
whose both halves rest on sign-off's extraction, and it has not been run
with them, so its figures on these views are not known. Flat timing, the
worst-path report and the own clock report still read the flow's SPEF of the
layout tool, whose top means lie below sign-off's as above; the hand-off
clock report (``handoff-clocks``) does too. The cause of R62's missing
pictures is not known.
