slice-routed: the slice to GDS and its views
============================================

The slice on the 52% outline, with the tree of slice-tree-sram-sinks and a hold
repair margin of 15 ps (flat timing of the top reads hold inside a block 4 to
6 ps worse than the block alone; at 10 ps the routed hold was +5.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, SS / FF
     - +80.0 / +181.2 ps, TNS 0
   * - Hold WNS, SS / FF
     - +28.1 / +13.9 ps, TNS 0
   * - Clock latency at SS, registers / SRAMs
     - 165.0 to 193.6 ps (mean 178.0) / 169.1 to 183.1 ps, budget 220
   * - Port registers from their mean, SS
     - at most 12.9 ps
   * - Standard cells
     - 32,011 without taps and fill, SLVT 2.3%
   * - Global route
     - 3 gcell edges over the adjusted capacity, all with free tracks
   * - Detailed route
     - 0 markers, 324,160 um of wire on M2 to M6
   * - Whole flow, synthesis to views
     - about 70 s on 8 threads

The first views of this layout paired its LEF and Liberty with the GDS of the
earlier 167.4 um layout, because the views rule copied a GDS it did not
depend on, and the top's LVS found 1,784 nets open at slice pins. The rule now
depends on the streamed GDS, which is written without header dates so that an
unchanged layout gives the same file.

A sign-off run of the 20 layout checks on this build (slice-layout) passed all
of them: setup +104 ps and hold +12.6 ps in the sign-off's own extraction,
clock slew 42.9 ps (limit 60), port skew 12.5 ps (limit 30), IR drop 0.40%
(limit 1.0%), no DRC marker beyond the stock blocks' and no router marker.
