.. ==========================================================================
.. runs/README.rst : table of implementation runs
.. ==========================================================================

==========
Run Table
==========

Each run below is named by its stage and the commit whose checkout it
ran on. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with
40 ps of setup uncertainty and 5% derates. Runs before clock tree
synthesis use ideal clocks and placement parasitics. A record in this
folder gives the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
