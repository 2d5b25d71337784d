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

![rdp_lane placed](doc/images/rdp_lane_placed.png)

*The placed partition (run R06): PHY pins along the south edge, read data
along the north edge, the five FIFO SRAMs in one row.*

**Status: not signed off.** The trial netlist of both levels is placed at
1.0 GHz. The routed GDS and the sign-off runs of both levels are in
progress and not yet landed. Figures below come from commit 8d344c9 unless a
row names another.

## Targets and results

The targets of the specification are listed below against the latest
measured figure and the run that gave it. Runs are listed in
[runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2,112 bits per core cycle | 2,112 | bench `workload` |
| Latency less FIFO offset | at most 9 cycles | 6 | bench `workload` |
| Setup at SS, partition, placed | no negative slack | +77.4 ps (ideal clocks) | R06 |
| Setup at SS, top, placed | no negative slack | -148 ps on `lane_rst_n` of the partition view, all else met | R07 |
| Hold, both levels, placed | no negative slack | -10.1 ps (ideal clocks, repaired after the tree) | R06, R07 |
| Setup and hold, routed, both modes, SS and FF | no negative slack | not measured yet | |
| core_clk insertion, skew | 590 ps, 100 ps | not measured yet (no top clock tree) | |
| lane_clk insertion, skew | 350 ps, 80 ps | 222 to 240 ps, 18 ps (partition tree, placed top) | own clock report |
| Gray buses: data path, bit spread | 800 ps, 120 ps | 134 ps, 21 ps (placed top) | own clock report |
| SLVT share | at most 28% | 5.1% partition, 3.2% top | own SLVT check |
| Partition utilization | 50% | 53.3% placed | R06 |
| Top channels | at most 12 um | 4.3 um | R05 |
| Static IR drop | 0.5% partition, 2.5% top | not measured yet | |
| Cells | about 22,000 and 14,000 | 11,232 and 20,049 synthesized | R01, R05 |

The decoder table and the CRC stand in for the JESD239 definitions, which
the project has not seen (specification, section 8).

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst),
  [doc/design_review.rst](doc/design_review.rst).
- Reference model and its vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels at full size ([rtl/](rtl/)) and the self-checking
  bench of twelve runs ([tb/](tb/)), all passing.
- Constraints of both modes for both levels ([constraints/](constraints/)),
  synthesis, floorplan, power grid, scan and placement ([flow/](flow/)).

Open:

- Mutants: the partition's draw catches 25 of 30 (bar 26); the survivors
  are being answered with better tests.
- Coverage, clock trees, routing, GDS, the sign-off runs of both levels,
  flat timing and the IR drop.
- The top's placed timing on the partition's `lane_rst_n` view arc (R07).
- RTL freeze has not been declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
tests and vector check, the partition flow through global placement with
its constraint, macro and supply checks, equivalence of that netlist with
the RTL, the floorplan check and the self-tests of the project's own
checks, the bench and mutants of both levels in the sign-off command, and
the early sign-off of both levels.

Other targets: `make place-rdp_lane`, `make place-vostok_rdp`,
`make check-flat-timing`, `make check-clocks`, `make check-slvt`,
`make check-scan-shift`, `make check-xprop`. The build folder `build/` is
created by the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts, OpenROAD,
Verilator, Python 3 and the ASAP7 kit as installed on the build machine.
pytest is installed by `.ci/run`.
