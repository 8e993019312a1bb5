slice-e24-place: the 24-entry slice in the 16-entry outline
===========================================================

The 24-entry slice placed with positive setup slack in the outline sized at
the 16-entry synthesis (151.2 x 108.0 um die):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS (ps)
     - +54.6 / 0
   * - Hold WNS (ps), before the tree
     - -7.1 (61 endpoints, repaired after the tree)
   * - Standard cells
     - 31,939 with taps, 5,099 um2
   * - Utilization at the floorplan / after placement
     - 61.8% / 63.7%

The utilization check fails against the specification's 52% at the
floorplan, because the outline was set before the entry count grew. The next
run resizes the slice to about 18,750 um2 of core, which also widens the
top's die.
