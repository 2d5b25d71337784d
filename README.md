# vostok-rdp

vostok-rdp is the GDDR7 PAM3 read data realignment path of a memory PHY, in
ASAP7 at 1.0 GHz and, from release 1.3, at 1.1 GHz on the same layout. It
takes the PAM3 symbols that the PHY samples for two x32 devices (64 DQ and
8 EDC pins), frames and decodes them, crosses them from eight asynchronous
lane clocks into the core clock through elastic FIFOs, aligns each device's
four bytes and delivers two valid-qualified 1,056-bit read streams with CRC
flags to the memory controller. It is built as eight copies of one hardened
byte-lane partition (`rdp_lane`, five two-clock SRAMs each) under a top
level (`vostok_rdp`, two capture SRAMs and the AXI4-Lite registers).

![vostok_rdp routed](doc/images/vostok_rdp_routed.png)

*The routed top of main's layouts, signed off in run R128 (scaled down from the flow's picture): the eight partitions abut the strip's south edge, a capture SRAM stands at each end of their row, and the register file, clock roots and west ports sit at the west end. The routed partition of R128 (R125's layout) is in [doc/images/rdp_lane_routed.png](doc/images/rdp_lane_routed.png). Release 1.3's layouts are pictured in its commit cadd6e2.*

**Status: release 1.3 is the signed-off release** (commit cadd6e2, run
R113). Run R113 is `make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=6`
on a clean checkout of commit cadd6e2 with an empty build folder,
followed by `make handoff`. Under the release bars all four sign-off
configurations gave SIGNOFF PASS: `rdp_lane` and `rdp_lane_1g1` 29 checks
each, `vostok_rdp` and `vostok_rdp_1g1` 30 each, the record check
included. Every one of the project's own checks in `make signoff` ran and passed, flat timing, the worst paths and the clock and Gray report at both grades. Its routed DEFs and netlists of both levels equal
those of the development build R111 byte for byte. `make handoff` wrote and read back all 50 views of both grades, each clock mean within 0.005 ps of sign-off's, and failed on two targets of the release that stay open below: `core_clk`'s mean at SS lies 10.7 ps before release 1.2's (10 ps aimed at), and the latest CSR register arrives at 627.3 ps at SS against the 590 ps that the hand-off's clock report holds `csr_clk` to. Run record:
[runs/release_1_3.rst](runs/release_1_3.rst), with excerpts of the
reports in [runs/release_1_3/](runs/release_1_3/). The figures in this
README are R113's unless a row names another run. Five trial layouts of
the top's clock tree made after R113 (runs R114 to R117 and R119) closed
one or both of those targets but broke another figure, and none was
adopted ([runs/clock_trials_1_3.rst](runs/clock_trials_1_3.rst)). Main
after release 1.3 mends three faults of the RTL around resets, with a
test of each in the testbench, and holds its documents to the mended
design; it is no release. Its layouts (runs R122 to R124) and the sign-off
run R125 on commit 6be3631, with `make handoff` after it (R126), are recorded in
[runs/resets_and_overruns.rst](runs/resets_and_overruns.rst). R125 left
`core_clk`'s latest register at 591.6 ps against the 590 ps limit, so a
scripted ECO stage behind the top's detailed route now moves three late
registers onto a nearer leaf clock net (commit 1a24037,
[runs/clock_eco.rst](runs/clock_eco.rst)). In run R128 (`make signoff
SIGNOFF_FLAGS=--record TOOL_THREADS=6` on commit 1a24037) all four
sign-off configurations gave SIGNOFF PASS (28, 28, 29 and 29 checks) and
every own check passed, the clock report at 589.1 ps included, so `make
signoff` passes on main's layouts at both grades. `make handoff` after it
(R129) fails on the two hand-off targets that release 1.3 also missed
(see Open). No release run was made of main, so main is no release. Main also keeps release 1.1's ECO files in
[eco/](eco/), which run at commit 5e6d698.

Releases are named by commit and run in the table below. A release is the
commit named, and its run is `make signoff SIGNOFF_FLAGS=--release
TOOL_THREADS=6` on a clean checkout of that commit, followed by `make
handoff`. The layout repeats exactly only at the thread count it was made
with, which is 6 from release 1.3 (4 before). The commit may also carry a
tag of the release's name, as a convenience only, since a checkout shows no
tags unless they are fetched.

| Release | Commit | Run | Date |
|---|---|---|---|
| 1.0 | 22aa400 | R57 | 2026-12-20 |
| 1.1 | 5e6d698 | R62 | 2026-12-21 |
| 1.2 | 76154f9 | R76 | 2026-12-21 |
| 1.3 | cadd6e2 | R113 | 2026-12-21 |

**Release 1.0** is commit 22aa400, made by run R57 (both levels SIGNOFF
PASS under the release bars, 29 and 30 checks; record
[runs/one_commit_closure.rst](runs/one_commit_closure.rst)).

**Release 1.1** adds to 1.0 the configuration reset hold as a functional
ECO on the routed top ([runs/cfg_reset_eco.rst](runs/cfg_reset_eco.rst)),
shift-mode timing views of both levels, per-corner hand-off constraints
and the proof of the scan port exceptions.

**Release 1.2** is commit 76154f9, made by run R76. It rebuilds the top in
a compact outline and keeps the partition: the configuration reset hold in
the top's RTL, the lane configuration banks above their partitions, the
capture SRAMs at the ends of the partition row and a strip of 43.2 um, the
partitions' scan ports on the north edge, repair set from a classification
of release 1.1's repair cells, and the hand-off corrections of
[runs/handoff_corrections.rst](runs/handoff_corrections.rst)
([runs/release_1_2.rst](runs/release_1_2.rst)). A checkout of release 1.2
now fails the sign-off command's lock check, which compares it with the
1.1 GHz limits files and the top's die area goal of 102,800 um2 that it
lacks, while its other checks run as at its release. Measured on
sign-off's extraction, release 1.2's `core_clk` reaches its latest
register at 614.6 ps (derated, at SS), past the 590 ps limit; its own
clock report had read the layout tool's extraction (585.0 ps).

**Release 1.3** is the 1.1 GHz grade as a drop-in for release 1.2 (plan,
section 9): one layout per level, closed at 0.909 ns and signed off under
four configurations, `rdp_lane` and `vostok_rdp` at 1.0 GHz and
`rdp_lane_1g1` and `vostok_rdp_1g1` at 1.1 GHz, with the same ports, pin
positions, outlines, latency and cycle behavior at the ports. Its changes:

- The constraints of both grades come from one source: the functional
  SDCs read the core period (`CORE_PERIOD_PS`, 1000 or 909) and derive
  `csr_clk`'s period, the partition's cycle split and the chain budgets
  from it. Each configuration's modes pass the period, and make passes it
  to each sign-off run.
- Release 1.2's layouts timed at 909 ps (runs R77 and R78,
  [runs/measure_1g1.rst](runs/measure_1g1.rst)) failed in the
  partition's decode stage (38 ends, -49.3 ps) and in the top's lane
  register read (7 ends, -61.9 ps).
- The partition's lane reset handshake is fixed: after a core reset the
  acknowledge waits four core cycles, so the core side sees the status
  for two core cycles as the specification asks
  ([runs/handshake_fix.rst](runs/handshake_fix.rst)). This is the one
  intended difference at the ports from release 1.2 (interface
  specification, section 4.1).
- The decoders' symbol-to-digit conversion moved from the decode stage
  into the shift stage behind the shift mux, at unchanged latency and
  register count ([runs/retiming.rst](runs/retiming.rst)), and the lane
  register read bus became a tree of ORs
  ([runs/readbus.rst](runs/readbus.rst)). Both are proved equal to
  release 1.2's RTL from reset (`make formal-retime`, `make
  formal-readbus`), with self-tests that fail on a register moved wrongly.
- The top's M8 and M9 straps are 2 um wide on a 6 um and a 6.25 um pitch,
  chosen by sign-off's IR check on release 1.2's top at the 1.1 GHz
  workload (2.32% against 2.67% on the old grid;
  [runs/ir_1g1.rst](runs/ir_1g1.rst)).
- The SRAMs with typical-only views take 10.5 ps of setup and 5 ps of hold
  margin at their pins in the constraints that the layout and sign-off
  both read.
- Every layout stage estimates wires from sign-off's extraction rules and
  via resistances, setup repair and port buffers keep to the platform's
  permitted cells, and the three flow-only hold margins stay with their
  measured causes ([runs/correlation.rst](runs/correlation.rst)).
- The CSR registers' delay line is balanced against the core registers at
  SS and FF together.
- The own flat timing, worst paths and clock report run at both grades on
  the hand-off's extraction, which equals sign-off's; the hand-off writes
  the constraints of each mode, corner and grade and checks the clock
  means against release 1.2's
  ([runs/checks_1g1.rst](runs/checks_1g1.rst)); the floorplan checks hold
  release 1.2's outlines and pin positions
  ([runs/floorplan_1g1.rst](runs/floorplan_1g1.rst)).

The layouts of release 1.3 are recorded in
[runs/release_1_3.rst](runs/release_1_3.rst).

## Targets and results

The targets of the specification and of release 1.3 are listed below,
release 1.2's figure (run R76, 1.0 GHz) beside those of release 1.3 at
each grade, and main's sign-off run R128 in the last column. Release 1.3's figures are those of its release run R113 on commit cadd6e2, which rebuilt the layouts of R111 and R112 (section 5 of [runs/release_1_3.rst](runs/release_1_3.rst)). Runs are listed in [runs/README.rst](runs/README.rst).
Paths through the SRAMs rest on their typical-only timing views, so those
figures are estimates.

| Target | Limit | Release 1.2 (R76, 1.0 GHz) | 1.3 at 1.0 GHz | 1.3 at 1.1 GHz | Source |Main, R128 (1.0 / 1.1 GHz) |
|---|---|---|---|---|---|---|
| Clocks | one layout per level, signed off at 1.0 and 1.1 GHz | 1.0 GHz | SIGNOFF PASS, both levels | SIGNOFF PASS, both levels | four sign-off runs |SIGNOFF PASS, both levels and grades |
| Setup, top, every mode and corner | no negative slack | +32.3 ps (SS) | +104.8 ps (SS) | +13.8 ps (SS) | top sign-off |+91.4 / +0.4 ps (SS) |
| Hold, top, both modes, margin at typical-only macros included | no negative slack | +1.8 ps (FF, no margin) | +4.3 ps (func and shift, FF) | +4.3 ps (func and shift, FF) | top sign-off |+0.4 ps (FF) |
| Setup and hold, partition | no negative slack | +41.7 and +8.6 ps | +61.1 and +7.9 ps | +21.9 and +7.9 ps | partition sign-off |+71.6 / +8.8 and +8.6 ps |
| Flat timing of the hierarchy, both modes, SS setup and FF hold | no negative slack | +36.3 and +4.6 ps (layout tool's extraction) | +102.7 and +2.4 ps | +11.7 and +2.4 ps | own flat timing |+92.8 / +1.8 and +0.4 ps |
| Outline, partition and top | 6,140 and 102,800 um2, pins as release 1.2 | 6,139.9 and 102,780 um2 | the same, every pin at release 1.2's place | the same | floorplan checks |the same |
| Latency less FIFO offset, throughput | 6 cycles (locked bench), 2,112 bits a cycle | 6, 2,112 | 6, 2,112 | 6, 2,112 at 0.909 ns | bench `workload` |6, 2,112 |
| Block power at the workload, TT | at most 383.0 mW at 1.0 GHz, stated at 1.1 GHz | 379.5 mW | 381.5 mW | 412.2 mW | top sign-off |383.0 / 413.8 mW (382.996 at 1.0 GHz) |
| Top IR drop; partition IR drop | 2.5%, the grid chosen for about 2.3% at 1.1 GHz; 0.5% | 2.47%; 0.37% | 2.16%; 0.36% | 2.33%; 0.39% | sign-off |2.17% / 2.34%; 0.36% / 0.39% |
| `core_clk` mean arrival, SS, TT, FF | within 10 ps of R76's | 541.1, 437.6, 384.0 ps | 530.4, 428.7, 376.1 ps (-10.7, -8.9, -7.9): missed at SS after the attempts listed under Open | the same layout | top sign-off |529.1, 427.0, 374.2 ps (-12.0, -10.6, -9.8): missed at SS and TT |
| `csr_clk` mean arrival, SS, TT, FF | within 10 ps of R76's | 540.0, 433.7, 378.8 ps | 533.5, 431.1, 378.1 ps (-6.5, -2.6, -0.7) | the same layout | top sign-off |530.5, 427.3, 374.0 ps (-9.5, -6.4, -4.8) |
| Top routed cells, sign-off's count on the final DEF | at most 45,000 | 33,204 | 32,999 | the same | top sign-off |32,965 |
| SLVT share, top and partition | at most 28% | 16.4% and 6.6% | 9.2% and 3.8% | the same | own SLVT check |7.5% and 3.6% |
| `core_clk` insertion and skew, every flop and SRAM pin, derated at SS | 590 ps, 100 ps | 614.6 ps latest on sign-off's extraction (585.0 on the layout tool's), skew 57.7 ps | 556.9 to 589.4 ps, 32.6 ps | 556.9 to 589.4 ps, 32.6 ps | own clock report |547.8 to 589.1 ps, 41.4 ps |
| `lane_clk` insertion and skew | 350 ps, 80 ps | 224.4 to 245.4 ps, 20.9 ps | 237.1 to 254.8 ps, 17.7 ps | 237.1 to 254.8 ps, 17.7 ps | own clock report |258.9 to 269.5 ps, 10.6 ps |
| Gray buses: data path, bit spread (all 16) | 800 ps, 120 ps | 476.2 ps, 57.5 ps | 453.9 ps, 11.9 ps | 453.9 ps, 11.9 ps | own clock report |478.4 ps, 16.8 ps |
| Scan chains | at most 320 flops, every chain shifts | 80 chains, all shift | 80 chains, longest 315, all shift | the same | own scan shift |80 chains, 23,682 flops, all shift |

Cells are counted below for each level in one measure, standard cells
without taps, fill, decap and macros.

| Level | Planned | Synthesized, 1.3 | Routed, release 1.1 | Routed, release 1.2 (R76) | Routed, release 1.3 |
|---|---|---|---|---|---|
| `rdp_lane`, each | about 22,000 | 11,370 (11,110 in 1.2) | 15,015 | 15,015 (1.1's layout) | 15,240 |
| `vostok_rdp`, its own cells | about 14,000 | 20,660 (20,961 in 1.2) | 61,005 | 33,204 | 32,999 |
| Whole design | about 190,000 | 111,620 | 181,125 | 153,324 | 154,919 |

Synthesized counts are sign-off's `logic_cells` and `all_levels_cells`;
routed counts are sign-off's `placed_cells` on the final DEF, the whole
design's adding eight times the partition's.

The decoder table and the CRC stand in for the JESD239 definitions, which
the project has not seen (specification, section 8). `FRAME_WINDOW` is 28
(run record R01).

## What is closed and what is open

Closed:

- Specification, interface, review table and integration notes:
  [doc/plan.rst](doc/plan.rst) (with the 1.1 GHz grade, section 9),
  [doc/interface.rst](doc/interface.rst) (the lane reset fix as release
  1.3's one intended difference, section 4.1),
  [doc/design_review.rst](doc/design_review.rst) (with the grade's cases
  R17 to R21), [doc/integration.rst](doc/integration.rst) (the files of
  each grade, the read-stream budget of each port register).
- Reference model and its vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels ([rtl/](rtl/)) and the self-checking bench of twelve
  runs ([tb/](tb/)), all passing at both grades, with coverage and mutants
  above their bars. The five vector files are locked.
- The three RTL mends after release 1.3: a device that has stopped reading
  sets no overrun bits, a `CMD` or `STICKY` write whose handshakes complete
  at core edge w is lost when `core_rst_n` is low at any edge from w to w +
  4, and the first reads after a core reset that reach back past it come
  out invalid. Each has a testbench case that fails on release 1.3's RTL
  (commit f46477a) and passes on main, and every check of `STICKY` after a
  reset, release, error, slip, framing, register or training event reads
  the whole register with no clear before it
  ([runs/resets_and_overruns.rst](runs/resets_and_overruns.rst)). The
  specification, interface specification and integration guide state the
  mended rules and the behaviour that they had left open.
- The clock pin ECO on the routed top (commit 1a24037, a stage of the
  top's flow before filler insertion): three registers move onto a nearer
  leaf clock net and two nets are routed again, which brings `core_clk`'s
  latest register from 591.6 to 589.1 ps. Run R128 signed off main's
  layouts with it: SIGNOFF PASS of all four configurations and every own
  check passing at both grades ([runs/clock_eco.rst](runs/clock_eco.rst)).
- Both grades from one set of constraints, the period their one input;
  four sign-off configurations, each passing on the same layouts.
- The measurement of release 1.2 at 909 ps (R77, R78), the decoder
  retiming and the lane read tree with their proofs against release 1.2's
  RTL (`make formal-retime`, `make formal-readbus`), and the lane reset
  handshake fix with the status of two core cycles proved (`make
  formal-cfg-hold`) and the lane reset block compared with release 1.2's
  (`make formal-reset-compare`). The reload bench still catches mutant 4.
- The top's grid for 1.1 GHz, chosen by sign-off's IR check on release
  1.2's top (R85 to R89): 2.33% at 1.1 GHz and 2.16% at 1.0 GHz on the new
  layout; the partition 0.39% and 0.36%.
- The margin at the pins of the typical-only SRAMs (10.5 ps setup, 5 ps
  hold), met at both levels.
- Estimates from sign-off's extraction rules and via resistances at every
  layout stage of both levels, the correlation before and after
  ([runs/correlation.rst](runs/correlation.rst), section 3 of
  [runs/release_1_3.rst](runs/release_1_3.rst)), and setup repair and
  port buffers on the permitted cells.
- The own checks at both grades on the hand-off's extraction: flat timing,
  worst paths, clock and Gray report. The floorplan checks hold release
  1.2's outlines and every pin.
- The configuration reset hold in the top's RTL, the top's netlists proved
  equal to the RTL, the four-state reset check, the scan shift and the
  scan port exceptions, as in release 1.2.
- The strip terms and repair classes of release 1.3's top (R118 on R113's
  build, [runs/strip_terms_1_3.txt](runs/strip_terms_1_3.txt),
  [runs/repair_classes_1_3.txt](runs/repair_classes_1_3.txt)): the lane
  read tree did not add a word at the strip's densest cut, which holds 787
  nets at placement against release 1.2's 825; 12,699 repair cells.
- The partition's timing views are written one corner a session, and
  each corner's view carries its own clock-to-output (checked on R113's
  views, [runs/clock_trials_1_3.rst](runs/clock_trials_1_3.rst)).
- Release 1.3, run R113 on commit cadd6e2: SIGNOFF PASS of `rdp_lane`,
  `rdp_lane_1g1` (29 checks each), `vostok_rdp` and `vostok_rdp_1g1` (30
  checks each) under the release bars, every own check passing at both
  grades, and the layouts equal to the development build's byte for byte
  ([runs/release_1_3.rst](runs/release_1_3.rst)). Every view of `make
  handoff` reads back at both grades.

Open:

- No release run was made of main's layouts (R128), so main is no
  release: a release is a clean checkout rebuilt from an empty build
  folder under the release bars. `core_clk`'s latest register, at 589.1
  ps after the clock pin ECO, lies 0.9 ps inside the 590 ps limit; the
  same layout without the ECO reached 591.6 ps (R125). The ECO stage's
  own failure paths (no leaf net near a named register, route
  violations) were not exercised on a bad input.
- On main's layouts `core_clk`'s mean at SS lies 12.0 ps before release
  1.2's (TT 10.6 ps), further than release 1.3's -10.7 ps, and the latest CSR register
  arrives at 604.0 ps (release 1.3: 627.3). Flat timing passes with thin
  margins: hold +0.4 ps at FF in both modes, setup +1.8 ps at 1.1 GHz, and
  sign-off gives the top +0.4 ps of hold, +0.4 ps of setup at 1.1 GHz and
  382.996 mW at 1.0 GHz against the 383.0 mW limit (R128). The
  top's global route ends with a total overflow of 916 (R111: 50); its
  detailed route is clean.
- The stale-read mend holds the partition's count of fresh writes at 0
  during its core reset only. By reasoning, not by a test: with a
  one-cycle reset, a burst written just before the reset's first edge
  whose pointer change resolves late in the first synchronizer stage is
  counted as fresh at the first edge after the partition's reset, and can
  be delivered. Holding the count one edge longer would close it; the
  partition was not laid out again for it.

- `core_clk`'s mean arrival at SS is 530.4 ps, 10.7 ps before release
  1.2's 541.1 ps, where release 1.3 aims at 10 ps (TT and FF are within,
  and so is `csr_clk` at every corner). The latest register stands at 589.4
  ps against the 590 ps insertion limit, 19.6 ps after the top registers'
  mean, so the tree cannot move later without passing that limit: the two
  targets leave a window of about 2 ps at the tree's spread. Tried: the
  trunk's buffer size and spacing and the leaf tree's slew aim and cluster
  size (run R110), which moved the tree later or not at all; device 0's
  port gates at a smaller size (R114), which put them past the limit; and
  the trunk's first buffer sized to place the tree in that window (R117),
  which met both targets on the clock report and failed setup at 1.1 GHz
  by 16.4 ps on a CSR-to-core path that the layout's repair had left for
  area; with 30 ps of layout margin on those paths (R119) setup was met
  and the tree came 3.4 ps later, past the limit at 595.3 ps
  ([runs/clock_trials_1_3.rst](runs/clock_trials_1_3.rst)). None was
  adopted. The trunk's delay moves by up to 9 ps from layout to layout
  with the signal wires beside it (R114, R115), and by a few ps still at
  four times the spacing, which made it 7.2 ps faster (R116): more than
  the window. Narrowing the tree's spread comes first.
- Release 1.3's thin margins: top hold +4.3 ps at FF (margin at the SRAM pins included),
  `core_clk` 0.6 ps inside 590 ps, top setup +13.8 ps at 1.1 GHz.
- The three flow-only hold margins stay (`csr_clk` to `core_clk` 10 ps,
  partition chain inputs 10 ps, PHY inputs in shift 25 ps): the
  correlation shows none of their paths agreeing within 3 ps.
- The lane reset fix waits four core cycles, with no cycle to spare at one
  clock rate. With a slower lane clock the status length is proved down to
  three quarters of the core clock's rate and breaks at two thirds (runs
  R120, R121, [runs/handshake_fix.rst](runs/handshake_fix.rst)).
- The configuration load's run pattern is proved with the lane clock down
  to three quarters of the core clock's rate at the top's update spacing
  (six cycles), and at four cycles with an occasional lost quarter period
  (R121). At three cycles apart, proved at one clock rate, one lost
  quarter period breaks it (step 75), so the specification now asks for
  pulses at least four cycles apart. Mutant 4 is now caught only with one-cycle `cfg_rst_n`
  pulses, outside the partition's input rules
  ([runs/handshake_fix.rst](runs/handshake_fix.rst)).
- The top's global route reports a total overflow of 50 (run R111); its
  detailed route and sign-off's routing and DRC checks are clean.
- The top's IR drop at 1.1 GHz is 2.33%, against about 2.3% aimed at: the
  deck's width and spacing limits on M8 and M9 stop wider straps.
- Still open from before: the layout timer's 3.3 ps on the lane clock
  multiplexer in shift mode; the double-width trunk is not drawn; the
  picture step's missing images in R62 were not explained.
- The hand-off's clock report holds `csr_clk`'s registers to `core_clk`'s
  590 ps: the latest CSR register (a training bank register of device 1)
  arrives at 627.3 ps at SS, derated, on sign-off's extraction (release
  1.2: 598.6 ps), so `make handoff` fails its clock step. The
  specification's 590 ps limit names `core_clk`, which passes. The cause
  is the register file's CSR tap, whose 236 registers sit five to six
  buffers behind it, 65 ps after the other taps'. Feeding that tap early
  from the CSR trunk through a balanced line brought the latest CSR
  register to 576.6 to 587.3 ps in five trial layouts (R114 to R117 and
  R119), but none of those layouts kept the rest: see the item on release
  1.3's `core_clk` mean above and [runs/clock_trials_1_3.rst](runs/clock_trials_1_3.rst).
- `make handoff` fails its read-back on `core_clk`'s mean at SS (TT too on
  main's layouts, R129), although every view reads back.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench, coverage and mutants of both levels in the sign-off
command at 1.0 GHz, and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS at the
1.1 GHz grade's period, writes the partition's views, runs the sign-off of
the partition at both grades side by side (`rdp_lane`, `rdp_lane_1g1`),
then the top's at both grades side by side (`vostok_rdp`,
`vostok_rdp_1g1`) while the project's own checks run one after another
(the top's equivalence with the RTL, release 1.3's top RTL against 1.2's, the
configuration reset check, the floorplan checks, flat timing, the worst
paths and the clock and Gray report at both grades, the SLVT share, the
scan shift, the scan exceptions, the four-state reset check, the
self-tests and the formal runs), and lists each result in
`build/signoff/summary.txt`. Each sign-off run gets its grade's period
(`CORE_PERIOD_PS`, 1000 or 909) from make; a run started by hand needs it
in the environment, or the constraints stop. The top's runs took 46 and
50 minutes side by side in R112. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars, which compare the figures with that record. Only SIGNOFF
PASS signs a level off.

`make handoff` builds the hand-off views of both levels from the routed
layouts into `build/handoff`: GDS, LEF, netlist, Liberty of each mode and
SPEF at SS, TT and FF, and stand-alone SDC of each mode, corner and grade,
all on parasitics extracted as sign-off extracts them. It reads each view
back at both grades, fails on a view that is missing or does not read, on
a clock whose mean arrival lies more than 1 ps from sign-off's, or on a
`core_clk` or `csr_clk` mean more than 10 ps from release 1.2's, writes
the clock and Gray report and the read-stream budget of each port
register, and checks the partition pins that the top's audit lists (`make
handoff-block-pins`). Its use is described in
[doc/integration.rst](doc/integration.rst).

Layout stages: `make place-rdp_lane`, `make route-rdp_lane`, `make
views-rdp_lane`, `make place-vostok_rdp`, `make route-vostok_rdp` (with
the top's clock pin ECO stage behind its detailed route), and the
sign-off runs `make signoff-rdp_lane`, `make signoff-rdp_lane_1g1`, `make
signoff-vostok_rdp` and `make signoff-vostok_rdp_1g1`. Measurements of a
saved layout: `make grade-ends` (a routed top's failing ends at a period,
by net class), `make correlation` (the layout's slack against sign-off's),
`make strip-terms` and `make repair-classes`. Own checks: `make
equivalence-vostok_rdp`, `make equivalence-vostok_rdp-routed`, `make
formal-readbus`, `make check-flat-timing`, `make check-worst-paths`, `make
check-clocks`, `make check-slvt`, `make check-scan-shift`, `make
check-scan-exceptions`, `make check-cfg-reset`, `make check-xprop`, `make
check-floorplan`, `make check-floorplan-vostok_rdp`, `make check-bumps`,
`make formal-mutants`, `make formal-cfg-hold`, `make formal-replay`, `make
formal-reload-bench`, `make formal-retime`, `make formal-reset-compare`,
`make handoff-scan-in`, `make handoff-block-pins` and their self-tests.
The build folder `build/` is created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Yosys, sby with Yices (the formal runs), KLayout, ImageMagick
(scaling the README's picture), Python 3 and the ASAP7 kit as installed on
the build machine. pytest is installed by `.ci/run`.
