slice-e16-place: first slice placement
======================================

The first slice placement, at 16 walker entries, set the outline at 52% of
the first synthesis (151.2 x 108.0 um die) and checked the macro
arrangement, the pins on the spine edge, the grid and the scan chains.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
   * - +68.4
     - scan_en to a walker entry's scan enable (layout flow only, where scan_en is free)
   * - +149.0
     - u_walker.u_step.issue_phase[2] to u_walker.u_step.priority_mask[15]
   * - +289.7
     - ctx_data[60] to context_word[60] (slice input)
   * - +461.0
     - way 2 read data to the fill's way choice

The translation cache's read, compare and select had 461 ps to spare with the
way macros facing the centre column, so the rebank onto one macro per way
kept its one-cycle step. Two chains of 2,840 flops were stitched, none
ending on a synchronizer's first stage, and the floorplan check passed.
