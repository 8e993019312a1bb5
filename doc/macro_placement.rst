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
four pin edges face a 24 um column in the middle of the slice and all four
read-data groups sit at the block's horizontal centre line.

.. list-table::
   :header-rows: 1

   * - Way
     - Instance
     - Position
     - Orientation
     - Pin edge
     - Read data
   * - 0
     - ``u_lookup.g_way[0].u_way.u_macro``
     - northwest
     - MY
     - east, facing the column
     - south end, at the centre line
   * - 1
     - ``u_lookup.g_way[1].u_way.u_macro``
     - southwest
     - R180
     - east, facing the column
     - north end, at the centre line
   * - 2
     - ``u_lookup.g_way[2].u_way.u_macro``
     - northeast
     - R0
     - west, facing the column
     - south end, at the centre line
   * - 3
     - ``u_lookup.g_way[3].u_way.u_macro``
     - southeast
     - MX
     - west, facing the column
     - north end, at the centre line

The block's centre line lies 55% up the slice core, which leaves a wider strip
along the south (spine) edge for the input, output and walk queues. The
column holds the compare, the way select and the hold buffers of the macro
inputs. The stage-1 walk cache and the tenant context stand in a column at the
west edge of the core, and the stage-2 walk cache at the east edge, all with
their pins toward the walker between them and the way block. Stacked macros
keep one row (0.27 um) apart, because their end pins lie 48 nm from the macro
edge and the router cannot reach them past an abutting macro. Halos are 4 um
beside a macro and 2 um above and below.

The script ``flow/slice/macros.tcl`` places the macros by query of their
instance names. The first slice placement (run slice-e16-place) left the way
read to the fill's way choice with 461 ps of slack at SS, so the E3 step keeps
its single cycle after the rebank.
