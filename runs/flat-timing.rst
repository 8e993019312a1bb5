flat-timing: the hierarchy timed flat
======================================

The top's sign-off times each slice through its Liberty model, so paths
inside the slices never see the top's own clock arrivals, and the boundary
paths rest on the model's arcs. The flat check (``make check-flat-timing``)
links the top's routed netlist with the slice's routed netlist for all eight
instances, reads the top's SPEF and the slice's SPEF once for each instance
(``read_spef -path``), propagates every clock from its pin and times setup
and hold in both modes. Each corner runs in a session of its own, because
with two corners loaded the fast corner gets slow delays. It ran on the
layout of commit 4e13d00, which a clean rebuild reproduces bit for bit.

Results
-------

Slack in ps, setup / hold. "Inside" is slice register to slice register,
"boundary" is between the top and a slice in either direction, and "top" is
top to top.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Whole
     - Inside slices
     - Boundary
     - Top only
   * - SS func
     - +80.0 / +9.3
     - +80.0 / +34.4
     - +233.5 / +33.9
     - +166.3 / +9.3
   * - SS shift
     - +982.5 / +9.3
     - +8830.0 / +34.4
     - +5054.2 / +33.9
     - +982.5 / +9.3
   * - FF func
     - +359.5 / +2.4
     - +598.0 / +13.9
     - +665.5 / +11.5
     - +359.5 / +2.4
   * - FF shift
     - +1083.9 / +2.4
     - +9348.0 / +13.9
     - +5385.7 / +11.5
     - +1083.9 / +2.4

Each level timed alone gives the same binding figures:

.. list-table::
   :header-rows: 1

   * - Level alone
     - SS setup / hold
     - FF setup / hold
   * - Top, from the flow's routed report
     - +172.3 / +9.3
     - +362.8 / +2.4
   * - Top with the slice's Liberty model, one corner a session
     - +164.5 / +9.3
     - +358.5 / +2.4
   * - Slice alone
     - +80.0 / +28.1
     - +181.2 / +13.9

Hold
----

The worst hold, +2.4 ps at FF, lies inside the top and does not involve the
hierarchy: a scan wire from ``QN`` to ``SI`` between two slots of
``u_response_merge.g_queue[3]``, whose capture clock arrives 47.7 ps after
the launch clock. The worst boundary hold is +11.5 ps flat against +11.2 ps
through the model (``u_slice6/u_output.rsp_tag[5]`` into the response
queue). Across all 2,576 slice pins at FF and SS the model and the netlist
agree to about 0.5 ps at the median. The only large difference is 24 to
29 ps of optimism in the model on a few ``ctx_data`` inputs, which have
346 ps of setup slack. Since flat hold equals the top's own figure, the
top's hold repair margin (``HOLD_SLACK_MARGIN = -1``) stays. The model's
worst optimism on a slice output at FF is 0.4 ps, inside the 2.4 ps left.

Inside the slices, setup and FF hold match the slice alone on the same
paths. SS hold inside the slices reads +34.4 ps flat and +28.1 ps in the
slice's own report, which loads both corners in one session; this
difference was not analysed further.

What the check enforces
-----------------------

The check fails on a negative slack, on an endpoint that no mode of a corner
times, on a loaded net without parasitics, on a boundary net that either
SPEF leaves out, on any count of slice instances but eight, on a missing
corner, library or summary line, and on a timer that stops or runs past 15
minutes. In func mode 22 endpoints are untimed: the two reset stages
(bounded by ``set_max_delay``, confirmed by path search) and the 20 scan
heads (false in func, timed in shift). In shift mode 181 are untimed, all
fed from functional inputs that shift holds and timed in func. The port
reference register is chosen from the top's own registers, as the top's
sign-off does; with the slices' 57,000 registers in the mean the port
paths read about 15 ps optimistic.

It was seen to fail on these inputs:

::

   slice SPEF without cmd_done:  FAIL flat timing: ss func: 8 slice boundary nets lack parasitics on one side
   slice SPEF without a net:     ... 8 loaded nets without parasitics (driver u_slice0/u_walker.u_pending.valid[1]...)
   top netlist without u_slice7: ... 7 atu_slice instances (u_slice0, ..., u_slice6), 8 expected
   the SDC at 1100 ps:           ... setup slack -70.0 ps from u_slice5/...

The annotation check on boundary nets was added after a slice SPEF without
``cmd_done`` passed the timer's own annotation report while the path read
46 ps optimistic. The four sessions take 55 to 75 s in all, at about
1.9 GB each.
