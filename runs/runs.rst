Run table
=========

Each row is one run that decided something. Slack is at SS for setup and FF for hold, in ps.
Overflow is global-route overflow. DRC is the router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - lane-001
     - trc_mac_lane
     - 43f25df
     - GDS, timing and layout sign-off
     - +90.1
     - 0
     - +12.7
     - 0
     - 0
     - 409.6
   * - lane-002
     - trc_mac_lane
     - this record's commit
     - full sign-off, SIGNOFF PASS
     - +90.1
     - 0
     - +12.7
     - 0
     - 0
     - 409.6
