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

Figures are from commit STATUS_COMMIT. "Placed" slack is at the SS corner
with 5% derates and 40 ps setup uncertainty, before the top's clock tree.

STATUS_TABLE

## What is closed and what is open

STATUS_OPEN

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
`tools/README.rst`. `make` takes both levels through placement, `make model`
runs the protocol models, and `make signoff` rebuilds and signs off every
level.

The test command, which CI runs, is:

    make ci

It runs the testbench at both levels through the sign-off command's bench
check, the slice flow through placement with the floorplan and scan check,
the equivalence check of the placed slice against its RTL, the early sign-off
of both levels and the quick project checks, and ends with a line
`N passed, N failed`.
