top-pdn: the top's grid against the slices' own power
=====================================================

The whole top run (top-signoff) counted each slice with its own run's power
and read 3.72% of drop on VDD and 5.23% on VSS against the top's 2.0%. The
bump sites stay as the specification fixes them: one per rail every 50 um,
fed on the M9 strap under each.

The drop maps of that run showed where it came from. The analysis feeds a
slice's current into one node on each of its 22 M6 supply pins per rail, at
the slice's middle, and the nearest M7 strap of a rail lay up to 6.8 um along
the 0.288 um pin (1.32 ohm/um). The M6 pins took 27 to 33% of the power lost
in the grid, M8 21 to 29% and M9 27% (VDD) or 45% (VSS), the vias under 5%.
VSS was worse because its 65 bump sites leave 52.5 um of the west edge
without one and lie about 20 um from the middles of columns 0 and 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
     - Setup / hold (ps)
   * - top-signoff
     - M7 0.544 um every 10.8 um a rail, M8 and M9 1.6 um every 10 um a rail
     - 3.72%
     - 5.23%
     - +148.5 / +1.0
   * - pdn-1
     - M7 pair every 5.824 um, M8 and M9 2.0 um every 10 um a rail
     - 2.01%
     - 1.95%
     - +156.7 / +3.3 (flow)
   * - pdn-2, kept
     - as pdn-1, M8 1.66 um at the slices' 5.4 um pin pitch, M9 2.0 um every 50/7 um
     - 1.45%
     - 1.69%
     - +164.0 / +2.0 (sign-off)
   * - pdn-3
     - as pdn-2 with a second M7 pair and denser M9
     - 1.39%
     - 1.62%
     - +153.5 / +3.6 (flow)

The M7 pitch is a thirtieth of the column pitch, so every slice's middle lies
within 0.35 um of a strap of each rail, and M7 keeps about 81% of its tracks
for signals. pdn-3 gained 0.06 points for twice the M7 straps and was
dropped. M8 now takes 34 to 45% of the loss at 31% of the layer a rail, near
the densest legal pattern, so VSS stays at 1.69%: more margin needs bump
sites nearer the slices' middles. The grid builder silently drops straps of a
second stripe call on a layer that come close to the other rail's straps,
so strap counts per net were checked after each change. Routing, grid, LVS
and slack passed on the pdn-2 layout in a run of those checks (pdn-final).
