.. ==========================================================================
.. first_synthesis.rst : run R01, cell count and framing window
.. ==========================================================================

=============================
R01: first synthesis of rdp_lane
=============================

The partition was synthesized at commit c6bff81 with the three ends of the
framing window that the plan allows, using the project's synthesis script
with LVT, RVT and SLVT cells and the functional constraints. The counts are
listed below.

.. list-table::
   :header-rows: 1

   * - ``FRAME_WINDOW``
     - Cells
     - Registers
   * - 14
     - 10,099
     - 2,067
   * - 21
     - 11,024
     - 2,211
   * - 28
     - 11,256
     - 2,337

The planned figure is 22,000 cells. No value of the window comes near it,
because synthesis builds each pin's symbol shifter as a logarithmic shifter,
so the window moves the count by about 10% across its whole range. The
other estimates of the plan (about 2,700 hold delay cells and the scan and
clock-tree cells) are added later in the flow and are not in these counts.
The window was set to 28, the count nearest the plan, at commit 8d344c9.
No logic was added to reach the planned size.

The outline of the partition follows the synthesized area at 50%
utilization (section 6.1 of the specification), so it shrank from the
plan's 144 x 58 um to about 120 x 50 um.
