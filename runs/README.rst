.. ==========================================================================
.. README.rst : table of layout runs
.. ==========================================================================

====
Runs
====

Every layout run that reached a stage is listed below, with the figures of
its own reports at SS (setup) and at the worse of SS and FF (hold). Slack is
in ps, area is the die area in um2, and overflow is the total overflow of
global routing. A record explains each run that decided something.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Placement figures are taken with ideal clocks, before the clock tree. Runs
R01 to R05 and R08 to R16 were made at ``FRAME_WINDOW`` 21, before the
window was set to 28. Runs R08 to R18 were made on working copies between
commits, so their commit column is empty. R52 to R55 were made on working
copies whose flow and constraints equal the commit named, and R53's
figures are those of the partition's sign-off timing alone.
