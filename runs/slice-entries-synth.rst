slice-entries-synth: the walker entry count
===========================================

We synthesized the complete slice RTL at the slow corner twice, once with
``WALK_ENTRIES`` = 16 and once with 24, to set the parameter from the cell
count as the specification asks (nearest to 26,000 cells per slice).

.. list-table::
   :header-rows: 1

   * - WALK_ENTRIES
     - Cells
     - Registers
     - Area (um2)
     - Worst slack before repair (ps)
   * - 16
     - 20,222
     - 5,680
     - 8,061
     - -117.6
   * - 24
     - 26,150
     - 7,056
     - 8,999
     - -153.9

The 24-entry slice is nearest the planned size, so the default became 24.
The worst path at 24 entries started at the miss-queue head pointer and ran
through the head's field multiplexer (fanout 49), the merge match against all
entries and the park or allocate decision into the queue's free count::

   u_walker.u_miss_queue.head[1] (clk->QN)        90 ps
   head field select, fanout 49                  518 ps
   ...
   u_walker.u_miss_queue.free_slots[1]/D        1356 ps   required 1202   slack -153.9

This went into the next run (slice-stage-m-synth). The figures are
synthesis estimates with wires by fanout and no repair, so they are far below
placed slack (the 16-entry slice placed at +68 ps).
