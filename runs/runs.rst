Runs
====

One row per layout or synthesis run that decided something. Slack is at the
SS corner with 5% derates and 40 ps setup uncertainty, in picoseconds, and
comes from the flow's own report of that stage (ideal clocks before the clock
tree). Area is the standard-cell area without macros. Overflow and DRC counts
exist only from global and detailed routing on.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 9 9 9 8 8 17

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - slice-e16-place
     - slice
     - placement
     - +68.4
     - 0
     - -4.3 (FF)
     - n/a
     - n/a
     - 3,237 at synthesis
   * - top-first-place
     - top
     - placement
     - +134.9
     - 0
     - n/a
     - n/a
     - n/a
     - 11,287 cells
   * - slice-entries-synth
     - slice
     - synthesis
     - -117.6 (16), -153.9 (24)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,061 (16), 8,999 (24)
   * - slice-stage-m-synth
     - slice
     - synthesis
     - -35.3
     - -126
     - n/a
     - n/a
     - n/a
     - 9,084
   * - slice-e24-place
     - slice
     - placement
     - +54.6
     - 0
     - -7.1
     - n/a
     - n/a
     - 5,099

The records of these runs are in this folder, one file a run.
