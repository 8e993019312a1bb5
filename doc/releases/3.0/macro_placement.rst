Macro placement per way
=======================

The compact slice of release 3.0 holds the same nine macros as release 1.x in
a core of 145.476 x 103.14 um instead of 162.54 x 115.29 um. The translation
cache keeps one ``fakeram_256x64`` macro per way, and all four are read in the
same cycle. The read, the four-way tag compare and the way select stay one
cycle (E3), so the read data of all four macros must reach the compare logic
in a short, equal distance. The arrangement is that of release 1.x, and every
place is new.

The kit's 256x64 macro (16.72 x 42.0 um) has every pin on its west edge on M4.
The 64 read-data pins take the lowest 18.2 um of that edge, the write data the
middle, and address, enables and clock the top. We turn the macros so that all
four pin edges face a 24 um column in the middle of the core (x 61.818 to
85.818 um) and all four read-data groups meet at the block's horizontal centre
line (y 62.0 um), 59% up the core (55% in 1.x). The north pair sits against
the core's top edge at 104.22 um, which leaves the widest strip along the pin
edge for the queues.

The table gives the places in the slice (147.636 x 105.3 um, drawn in R0 with
its pins on the south edge). Locations are the lower left corner of each macro
in um. The read-data pins are given from the macro's pin layout at each place.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 18 20 28

   * - Way
     - Position
     - Orientation
     - Location
     - Pin edge
     - Read-data pins
   * - 0
     - northwest
     - MY
     - 45.098, 62.100
     - east, x 61.818
     - y 62.15 to 80.32, south end
   * - 1
     - southwest
     - R180
     - 45.098, 19.980
     - east, x 61.818
     - y 43.76 to 61.93, north end
   * - 2
     - northeast
     - R0
     - 85.818, 62.100
     - west, x 85.818
     - y 62.15 to 80.32, south end
   * - 3
     - southeast
     - MX
     - 85.818, 19.980
     - west, x 85.818
     - y 43.76 to 61.93, north end

The instances are ``u_lookup.g_way[0].u_way.u_macro`` to
``u_lookup.g_way[3].u_way.u_macro``. The compare and way select belong in
the column, within 20 um of every read-data group, as the specification
plans, and the column keeps its width of release 1.x. The distances from the
read-data pins to the compare and the slack of the read have not been
measured on the compact layout for this note.

The other five macros stand at the core's edges with their pins toward the
walker. The tenant context and the stage-1 walk cache form the west column,
flush with the core's west and top edges. The stage-2 walk cache stands on the
east edge, its two macros centred on the read line (40.5 to 83.97 um).

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Location
   * - tenant context, 256x64
     - ``u_walker.u_tables.u_context.u_macro``
     - MY
     - 1.080, 62.100
   * - stage-1 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s1_way0.u_macro``
     - MY
     - 1.080, 40.230
   * - stage-1 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s1_way1.u_macro``
     - MY
     - 1.080, 18.360
   * - stage-2 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s2_way0.u_macro``
     - R0
     - 129.836, 62.370
   * - stage-2 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s2_way1.u_macro``
     - R0
     - 129.836, 40.500

Stacked macros keep one row (0.27 um) apart, because their end pins lie 48 nm
from the macro edge and the router cannot reach them past an abutting macro.
Under the way block a strip 18.9 um high runs along the pin edge for the input
and output queues and the walk queue (21.4 um in 1.x), and 17.3 um remain
under the west column. Halos are 4 um beside a macro and 2 um above and below,
as in 1.x. Outside the macros the cells fill about 48% of the core, so the
placer's target density is 0.70 instead of 0.62.

The script ``flow/slice_compact/macros.tcl`` finds every macro by a query of
its instance name and stops unless each of the nine roles matches exactly one
macro. It places them from the core's edges on whole rows, so the places
follow the core if its outline changes.
