Macro placement per way
=======================

The slice of release 3.4 is the slice of release 3.3, with the same netlist
and layout, and holds its nine macros where the slices of releases 3.0 to 3.3
hold them, in the same core of 145.476 x 103.14 um. The arrangement and every
place below are therefore those of release 3.0. The translation cache keeps
one ``fakeram_256x64`` macro per way, and all four are read in the same cycle.
The read, the four-way tag compare and the way select stay one cycle (E3), so
the read data of all four macros must reach the compare logic in a short,
equal distance.

The kit's 256x64 macro (16.72 x 42.0 um) has every pin on its west edge on M4.
The 64 read-data pins take the lowest 18.2 um of that edge, the write data the
middle, and address, enables and clock the top. We turn the macros so that all
four pin edges face a 24 um column in the middle of the core (x 61.818 to
85.818 um) and all four read-data groups meet at the block's horizontal centre
line (y 62.05 um), 59% up the core.

The table gives the places in the slice (147.636 x 105.3 um, drawn in R0 with
its pins on the south edge). Locations are the lower left corner of each macro
in um, as the routed slice of releases 3.3 and 3.4 holds them, and each equals
that of the routed 3.2 layout. The read-data pins are given from the macro's
pin layout at each place.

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
     - 45.098, 62.112
     - east, x 61.818
     - y 62.16 to 80.33, south end
   * - 1
     - southwest
     - R180
     - 45.098, 19.992
     - east, x 61.818
     - y 43.78 to 61.94, north end
   * - 2
     - northeast
     - R0
     - 85.818, 62.112
     - west, x 85.818
     - y 62.16 to 80.33, south end
   * - 3
     - southeast
     - MX
     - 85.818, 19.992
     - west, x 85.818
     - y 43.78 to 61.94, north end

The instances are ``u_lookup.g_way[0].u_way.u_macro`` to
``u_lookup.g_way[3].u_way.u_macro``. The compare and way select belong in the
column, within 20 um of every read-data group. The distances from the
read-data pins to the compare and the slack of the read have not been measured
on this layout for this note.

The other five macros stand at the core's edges with their pins toward the
walker, also as in release 3.0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Location
   * - tenant context, 256x64
     - ``u_walker.u_tables.u_context.u_macro``
     - MY
     - 1.080, 62.112
   * - stage-1 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s1_way0.u_macro``
     - MY
     - 1.080, 40.272
   * - stage-1 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s1_way1.u_macro``
     - MY
     - 1.080, 18.384
   * - stage-2 walk cache way 0, 128x64
     - ``u_walker.u_tables.u_s2_way0.u_macro``
     - R0
     - 129.836, 62.400
   * - stage-2 walk cache way 1, 128x64
     - ``u_walker.u_tables.u_s2_way1.u_macro``
     - R0
     - 129.836, 40.512

The spacing of stacked macros, the halos, the strip for the queues along the
pin edge and the placer's target density are those of release 3.0. The slice
was laid out for release 3.3 with the settings of release 3.1, which take the
compact slice's, so ``flow/slice_compact/macros.tcl`` places the macros. The
project's check of macro places finds the outline and all nine macros of the
routed slice equal to those of 3.0 (run r34-closure). The script asks for each
macro on a row (62.100 um for the north pair of ways, for example), and the
layout tool sets it 12 to 42 nm higher. The note of release 3.0 gives the
places asked for, so its locations lie that much lower than those above,
although the macros stand in the same places.

In the slice's sign-off run r34-slice-full the worst static drop on VSS lies
at ``u_walker.u_tables.u_s2_way1.u_macro`` (0.386%), and the worst on VDD
(0.460%) at a logic cell in the middle column, at (80.865, 46.170) um, both as
in release 3.3.
