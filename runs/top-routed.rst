top-routed: the top to GDS
==========================

The top with the eight routed slice views (164.7 x 117.45 um), die 688.8 x
275.1 um (2.5 : 1), spine 40.2 um, channels 10.02, 10.02 and 9.97 um.

.. list-table::
   :header-rows: 1

   * - Figure (SS, 5% derates, extracted)
     - r3
     - r5
     - Limit
   * - Setup WNS, slow / fast
     - +114.9 ps
     - +146.5 / +368.8 ps
     - 0
   * - Hold WNS, slow / fast
     - +5.2 ps
     - +7.2 / +2.2 ps
     - 0
   * - Standard cells
     - 30,100
     - 20,812 (SLVT 10.3%)
     -
   * - Corner pin to slice clock pins
     -
     - 290 ps before derate, 305 derated
     - 330 before derate
   * - Flat insertion to slice registers, skew over all slices
     -
     - 500 ps, 33.7 ps
     - 595, 100
   * - Port registers from their mean
     -
     - 17.1 ps
     - 25
   * - Router markers
     - 0
     - 0
     - 0

Between r3 and r5 three causes were fixed. The router's crosstalk repair had
buffered 5,803 nets into or over the slices (6,759 buffers) although no limit
asks for it, and is now off at the top. The hold repair padded every end that
met hold by less than its margin (2,711 buffers), so the margin went to -1 ps
with the same final hold. The first detailed route left 21 spacing markers
where the core grid's M6 straps ended 52 nm from the east slices'
obstruction; a 6 um halo left and right on the slice grid keeps the channels
free of M5 and M6 straps.

A sign-off run on r4 found hold misses of -47.7 ps at SS in shift mode on
scan_in[16] and scan_in[19] into their chains' first flops. The functional
SDC dropped the scan_in paths, so the flow never repaired them; under the
flow's free scan enable it now drops only their setup side (r5).

The whole sign-off run on r5 failed only three items: crossings (no entries
yet; with them listed, a rerun of that check passed 7 of 7), levels (the
slice's own run had judged an older slice GDS) and record (no row yet).
Setup +148.5 ps, hold +1.0 ps, no DRC marker beyond the stock blocks', LVS
clean, IR drop 0.49% against 2.0%.

::

   PASS  drc          3 of 3 items passed, 2812 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  clocks       16 of 16 items passed, 578 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail atu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL atu_top (not signed off): 27 passed; failed: crossings, levels, record
