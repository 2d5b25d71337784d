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

*The routed top (runs R56, R57 and R62, whose layouts are the same; the
ECO's 14 cells do not show at this scale): the eight partitions abut the
strip's south edge, the capture SRAMs stand above the middle of each
device's four partitions, the registers and clock roots at the west end. The routed
partition of the same run is in
[doc/images/rdp_lane_routed.png](doc/images/rdp_lane_routed.png).*

**Status: release 1.1 signed off.** Release 1.1 is commit 5e6d698. Run
R62 is `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that
commit, beside the locked limits and with an empty build folder, followed
by `make handoff`. Under the release bars the sign-off command gave SIGNOFF
PASS on the partition `rdp_lane` (29 checks), on the frozen top
`vostok_rdp` (30 checks) and on the top as the functional ECO leaves it,
`vostok_rdp_eco` (31 checks, its `frozen` table and size goals among
them), each with the lock and the record compared; every one of the
project's own checks in `make signoff` passed, and `make handoff` built and
read back all 36 views (run record [runs/release_1_1.rst](runs/release_1_1.rst)).
The hand-off holds the top as the ECO leaves it. The pending list holds
one row, the frozen RTL's failing configuration reset check (`make
check-cfg-reset`), which the ECO answers and which `make signoff` does not
run; the same check passes on the ECO's RTL.

Releases are named by commit and run in the table below. A release is the
commit named, and its run is `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of that commit, followed by `make handoff`. The commit may
also carry a tag of the release's name, as a convenience only, since a
checkout shows no tags unless they are fetched.

| Release | Commit | Run | Date |
|---|---|---|---|
| 1.0 | 22aa400 | R57 | 2026-12-20 |
| 1.1 | 5e6d698 | R62 | 2026-12-21 |

**Release 1.0** is commit 22aa400, made by run R57 (both levels SIGNOFF
PASS under the release bars, 29 and 30 checks; record
[runs/one_commit_closure.rst](runs/one_commit_closure.rst)). Its layouts
equal R56's, the first run to sign both levels off at one commit.

**Release 1.1** adds to 1.0, with the same frozen RTL and layout scripts:
a functional ECO on the routed top for a fault of the frozen design (a CSR
reset of one `csr_clk` cycle reached the partitions as a `cfg_rst_n` pulse
of two core cycles, which could cut a configuration load in flight; the
specification now asks for eight core cycles, and the ECO holds
`cfg_rst_n` that long; run record
[runs/cfg_reset_eco.rst](runs/cfg_reset_eco.rst)); shift-mode timing views
of both levels, and one view a corner holding both modes' arcs for the
top's sign-off; hand-off constraints for each mode and corner whose
references are sign-off's; the proof of the scan port exceptions; and the
run table's overflow column. R62's layouts of both levels equal R57's, and
the ECO's layout equals R60's, byte for byte.

RTL freeze is declared from commit 3092fdd (specification, section 9). The
RTL last changed in commit 125ea3a; the ECO's change is a patch in `eco/`
that `make` applies to a copy. The outline of each level at the freeze is
a goal of the sign-off limits, and R62 meets both (6,139.9 um2 against
6,140, and 152,272 um2 against 152,300).

## Targets and results

The targets of the specification are listed below against the figures of
the release run R62 (commit 5e6d698). Where the top after the ECO differs
from the frozen top, both are given. Runs are listed in
[runs/README.rst](runs/README.rst); R62 is recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and R56, R57 and the runs
that led to them in
[runs/one_commit_closure.rst](runs/one_commit_closure.rst). Paths through
the SRAMs rest on their typical-only timing views, so those
figures are estimates.

| Target | Limit | Measured in R62 | Source |
|---|---|---|---|
| Throughput | 2,112 bits per core cycle | 2,112 | bench `workload`, all three sign-off runs |
| Latency less FIFO offset | at most 9 cycles | 6 | bench `workload`, all three sign-off runs |
| Setup, partition, every corner | no negative slack | +41.7 ps (SS) | partition sign-off |
| Hold, partition, both modes | no negative slack | +8.6 ps (func, FF), +9.5 ps (shift, FF) | partition sign-off |
| Setup, top, every corner | no negative slack | +52.0 ps (SS), the same after the ECO | top sign-off, frozen and ECO |
| Hold, top, both modes | no negative slack | +18.6 ps (func, FF), +12.9 ps (shift, FF, `scan_in[2]` into `u_lane0`), the same after the ECO | top sign-off, frozen and ECO |
| Flat timing of the whole hierarchy, SS and FF, both modes | no negative slack | setup +36.3 ps, hold +9.5 ps (func and shift, FF) | own flat timing (frozen top) |
| core_clk insertion, skew, every flop and SRAM pin | 590 ps, 100 ps | 516.0 to 553.5 ps, 37.5 ps; after the ECO 516.0 to 553.7 ps, 37.7 ps | own clock report (frozen top), hand-off clock report (after the ECO) |
| lane_clk insertion, skew | 350 ps, 80 ps | 224.4 to 245.3 ps, 20.9 ps | own clock report |
| csr_clk tree against the core tree | balanced | CSR registers 2.2 ps earlier on average at FF, 20.5 ps later at SS; core and CSR pins together within 25.0 ps (FF) and 47.8 ps (SS) | hand-off clock report (after the ECO) |
| Gray buses: data path, bit spread (all 16) | 800 ps, 120 ps | 476.1 ps, 57.5 ps (476.2 ps after the ECO) | own and hand-off clock reports |
| SLVT share | at most 28% | 6.6% partition, 13.5% top | own SLVT check |
| Scan chains | at most 320 flops, every chain shifts | 80 chains, longest 314, all shift | own scan shift |
| Partition utilization | 50% | 49.9% as sized, 53.3% placed, 57.0% routed | floorplan check, partition sign-off |
| Top channels | at most 12 um | 4.32 um | floorplan check |
| Static IR drop | 0.5% partition, 2.5% top | 0.34% and 0.37% partition, 2.28% and 2.29% top (frozen and ECO) | all three sign-off runs |
| Coverage, lines and branches | 90% | 100% and 98.8% partition, 100% and 97.9% top (frozen and ECO) | all three sign-off runs |
| Mutants caught | 26 of 30, 14 of 20 | 28 and 18 partition, 29 and 20 top (frozen and ECO) | all three sign-off runs |
| Outline | 6,140 um2 partition, 152,300 um2 top | 6,139.9 and 152,272 um2 | all three sign-off runs |
| Power at the sustained workload, TT | none stated | 44.3 mW partition, 383.0 mW top (frozen and ECO) | all three sign-off runs |
| ECO size (the project's own goals, not the specification's) | at most 16 cells added, none removed, resized or moved, at most 64 nets rerouted | 14 added, 0, 0, 0, 57 nets | ECO sign-off |

The partition's utilization is the area that its outline is sized for
(the synthesized cells and SRAMs and an allowance of 2,700 hold buffers)
over the core area, which the floorplan check holds to 50% within half a
point (specification, section 6.4). Placement and routing then add
repair, clock and scan cells. The outline meets the 50% target as sized
(49.9%). The placed partition fills 53.3% of the core and the routed one
57.0%, 3.3 and 7.0 points above the target, from hold buffers beyond the
allowance, clock and scan cells and taps.

Cells are counted below for each level in one measure, standard cells
without taps, fill, decap and macros, against the plan's figures.

| Level | Planned | Synthesized | Placed | Routed |
|---|---|---|---|---|
| `rdp_lane`, each | about 22,000 | 11,110 | 12,648 | 15,015 |
| `vostok_rdp`, its own cells | about 14,000 | 20,117 | 43,847 | 61,005 |
| Whole design | about 190,000 | 108,997 | 145,031 | 181,125 |

Synthesized counts are sign-off's `logic_cells`, and the whole design's
is sign-off's `all_levels_cells`, the top's and eight times the
partition's. Placed counts are read from the placed DEF of each level.
Routed counts are sign-off's `placed_cells` on the final DEF. The whole
design's placed and routed counts add the top's and eight times the
partition's. The whole design comes to 181,125 routed cells against the
plan's 190,000, but the split differs from the plan: each partition has a
third fewer cells than planned, and the top more than four times as many.
Most of the top's cells are buffers and hold cells that repair added
(34,386 buffers and 6,666 hold cells in the routed top). Nothing was added
or removed to reach a size.

The decoder table and the CRC stand in for the JESD239 definitions, which
the project has not seen (specification, section 8). `FRAME_WINDOW` is 28
(run record R01).

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes:
  [doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst),
  [doc/design_review.rst](doc/design_review.rst),
  [doc/integration.rst](doc/integration.rst).
- Reference model and its vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels at full size ([rtl/](rtl/)) and the self-checking
  bench of twelve runs ([tb/](tb/)), all passing, with coverage and
  mutants above their bars on both levels. RTL freeze.
- Constraints of both modes for both levels ([constraints/](constraints/)),
  and the flow of both levels from synthesis to GDS ([flow/](flow/)).
- Sign-off of both levels in one run at one commit (R56, SIGNOFF PASS at
  both levels), with every own check passing: flat timing of the whole
  hierarchy in both modes at SS and FF, the clock and Gray report, the
  SLVT share, the scan shift through all 80 chains, the four-state reset
  check, the floorplan checks, the worst-path report and the formal runs
  on the surviving mutants. Each own check is seen to fail on its bad
  input (`make check-selftests`, `make check-floorplan-selftest`, `make
  formal-mutants-selftest`, `make handoff-selftest`).
- The CSR delay line is balanced on estimates that follow the extraction
  rules, without a correction (R52).
- Shift-mode hold on the partitions' `scan_in` ports: the partition's flow
  now picks its shift budgets' reference register as sign-off does, and
  repairs the chains' inputs for an arrival 15 ps early (R53 to R55). Flat
  shift-mode hold at FF is +9.5 ps, on a path inside each partition. The
  ten worst setup and hold paths of each level, mode and corner are in
  `make check-worst-paths`; R56's are quoted in the run record.
- The bench applies every lane clock stretch that a test asks for and
  fails if one is lost, and bench run `core_reset` hits the core reset
  window of review case S6.
- Surviving mutants: of the default draw's survivors, 2 (a data bit of an
  entry that is never valid) and 96 and 105 (the lane pipeline gate's
  enable stuck at 1) are proved equivalent at the lane frame's outputs by
  k-induction (`make formal-mutants`).
- Hand-off views of both levels (`make handoff`, below), now with
  shift-mode Liberty of both levels at SS, TT and FF, each read back with
  its scan arcs, and constraints for each mode and corner whose budgets
  refer to the register that sign-off takes at that corner, checked to
  within 1 ps (R58, 36 views read back, eleven bad inputs seen to fail).
- The top's sign-off times the partitions by one view a corner that holds
  both modes' arcs, each under its `test_mode` value, so shift-mode hold
  from the top's `scan_in` ports into the partitions is reported there. In
  a trial on R57's layouts every functional figure and worst path stayed
  as it was (no functional endpoint moved by more than 0.07 ps, always
  tighter), and all 64 such ports were timed, with the least shift hold
  +12.9 ps at FF. The top on the shift views agrees with flat timing within
  0.16 ps on every port (`make handoff-scan-in`,
  [runs/shift_mode_views.rst](runs/shift_mode_views.rst)).
- The functional-mode multicycle paths on the scan ports are proved on the
  routed netlists of both levels (`make check-scan-exceptions`): with
  `scan_en` and `test_mode` at 0 no `scan_in` bit reaches a register, a
  clock gate, a memory or an output, and each `scan_out` bit is one chain
  flop through buffers. That `scan_out` is sampled only in shift mode is
  an interface rule (interface specification, section 6). The partitions'
  constraints hold no multicycle or false path inside one clock.
- The configuration reset: the specification's eight-cycle rule, the
  partition bench of five runs (with the formal trace's case), the check
  of the top (`make check-cfg-reset`, which fails on the frozen RTL and
  passes on the patched copy), the formal runs on the lane frame's run
  pattern (`make formal-cfg-hold`), and the ECO on the routed top: 14
  cells added and no frozen cell moved, resized or removed, the ECO
  netlist proved equivalent to the patched RTL, and its sign-off
  configuration with a `[frozen]` table and size goals (R59, R60). The
  ECO's configuration gave SIGNOFF PASS in one whole run under the
  release bars (R62, 31 checks).
- The overflow column of the run table, rebuilt from each run's commit
  where one exists (R52 to R55).
- Release 1.1 (commit 5e6d698, run R62): SIGNOFF PASS of the partition,
  the frozen top and the top after the ECO under the release bars, every
  own check in `make signoff` passing, and `make handoff` building and
  reading back all 36 views.

Open:

- The frozen RTL fails `make check-cfg-reset` (pulses of two core cycles
  against the eight that the partition needs), which `signoff/pending`
  lists. The fix is the ECO.
- Mutant 4 of the partition's draw (and 14 of the top's, the same site),
  the lane pipeline gate's `run_last_q` inverted, still survives. The top
  cannot make the sequence that tells it apart (k-induction under the
  frozen top's measured reset and write timing), so no top bench run can
  catch mutant 14. At the partition's own ports, with updates two cycles
  apart or two lane resets close together, the formal model breaks the run
  pattern, but neither trace was reproduced in simulation and a comparison
  at the ports ran out of time, so whether mutant 4 changes an output
  under the partition's input rules is not decided.
- The ECO moved wires of 37 neighbouring nets aside (two of them clock
  leaf nets). Holding them as special nets was not done.
- The hand-off parasitics and the partition's timing views are extracted
  without the via resistances that sign-off sets, so their clock arrivals
  lie up to 16.6 ps below sign-off's (top `core_clk` at SS). The hand-off
  constraints take their references on the hand-off parasitics.
- The plan's double-width rule on the core trunk is not drawn: the kit's
  width table on M6 and M7 has no width of twice the least, and a 0.16 um
  trunk broke the global router's estimate (run R48). The trunk has double
  spacing at the least width.
- The layout tool's timer adds 3.3 ps on the lane clock multiplexer in
  shift mode, where the sign-off timer adds nothing, so the flow and the
  own checks read shift paths through it that much worse than sign-off.
- Only the top's clock tree stage reads the extraction rules; placement,
  global routing and the partition's stages still estimate without them.
- The ECO's three registers are plain flip-flops outside the scan
  chains (3 of 23,643 flops), so that the chains keep their frozen
  connections; they can't be loaded or observed by scan.
- The own checks that read the layout (flat timing, the worst paths, the
  own clock and Gray report, the SLVT share and the scan shift) read the
  frozen top, not the top after the ECO. The top after the ECO is timed by
  its sign-off run and by the hand-off clock report.
- R56 was made in a checkout beside which no locked limits lie, so its
  lock check had nothing to compare (N/A). R57 and R62 compared them and
  passed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench, coverage and mutants of both levels in the sign-off
command, and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the partition's views, runs the sign-off of the partition and then of the
frozen top, builds the ECO into the routed top and signs that off, runs
the project's own checks, and lists each result in
`build/signoff/summary.txt`. It took 2 hours 32 minutes on 15 cores in
R62, most of it in the two sign-off runs of the top (58 and 55 minutes),
which should run alone: on a loaded machine their timing audit has run
past the sign-off command's time-out. `make handoff` took 25 minutes. `SIGNOFF_FLAGS=--record`
writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
applies the release bars, which compare the figures with that record.
The sign-off command takes the two flags only in separate runs. Only
SIGNOFF PASS signs a level off.

`make handoff` builds the hand-off views of both levels from the routed
layouts into `build/handoff`: GDS, LEF, netlist, Liberty of each mode and
SPEF at SS, TT and FF, and stand-alone SDC of each mode and corner. It reads
each view back, fails on a view that is missing or does not read, and
writes the clock and Gray report (`build/handoff/clock_report.txt`). Its
use is described in [doc/integration.rst](doc/integration.rst).

The ECO: `make eco-rtl` applies `eco/*.patch` to a copy of the RTL, `make
eco-vostok_rdp` builds the change into the routed top, `make
equivalence-vostok_rdp_eco` proves it, and `make signoff-vostok_rdp_eco`
signs it off; `make signoff` runs all of them.

Layout stages: `make place-rdp_lane`, `make route-rdp_lane`, `make
views-rdp_lane`, `make signoff-rdp_lane`, `make place-vostok_rdp`, `make
route-vostok_rdp` and `make signoff-vostok_rdp`. Own checks: `make
check-flat-timing`, `make check-worst-paths`, `make check-clocks`, `make
check-slvt`, `make check-scan-shift`, `make check-scan-exceptions`, `make
check-cfg-reset`, `make check-xprop`, `make
check-floorplan`, `make check-floorplan-vostok_rdp`, `make
formal-mutants`, `make formal-cfg-hold`, `make handoff-scan-in` and their self-tests (`make check-selftests`, `make
check-floorplan-selftest`, `make formal-mutants-selftest`, `make
handoff-selftest`). The build folder `build/` is created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Yosys, sby with Yices (the formal runs), KLayout, Python 3 and
the ASAP7 kit as installed on the build machine.
pytest is installed by `.ci/run`.
