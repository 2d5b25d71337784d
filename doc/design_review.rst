.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ==========================================================================

==============================
vostok-rdp design review table
==============================

1. Findings
===========

The plan was reviewed twice by reviewers who had only the requirements and
the plan, and who worked concrete cases through it. The compact top of
release 1.2 (plan 6.2) and the 1.1 GHz grade of release 1.3 were each
reviewed once more in the same way. Each finding that held
is listed below with its failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are
named by their ``+test=`` argument in ``designs/vostok_rdp.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes write from their enable, so a release 70 ns after the enable
       finds 68 writes in 64 entries, and each byte's depth follows its own
       start time.
     - serious
     - A release loads each read pointer from the synchronized write
       pointer less the offset (plan 2.4). Overrun and underrun are flagged
       and the level saturates.
     - bench ``release``: short and long gap, level and latency, and
       bench ``drift`` for overrun and underrun
   * - R2
     - Latency counted edge by edge came to 9 to 11 cycles plus the offset,
       against 9.
     - serious
     - The offset is the time an entry spends in the FIFO, and the CRC is
       checked straight from the SRAM outputs (plan 4).
     - bench ``workload`` figure ``latency_cycles``, and ``release`` at
       several lane phases
   * - R3
     - A one-cycle error flag falls between ``csr_clk`` edges, and a command
       held for one ``csr_clk`` cycle acts on two core edges.
     - serious
     - Counters and sticky bits live on ``core_clk``, and each command is a
       toggle that becomes one core pulse (plan 3.4).
     - bench ``errors``: isolated errors on odd and even core cycles, and a
       slip of exactly one burst
   * - R4
     - With every valid marker at 1, a byte slipped by one burst goes out
       mixed with clean CRC.
     - minor
     - A 4-bit sequence tag per entry and a check of tag differences in the
       alignment unit (plan 3.1).
     - bench ``errors``: slip in sustained traffic
   * - R5
     - Before release and during a slip, the SRAM output holds an old word
       whose valid bit is 1.
     - minor
     - The valid marker is ANDed with the registered read enable (plan 2.4).
     - four-state simulation after reset, and bench ``errors`` slip
   * - R6
     - A lane reset of one byte leaves the other three bytes about 13 bursts
       ahead after the next release.
     - serious
     - Every release reloads all four read pointers, and mismatched words
       are flagged (plan 3.1).
     - bench ``lane_reset``
   * - R7
     - A core or CSR reset alone restarts reading on stale entries, and the
       read pointer's jump is a multi-bit Gray change.
     - serious
     - Every reset and re-enable restarts from the release load. The read
       pointer never jumps while the lane side looks at it (plan 2.4).
     - bench ``core_reset`` and ``csr_reset``, with an access in the first
       cycle after each reset
   * - R8
     - With 21 framing offsets, two pins one symbol apart across the word
       boundary need offsets 20 and 21.
     - serious
     - A group select after the decoders adds 0 to 2 groups of delay
       (plan 2.2).
     - bench ``framing``: every burst phase with skew across the boundary
   * - R9
     - After an even number of configuration writes, a lane reset leaves the
       handshake toggle equal on both sides and the lane stays disabled.
     - serious
     - The lane loads its configuration once when its reset status clears
       (plan 2.6).
     - bench ``lane_cfg``: reset after odd and even numbers of loads
   * - R10
     - PHY input hold judged against the mean clock arrival hides a miss of
       about 130 ps at SS on every symbol input.
     - serious
     - PHY budgets count against the clock at the pin at both levels, with
       delay cells planned in the south band.
     - hold report of the placed partition (run R06), then the
       partition's sign-off and the flat timing check
   * - R11
     - 1,090 um of minimum-width wire with RVT buffers takes the core clock
       past 590 ps.
     - minor
     - Double-width rule, LVT or SLVT buffers, the multiplexer inside
       400 ps (plan 6.2).
     - own insertion report on the flat design
   * - R12
     - The SRAM row filled the north half of the partition and the hold
       cells were missing from the area.
     - minor
     - Outline includes hold cells and is recomputed from synthesis, with a
       north band and halos (plan 6.1).
     - floorplan check in CI and the placed utilization of run R06
   * - R13
     - A partition fed at all its M6 pins hides the drop between the top's
       straps, and the split favoured the partitions.
     - minor
     - 0.5% in a partition and 2.5% at the top, with the partition fed
       where the top's straps land (plan 6.3).
     - signoff ir at both levels
   * - R14
     - Device 0's capture buffer stands at the west end up to 87.2 um, so
       a 40 um strip leaves about 6 um of west edge above it for some 150
       ports (114 AXI4-Lite, seven clock, reset and test ports, 32 scan
       ports of the top's chains), which need 11.6 um or more at two
       tracks a pin. A port on M4 beside the buffer runs into its M1 to M4
       obstruction.
     - medium
     - The west ports' span is a term of the strip height (plan 6.2). The
       buffer is mirrored so that its pins face byte 0, and the west ports
       stand beside it on M6, on tracks clear of the M6 straps.
     - the top's floorplan check (pin sides and layers, with a self-test
       on a port moved to M4), global route overflow at the west end
   * - R15
     - The compact die holds two of the bump array's rows where release
       1.1's held three, so a third of the bumps go while the partitions
       still draw 355 of 383 mW through the same M8 and M9 mesh. If the
       drop scales with the current per bump, the top exceeds 2.5%.
     - medium
     - Static IR is run again on release 1.1's routed top with only the
       bumps inside the compact outline before the layout, and the M8 and
       M9 grid is strengthened first if the drop exceeds about 2.3%.
     - the IR trial record (``runs/ir_trial.rst``) and signoff ir on the
       compact top
   * - R16
     - The repair cells that the compact top removes are buffers and hold
       cells, none of them SLVT, so the SLVT share of the cells that remain
       rises, from 13.5% to about 18% at 45,000 top cells.
     - low
     - New buffers and delay cells are taken from RVT and LVT (SLVT
       buffers are left to the clock trees), and the share is a target of
       release 1.2.
     - the own SLVT check (``make check-slvt``) on the compact top
   * - R17
     - A configuration load changes ``cfg_shift`` and ``cfg_group`` at one
       lane edge. With the shift one stage ahead of the group select, the
       word between is shifted with the old setting and group-selected with
       the new one, so the merged load of the testbench expects one to three
       words off their bursts. Folding the group select into the shift
       stage would give none, and the locked testbench would fail.
     - high
     - The shift and the group select keep their order and stages. The
       grade's time comes from logic that does not depend on the settings
       and feeds only the decoders: the symbol-to-digit conversion moves
       behind the shift mux, ahead of ``shifted_q``, after that stage's own
       slack at 909 ps was read (+57.8 ps at SS, run R77).
     - the locked testbench's merged load, and the formal comparison of
       each changed unit with release 1.2's (``make formal-retime``,
       ``runs/retiming.rst``)
   * - R18
     - The IR trial's stronger grid was scaled from release 1.1's layout.
       The compact die reads 2.47% on its own grid, and the same ratio
       gives about 2.46 to 2.48% at 1.1 GHz, too close to 2.5% and
       optimistic, since a 16 um pad lands on fewer wide straps.
     - high
     - Sign-off's IR check runs on release 1.2's routed top at the grade's
       workload power, on its own grid and on drawn M8 and M9 candidates,
       before the layout, and the grid is chosen for about 2.3% at most.
       Power at 1.0 GHz stays within 383.0 mW.
     - the IR record of the grade (``runs/ir_1g1.rst``) and signoff ir of
       ``vostok_rdp_1g1``
   * - R19
     - The controller and register budgets count from the block's mean
       clock arrival at its registers, which moved by 18 to 27 ps from
       release 1.1 to 1.2. A controller balanced to 541.1 ps keeps 423 of
       its 450 ps against a block 27 ps later, and sign-off passes either
       way. The 429 ps read-stream figure holds only for a register at the
       mean.
     - medium
     - The means of ``core_clk`` and ``csr_clk`` at SS, TT and FF stay
       within 10 ps of release 1.2's (run R76) as a target of release 1.3,
       and the integration guide states the read-stream budget per
       register.
     - the hand-off read-back's clock means against run R76's figures
   * - R20
     - The 25 ps PHY shift margin and the 10 ps chain-input margin have
       causes that a better estimate does not remove, and the kit's flop
       spread (about 2.4 ps of hold between TT and FF) is below both the
       7 ps estimate error and 10% of the macros' 50 ps hold, which
       release 1.2's +1.8 ps would fail.
     - medium
     - A flow-only margin goes only when a correlation shows its own paths
       agreeing within a stated figure. The pins of typical-only macros
       take 10% (5 ps) of hold and 21% (10.5 ps) of setup in the
       constraints that the layout and sign-off both read.
     - the correlation record (``runs/correlation.rst``) and sign-off's
       slack with the margin in the constraints
   * - R21
     - After the handshake fix, a core reset during the handshake gives
       the lane reset status for two core cycles where release 1.2 gives
       one, so a comparison with release 1.2 itself fails on that trace.
     - low
     - Each retimed unit is compared with release 1.2's RTL with the
       handshake fix, and the interface notes state the fix as the one
       intended difference. The retimed decode units hold no part of the
       handshake, so their reference is release 1.2's own.
     - the formal comparison of the changed units (``runs/retiming.rst``)
       and the handshake record (``runs/handshake_fix.rst``)
   * - S1
     - A repeated release after a core reset, with one byte's synchronizer
       lag changed by one cycle, joins burst n of three bytes with burst
       n - 1 of the fourth, and fresh tag differences accept it.
     - serious
     - Training saves the tag differences. A later release holds bytes
       until the saved differences return, and only then delivers words. A
       lane reset clears the reference (plan 3.1).
     - bench ``rerelease``
   * - S2
     - The valid bit only passes the pipeline registers, so an isolated
       burst framed across a word boundary gives an extra or a lost word.
     - serious
     - ``phy_vld`` marks the word that holds DQ0's first burst symbol, and a
       trained valid delay of 0 to 2 words is loaded with the framing
       settings (plan 2.2).
     - bench ``isolated`` and ``framing``
   * - S3
     - After a training slip the tag differences no longer equal those
       recorded at release, so every later word is flagged.
     - serious
     - A slip adjusts the expected difference in time for the first word
       read after the hold (plan 3.1).
     - bench ``errors``
   * - S4
     - A one-cycle lane reset can fall between core samples, and the read
       side then replays 28 old bursts with good CRC and tags.
     - serious
     - The lane holds its reset status, with writes stopped, until the core
       side has acknowledged it through a synchronizer (plan 2.5).
     - bench ``lane_reset``: one-cycle lane reset
   * - S5
     - The top's static IR analysis counts only the top's own cells. The
       eight partitions, which draw most of the block's current, then load
       none of the top's M7 to M9 straps, and the top's drop reads low.
     - serious
     - The top's sign-off counts each partition instance with the power of
       its own sign-off run, so the partitions' current loads the top's M7
       to M9 straps, and holds the drop to the top's 2.5% share (plan 6.3).
       The worst drop of each rail lies over a partition.
     - top sign-off of run R56, power check: "each rdp_lane counts with
       the 44.35 mW of its own run", and ir 2.28% VDD and 2.29% VSS against
       2.5%
   * - S6
     - A core reset asserts while an accepted capture-buffer read waits for
       a pending training write. The reset clears the training state, so a
       read left waiting for that write would hold the register slave, which
       keeps one read in flight.
     - serious
     - A capture read that still waits when the reset reaches the capture
       buffer completes at once with SLVERR and data 0. A read whose write
       was done first returns the new entry. Either way the read gets
       exactly one response, and the slave is free for the next access
       (interface 4.1 and 4.2, plan 3.3).
     - bench run ``core_reset``: sweeps ``core_rst_n`` across a capture
       read that meets a training write in the same core cycle, prints
       "S6 window: read accepted at ... ns, training write pending,
       core_rst_n asserted at ... ns" for each turn that hits the window,
       and fails if none does
