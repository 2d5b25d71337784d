.. ==========================================================================
.. checks_1g1.rst : own timing checks and hand-off at both grades
.. ==========================================================================

=================================================================
Own timing checks and hand-off at both grades (R100 to R104)
=================================================================

Release 1.3 lays each level out once at 909 ps and signs the same layout
off at 1,000 and 909 ps. The project's own flat timing, worst-path report
and clock and Gray report now run once a grade in ``make signoff``, and
``make handoff`` writes and reads back the constraints of each mode, corner
and grade. The three timing checks now read the hand-off's extraction, which
is sign-off's, in place of the layout tool's.

Every run of this record was made on a copy of release 1.2's build (run
R76, commit 76154f9), in a checkout of commit 475492b with the changes
that commit 1e5821c makes, at four threads. The layouts are R76's, closed at 1,000 ps, so
the figures at 909 ps are those of release 1.2's layouts and not of release
1.3's. No layout stage ran. The constraints had changed since R76, so each
make call named the routed GDS of both levels and the partition's abstract
as old files (``-o``), and no target reached the layout tool's stages.

Extraction of the checks
------------------------

The hand-off's extraction already sets sign-off's via resistances (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) before the open
tool's extractor runs on the routed DEF with the kit's rules
(``scripts/handoff/parasitics.tcl``, since ``runs/handoff_corrections.rst``).
On R76's build both hand-off SPEFs equal the SS SPEF of sign-off's run of
the same level past their header lines, and extracted again in R102 they
equal it again. Their timing views are written on them. The hand-off's
extraction and views were therefore left as they were.

The own checks still read the SPEF of the layout tool's extractor. In
sign-off's timer, with the project's constraints at 1,000 ps and the
hand-off's netlist and views, that SPEF puts each mean clock arrival as
listed below, against the hand-off's SPEF and sign-off's runs (R100, ps).

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - Layout tool's SPEF
     - Hand-off's SPEF
     - Sign-off's run
     - Before, less sign-off
     - After, less sign-off
   * - Top, ``core_clk``
     - SS
     - 515.40
     - 541.15
     - 541.15
     - -25.75
     - 0.00
   * - Top, ``core_clk``
     - TT
     - 413.48
     - 437.56
     - 437.56
     - -24.08
     - 0.00
   * - Top, ``core_clk``
     - FF
     - 361.09
     - 383.97
     - 383.97
     - -22.88
     - 0.00
   * - Top, ``csr_clk``
     - SS
     - 520.24
     - 540.04
     - 540.04
     - -19.80
     - 0.00
   * - Top, ``csr_clk``
     - TT
     - 414.05
     - 433.74
     - 433.74
     - -19.69
     - 0.00
   * - Top, ``csr_clk``
     - FF
     - 359.26
     - 378.79
     - 378.79
     - -19.53
     - 0.00
   * - Partition, ``core_clk``
     - SS
     - 123.35
     - 123.04
     - 123.04
     - +0.31
     - 0.00
   * - Partition, ``lane_clk``
     - SS
     - 210.01
     - 208.77
     - 208.77
     - +1.24
     - 0.00

Sign-off's means are those of the sinks in its facts
(``timing/func/<corner>/sta.tsv`` of ``build/signoff_top`` and
``build/signoff_lane``), and the hand-off's are those of R76's read-back
tables. At TT and FF the partition's offsets on the layout tool's SPEF are
+0.19 and +0.06 ps (``core_clk``) and +0.76 and +0.46 ps (``lane_clk``).

``LANE_CHECK_SPEF`` and ``TOP_CHECK_SPEF`` now name the hand-off's two
extractions (``build/handoff/work/rdp_lane.spef`` and ``vostok_rdp.spef``),
which the checks make from the routed DEF when they are missing or older.
The top's constraints are first resolved on the top with the partition as
the merged views of both modes that the top's sign-off reads, in place of
the layout's own views. The hand-off's clock and Gray report
(``handoff-clocks``) reads the same files. On the same layouts and the
current constraints at 1,000 ps the checks change as listed below (R100 on
the layout tool's SPEF, R101 on the hand-off's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R100)
     - After (R101)
     - Sign-off
   * - ``core_clk`` budget reference at SS, flat timing
     - 516.93 ps
     - 542.54 ps
     - 541.16 ps (R76)
   * - ``csr_clk`` budget reference at SS, flat timing
     - 521.69 ps
     - 541.47 ps
     - 540.05 ps (R76)
   * - Flat setup at SS, functional
     - +36.3 ps
     - +29.4 ps
     - +32.3 ps (R76, before the SRAM margin)
   * - Flat hold at FF, both modes
     - -0.4 ps
     - -3.2 ps
     - -3.2 ps (R78)
   * - ``core_clk`` insertion at SS, own clock report
     - 533.3 to 585.0 ps
     - 556.9 to 614.6 ps
     - limit 590 ps
   * - ``lane_clk[b]`` insertion at SS
     - 224.4 to 245.4 ps
     - 223.7 to 243.7 ps
     - limit 350 ps

The flat session takes its references in the layout tool's timer, which
puts them 1.4 ps later than sign-off's on the same files. The least hold,
on the address of device 1's capture buffer, now equals the figure of R78
on sign-off's extraction. The own clock report now fails on release 1.2's
layout: the latest ``core_clk`` pin,
``g_byte[6].u_ctrl.u_illegal_count.count[21]``, lies at 614.6 ps late at
SS (533.4 ps early), 24.6 ps past the limit, where the layout tool's SPEF
had it at 585.0 ps.

Checks at both grades
---------------------

``check-flat-timing``, ``check-worst-paths`` and ``check-clocks`` each run
their check once a grade, by a target of their name and period
(``check-flat-timing-909``), into folders of the stage and period
(``build/checks/flat_timing/final_909``). Each passes ``CORE_PERIOD_PS`` of
its grade to the timer and fails if either grade fails, and its last line,
which the sign-off summary takes, lists both:

.. code-block:: text

   grades: 1000 ps FAIL, 909 ps FAIL

The results on R76's layouts are listed below (R101, ps).

.. list-table::
   :header-rows: 1

   * - Check
     - 1,000 ps
     - 909 ps
   * - Flat setup at SS, functional (WNS and TNS)
     - +29.4, 0.0
     - -61.6, -5,024.7
   * - Flat hold at FF, both modes (WNS and TNS)
     - -3.2, -8.9
     - -3.2, -8.9
   * - Flat, shift mode at SS
     - setup +3,215.3, hold +27.8
     - the same
   * - Worst paths, partition alone, functional setup at SS
     - +41.4
     - -49.6
   * - ``core_clk`` insertion and skew at SS
     - 556.9 to 614.6, 57.7 (FAIL)
     - the same
   * - Gray buses, data path and spread
     - 471.3, 58.8
     - the same

The worst setup end of the flat design is ``u_csr.r_data_q[1]`` at both
grades (+29.4 and -61.6 ps), the register read from partition 7 that R78
names, and at 909 ps the partitions fail in their decode stage as in R77.
``make check-selftests`` passed all eight cases (R101).

Hand-off at both grades
-----------------------

``make handoff`` now writes 24 constraint files a level, one for each mode,
corner and grade (``<level>.<mode>.<corner>.<period>.sdc``). Each budget
table is taken with the grade's ``CORE_PERIOD_PS`` in the environment, and
the period is written into the file in place of the variable; a file that
still reads the environment is not written. The read-back reads every file
without the variable, so a file that needs it fails. In R102 the tables of
the two grades were equal at every level, mode and corner, and the shift
files of the two grades differ only in their header.

The read-back also holds the top's functional means of ``core_clk`` and
``csr_clk`` at SS, TT and FF within 10 ps of release 1.2's (R76: 541.1,
437.6 and 384.0 ps; 540.0, 433.7 and 378.8 ps). The functional sessions of
the top list the register that launches each ``mc_*`` port and its clock
arrival, and the hand-off writes each register's read stream budget,
``T - 450 - 30 - (a - m)``, to ``vostok_rdp.read_budgets.<period>.csv``
with a summary in ``build/handoff/read_budgets.txt``:

.. code-block:: text

   Core period 909 ps, 2122 ports (build/handoff/vostok_rdp/vostok_rdp.read_budgets.909.csv)
   ports       corner   registers  past mean, min     max  budget, min     max    mean
   mc_*_0      SS            1061           -22.7     1.7        427.3   451.7   437.8
   mc_*_1      SS            1061             0.1    29.3        399.7   428.9   420.9

In R102 ``make handoff-views``, ``handoff-readback`` and
``handoff-block-pins`` passed:

.. code-block:: text

   check_references: vostok_rdp.func.slow.909.sdc slow core_clk: mean arrival 541.15 here, 541.15 in sign-off's run over 4093 sinks, off by +0.00 ps
   check_references: vostok_rdp.func.slow.909.sdc slow core_clk: mean arrival 541.15 here, 541.1 in release 1.2 (R76), off by +0.05 ps
   handoff-readback: PASS (50 views, 78 logs, 0 failing)
   handoff-block-pins: PASS (2 modes, 0 faults)

The 36 means compared with sign-off's runs (24 constraint files of both
grades) all lay within 0.005 ps, and the 12 compared with release 1.2's
within 0.05 ps. ``handoff-clocks`` failed, now that it reads sign-off's
extraction of release 1.2's layout. At SS ``core_clk`` reaches 556.9 to
614.6 ps and ``csr_clk`` 567.6 to 598.6 ps, both past the 590 ps limit, with
a joint skew of 57.7 ps at SS and 41.3 ps at FF (limit 100 ps). In shift
mode ``scan_clk`` reaches all 23,725 pins, 569.4 to 702.4 ps:

.. code-block:: text

   handoff-clocks: FAIL (core, lane clocks and Gray buses: FAIL, csr_clk: 1 corners failing, scan_clk: PASS)

The partition's functional views are written once, at 909 ps. Written
again at 1,000 ps, its SS view differs only in the ``minimum_period`` of
``core_clk`` (909.41 ps against 909.34 ps), every table being equal (R104).

``make handoff-selftest`` (R103) failed all 14 cases as expected, the new
one on a copy of the top's SS table with ``core_clk``'s mean 12 ps later:

.. code-block:: text

   check_references: FAIL vostok_rdp.func.slow.909.sdc slow core_clk: mean arrival 553.15 here, 541.1 in release 1.2 (R76), off by +12.05 ps, over 10 ps
   handoff-selftest: late-tree failed as expected

The self-test needs the tables of the hand-off's clock sessions, which were
complete, but its rule also waits for ``handoff-clocks`` to pass. The run
therefore named that step's stamp as an old file (``-o
build/handoff/work/clocks.ok``). With the clock report failing on the good
input, the case of a late lane clock now looks for ``lane_clk0``'s own
failing line, and the case of a late ``csr_clk`` fails on a report that
fails without it, so it shows nothing on these layouts.

What was run and what was not
-----------------------------

Run: sign-off's timer on R76's hand-off netlist with the layout tool's
SPEF at SS, TT and FF for both levels, and flat timing and the clock report
at 1,000 ps on that SPEF with the current constraints (R100); ``make
check-flat-timing``, ``check-worst-paths``, ``check-clocks`` and
``check-selftests`` (R101); ``make handoff-views``, ``handoff-readback``,
``handoff-clocks`` and ``handoff-block-pins`` (R102); ``make
handoff-selftest`` (R103); the partition's SS view at 1,000 ps (R104).

Not run: ``make signoff`` and ``make handoff`` as whole targets, since both
would have rebuilt the layouts from the current constraints (``make
handoff`` first calls the route targets), and sign-off of any level at
either grade. Sign-off's runs at 909 ps (``build/signoff_lane_1g1``,
``build/signoff_top_1g1``) were not in R76's build, so the read-back's
comparisons at 909 ps were pointed at the 1,000 ps runs
(``lane_signoff_run_909`` and ``top_signoff_run_909`` on the command line);
the budget tables of the two grades being equal, the means compared are the
same. The top's views were not written at 1,000 ps for comparison, and
``make handoff-scan-in`` was not run. The checks that run once
(scan shift, SLVT share, equivalence and the rest) were not changed and
not run.
