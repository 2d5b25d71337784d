.. ==========================================================================
.. README.rst : the configuration reset ECO of release 1.1
.. ==========================================================================

=======================
Configuration reset ECO
=======================

These files are the functional ECO that gave release 1.1's routed top the
eight-cycle configuration reset hold (``runs/cfg_reset_eco.rst``). Release
1.2 moved the hold into the RTL, and no later layout needs the ECO, so the
Makefile and CI include none of them. They run at commit 5e6d698 (release
1.1), where they stand at their own paths:

.. list-table::
   :header-rows: 1

   * - File here
     - Path at 5e6d698
   * - ``cfg_reset_hold.patch``, ``eco.mk``
     - ``eco/``
   * - ``flow/compare.py``, ``flow/cones.py``, ``flow/eco.tcl``
     - ``flow/eco/``
   * - ``designs/vostok_rdp_eco.json``
     - ``designs/``
   * - ``signoff/vostok_rdp_eco.toml``
     - ``signoff/``

At that commit ``make signoff`` runs the ECO stage and its sign-off as
release run R62 did. Each file here equals its copy at 5e6d698 byte for
byte.
