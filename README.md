# vostok-rdp

vostok-rdp is the GDDR7 PAM3 read data realignment path of a memory PHY, in
ASAP7 at 1.0 GHz. It takes the PAM3 symbols that the PHY samples for two x32
devices (64 DQ and 8 EDC pins), frames and decodes them, crosses them from
eight asynchronous lane clocks into the core clock through elastic FIFOs,
aligns each device's four bytes and delivers two valid-qualified 1,056-bit
read streams with CRC flags to the memory controller. It is built as eight
copies of one hardened byte-lane partition (`rdp_lane`, five two-clock SRAMs
each) under a top level (`vostok_rdp`, two capture SRAMs and the AXI4-Lite
registers).

![vostok_rdp routed](doc/images/vostok_rdp_routed.png)

*The routed compact top of release run R76 (scaled down from the flow's picture):
the eight partitions abut the strip's south edge, a capture SRAM stands at
each end of their row, and the register file, clock roots and west ports
sit at the west end. The routed partition, the same as release 1.1's, is
in [doc/images/rdp_lane_routed.png](doc/images/rdp_lane_routed.png).*

**Status: release 1.2 is the signed-off release** (commit 76154f9, run
R76). Run R76 is `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit 76154f9 with an empty build folder, followed by `make
handoff`. Under the release bars both levels gave SIGNOFF PASS: the
partition 29 checks, the top 30, its record check included. Every one of
the project's own checks in `make signoff` ran and passed, and `make
handoff` passed: all 36 hand-off views read back, each of the 18 clock
means within 0.005 ps of sign-off's, the clock and Gray report, and the
partition pin audit. The top's figures: die 102,780 um2, 33,204 routed
cells, power at the workload 379.5 mW, IR drop 2.47%, setup +32.3 ps at
SS, hold +1.8 ps at FF. Run record:
[runs/release_1_2.rst](runs/release_1_2.rst), with excerpts of the
reports in [runs/release_1_2/](runs/release_1_2/). The figures in this
README are R76's unless a row names another run.

The first release run of 1.2, R74 on commit f85a782, passed at the
partition and failed the top's record check alone: its cell area of
4,238.1 um2 lay 2.1% above the figure recorded from layout R70, before
R72's 219 hold cells. Sign-off's `--record` then wrote R74's figures (run
R75), and R76 repeated the release run; R74's hand-off was cut off with
its machine and gave no result
([runs/release_1_2_attempt.rst](runs/release_1_2_attempt.rst)). The
partition's timing views for the top's sign-off and hand-off come from an
extraction that equals sign-off's
([runs/handoff_corrections.rst](runs/handoff_corrections.rst)), so their
values differ from R62's by up to 8.8 ps; its layout is release 1.1's.

Release 1.1 is commit 5e6d698, signed off by run R62 (SIGNOFF PASS of the
partition, the frozen top and the top after its functional ECO under the
release bars, every own check passing, all 36 hand-off views read back;
[runs/release_1_1.rst](runs/release_1_1.rst)). Its configuration reset
hold was an ECO on the routed top, with a patch in `eco/`, a stage of its
own and a sign-off configuration `vostok_rdp_eco`. The hold is now in the
RTL, and the ECO, its stage and its configuration have left the
repository and `make signoff`. Release 1.1 with its ECO is rebuilt from
its own commit: `git checkout 5e6d698`, then `make signoff` and `make
handoff` there.

Releases are named by commit and run in the table below. A release is the
commit named, and its run is `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of that commit, followed by `make handoff`. The commit may
also carry a tag of the release's name, as a convenience only, since a
checkout shows no tags unless they are fetched.

| Release | Commit | Run | Date |
|---|---|---|---|
| 1.0 | 22aa400 | R57 | 2026-12-20 |
| 1.1 | 5e6d698 | R62 | 2026-12-21 |
| 1.2 | 76154f9 | R76 | 2026-12-21 |

**Release 1.0** is commit 22aa400, made by run R57 (both levels SIGNOFF
PASS under the release bars, 29 and 30 checks; record
[runs/one_commit_closure.rst](runs/one_commit_closure.rst)).

**Release 1.1** adds to 1.0 the configuration reset hold as a functional
ECO on the routed top ([runs/cfg_reset_eco.rst](runs/cfg_reset_eco.rst)),
shift-mode timing views of both levels, per-corner hand-off constraints
and the proof of the scan port exceptions.

**Release 1.2** is commit 76154f9, made by run R76. It rebuilds the top in a compact outline and
keeps the partition: the configuration reset hold in the top's RTL,
scanned like every other register; the lane configuration banks above
their partitions; the capture SRAMs at the ends of the partition row and a
strip of 43.2 um; the partitions' scan ports on the north edge; repair set
from a classification of release 1.1's repair cells; and the hand-off
corrections of [runs/handoff_corrections.rst](runs/handoff_corrections.rst).
The plan (doc/plan.rst, sections 3.4 and 6.2 to 6.4) derives the outline,
and [runs/compact_top.rst](runs/compact_top.rst) records the layouts.

The RTL was frozen from commit 3092fdd (specification, section 9). The
top's RTL changed twice since, for the configuration reset hold and for
the lane banks, each for a reason named there; the partition's RTL is
unchanged. The locked die area of 152,300 um2 stays a ceiling, and the
top's own sign-off configuration adds a goal of 110,000 um2.

## Targets and results

The targets of the specification and of release 1.2 are listed below
against release 1.1 (run R62, commit 5e6d698) and release 1.2 (run R76,
commit 76154f9). The partition is release 1.1's, and its sign-off in R76
passed under the release bars with the figures of R62.
Runs are listed in [runs/README.rst](runs/README.rst), and the compact
top's layouts in [runs/compact_top.rst](runs/compact_top.rst). Paths
through the SRAMs rest on their typical-only timing views, so those
figures are estimates.

| Target | Limit | Release 1.1 (R62) | Release 1.2 (R76) | Source |
|---|---|---|---|---|
| Top die area | at most 110,000 um2 (release 1.2 goal), locked ceiling 152,300 | 152,272 um2 | 102,780 um2 (1,057.4 x 97.2 um) | top sign-off, goals |
| Top routed cells, sign-off's count on the final DEF | at most 45,000 (release 1.2) | 61,005 | 33,204 | top sign-off |
| Block power at the workload, TT | at most 383.0 mW (release 1.2) | 383.0 mW | 379.5 mW | top sign-off |
| Top IR drop | at most 2.5% | 2.28% | 2.47% | top sign-off |
| SLVT share, top and partition | at most 28% | 13.5% and 6.6% | 16.4% and 6.6% | own SLVT check |
| core_clk insertion, skew, every flop and SRAM pin, the capture buffers' included | 590 ps, 100 ps | 516.0 to 553.5 ps, 37.5 ps | 533.3 to 585.0 ps, 51.6 ps | own clock report |
| lane_clk insertion, skew | 350 ps, 80 ps | 224.4 to 245.3 ps, 20.9 ps | 224.4 to 245.4 ps, 20.9 ps | own clock report |
| Gray buses: data path, bit spread (all 16) | 800 ps, 120 ps | 476.1 ps, 57.5 ps | 476.2 ps, 57.5 ps | own clock report |
| Setup, top, every corner | no negative slack | +52.0 ps (SS) | +32.3 ps (SS) | top sign-off |
| Hold, top, both modes | no negative slack | +18.6 ps (func, FF), +12.9 ps (shift, FF) | +1.8 ps (func and shift, FF, at device 1's capture SRAM address) | top sign-off |
| Setup and hold, partition | no negative slack | +41.7 ps (SS), +8.6 ps (func, FF), +9.5 ps (shift, FF) | the same | partition sign-off |
| Flat timing of the whole hierarchy, SS and FF, both modes | no negative slack | setup +36.3 ps, hold +9.5 ps | setup +36.3 ps, hold +4.6 ps (func and shift, FF) | own flat timing |
| Throughput | 2,112 bits per core cycle | 2,112 | 2,112 | bench `workload` |
| Latency less FIFO offset | at most 9 cycles | 6 | 6 | bench `workload` |
| Scan chains | at most 320 flops, every chain shifts | 80 chains, longest 314 | 80 chains, longest 315, all shift | own scan shift |
| Top channels | at most 12 um | 4.32 um | 4.32 um between partitions, 10.93 and 10.80 um beside the buffers | floorplan check |
| Static IR drop, partition | 0.5% | 0.37% | 0.37% | partition sign-off |
| Coverage, lines and branches | 90% | 100% and 97.9% top, 100% and 98.8% partition | the same | both sign-off runs |
| Mutants caught | 26 of 30, 14 of 20 | 29 and 20 top, 28 and 18 partition | the same | both sign-off runs |
| Partition outline | 6,140 um2 | 6,139.9 um2 | the same | partition sign-off |

`core_clk` reaches its latest pin 5.0 ps inside the 590 ps limit, and the
least hold slack at the top is 1.8 ps. The top's IR drop of 2.47% lies
close to its 2.5% share. The trial on release 1.1's layout had read 2.29%
with the same two rows ([runs/ir_trial.rst](runs/ir_trial.rst)); on the
compact die the rows stand at 23.6 and 73.6 um and the partitions 21.6 um
further east, and the grid was not strengthened. The trial's first change
to try is M8 and M9 straps of 3.2 um on an 8.4 um pitch (scaled there to
about 2.06%).

Cells are counted below for each level in one measure, standard cells
without taps, fill, decap and macros.

| Level | Planned | Synthesized | Routed, release 1.1 | Routed, release 1.2 (R76) |
|---|---|---|---|---|
| `rdp_lane`, each | about 22,000 | 11,110 | 15,015 | 15,015 (the same layout) |
| `vostok_rdp`, its own cells | about 14,000 | 20,961 (20,117 in 1.1) | 61,005 | 33,204 |
| Whole design | about 190,000 | 109,825 | 181,125 | 153,324 |

Synthesized counts are sign-off's `logic_cells` and `all_levels_cells`;
routed counts are sign-off's `placed_cells` on the final DEF, the whole
design's adding eight times the partition's. The layout added 12,933 cells
to R70's top against 41,293 to release 1.1's
([runs/compact_top.rst](runs/compact_top.rst)).

The decoder table and the CRC stand in for the JESD239 definitions, which
the project has not seen (specification, section 8). `FRAME_WINDOW` is 28
(run record R01).

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes:
  [doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst),
  [doc/design_review.rst](doc/design_review.rst) (with the compact top's
  cases R14 to R16), [doc/integration.rst](doc/integration.rst) (the
  compact top's outline, pins, clocks and scan, figures of R70).
- Reference model and its vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels ([rtl/](rtl/)) and the self-checking bench of twelve
  runs ([tb/](tb/)), all passing, with coverage and mutants above their
  bars on both levels. The bench and its five vector files are locked.
- The configuration reset hold in the top's RTL (`rdp_cmd_pulse`): `make
  check-cfg-reset` passes on `rtl/` and is a step of `make signoff`, and its
  self-test fails on the command decoder without the hold; the pending list
  is empty. The top's synthesized and routed netlists are proved equal to
  the RTL (`make equivalence-vostok_rdp`, `make
  equivalence-vostok_rdp-routed`, self-test on the top without the hold),
  the four-state reset check passes on RTL and netlist, and the scan shift
  passes with the counter's three flops in the top's chains.
- The lane banks above their partitions, with a write bus and a 32-bit read
  chain (plan, section 3.4); the old and new tops are proved equal at the
  top's ports in both directions (`make equivalence-vostok_rdp-revision`).
- Release 1.1's repair load classed by net and reason
  ([runs/repair_1_1.rst](runs/repair_1_1.rst), `make repair-classes`), and
  the compact top's repair set from it: 41,293 added cells in R62, 12,933
  in R70 ([runs/compact_top.rst](runs/compact_top.rst)).
- The static IR trial of the two-row bump array on release 1.1's routed top
  (2.28% and 2.29%, the same as three rows; the grid stays;
  [runs/ir_trial.rst](runs/ir_trial.rst)), and the bump list of the
  compact die written by its generator and checked against the outline
  (`make check-bumps`).
- The compact floorplan: capture buffers at the row ends in their
  orientations with channels of 10.9 and 10.8 um, the strip's four terms
  measured by `make strip-terms` ([runs/strip_terms_1_2.txt](runs/strip_terms_1_2.txt)),
  the west ports on M6 beside device 0's buffer, the partitions' scan ports
  on the north edge. The floorplan check holds the buffers' side,
  orientation, row and channel, each edge's pin layer, the scan ports'
  span and the die area goal, and its new self-test fails on a turned
  buffer and a west port on M4.
- The own layout checks (flat timing, worst paths, clock and Gray report,
  SLVT share, scan shift, floorplan) read the one top that is signed off
  and handed off.
- Mutant 4: the formal traces replayed cycle for cycle (they hold from the
  start states that a two-edge power-up allows), every formal verdict
  stands, and a new partition bench catches mutant 4 (`make
  formal-reload-bench`, an extra bench of the partition's sign-off;
  [runs/mutant4.rst](runs/mutant4.rst)).
- Hand-off corrections ([runs/handoff_corrections.rst](runs/handoff_corrections.rst)):
  the hand-off parasitics are extracted as sign-off extracts them, and
  each clock's mean arrival is checked within 1 ps of sign-off's; the
  picture step fails when no image is written; the 3,088 partition pins a
  mode that the top's audit lists are named and every path through them
  is shown timed (`make handoff-block-pins`, with a self-test).
- Flat timing of the whole hierarchy, the clock report and the SLVT check
  pass on R76's layouts (section above).
- The compact top's layout repeats: the clean build of release run R74
  gave the top's routed DEF and netlist of R72 byte for byte, and the
  partition's of release 1.1. R76's figures equal R74's; its layouts were
  not compared byte for byte, since R74's build was lost with its machine.
- Release 1.2, run R76 on commit 76154f9: SIGNOFF PASS of the partition
  (29 checks) and the top (30 checks) under the release bars, every own
  check passing, and `make handoff` passing with all 36 views read back
  ([runs/release_1_2.rst](runs/release_1_2.rst)). Every target of release
  1.2 is met (table above).

Open:

- The top's margins are thin: hold +1.8 ps at FF (device 1's capture SRAM
  address, whose view is typical only), `core_clk` 5.0 ps inside its 590
  ps limit, IR drop 2.47% against 2.5%.
- The partition's timing views for the top's sign-off and the hand-off
  changed by the extraction correction (up to 8.8 ps from R62's); its
  layout and layout views are release 1.1's. The hand-off of release 1.1
  carries the older views.
- The formal search found, after a full power-up reset, core resets during
  a lane reset's handshake leaving the core side one core cycle of the lane
  reset status, where the specification asks for two (plan, section 8).
  The partition's RTL was not changed for it.
- The layout's repair takes the PHY inputs' shift-mode arrival 25 ps late,
  the partitions' chain inputs 10 ps early
  (`constraints/vostok_rdp.shift_scan_margin.sdc`) and 10 ps more hold
  uncertainty from `csr_clk` to `core_clk`
  (`constraints/vostok_rdp.func_hold_margin.sdc`), so the flow's own hold
  figures differ from sign-off's by those amounts.
- The plan's double-width rule on the core trunk is not drawn: the kit's
  width table on M6 and M7 has no width of twice the least, and a 0.16 um
  trunk broke the global router's estimate (run R48). The trunk has double
  spacing at the least width.
- The layout tool's timer adds 3.3 ps on the lane clock multiplexer in
  shift mode, where the sign-off timer adds nothing.
- Only the top's clock tree stage reads the extraction rules; placement,
  global routing and the partition's stages still estimate without them.
- Flat timing, the worst paths and the own clock report still time the
  layout tool's extraction, not the hand-off's, so their top arrivals lie
  a few ps below sign-off's.
- The layout tool's picture step wrote no image in some runs of R62; the
  step now fails when that happens, and the cause was not found.
- The IR trial's stronger grids are scaled, not run; the trial kept the
  capture buffers' power where release 1.1 places them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench, coverage and mutants of both levels in the sign-off
command, and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the partition's views, runs the sign-off of the partition and then of the
top, runs the project's own checks (the top's equivalence with the RTL,
the configuration reset check, the floorplan checks, flat timing, the
worst paths, the clock and Gray report, the SLVT share, the scan shift,
the scan exceptions, the four-state reset check, the self-tests and the
formal runs), and lists each result in `build/signoff/summary.txt`. The
top's sign-off checks the committed bump list against the outline first
(`make check-bumps`). The top's sign-off took 47 minutes in R71 on 15
cores and should run alone: on a loaded machine its timing audit has run
past the sign-off command's time-out. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars, which compare the figures with that record. The sign-off
command takes the two flags only in separate runs. Only SIGNOFF PASS signs
a level off.

`make handoff` builds the hand-off views of both levels from the routed
layouts into `build/handoff`: GDS, LEF, netlist, Liberty of each mode and
SPEF at SS, TT and FF, and stand-alone SDC of each mode and corner, all on
parasitics extracted as sign-off extracts them. It reads each view back,
fails on a view that is missing or does not read or on a clock whose mean
arrival lies more than 1 ps from sign-off's, writes the clock and Gray
report (`build/handoff/clock_report.txt`) and checks the partition pins
that the top's audit lists (`make handoff-block-pins`). Its use is
described in [doc/integration.rst](doc/integration.rst).

Layout stages: `make place-rdp_lane`, `make route-rdp_lane`, `make
views-rdp_lane`, `make signoff-rdp_lane`, `make place-vostok_rdp`, `make
route-vostok_rdp` and `make signoff-vostok_rdp`. Measurements of a saved
top: `make strip-terms` (the strip height's routing and cell terms) and
`make repair-classes` (the layout's added cells by net and reason). Own
checks: `make equivalence-vostok_rdp`, `make
equivalence-vostok_rdp-routed`, `make equivalence-vostok_rdp-revision`,
`make check-flat-timing`, `make check-worst-paths`, `make check-clocks`,
`make check-slvt`, `make check-scan-shift`, `make check-scan-exceptions`,
`make check-cfg-reset`, `make check-xprop`, `make check-floorplan`, `make
check-floorplan-vostok_rdp`, `make check-bumps`, `make formal-mutants`,
`make formal-cfg-hold`, `make formal-replay`, `make formal-reload-bench`,
`make handoff-scan-in`, `make handoff-block-pins` and their self-tests
(`make check-selftests`, `make check-floorplan-selftest`, `make
check-floorplan-vostok_rdp-selftest`, `make equivalence-vostok_rdp-selftest`,
`make formal-mutants-selftest`, `make handoff-selftest`). The build folder
`build/` is created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Yosys, sby with Yices (the formal runs), KLayout, ImageMagick
(scaling the README's picture), Python 3 and the ASAP7 kit as installed on
the build machine. pytest is installed by `.ci/run`.
