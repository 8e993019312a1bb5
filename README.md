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
the RTL frozen at commit cd52c77 and the layout scripts of commit 6fe6970.
Slack is at the SS corner with 5% derates and 40 ps setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | core_clk 800 MHz, apb_clk 100 MHz | met at SS with 5% OCV and 40 ps uncertainty | sign-off, both levels |
| Setup slack at SS, slice / top | 0 or more | +104.2 / +164.0 ps | slice-signoff, top-pdn |
| Hold slack at FF, slice / top | 0 or more | +12.6 / +2.0 ps | slice-signoff, top-pdn |
| Hit latency | at most 8 cycles | 7 cycles, every hit, every slice | bench run +test=workload |
| Throughput on hits spread over the slices | 1 request per cycle | 1.000 per cycle | bench run +test=workload |
| Clock insertion from the corner pin | at most 595 ps | 500 ps (flat, SS, derated) | clock report on top-routed |
| Skew across all slices | at most 100 ps | 33.7 ps | clock report on top-routed |
| Port registers from their mean | 25 ps (plan), 30 ps (sign-off) | 17.1 ps | clock report on top-routed |
| SLVT share | at most 28% of cells | 2.9% overall (slice 2.3%, top 10.3%) | make signoff-checks |
| Channels between slices | at most 12 um | 10.02 um widest | make signoff-checks |
| Slice utilization at the floorplan | 52% | 52.0% | slice-outline-52 |
| Outline | about 5:2 | 688.8 x 275.1 um (2.5 : 1); slice 164.7 x 117.45 um | top-routed |
| Static IR drop, slice / top | 1.0% / 2.0% (3% per rail in all) | 0.40% / 1.45% VDD, 1.69% VSS | slice-signoff, top-pdn |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power only | as specified, routing checks pass | sign-off, both levels |
| 256x128 instances | none in any netlist | none in the four netlists | make signoff-checks |
| Slice cells | about 26,000 | 26,836 at synthesis (24 walker entries), 32,011 placed | slice-signoff |
| Top cells of its own | about 13,000 | 11,279 at synthesis, 20,812 routed | top-routed |
| Cells in all levels | about 221,000 | 225,938 | top-signoff |

The run names are the records in `runs/`. The SRAM views are the kit's
fakeram models with a typical-only power figure, so the power and IR figures
are estimates.

## What is closed and what is open

The RTL is frozen at commit cd52c77 (see the specification, RTL freeze).

Closed:

- Both levels are built at full size from RTL to GDS at 800 MHz. The slice's
  whole sign-off run says SIGNOFF PASS (27 checks, run slice-signoff at commit
  6104455).
- The testbench passes all eleven top runs and five slice runs with the
  stated latency and throughput, covers 100% of the RTL's lines at both
  levels, and catches the mutants above both bars at both levels. The
  protocol models (`make model`) pass with the adopted rules, and the plan's
  first rules show the four counterexamples recorded in the specification.
- The project's own checks pass on the final layouts: scan shift through all
  20 chains, four-state reset simulation, SLVT share, channels, utilization,
  floorplan and scan targets, no 256x128 instance, and the flat clock report.

Open:

- The top is not signed off. Its whole run on the first grid (top-signoff)
  passed 27 checks and failed the static drop (3.72% VDD, 5.23% VSS against
  2.0%) once the slices counted with their own power. The redesigned grid
  (top-pdn) passed power, IR drop (1.69% worst, run top-ir-levels), levels,
  routing, grid, LVS and slack in runs of those checks alone; its DRC run and a whole run of the top on it
  have not finished yet, so the top has no SIGNOFF PASS.
- VSS keeps 0.3 points of margin at the top (1.69%). More needs bump sites
  nearer the slices' middles.
- Judged by the top's bench alone at `u_slice0`, which binds at a release,
  the slice's mutants are at 83.3% and 55%; the slice's own bench brings them
  over the bars.
- The four-state check sees only the ports, so a clock gate without its reset
  term (DR-8) is not caught by it.
- `make signoff` was assembled and run in parts (each level's build, each
  whole sign-off run and the own checks), not yet once from a clean checkout.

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
| `doc/` | specification, interface, design review, macro placement note |
| `runs/` | table and records of the runs |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform as installed in `$FLOW_HOME`, Verilator, Yosys, KLayout,
Python 3, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `make` takes both levels to GDS and collects the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in build/handoff, `make model`
runs the protocol models (it needs Debian's package rumur), and `make signoff` rebuilds and signs off every
level.

The test command, which CI runs, is:

    make ci

It runs the testbench at both levels through the sign-off command's bench
check, the slice flow through placement with the floorplan and scan check,
the equivalence check of the placed slice against its RTL, the early sign-off
of both levels and the quick project checks, and ends with a line
`N passed, N failed`.
