.. ==========================================================================
.. rdp_lane_clock_tree.rst : runs R08 to R14, partition clock trees
.. ==========================================================================

========================================
R08 to R14: clock trees of the partition
========================================

The partition's two trees were built on the placed partition at
``FRAME_WINDOW`` 21: the lane tree from ``lane_clk`` through
``u_lane_clock_mux`` to 1,760 registers and the five SRAMs' ``wclk``, and
the core tree from ``core_clk`` to 460 registers and the SRAMs' ``rclk``.
The limits are 350 ps of insertion and 80 ps of skew for the lane tree, and
about 130 ps inside the partition for the core tree. Clock wires were
priced as M5, the tree builder had a skew bound of 30 ps, and setup and
hold were repaired after the constraints were read again behind the tree.
Latencies below are those of ``report_clock_latency`` at SS with the 5%
derates, so the spread includes up to 30 ps of derate.

SRAM clock pins (R08, R09)
--------------------------

R08 took the SRAM clock pins off their nets before the tree and hung each
on the nearest leaf net of the registers that had shared its net. Those
leaves are driven by BUFx4 cells, and each SRAM pin with its wire added
35 to 65 ps to its leaf. The SRAM ``rclk`` pins then came at 180 ps against
95 to 115 ps at the core registers, and the registers on the same leaves
moved late with them.

R09 left the SRAM pins on their nets. The tree builder gave each its own
leaf buffer on the register tree, so no separate macro tree was built, and
the ``rclk`` pins came at 94 ps among registers at 95 to 119 ps. The flow
keeps this and has no step of its own for the SRAM pins.

Lane clock multiplexer (R10)
----------------------------

In R09 the lane tree reached its L1 registers at 272 to 335 ps. The path
showed ``u_lane_clock_mux`` placed at (68.5, 48.9) um, on the north edge
beside ``scan_clk`` and ``test_mode``, so ``lane_clk`` crossed the
partition to the multiplexer and came back south to the L1 registers
beside its own pin. The multiplexer is now fixed in the south rows under
the ``lane_clk`` pin before global placement, and takes the SLVT variant of
its cell. The gate of the L1 registers was then reached at 43 ps instead of
78 ps.

Buffer threshold (R13, R14)
---------------------------

With LVT buffers the lane tree after global routing reached 350 ps at its
latest register in R13, the limit itself. SLVT buffers took it to 248 ps in
R14 and the core tree to 138 ps, and cut the hold repair's delay cells by
a quarter, because the L1 registers are clocked earlier against the PHY
inputs. The figures are listed below (R13 and R14 after global routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Lane latency
     - Core latency
     - Setup WNS
     - Hold WNS (FF)
     - HB delay cells
   * - R09
     - 272 to 335 ps
     - 139 to 170 ps
     - -21.0 ps
     - +6.3 ps
     - 3,036
   * - R10
     - 248 to 318 ps
     - 134 to 165 ps
     - -9.3 ps
     - +6.4 ps
     - 2,857
   * - R13
     - 282 to 350 ps
     - 144 to 178 ps
     - +17.0 ps
     - +6.2 ps
     - 2,545
   * - R14
     - 189 to 248 ps
     - 108 to 138 ps
     - +36.4 ps
     - +6.1 ps
     - 1,869

The setup misses of R09 and R10 were the lane chains' ``scan_out`` ports,
which the functional constraints then timed against ``lane_clk`` at the
pin, so the whole lane tree came out of their 500 ps budget. They now count
from the mean arrival, as the core ports do.

Two buffers (about 50 ps at SS) still stand between the ``lane_clk`` pin
and the multiplexer, because the tree builder treats the pin's net, which
reaches two inputs of the multiplexer cell, as a tree of its own. Building
the trees on the multiplexer and gate outputs alone removed them, but left
the gated branches unbalanced (211 ps apart), so it was not kept.
