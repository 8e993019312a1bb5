top-cells-power-1.1: the top's own cells and power by class
===========================================================

Release 1.1's top is the ECO layout, which keeps every cell of the 1.0 top
under its 1.0 name and adds the 11 gates of ECO 1. ``make analysis`` sorts the
top's own cells by origin, using their names and the 1.0 synthesis netlist,
and adds up each instance's power from sign-off run eco1-full. That power is
at TT with the run's TT extraction and the activity of the testbench's
sustained workload, with every pin annotated. The eight slices are not in
these tables. Their rows in the run's instance power carry nothing, and their
power is in the run's die total of 312.0 mW (see eco1), of which the top's
own cells take 6.0 mW.

::

    Instances in the layout: 116143 = 20746 own cells + 95389 physical-only cells + 8 block instances.
    Netlist cells without blocks: 11279. In the layout under their own name: 11219, of which 5938 were swapped to scan registers and 2008 resized. Removed by the flow: 60 (6.24 um2 at synthesis).
    Power rows matched to own cells: 20746 of 20746, 6.0005 mW in all.

The stage at which each class came in was read from the flow's logs of the 1.0
top and checked by running ``make analysis-1.0`` on the database of each
stage, from global placement to the final one. The script refuses the
floorplan and pin placement databases, where 15 of the netlist's inverters
carry clock inverter cells, so no count comes from before global placement.

=====================================================  ======  ==========  ==========  ==============================================
Class                                                  Cells   Area (um2)  Power (mW)  Came in
=====================================================  ======  ==========  ==========  ==============================================
Registers                                               5,938    2,164.55      1.6706  synthesis, all swapped to scan registers
Clock gates                                               111       29.13      0.0657  synthesis
Other logic                                             5,170      577.44      0.3304  synthesis (5,225 before the tree's setup repair)
Clock tree, clock script (``clock_*``)                     68       12.01      0.4768  clock tree
Clock tree, tree builder (``clkbuf_*``, ``clkinv_*``)     626      141.46      1.4132  clock tree
Placement repeaters (``rebuffer*``, ``split*``)         4,040      513.42      1.2148  timing-driven global placement (4,872), fewer
                                                                                       after the tree's setup repair
Hold buffers (``hold*``)                                3,750      303.85      0.3059  3,248 after the tree, 502 at global route
Design repair buffers                                     632       65.42      0.4141  692 after placement, 620 after the tree,
                                                                                       12 more at global route
Port buffers                                              297       22.93      0.0926  global placement (315), fewer after the tree
Setup repair gates (``remap*``, ``clone*``)                99       11.98      0.0162  setup repair after the tree
Tie cells                                                   4        0.17      0.0000  by global placement
ECO 1 gates (``eco1_*``)                                   11        1.11      0.0000  ECO 1
All own cells                                          20,746    3,843.48      6.0005
=====================================================  ======  ==========  ==========  ==============================================

The physical-only cells (15,044 fillers, 78,132 decaps, 2,213 tap cells, no
antenna diodes) take 22,380.05 um2 and no power. Note that the 11 ECO gates
draw a few nanowatts each, below the table's last digit.

==================================================  ======  ========  =========  =======  ======  =====
Power group                                         Cells   Internal  Switching  Leakage  Total   Share
==================================================  ======  ========  =========  =======  ======  =====
Clock network (gates and both trees)                   805    0.9392     1.0117   0.0049  1.9558  32.6%
Registers                                            5,938    1.5856     0.0681   0.0170  1.6706  27.8%
Combinational logic from synthesis                   5,170    0.1190     0.1959   0.0155  0.3304   5.5%
Repeaters (placement, hold, design repair, ports)    8,719    0.6607     1.3440   0.0226  2.0274  33.8%
Other (setup repair gates, ties, ECO gates)            114    0.0053     0.0097   0.0013  0.0163   0.3%
All own cells                                       20,746    3.3099     2.6294   0.0612  6.0005   100%
==================================================  ======  ========  =========  =======  ======  =====

Power is in mW.

The hold repair ran with a hold margin of -1 ps. After the tree it found 859
endpoints and inserted 3,248 buffers, about four per endpoint, and at global
route it found 2 endpoints and inserted 502. The log's hold table names only
the worst endpoint of each pass. At the tree stage three of its five rows are
scan inputs (SI) and the first two the D pin of
``u_request_port.second_addr[4]``, and at global route all five are scan
inputs. To count the rest, we traced every hold buffer of the eco1 database
through its chain to the pins it feeds, once and outside ``make analysis``:

==================================================================  =======  ==========  ==========
Hold buffers feeding                                                Buffers  Area (um2)  Power (mW)
==================================================================  =======  ==========  ==========
a register's scan input (2,741 of them fed from a register's QN)      2,767      220.70      0.0226
a register's D pin, from logic                                          808       66.60      0.2267
other pins (134 between an input port and its port buffer)              175       16.55      0.0566
==================================================================  =======  ==========  ==========

What can be recovered
---------------------

Hold buffers are the second largest class of added cells, after the
placement's 4,040 repeaters. Almost three quarters of them sit on scan shift
wires from one register's output to the next register's scan input. They
hold 220.70 um2, 5.7% of the top's own cell area, but draw only 0.0226 mW on
the workload. The 808 buffers in front of D pins take three quarters of the
class's power. The data does not show why each wire needed its buffers. How
many are due to clock skew between the gated trees (see top-clock-skew) or
to chains that cross from one clock gate to another, as the slice's first
tree did (see slice-tree-sram-sinks), was not measured. Shift-mode power was
not computed, and no layout was run without these buffers.
