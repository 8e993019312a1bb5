slice-outline-52: the outline for 24 walker entries
===================================================

The outline of the 16-entry synthesis held the 24-entry slice at 61.8% at the
floorplan (4,792 um2 of cells after the scan swap and 4,956 um2 of macros over
15,774 um2 of core). For the specification's 52% the core needs 18,746 um2. We
took a core of 162.54 x 115.29 um inside a die of 164.7 x 117.45 um, and kept
the macro, halo and pin scripts, which place by query relative to the core.

::

   PASS utilization: atu_slice 52.0% (target 52%, 50% to 56%)
   PASS utilization 53.8% (47% to 64% after placement)   check_floorplan: all passed
   setup WNS 72.1  hold WNS -11.5   (placed, ideal clock)

.. list-table::
   :header-rows: 1

   * -
     - 16-entry outline
     - 52% outline
   * - Utilization at the floorplan
     - 61.8%
     - 52.0%
   * - After placement
     - 64.0%
     - 53.8%
   * - Placed WNS at SS
     - +54.6 ps
     - +72.1 ps

A first version of the same core area in another aspect (167.4 x 115.56 um)
carried the clock-tree experiments below. The outline above was kept, and
the final settings were run on it unchanged.
