top-clock-skew: where the top's register skew comes from
=========================================================

The top's whole run reports ``clock_skew_ns``, the spread of clock arrival
over the top's own registers, as 93.8 ps in top-signoff and 90.0 ps in
signoff-clean. The figure is the largest spread of any clock, mode and
corner, and it belongs to ``apb_clk`` at SS, not to ``core_clk``. We read
the arrivals of every register from the clean run's timing at SS and FF,
grouped them by the clock net at the register, and traced the earliest and
latest ``core_clk`` registers through the tree.

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Registers
     - Earliest
     - Latest
     - Spread
   * - ``apb_clk``
     - 245
     - 141.9 ps, ``u_apb_regs.u_status_sync.meta[0]``
     - 231.9 ps, ``u_apb_regs.request_data[5]``
     - 90.0 ps
   * - ``core_clk``, all
     - 5,693
     - 446.0 ps, ``u_response_merge.g_queue[5]...g_slot[1].word[47]``
     - 523.8 ps, ``u_response_merge.g_queue[1]...g_slot[7].word[0]``
     - 77.8 ps
   * - ``core_clk``, registers without a clock gate
     - 413
     - 464.0 ps
     - 489.7 ps
     - 25.7 ps
   * - ``core_clk``, registers behind the 106 clock gates
     - 5,280
     - 446.0 ps
     - 523.8 ps
     - 77.8 ps

At FF the spreads are 49.0 ps (``apb_clk``) and 52.6 ps (``core_clk``).

Cause
-----

Neither the port-register taps nor the far ends of the spine set the skew.
The ungated registers, port registers included, lie within 25.7 ps, and the
port registers within 11.8 ps of their mean. The earliest and latest
registers hang on the same spine leaf (``clock_leaf1``) and the same column
buffer (``clock_column1_gates``). They differ below their clock gates: the
tree builder builds a small tree under each of the 106 gated clocks on its
own, and does not balance these trees against each other. Under the early
register's gate it built two levels with light loads. Under the late one the
leaf that feeds the gate carried a heavier load (57.9 ps against 43.0 ps),
and it built three levels below the gate, the last a BUFx8 driving seven
registers. Depth alone does not decide it, since gated trees of both depths
span most of the range. For ``apb_clk`` the early group (78 registers at
about 137 ps) is the synchronizers and the APB port registers on the
ungated leaves, and the late groups (183 to 232 ps) are the command and
status registers behind their gates.

Decision
--------

No tap change removes this, since the spread is inside the gated trees
below the taps. Balancing them would mean rebuilding the top's tree with
the gated trees held to a common depth and load, then routing and signing
off the top again. We did not do that. The specification's skew limit
(100 ps) is for the registers of all slices, which the flat clock report
measures at 33.3 ps. The top's spread costs no timing check: port
registers are within their bar, and the worst hold of the whole design
(+2.4 ps at FF, see flat-timing) is a scan wire between two response-queue
slots whose capture clock arrives 47.7 ps late, which the hold repair
already covers. That path is the one that a balanced gated tree would
relieve first.
