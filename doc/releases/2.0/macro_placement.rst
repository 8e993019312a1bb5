Macro placement per way
=======================

The new SRAM release withdrew the 256x128 macro that held two translation
cache ways per word. Each slice now holds the four ways in four
``fakeram_256x64`` macros, one per way, and reads all four in the same cycle.
The read, the four-way tag compare and the way select stay one cycle (E3), so
the read data of all four macros must reach the compare logic in a short,
equal distance.

The kit's 256x64 macro (16.72 x 42.0 um) has every pin on its west edge on M4.
The 64 read-data pins take the lowest 18.2 um of that edge, the write data the
middle, and address, enables and clock the top. We turn the macros so that all
four pin edges face a 24 um column in the middle of the slice (x 70.35 to
94.35 um) and all four read-data groups meet at the block's horizontal centre
line (y 64.5 um), 55% up the slice core.

The table gives the final layout of the slice (164.7 x 117.45 um, drawn in
R0 with its pins on the south edge). Locations are the lower left corner of
each macro in um, and the distance is the longest Manhattan distance from a
read-data pin to the first gate of the compare and select that it drives,
over the 63 bits that hold the tenant, tag and device page.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 12 16 24 18

   * - Way
     - Position
     - Orientation
     - Location
     - Pin edge
     - Read-data pins
     - To the compare
   * - 0
     - northwest
     - MY
     - 53.63, 64.56
     - east, x 70.35
     - y 64.61 to 82.78, south end
     - 14.5 um (median 5.3)
   * - 1
     - southwest
     - R180
     - 53.63, 22.44
     - east, x 70.35
     - y 46.22 to 64.39, north end
     - 17.6 um (median 7.3)
   * - 2
     - northeast
     - R0
     - 94.35, 64.56
     - west, x 94.35
     - y 64.61 to 82.78, south end
     - 14.7 um (median 6.0)
   * - 3
     - southeast
     - MX
     - 94.35, 22.44
     - west, x 94.35
     - y 46.22 to 64.39, north end
     - 18.0 um (median 7.0)

The instances are ``u_lookup.g_way[0].u_way.u_macro`` to
``u_lookup.g_way[3].u_way.u_macro``. The first gates of the compare and
select all lie in the column, between x 74.5 and 89.7 um, so every one is
within the 20 um that the specification plans. The valid bit (bit 63) also
runs to the fill's way choice and the sweep west of the block, up to 69 um
from way 2.

The other five macros stand at the core's edges with their pins toward the
walker.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Location
   * - tenant context, 256x64
     - ``u_walker.u_tables.u_context.u_macro``
     - MY
     - 1.08, 65.616
   * - stage-1 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s1_way0.u_macro``
     - MY
     - 1.08, 43.776
   * - stage-1 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s1_way1.u_macro``
     - MY
     - 1.08, 21.888
   * - stage-2 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s2_way0.u_macro``
     - R0
     - 146.90, 64.56
   * - stage-2 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s2_way1.u_macro``
     - R0
     - 146.90, 42.672

Stacked macros keep about one row (0.24 to 0.29 um) apart, because their end
pins lie 48 nm from the macro edge and the router cannot reach them past an
abutting macro. Halos are 4 um beside a macro and 2 um above and below. The
script ``flow/slice/macros.tcl`` places every macro by a query of its
instance name.

Timing of the read
------------------

The placement leaves the E3 step well inside its cycle. At SS with 5%
derates, 40 ps of setup uncertainty and the sign-off extraction of the final
slice, the paths from the way read data end with the slack below. The
flow's own extraction gives figures within 7 ps of these.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Paths from the way read data to
     - Worst path
     - Slack
   * - the fill's way choice
     - way 0 ``rd_out[55]`` to ``u_tc_fill.victim[1]``
     - +386.5 ps
   * - the selected device page (way select)
     - way 0 ``rd_out[55]`` to ``u_lookup.e3_dpage[15]``
     - +426.1 ps
   * - the hit and miss flags
     - way 0 ``rd_out[55]`` to ``u_lookup.e3_response``
     - +441.5 ps

Way 0 sets all three. Its clock arrives at 192.1 ps, later than at the
registers that capture (154 to 167 ps). On the way-select path the read data
leaves the macro at 431.9 ps, of which 239.8 ps is the macro's own 218 ps with
the 10% derate of a typical-only view. The wire to the first compare gate adds
0.2 ps. The tenant and tag compare then takes 235 ps, two buffers on a net of
high fanout 130 ps, and the select with its wires another 130 ps, so the data
arrives at 926.1 ps against a required 1352.1 ps. The E3 registers are not all
in the column. The end of this path sits east of way 2 and the hit flag west
of way 1, which the slack easily covers. The slice's worst path overall is in
the walker's step engine (+104.2 ps in run slice-signoff), so the rebanked
read is not critical. The first placement (run slice-e16-place) had left the
read to the fill's way choice at +461 ps.
