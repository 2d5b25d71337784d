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

*The routed top (run R51): the eight partitions abut the strip's south
edge, the capture SRAMs stand above the middle of each device's four
partitions, the registers and clock roots at the west end. The routed
partition (run R23) is in
[doc/images/rdp_lane_routed.png](doc/images/rdp_lane_routed.png).*

**Status: signed off at both levels.** The partition `rdp_lane` gave
SIGNOFF PASS on its routed layout (run R23) and the top `vostok_rdp` gave
SIGNOFF PASS on its routed layout with the eight partitions merged (run
R51), each in one whole run of the sign-off command with every mode and
corner, the partition's run standing for the top's levels check. The
partition's run was made on commit 0f86305 and the top's on 99e3d26, both
with the layouts of commit 3092fdd (the partition's layout is unchanged
since ab43510). Commit 99e3d26 changed only the bench, and the partition's
bench, coverage and mutants checks were run again on it with `--only`.
The pending list is empty. The project's own checks (flat timing of the whole hierarchy, the
clock and Gray report, SLVT share, scan shift, four-state check, floorplan)
pass on the same layouts.

RTL freeze is declared from commit 3092fdd (specification, section 9). The
RTL last changed in commit 125ea3a. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The die and core of each level at the freeze are listed in the
specification, section 9.

## Targets and results

The targets of the specification are listed below against the latest
measured figure and the run that gave it. Runs are listed in
[runs/README.rst](runs/README.rst). The figures of R23 and R51 come from
commit 3092fdd (the partition's layout is unchanged since ab43510). Paths
through the SRAMs rest on their typical-only timing views, so those
figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,112 bits per core cycle | 2,112 | bench `workload` |
| Latency less FIFO offset | at most 9 cycles | 6 | bench `workload` |
| Setup, partition sign-off, every corner | no negative slack | +63.1 ps (SS) | R23 sign-off |
| Hold, partition sign-off, both modes | no negative slack | +4.7 ps (shift, FF) | R23 sign-off |
| Setup, top sign-off, every corner | no negative slack | +70.2 ps (SS) | R51 sign-off |
| Hold, top sign-off, both modes | no negative slack | +14.2 ps (func, FF), +17.3 ps (shift, FF) | R51 sign-off |
| Flat timing of the whole hierarchy, SS and FF, both modes | no negative slack | setup +63.8 ps, hold +8.9 ps (func), +0.7 ps (shift, FF) | R51, own flat timing |
| core_clk insertion, skew, every flop and SRAM pin | 590 ps, 100 ps | 512 to 553 ps, 41 ps | R51, own clock report |
| lane_clk insertion, skew | 350 ps, 80 ps | 224 to 246 ps, 22 ps | R51, own clock report |
| csr_clk tree against the core tree | balanced | CSR registers 0.9 ps earlier at FF, 28 ps later at SS | R51, own clock report |
| Gray buses: data path, bit spread (all 16) | 800 ps, 120 ps | 479 ps, 60 ps | R51, own clock report |
| SLVT share | at most 28% | 7.6% partition, 11.4% top | R51, own SLVT check |
| Scan chains | at most 320 flops, every chain shifts | 80 chains, longest 315, all shift | R51, own scan shift |
| Partition utilization | 50% | 53.3% placed, 57.0% routed | R23 |
| Top channels | at most 12 um | 4.32 um | R51 |
| Static IR drop | 0.5% partition, 2.5% top | 0.34% and 0.37% partition, 2.28% and 2.29% top | R23 and R51 sign-off |
| Coverage, lines and branches | 90% | 100% and 98.8% partition, 100% and 97.2% top | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 and 18 partition, 29 and 20 top | R51 sign-off (top), `--only mutants` on 99e3d26 (partition; 27 and 18 in R23's whole run) |
| Cells | about 22,000 and 14,000 | 16,630 routed partition, 20,133 synthesized top | R23, R51 sign-off |

The decoder table and the CRC stand in for the JESD239 definitions, which
the project has not seen (specification, section 8). `FRAME_WINDOW` is 28
(run record R01).

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst),
  [doc/design_review.rst](doc/design_review.rst).
- Reference model and its vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels at full size ([rtl/](rtl/)) and the self-checking
  bench of twelve runs ([tb/](tb/)), all passing, with coverage and
  mutants above their bars on both levels. RTL freeze.
- Constraints of both modes for both levels ([constraints/](constraints/)),
  and the flow of both levels from synthesis to GDS ([flow/](flow/)).
- Sign-off of the partition (SIGNOFF PASS, run R23).
- Sign-off of the top (SIGNOFF PASS, run R51), with IR drop 2.28% and
  2.29% against 2.5%, and DRC, LVS, levels, clocks, crossings and routing
  passed.
- The project's own checks on the routed layouts of R23 and R51: flat
  timing of the whole hierarchy in both modes at SS and FF, the hand-off
  report of clock insertion and Gray bus spread, the SLVT share, the scan
  shift through all 80 chains, the four-state reset check and the
  floorplan checks, each seen to fail on its bad input (`make
  check-selftests` and `make check-floorplan-selftest`).
- `make signoff`, which rebuilds every level from a clean checkout and
  runs both sign-off runs and the own checks (below).

Open:

- Five mutants of the default draw survive the improved bench: a data bit
  of a partition entry that is never valid, and the lane pipeline's clock
  gate with `run_last_q` inverted (at both levels) or its enable stuck at
  1 (twice). None changes anything at the ports; the last four change only
  when the lane pipeline's clock runs, which the bench cannot observe
  without reaching inside the design. Both bars are met.
- The plan's double-width rule on the core trunk is not drawn: the kit's
  width table on M6 and M7 has no width of twice the least, and a 0.16 um
  trunk broke the global router's estimate (run R48). The trunk has double
  spacing at the least width.
- The CSR delay line is balanced with a 34 ps correction for the placement
  estimate's error on the core trunk, measured on run R49; a new layout of
  the top needs the correction measured again.
- Shift-mode hold on `scan_in[0]` into partition `u_lane0` is +0.7 ps in
  flat timing at FF (R51) and +4.7 ps in the partition's own sign-off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench, coverage and mutants of both levels in the sign-off
command, and the early sign-off of both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the partition's views, runs the sign-off of the partition and then of the
top, and the project's own checks, and lists each result in
`build/signoff/summary.txt`. It takes under two hours on 15 cores, most of it
in the top's sign-off run; `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. Only SIGNOFF PASS signs a level off.

Layout stages: `make place-rdp_lane`, `make route-rdp_lane`, `make
views-rdp_lane`, `make signoff-rdp_lane`, `make place-vostok_rdp`, `make
route-vostok_rdp` and `make signoff-vostok_rdp`. Own checks: `make
check-flat-timing`, `make check-clocks`, `make check-slvt`, `make
check-scan-shift`, `make check-xprop`, `make check-floorplan`, `make
check-floorplan-vostok_rdp` and `make check-selftests`. The build folder
`build/` is created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Python 3 and the ASAP7 kit as installed on the build machine.
pytest is installed by `.ci/run`.
