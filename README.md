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

![rdp_lane routed](doc/images/rdp_lane_routed.png)

*The routed partition (run R21): PHY pins along the south edge, read data
along the north edge, the five FIFO SRAMs in one row. The routed top is in
[doc/images/vostok_rdp_routed.png](doc/images/vostok_rdp_routed.png).*

**Status: not signed off.** The partition `rdp_lane` gave SIGNOFF PASS on
its routed layout (run R21, commit a5764e8). The top `vostok_rdp` is routed
to GDS (runs R45 and R46), and its whole sign-off run on R46 (commit
e72ddfa) gave SIGNOFF FAIL: 26 checks passed, including IR drop (2.28% and
2.29% against 2.5%), levels, clocks, crossings, LVS and routing. The misses
are listed in `signoff/pending`: hold at FF of -16.6 ps (functional) and
-15.7 ps (shift) on two CSR-to-alignment endpoints, 1,676 M4.W.3 DRC markers
inside the partitions' area of the merged GDS, and the missing record row.
The design-check miss of that run (the partition absent from the design's
macros) is fixed. The top is not signed off, and RTL freeze has not been
declared.

## Targets and results

The targets of the specification are listed below against the latest
measured figure and the run that gave it. Runs are listed in
[runs/README.rst](runs/README.rst). Paths through the SRAMs rest on their
typical-only timing views, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,112 bits per core cycle | 2,112 | bench `workload` |
| Latency less FIFO offset | at most 9 cycles | 6 | bench `workload` |
| Setup, SS, partition sign-off | no negative slack | +79.9 ps | R21, sign-off S5 |
| Hold, both modes, partition sign-off | no negative slack | +6.6 ps | R21, sign-off S5 |
| Setup, SS, top, extracted | no negative slack | +28.6 ps | R46, flow report |
| Hold, FF, top | no negative slack | -16.6 ps functional, -15.7 ps shift, 2 endpoints | R46 sign-off |
| Flat timing, both levels | no negative slack | shift hold at FF -9.6 ps on `mc_rdata` outputs | R46, own flat timing |
| core_clk insertion, skew, every flop and SRAM pin | 590 ps, 100 ps | 545 to 595 ps, 50 ps (5 ps over; 512 to 560 ps on R45) | R46, own clock report |
| lane_clk insertion, skew | 350 ps, 80 ps | 226 to 245 ps, 19 ps | R45, own clock report |
| Gray buses: data path, bit spread (all 16) | 800 ps, 120 ps | 322 ps, 41 ps | R45, own clock report |
| SLVT share | at most 28% | 7.5% partition, 13.8% top | R21, R45, own SLVT check |
| Scan chains | at most 320 flops, every chain shifts | 80 chains, longest 315, all shift | R45, own scan shift |
| Partition utilization | 50% | 57% after routing (53% placed) | R21 |
| Top channels | at most 12 um | 4.3 um | R45 |
| Static IR drop | 0.5% partition, 2.5% top | 0.35% partition, 2.29% top | R21 and R46 sign-off |
| Coverage, lines and branches | 90% | 100% and 97.2% top, 100% and 98.8% partition | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 and 19 top, 27 and 18 partition | sign-off mutants |
| Cells | about 22,000 and 14,000 | 16,646 routed partition, 20,049 synthesized top | R21, R05 |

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
  mutants above their bars on both levels.
- Constraints of both modes for both levels ([constraints/](constraints/)),
  and the flow of both levels from synthesis to GDS ([flow/](flow/)).
- Sign-off of the partition (SIGNOFF PASS, run R21).
- The hand-off report of clock insertion and Gray bus spread (own clock
  report): within every limit on R45; on R46 core_clk insertion is 595 ps,
  5 ps over, and the Gray buses still pass.

Open:

- The top's sign-off misses in `signoff/pending`: FF hold on two CSR
  endpoints, M4.W.3 markers inside the partitions' area, the record row;
  core_clk insertion 595 ps against 590 ps, and flat shift-mode hold at FF
  of -9.6 ps on `mc_rdata` outputs (the flat session takes the mean
  `scan_clk` arrival over the partitions' registers too).
- `make signoff`, which rebuilds every level and runs every check in one
  command, is not written yet; the levels have their own `make
  signoff-rdp_lane` and `make signoff-vostok_rdp`.
- RTL freeze.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench and mutants of both levels in the sign-off command, and
the early sign-off of both levels.

Layout: `make place-rdp_lane`, `make route-rdp_lane`, `make views-rdp_lane`,
`make signoff-rdp_lane`, `make place-vostok_rdp`, `make route-vostok_rdp`
and `make signoff-vostok_rdp`. Own checks:
`make check-flat-timing`, `make check-clocks`, `make check-slvt`,
`make check-scan-shift`, `make check-xprop` and `make check-selftests`. The
build folder `build/` is created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Python 3 and the ASAP7 kit as installed on the build machine.
pytest is installed by `.ci/run`.
