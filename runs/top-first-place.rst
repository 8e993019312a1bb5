top-first-place: the top placed between eight slice abstracts
=============================================================

The first top placement used the 16-entry slice abstract (151.2 x 108.0 um),
a die of 634.8 x 256.2 um, channels of 10.03 um and a spine of 40.2 um. Setup
met at +134.9 ps with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
   * - +134.9
     - walk_rsp_tag[7] to u_walk_response.slice_valid[5]
   * - +160.9
     - u_command_core.ctx_data to u_slice3 (far column)
   * - +180.4
     - u_dispatch.command_issue to u_slice3 (far column)

Without a keep-out, the placer had put the fabric and walk port registers up
to 300 ps of wire from their pins. Regions that hold every cell on a port's
net within 30 um of its edge fixed that for about 15 ps of slack. A trial of
the stock clock tree builder gave 1,377 ps of latency and 848 ps of skew, so
the top gets the planned H-tree.
