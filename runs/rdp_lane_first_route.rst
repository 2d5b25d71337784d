.. ==========================================================================
.. rdp_lane_first_route.rst : runs R11, R12 and R15, first routes
.. ==========================================================================

==========================================
R11, R12 and R15: first routes of rdp_lane
==========================================

The partition was routed on M2 to M6 from the trees of the clock tree
record, at ``FRAME_WINDOW`` 21. Each route was judged at global routing
before the detailed route.

Pin access (R11)
----------------

R11 stopped in the router's pin access, before global routing, with
DRT-0073 on all 1,031 signal pins of the five SRAMs:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_sram\[0\].u_sram.u_ram/rdata_out[0]
   (fakeregfile_64x64). 1031 pins have none ... 1031 pins of blocks lie on
   no track of their layer

The SRAM pins are on M4, whose tracks start 12 nm above the die's origin
at a pitch of 48 nm. The macro placement held the SRAMs' lower edges to a
2.16 um grid counted from the core's lower edge at 1.08 um, so every pin
centre fell halfway between two tracks. The grid is now counted from the
die's origin, and 2.16 um is 45 track pitches, so every pin lies on a
track. The SRAM row moved 1.08 um south, and the north band grew to 12.5 um.

Global and detailed routing (R12, R15)
--------------------------------------

R12 routed globally with no overflow and 23% of the capacity in use. Its
tightest area, at (36.5, 21.7) um beside ``g_sram[1]``, was filled to 89%
of what detailed routing can take. Setup held +12.3 ps at SS and hold
+6.2 ps at FF. After the SLVT trees (R14), R15 was routed in detail with no
violation, and its extracted timing is listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14, global routes
     - R15, extracted
   * - setup WNS at SS
     - +36.4 ps
     - +43.7 ps
   * - hold WNS at SS, FF
     - +6.1 ps, +6.7 ps
     - +2.7 ps, +3.0 ps
   * - router violations
     - ..
     - 0
   * - cells, utilization
     - 16,191, 56.6%
     - 16,191, 56.6%

Setup gained 7 ps from global routes to extraction, and hold lost 3 to
4 ps, which left less than the 4 to 6 ps that flat timing through the
hierarchy takes. The hold margin of the repairs was later raised from 6 to
10 ps (R19). Shift mode was not yet timed in the flow, and its misses
showed at the first sign-off run.
