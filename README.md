# Marseillaise-ATU

Marseillaise-ATU is the two-stage address translation unit of one x16 port of
our CXL fabric-attached memory controller. It takes one request per core cycle
from the transaction layer on its west edge, hashes it by page number onto one
of eight translation slices, and merges their responses back onto one port.
Each slice holds a four-way translation cache (one 256x64 SRAM per way), two
walk caches, a tenant context table and a walker with 24 nested walks in
flight. Walk reads from all slices meet in one arbiter on the east edge. The
design is ASAP7 at 800 MHz: a top level (`atu_top`) with eight hardened slices
(`atu_slice`, 72 SRAM macros in all) placed in two rows of four around a
horizontal spine.

![Top level routed: eight slices in two rows around the spine](doc/images/atu_top_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`), on
the RTL frozen at commit cd52c77 and the layout first built at commit
4e13d00. The clean rebuilds at 3e5ea0c and 18ccd16 gave the same final DEF
of both levels (runs signoff-clean and signoff-release). Slack is at
the SS corner for setup and the FF corner for hold, with 5% derates and the
specification's uncertainties.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 800 MHz, apb_clk 100 MHz | met in both modes at SS and FF | signoff-clean, both levels |
| Setup slack, slice / top | 0 or more | +104.2 / +164.0 ps | signoff-clean |
| Hold slack, slice / top | 0 or more | +12.6 / +2.0 ps | signoff-clean |
| Flat setup / hold over the hierarchy | 0 or more | +80.0 / +2.4 ps | flat-timing |
| Hit latency | at most 8 cycles | 7 cycles, every hit, every slice | bench run +test=workload |
| Throughput on hits spread over the slices | 1 request per cycle | 1.000 per cycle | bench run +test=workload |
| Clock insertion from the corner pin | at most 595 ps | 504.1 ps (flat, SS, derated) | signoff-clean, clock report |
| Skew across all slices | at most 100 ps | 33.3 ps | signoff-clean, clock report |
| Port registers from their mean | 25 ps (plan), 62.5 ps (sign-off) | 24.8 ps (flat), 11.8 ps (top's sign-off) | signoff-clean |
| SLVT share | at most 28% of cells | 2.5% overall (slice 2.3%, top 5.2%) | signoff-clean |
| Channels between slices | at most 12 um | 10.02 um widest | signoff-clean |
| Slice utilization at the floorplan | 52% | 52.0% (54.8% routed) | slice-outline-52, signoff-clean |
| Outline | about 5:2 | 688.8 x 275.1 um (2.5 : 1); slice 164.7 x 117.45 um | signoff-clean |
| Static IR drop, slice / top | 1.0% / 2.0% (3% per rail in all) | 0.40% / 1.69% worst rail | signoff-clean |
| Power on the sustained workload | (estimate 165 mW) | 312 mW, pessimistic (SRAMs counted twice) | signoff-clean |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power only | as specified, routing checks pass | signoff-clean |
| 256x128 instances | none in any netlist | none in the four netlists, both GDS and every hand-off LEF and Liberty | make signoff-checks |
| Slice cells | about 26,000 | 26,836 at synthesis (24 walker entries), 32,011 placed | signoff-clean |
| Top cells of its own | about 13,000 | 11,279 at synthesis, 20,735 routed | signoff-clean |
| Cells in all levels | about 221,000 | 225,967 at synthesis | signoff-clean |

The SRAM views are the kit's fakeram models, which exist at the typical
corner only, so every path through an SRAM and every power and IR figure is
an estimate. The power check adds the specification's 2.0 mW per 256x64 and
1.2 mW per 128x64 to each SRAM's own Liberty power (its clock pin alone gives
about 2.15 mW at 800 MHz), so the SRAMs count about twice: 35.3 of the
38.3 mW of a slice. The 312 mW and the drops that rest on it are therefore
pessimistic. Counted once, the die would take about 148 to 194 mW, near the
first estimate of 165 mW (see the specification, Power grid).

Flat timing of the whole hierarchy (`make check-flat-timing`, run
flat-timing) against each level timed alone, setup / hold in ps. All of
these use the layout flow's extraction, on which the slice reads +80.0 ps;
the sign-off command's own extraction reads the same slice at +104.2 ps.

| Corner, mode | Flat, whole design | Flat, inside slices | Flat, top to slice | Top alone (slice model) | Slice alone |
|---|---|---|---|---|---|
| SS func | +80.0 / +9.3 | +80.0 / +34.4 | +233.5 / +33.9 | +164.5 / +9.3 | +80.0 / +28.1 |
| SS shift | +982.5 / +9.3 | +8830.0 / +34.4 | +5054.2 / +33.9 | | |
| FF func | +359.5 / +2.4 | +598.0 / +13.9 | +665.5 / +11.5 | +358.5 / +2.4 | +181.2 / +13.9 |
| FF shift | +1083.9 / +2.4 | +9348.0 / +13.9 | +5385.7 / +11.5 | | |

The workload run of the top's testbench prints these lines (runs
signoff-clean, both levels):

    FIGURE translations_per_cycle 1.000
    FIGURE hit_latency_cycles 7

It offers 4,000 hits, one per cycle to the slices in turn, and fails if any
hit is not taken exactly seven cycles after its request or if `req_ready`
falls once (see the specification, Hit pipeline).

## What is closed and what is open

The RTL is frozen at commit cd52c77 (see the specification, RTL freeze).

Closed:

- Release bars. `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of commit 18ccd16 gave SIGNOFF PASS at both levels (29 checks for
  the slice, 30 for the top, with the top's testbench alone) and passed all
  twelve of the project's own checks, in 67 minutes (run signoff-release,
  which also holds the same result at 3e5ea0c). The first clean run at
  4e13d00 (run signoff-clean) gave the same layouts and figures.
  `signoff/pending` is empty.
- The hierarchy is timed flat (`make check-flat-timing`): both levels'
  routed netlists and parasitics, SS and FF, both modes, setup and hold all
  positive and equal to each level alone (run flat-timing).
- The four-state check reads the control registers inside both levels after
  reset, not only the ports, and fails on a clock gate without its reset
  term (DR-8).
- The testbench passes all twelve top runs and five slice runs with the
  stated latency and throughput, covers 100% of the RTL's lines at both
  levels, and with the top's testbench alone catches 100% and 85% of the
  top's mutants and 90% and 85% of the slice's (bars 85% and 70%). Every
  survivor is argued unobservable at the ports in the verification note.
  The protocol models (`make model`) pass with the adopted rules, and the
  plan's first rules show the four counterexamples recorded in the
  specification.
- `make handoff` builds the views of both levels, the top's LEF abstract and
  three Liberty models included (see the integration notes).
- CI runs in 727 s on a fresh clone (run ci-lanes).

Open:

- The last testbench case (commit 172a902) came after the release run and
  was judged by the checks that read the testbench (bench, coverage,
  mutants, gate-level runs at both levels), not by a whole run.
- VSS keeps 0.3 points of margin at the top (1.69% of 2.0%). More needs bump
  sites nearer the slices' middles.
- The top's own registers spread by 77.8 ps on `core_clk` because the trees
  under its clock gates are not balanced (run top-clock-skew). It is inside
  every limit, and it sets the worst hold path (+2.0 ps).
- The four-state check reads RTL, not the final netlists, and a register
  that loses its reset is caught only when its name marks it as control.
- The power and drop figures rest on typical-only SRAM views that the power
  check counts about twice, so they are pessimistic estimates.

## Release 1.0

Release 1.0 is commit 18ccd16. At that commit a clean `make signoff
SIGNOFF_FLAGS=--release` signs off both levels at the release bars, the
project's own checks pass, and `make handoff` builds every view. The
figures in the table above are from its layout, whose final DEFs equal
those of the runs signoff-clean and signoff-release.

`make` (or `make handoff`) puts the views in `build/handoff`:

| Level | Views |
|---|---|
| `atu_top` | `atu_top.gds` (slices merged), `atu_top.v`, `atu_top.spef`, `atu_top.sdc`, `atu_top_shift.sdc`, `atu_top.lef`, `atu_top_slow.lib`, `atu_top_typ.lib`, `atu_top_fast.lib` |
| `atu_slice` | `atu_slice.gds`, `atu_slice.v`, `atu_slice.spef`, `atu_slice.sdc`, `atu_slice.lef`, `atu_slice_slow.lib`, `atu_slice_typ.lib`, `atu_slice_fast.lib` |
| notes | `integration.rst`, `macro_placement.rst` |

Nothing is listed in `signoff/pending`. The estimates named above (SRAM
timing and power) come with the kit's SRAM views and stay estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `model/` | reference model used as the testbench's scoreboard, SRAM simulation models |
| `tb/`, `tests/` | testbench of the top and of the slice, the project's own checks and their test inputs (`tests/cases/`) |
| `murphi/` | protocol models of the teardown and of the slice pipeline (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, macro, pin, grid, scan, clock and routing scripts of each level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations with the specification's locked limits, design descriptions |
| `doc/` | specification, interface, design review, verification, integration notes, macro placement note |
| `runs/` | table and records of the runs |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform as installed in `$FLOW_HOME`, Verilator, Yosys, KLayout,
Python 3, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

- `make` takes both levels to GDS and collects the hand-off views in
  `build/handoff` (see the integration notes).
- `make signoff` rebuilds both levels, runs the whole sign-off of each, then
  the project's own checks, and ends with a summary in
  `build/signoff-runs/logs/summary.txt`. `SIGNOFF_FLAGS` passes flags to the
  two whole runs (`--record`, `--release`).
- `make model` runs the protocol models (it needs Debian's package rumur).

The test command, which CI runs, is:

    make ci

It runs the testbench at both levels through the sign-off command's bench,
coverage and mutant checks, the slice flow through placement with the
floorplan and scan check, the equivalence check of the placed slice against
its RTL, the early sign-off of both levels and the quick project checks, in
three lanes side by side, and ends with a line `N passed, N failed`.
