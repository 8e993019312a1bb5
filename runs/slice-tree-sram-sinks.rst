slice-tree-sram-sinks: where the SRAMs sit on the slice's clock tree
====================================================================

The first trees took the SRAM clock pins off before the tree and hung them back
afterwards, so that the macros would not pull the register tree. Routed and
extracted at SS (no derate), the plan budgets 220 ps from the slice's clock pin.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock pins
     - Registers (ps)
     - SRAMs (ps)
     - Setup WNS (ps)
   * - S5
     - own buffers on the trunk ahead of the nearest leaf
     - 171.6 to 229.1
     - 175.6 to 241.0
     - +57.3
   * - S6
     - as S5, then the tree repaired with a 25 ps skew bound
     - 174.6 to 222.6
     - up to 231.8
     - +58.8
   * - S7
     - joined to the nearest ungated leaf net
     - up to 273.0
     - up to 345.8
     - +51.0
   * - S8
     - left on the net as sinks of the tree
     - 177.1 to 196.1
     - 184.1 to 190.3
     - +71.6

The extra loads and up to 70 um of wire slowed the trunk nets in S5, and the
ungated leaves lay 50 to 90 um from the way macros' clock pins in S7. Left on
the net, the SRAMs are balanced by the tree builder inside the registers'
spread, register skew fell from 57.5 to 19.0 ps and the tree took 675 hold
buffers. The clock-tree script therefore only sets the M5 clock-wire values.

Two other fixes came from these runs. Scan chains stitched by location alone
put neighbours behind different clock gates, 20 to 50 ps apart, and the first
tree took 3,607 hold buffers (2,521 of 3,227 close endpoints were scan inputs).
Stitching each chain one clock net after the other cut that to 885. Stacked
SRAMs that abutted left 3 M4 spacing markers at their end pins, 48 nm from
the edge, and one row between them routed clean.
