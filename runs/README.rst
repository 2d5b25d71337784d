.. ==========================================================================
.. README.rst : table of layout runs
.. ==========================================================================

====
Runs
====

Every layout run that reached a stage is listed below, with the figures of
its own reports at SS (setup) and at the worse of SS and FF (hold). Slack is
in ps, area is the die area in um2, and overflow is the total overflow of
global routing. A record explains each run that decided something.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Placement figures are taken with ideal clocks, before the clock tree. Runs
R01 to R05 and R08 to R16 were made at ``FRAME_WINDOW`` 21, before the
window was set to 28. Runs R08 to R18 were made on working copies between
commits, so their commit column is empty. R52 to R55 were made on working
copies whose flow and constraints equal the commit named, and R53's
figures are those of the partition's sign-off timing alone.

Overflow is the total of the final congestion report of global routing
(the last column of its ``Total`` line in the log of stage 5_1_grt). For
R52 to R55 the logs were not kept, so each was rebuilt from its commit to
global routing, with the partition routed first for the top: R52 at
ce41baf (278), R53 at af4c4b0 (0), R54 at 01f07fa (286) and R55 at 08227e8
(318). The rebuilt R55 top has the total wirelength of R56's log (920,935
um), and its partition's routed DEF equals R57's byte for byte. R56 and
R57 are read from R57's own logs. R40, R41 and R50 were made on working
copies with no commit, so their overflow was not recorded and can't be
rebuilt.

R59 and R60 are the ECO stage on the routed top, whose figures are those
of the ECO's own timing report. R59 was made on a working copy of commit
92d04e8 holding the ECO's files, on R57's layouts, and R60 at commit
fb89610 on R58's top and R57's partition. The ECO routes incrementally,
and its log gives no total overflow.

R62 is the release run of release 1.1 (``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on a clean checkout of
commit 5e6d698). Its three rows are the partition, the frozen top and the
ECO stage on the top; their figures are those of the flow's and the ECO's
own reports, equal to R58's and R60's.

R63 to R70 are the compact top of release 1.2 (``runs/compact_top.rst``),
each from the top's synthesis to GDS on release 1.1's routed partition.
Their logs were overwritten by the next run, and only the overflow of R65,
R69 and R70 and the router's violation count of R70 (0) were read before
that.

R71 to R73 are sign-off runs of the compact top (``runs/compact_top.rst``),
whose slack columns are sign-off's. R74 is the first release run of
release 1.2 (``runs/release_1_2_attempt.rst``), whose slack columns are
sign-off's, and R75 the ``--record`` run of its cell area, wire length and
power on the same layout.

R76 is the release run of release 1.2 (``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` on a clean checkout of
commit 76154f9; ``runs/release_1_2.rst``, with excerpts of its reports in
``runs/release_1_2/``), whose slack columns are sign-off's.

R95 to R99 compare the layout's estimates with sign-off's extraction and
check the barred cells (``runs/correlation.rst``). R95 to R97 time release
1.2's saved layouts (R76) in scratch sessions, so they carry the die area
and no slack. R96 and R99 were made on working copies of commit cb10a1e
holding the changes that the record names, and R98 and R99 placed the
partition and built its tree in scratch copies of the flow.

R80 to R84 are the formal and partial sign-off runs of the lane reset
acknowledge fix (``runs/handshake_fix.rst``), which carry no layout
figures. R80 to R82 were made on a clean copy of commit 7ee5f7a, R83 in
the checkout at commit 0cb9ca2 and R84 in the checkout at commit 7ee5f7a.

R77 and R78 time release 1.2's routed layouts at 909 ps on sign-off's
extraction (``runs/measure_1g1.rst``), so their slack is that of the grade.
R85 to R89 are sign-off's IR runs on release 1.2's top and partition at
both grades (``runs/ir_1g1.rst``). R90 to R94 are the decoder retiming's
synthesis, formal and bench runs (``runs/retiming.rst``), R100 to R104 the
own checks and hand-off at both grades on release 1.2's build
(``runs/checks_1g1.rst``), R105 to R107 the lane read tree's synthesis,
proof and bench (``runs/readbus.rst``), and R108 and R109 the floorplan
check against release 1.2 (``runs/floorplan_1g1.rst``).

R110 to R113 are release 1.3's layouts (``runs/release_1_3.rst``). R110 is
a trial of the top at 909 ps on release 1.2's partition, with the figures
of the layout tool's own report. R111 is the development build, whose
rows, like R112's (the four ``--record`` runs on R111's layouts), give
sign-off's figures at 1.1 GHz and the global route's total overflow.
R113 is the release run of release 1.3 (``make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=6`` and ``make handoff`` on a clean
checkout of commit cadd6e2), whose layouts equal R111's byte for byte and
whose rows give sign-off's figures at 1.1 GHz.

R114 to R119 are the clock tree trials made on the top after release run
R113 (``runs/clock_trials_1_3.rst``), each routed with 6 threads on the
development build's partition, with the figures of the layout tool's own
report at 909 ps. R114 is commit 50ca526. R115 to R117 and R119 are commit
e4b24ed with the patches ``runs/clock_trials_1_3/trial_b.diff``,
``trial_c.diff``, ``trial_d.diff`` and ``trial_e.diff`` applied. Their
global routing logs were overwritten by the next run, so their overflow is
not recorded. R118 is commit e4b24ed,
whose routed DEF equals R113's byte for byte; its overflow is that of
R113's log. The rows are sorted in run order; runs made side by side had
been appended out of order before.

R122 to R124 are the layouts of the reset and overrun mends
(``runs/resets_and_overruns.rst``), each routed at 909 ps with 6 threads:
R122 at commit fbeb63b, R123 at 0feadde and R124 on a working copy equal
to commit c359ebb. R122's and R123's route reports and global routing logs
were overwritten by the next run in the same build folder, so their rows
give only R122's layout setup and hold, read before. R125 is ``make
signoff SIGNOFF_FLAGS=--record TOOL_THREADS=6`` on commit 6be3631 with
R124's layouts, and R126 is ``make handoff`` on them; their rows give
sign-off's figures at 1.1 GHz.

R127 is the clock pin ECO (``runs/clock_eco.rst``) routed at 909 ps with 6
threads on a working copy equal to commit 1a24037 but for a comment, and
R128 is ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=6`` on commit
1a24037, which routed the top and ran the ECO again; their rows give the
layout tool's figures (R127) and sign-off's at 1.1 GHz (R128). R129 is
``make handoff`` on R128's build folder and has no row.
