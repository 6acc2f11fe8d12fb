Runs
====

Each row is one run of the flow that decided something. The record of each run is in the file named in the first column. WNS, TNS and hold are at SS (hold at FF where given), in ps. Area is the standard-cell area in um2.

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
     - Area
