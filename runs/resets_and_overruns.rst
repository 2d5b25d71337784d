.. ==========================================================================
.. resets_and_overruns.rst : RTL mends around resets, new layouts, sign-off
.. ==========================================================================

=================================================
Reset and overrun mends (runs R122 to R126)
=================================================

1. Faults and mends
===================

Three faults of release 1.3's RTL broke rules of the specification at the
top's ports. Each was reproduced by a new case of the testbench on the RTL
before the mends (commit f46477a) and passes on the mended RTL (commit
fbeb63b and later).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - Overrun flagged for bytes whose device has stopped reading
     - The read-active flag falls only at a release, a core reset and the
       lane reset status. A device that stops reading otherwise (a
       ``LANE_EN`` bit cleared, a CSR reset, a failed release, a lane reset
       of one byte) leaves its lanes comparing with a frozen read pointer,
       and they flag an overrun after 64 less the offset writes.
     - ``rdp_align`` gives ``report_overrun``: a byte's overrun reaches
       ``STICKY`` only while its device has been released at each of the
       last three core edges. A flag raised while the device was not
       released is still in flight for two cycles after the next release,
       and from then on the FIFO's own eight-cycle settle holds it back.
   * - A ``CMD`` or ``STICKY`` write in the last two core cycles of a core
       reset is carried out after it
     - The toggle reaches ``core_clk`` three edges after the write's
       handshakes, and was dropped only when ``core_rst_n`` was low at the
       sampling edge.
     - ``rdp_cmd_pulse`` drops the toggle when ``core_rst_n`` is low at the
       sampling edge or any of the three before. A write whose handshakes
       complete at core edge w is lost when ``core_rst_n`` is low at any
       edge from w to w + 4 (the fifth through the command register's
       reset), and carried out otherwise.
   * - Bursts written before a core reset delivered after it
     - The count of fresh writes that marks a release's first reads stale
       restarted only at the lane reset status or a lane disable, while
       the lanes keep writing through a core reset.
     - ``rdp_fifo_read`` holds the count at 0 while the partition's
       ``core_rst_n`` is low, two edges after the top's port.

The comment above the top's scan port budgets now counts 13 core and 3 CSR
chains, as the constraints below it do.

2. Tests
========

The testbench has at most twelve runs, so each new test is a case inside
an existing run. Each was run on both RTLs with the sign-off command's
bench (``--only lock,design,bench``, 4 threads); the first failing message
on f46477a is given.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Case
     - Run
     - First failure on f46477a
   * - ``LANE_EN`` bit 0 cleared while device 0 streams
     - ``release``
     - ``STICKY 0x0000000e, expected 0x00000000 under mask 0xffffffff
       (200 cycles after byte 0 was disabled)``
   * - CSR reset, bring-up before the release
     - ``csr_reset``
     - ``STICKY 0x000000ff ... (bring-up after a CSR reset, before the
       release)``
   * - release that fails on a hold above 3
     - ``rerelease``
     - ``STICKY 0x0001000f, expected 0x00010000 ... (200 cycles after a
       failed release)``
   * - lane reset of byte 2
     - ``lane_reset``
     - ``STICKY 0x0000000b ... (lane reset of byte 2, before the release)``
   * - release written at edges a + L - 3 to a + L - 1 of resets of 5 to 8
       cycles (lost), and at the first ``csr_clk`` edge after the reset
       (carried out)
     - ``core_reset``
     - ``release handshaken at edge a+4 of a core reset of 5 cycles from
       edge a was carried out``
   * - release at once after a one-cycle core reset, offsets 16 and 40,
       with and without a saved reference
     - ``core_reset``
     - ``device 0 byte 0: landing 3711 was written at 3715.110 ns, before
       the core reset at 3718.000 ns``

The last case's scoreboard check fails any delivered burst whose FIFO write
came before the edge that sampled the reset; it is switched on for these
cases only. On f46477a it was reached by a run with the command cases
skipped, which is not committed. A sweep of reset lengths 1, 2, 3, 5 and 8
at every edge from w - 10 to w + 6, not committed, gave the window of
section 1 on the mended RTL. On f46477a a write was lost only when
``core_rst_n`` was low at w + 3 or w + 4. A ``STICKY`` clear at the end of
a core reset has no effect visible at the ports, so it has no case.

The overrun bits were also restored in the checks of ``STICKY`` after lane
resets, CSR resets, releases, errors and slips, framing, register and
training checks and re-releases: each reads the whole register with no
clear before it. On f46477a these fail in ``errors``, ``framing`` and
``registers`` as well. The offset-63 case of ``release`` now waits 70 core
cycles after its core reset before the release, because the first offset
less 2 reads after a core reset are stale. On the mended RTL all twelve
runs pass (the top's bench, coverage and mutants at 1.0 GHz, 465 s at 4
threads).

The own checks on the mended RTL (commit fbeb63b, before any layout):
``formal-mutants``, ``formal-reset-compare``, ``formal-replay``,
``formal-reload-bench``, ``check-cfg-reset``, the RTL run of
``check-xprop``, ``formal-cfg-hold`` and ``formal-retime`` passed.
``formal-readbus`` failed (``only in the new top:
u_cmd.core_rst_hist.q``): it pairs the top's registers with release 1.2's,
so it now compares release 1.3's top (cadd6e2) with release 1.2's, both
from their commits.

3. Layouts
==========

Both levels were laid out again at 909 ps with 6 threads. The partition's
layout is the same in R122 to R125. The clock figures are those of ``make
handoff-clocks`` on sign-off's extraction, derated, at SS (ps):

.. table::

   ======  ========================================  ===============  ======  ===============
   Run     Top layout                                ``core_clk``     mean    ``csr_clk``
   ======  ========================================  ===============  ======  ===============
   R118    release 1.3's (R113 rebuilt)              556.9 to 589.4   573.3   547.4 to 627.3
   R122    mends, trunk at double spacing            573.6 to 607.1   590.1   570.3 to 618.4
   R123    R122 with quadruple trunk spacing         564.3 to 599.0   580.0   550.3 to 611.8
   R124    R123 with the AO22 clock roots            547.8 to 591.6   565.8   542.9 to 604.0
   ======  ========================================  ===============  ======  ===============

R118's figures here were measured again on a rebuild of commit f46477a in
a build folder of its own, which gave R113's figures.

- R122: the trunk reached its taps 7.2 to 15.4 ps later than release
  1.3's (``core_trunk_root_4`` +11.4 ps, from +1.9 ps at
  ``core_trunk_start``), with the leaf trees about 5 ps later on top. The
  layout's estimate saw 566.4 ps for the core mean at the clock tree stage
  against 562.0 ps in R118.
- R123: at four times the least spacing the taps arrive within 2.2 ps of
  each other (451.3 to 453.6 ps) and the registers 10.1 ps earlier. The
  latest groups are gated trees and counters of bytes 5 to 7 and the
  partitions' own registers (578.4 to 587.0 ps), so the whole tree had to
  come earlier. Flat timing failed shift-mode hold at FF by 2.4 ps.
- R124: synthesis had mapped each clock root multiplexer to OA222x2 with
  the clock on two inputs, 39.1 ps from its input (32.9 ps after the port)
  to the trunk's first buffer at SS. ``rdp_root_mux`` instantiates AO22x2
  instead (moved to SLVT by the layout, as before). The registers came
  14.2 ps earlier on average and 7.4 ps at the latest, while the spread
  grew from 34.7 to 43.8 ps. Flat timing passes at both grades. Three
  registers lie past 590 ps: ``g_byte[6].u_ctrl.crc_event_q`` at 591.6 ps,
  one register of ``g_device[1]`` at 591.5 ps and one more of
  ``g_byte[6].u_ctrl``; 18 lie past 588 ps.

R124's layout reports at 909 ps: setup +16.4 ps at SS, hold +2.8 ps at FF
(functional and shift), global routing's ``Total`` line ending ``5 / 2 /
916`` (R111: 50), detailed route with no violation. The partition: cell
area 2,159.6 um2 against 2,127.7, wire 88,048 um against 85,925.

4. Sign-off (R125) and hand-off (R126)
======================================

Run R125 is ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=6`` on
commit 6be3631 with R124's layouts in the build folder. The four sign-off
runs gave SIGNOFF PASS and wrote their figures into ``runs/signoff.csv``
(commit 9fd8161), and every own check ran and passed except the clock
report (``runs/resets_and_overruns/summary.txt``):

.. code-block:: text

   signoff-rdp_lane        SIGNOFF PASS rdp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-rdp_lane_1g1    SIGNOFF PASS rdp_lane_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-vostok_rdp      SIGNOFF PASS vostok_rdp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-vostok_rdp_1g1  SIGNOFF PASS vostok_rdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check-flat-timing       grades: 1000 ps PASS, 909 ps PASS
   check-worst-paths       grades: 1000 ps PASS, 909 ps PASS
   check-clocks            FAILED  grades: 1000 ps FAIL, 909 ps FAIL

An earlier start of the same run on commit c359ebb failed the partition's
bench, which found no model for the AO22 of ``rdp_root_mux`` until the
file was listed among the partition bench's files (commit 6be3631); it
was stopped, and R125 made from the start. The figures against release
1.3's (R113), in ps unless stated:

.. table::

   =====================================  ==============  ==============
   Figure                                 R113            R125
   =====================================  ==============  ==============
   top setup, 1.0 / 1.1 GHz (SS)          +104.8 / +13.8  +91.4 / +0.4
   top hold (FF, both modes)              +4.3            +0.4
   partition setup, 1.0 / 1.1 GHz         +61.1 / +21.9   +71.6 / +8.8
   partition hold                         +7.9            +8.6
   top power, 1.0 / 1.1 GHz (TT)          381.5 / 412.2   383.0 / 413.8
   top IR drop, 1.0 / 1.1 GHz             2.16% / 2.33%   2.17% / 2.34%
   partition IR drop, 1.0 / 1.1 GHz       0.36% / 0.39%   0.36% / 0.39%
   top and partition routed cells         32,999; 15,240  32,965; 15,703
   top wire length, um                    646,025         668,779
   ``core_clk`` mean, SS / TT / FF        530.4 / 428.7   529.1 / 427.0
                                          / 376.1         / 374.2
   ``csr_clk`` mean, SS / TT / FF         533.5 / 431.1   530.5 / 427.3
                                          / 378.1         / 374.0
   ``core_clk`` insertion, skew           556.9 to 589.4  547.8 to 591.6
                                          , 32.6          , 43.8
   flat timing, 1.1 GHz SS setup / FF     +11.7 / +2.4    +1.8 / +0.4
   hold
   SLVT share, top and partition          9.2% and 3.8%   7.5% and 3.6%
   Gray buses, worst path and spread      453.9, 11.9     478.4, 16.8
   =====================================  ==============  ==============

The top's block power at 1.0 GHz, 382.999 mW, lies at the 383.0 mW limit.
The mean arrivals lie 12.0, 10.6 and 9.8 ps before release 1.2's (R76) for
``core_clk`` at SS, TT and FF, and 9.5, 6.4 and 4.8 ps for ``csr_clk``.
Excerpts of the four runs, the clock report and flat timing are in
``runs/resets_and_overruns/``.

Run R126 is ``make handoff`` on R125's build folder. It wrote all 50
views of both grades and read them back, and failed on the targets that
release 1.3 also aims at (``runs/resets_and_overruns/handoff.txt``):

.. code-block:: text

   handoff-readback: FAIL (50 views, 78 logs, 4 failing)
   handoff-clocks: FAIL (core, lane clocks and Gray buses: FAIL, csr_clk: 1 corners failing, scan_clk: PASS)
   handoff-budgets: RAN (2 grades)
   handoff-block-pins: PASS (2 modes, 0 faults)

The four failing logs are the top's functional constraints at SS and TT
of each grade, whose ``core_clk`` means lie 11.95 and 10.59 ps before
release 1.2's (release 1.3: 10.70 at SS only). Every clock mean equals
sign-off's. The clock report fails on ``core_clk``'s latest register
(591.6 ps) and on the latest CSR register at SS (604.0 ps against the
590 ps that it holds ``csr_clk`` to; release 1.3: 627.3 ps).

5. Not done
===========

- The 590 ps insertion limit is missed by 1.6 ps on three registers, so
  ``make signoff`` fails. An ECO on the routed top that speeds their leaf
  buffers was not made, and no release run was made under the release
  bars, so these layouts are no release. The clock pin ECO that followed
  (commit 1a24037, runs R127 to R129) is recorded in
  ``runs/clock_eco.rst``.
- The ``core_clk`` means at SS and TT move further from release 1.2's
  than release 1.3's, against release 1.3's aim of 10 ps.
- The top's hold (+0.4 ps at FF), setup at 1.1 GHz (+0.4 ps) and power at
  1.0 GHz (382.999 mW against 383.0) have almost no margin.
- The stale-read mend holds the fresh-write count at 0 only while the
  partition's reset is low. By reasoning, not by a test: after a one-cycle
  reset, a burst written just before the reset's first edge whose pointer
  change resolves late in the first synchronizer stage is counted as fresh
  and can be delivered. The simulation has no such late resolution, so the
  testbench does not see it.
- Strip terms, repair classes and the layout correlation were not measured
  on these layouts.
