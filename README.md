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
horizontal spine. Software sets up tenants and teardowns through seven APB
registers. Release 1.4 is revision 3 of the function: `ID` reads
0x4154_5503, `STRAY_COUNT` holds at 255 as in revision 2, and `STATUS[4]`
is set while it does (see the interface, Revisions). Release 2.0 is a
900 MHz grade of revision 3: both levels synthesized and laid out again with
`core_clk` at 1.111 ns, in the same outline, pins and places (see the
specification, The 900 MHz grade). Release 3.0 is a compact derivative of
revision 3 at 800 MHz: both levels laid out again with the slices at 65%
utilization, in a die of 619.38 x 250.83 um, 18% smaller than 1.x (see the
specification, The compact derivative). Release 3.1 lays out 3.0's netlists
again in 3.0's outline, pins, macro places and bump sites, with hold closed
on parasitics that agree with sign-off's and the margin that frees returned
as cells and power. Release 3.2 mends two faults of the slice's teardown,
synthesizes the slice again and lays both levels out again with 3.1's
settings, and hands off SDCs that a parent flow reads without the sign-off
tooling (see Release 3.2 below). Release 3.3 sends a teardown's notice to the
slices on the slice bus while the command waits for input-queue credits, so a
tenant whose requests fill a slice's input queue no longer holds the slice for
its whole walks. Its clean release run signed off the slice, and its top
missed the own-power goal by 0.8%. Release 3.4 sends each command to a slice
as soon as that slice has a credit, so a command that waits for one full
slice no longer holds the other tenants' requests in every slice. It keeps
the 3.3 slice and lays the top out again, with its placement started from
the 3.2 top's registers (see Release 3.4 below).

![Top level of release 3.4 routed: eight compact slices in two rows around the spine](doc/images/atu_top_34_routed.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).
The release 3.4 column is from the 3.4 levels' sign-off runs r34-slice-full
(the 3.3 slice, whose layouts 3.4 keeps) and r34-top-full (the top laid out
at commit ec81537) and from the project's own checks on those layouts (run
r34-closure, `make signoff-checks-3.4`).
The release 3.3 column is from the 3.3 levels' sign-off runs r33-slice-full
and r33-top-full (the layouts of commit 73745e9, which its clean release run
rebuilt equal) and from the project's own checks on those layouts (run
r33-closure, `make signoff-checks-3.3`); the top there is the released one,
not the ECO top.
The release 3.2 column is from the 3.2 levels' sign-off runs r32-slice-full
and r32-top-full (the layouts of commit 73c44cc, which its clean release run rebuilt equal) and from the project's own
checks on those layouts (run r32-closure, `make signoff-checks-3.2`).
The release 3.1 column is from the 3.1 levels' sign-off runs r31-slice-full
and r31-top-full (the layouts of commit fe15277) and from the project's own
checks on those layouts (run r31-closure). The compact column (release 3.0) is from the compact levels' sign-off runs
compact-slice-s1 and compact-top-s1 and from `make signoff-checks-3.0` on
their layouts (run compact-closure); the clean release run of 3.0 (run
release-3.0 at commit b22ec36) gave the same layouts and figures.
The 900 MHz column is from the grade's sign-off runs g900-slice-s2 (slice)
and g900-top-s1 (top) and from `make signoff-checks-2.0` on their layouts
(run g900-closure); the clean release run of 2.0 (run release-2.0 at commit
8522507) gave the same layouts and figures.
The slice and 1.3 top figures are from the clean release run of release 1.3
(run release-1.3 at commit 606496d), which signed off both levels at the
release bars. Release 1.4 is the 1.3 top with ECO 2 in its metal layers;
its clean release run (run release-1.4 at commit 42e32cc) gave the same
slice and a top within 0.2 ps and 0.0002 mW of 1.3 in every figure below
(goals table), and release 1.4.1's (run release-1.4.1 at commit 1b1b5ce)
gave the same figures with both levels signed off. The slice's figures equal those of the
release runs of 1.0, 1.1 and 1.2. Where a release 1.2 figure differs it is
given in brackets. Slack is at the SS
corner for setup and the FF corner for hold, with 5% derates and the
specification's uncertainties.

| Target | Specification | 800 MHz, releases 1.3 to 1.4.1 | 900 MHz, release 2.0 | 800 MHz compact, release 3.0 | 800 MHz compact, release 3.1 | 800 MHz compact, release 3.2 | 800 MHz compact, release 3.3 | 800 MHz compact, release 3.4 | Run |
|---|---|---|---|---|---|---|---|---|---|
| Clock | core_clk 800 MHz, apb_clk 100 MHz | met in both modes at SS and FF | core_clk 900 MHz (grade), met in both modes at SS and FF | met in both modes at SS and FF | met in both modes at SS and FF | met in both modes at SS and FF | met in both modes at SS and FF | met in both modes at SS and FF | release-1.3, both levels |
| Setup slack, slice / top | 0 or more | +104.2 / +187.4 ps (1.2: +166.3) | +30.8 / +79.2 ps | +118.8 / +156.7 ps | +78.1 / +69.1 ps | +84.2 / +69.1 ps | +89.2 / +69.1 ps | +89.2 / +69.7 ps | release-1.3 |
| Hold slack, slice / top | 0 or more | +12.6 / +8.8 ps (1.2: +11.5) | +9.7 / +9.0 ps | +12.4 / +9.1 ps | +9.0 / +8.0 ps | +10.1 / +8.1 ps | +10.0 / +8.1 ps | +10.0 / +8.4 ps | release-1.3 |
| Flat setup / hold over the hierarchy | 0 or more | +80.0 / +10.3 ps (1.2: +80.0 / +11.5) | +55.6 / +10.1 ps | +101.0 / +10.2 ps | +69.2 / +8.1 ps | +69.4 / +8.1 ps | +70.6 / +7.4 ps | +70.5 / +8.4 ps | release-1.3, flat timing |
| Hit latency | at most 8 cycles | 7 cycles, every hit, every slice | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | bench run +test=workload |
| Throughput on hits spread over the slices | 1 request per cycle | 1.000 per cycle | 1.000 per cycle (900 M translations/s) | 1.000 per cycle | 1.000 per cycle | 1.000 per cycle | 1.000 per cycle | 1.000 per cycle | bench run +test=workload |
| Clock insertion from the corner pin | at most 595 ps | 503.3 ps (flat, SS, derated) (1.2: 503.8) | 508.3 ps | 478.4 ps | 507.4 ps | 497.8 ps | 497.8 ps | 508.3 ps | release-1.3, clock report |
| Skew across all slices | at most 100 ps | 36.5 ps (1.2: 39.9) | 54.4 ps | 37.6 ps | 47.1 ps | 45.2 ps | 42.7 ps | 48.7 ps | release-1.3, clock report |
| Port registers from their mean | 25 ps (plan), 62.5 ps (sign-off) | 7.1 ps (flat), 22.7 ps (top's sign-off, worst corner) (1.2: 11.2, 16.7) | 11.4 ps (flow), 16.3 ps (top's sign-off); bar 55.6 ps | 6.9 ps (flat), 21.5 ps (top's sign-off) | 12.2 ps (flat), 15.1 ps (top's sign-off) | 4.6 ps (flat), 12.1 ps (top's sign-off) | 10.4 ps (flat), 10.1 ps (top's sign-off) | 9.1 ps (flat), 12.9 ps (top's sign-off) | release-1.3 |
| SLVT share | at most 28% of cells | 3.0% overall (slice 2.3%, top 14.2%) (1.2: 3.3%, top 18.5%) | 2.7% overall (slice 2.6%, top 4.0%) | 2.3% overall (slice 2.3%, top 2.3%) | 0.4% overall (slice 0.4%, top 0.5%) | 1.1% overall (slice 1.2%, top 0.4%) | 0.5% overall (slice 0.5%, top 0.3%) | 0.5% overall (slice 0.5%, top 0.6%) | release-1.3 |
| Channels between slices | at most 12 um | 10.02 um widest | 10.02 um widest | 9.612 um | 9.612 um | 9.612 um | 9.612 um | 9.612 um | release-1.3 |
| Slice utilization at the floorplan | 52% | 52.0% (54.8% routed) | 52.0% (55.1% routed) | 65.0% (68.7% routed; window 64.5% to 66%, ceiling 70%) | 65.0% (67.4% routed) | 65.0% (67.6% routed) | 65.0% (67.8% routed) | 65.0% (67.8% routed) | slice-outline-52, release-1.3 |
| Outline | about 5:2 | 688.8 x 275.1 um (2.5 : 1); slice 164.7 x 117.45 um | the same | 619.38 x 250.83 um (2.47 : 1, 155,359 um2); slice 147.636 x 105.3 um | 3.0's | 3.0's | 3.0's | 3.0's | signoff-clean |
| Static IR drop, slice / top | 1.0% / 2.0% (3% per rail in all) | 0.40% / 1.69% worst rail (VSS) | 0.55% / 1.82% worst rail (VSS) | 0.46% / 1.72% worst rail (VSS) | 0.40% (VDD) / 1.67% (VDD) worst rail | 0.40% (VDD) / 1.67% (VDD) worst rail | 0.46% (VDD) / 1.67% (VDD) worst rail | 0.46% (VDD) / 1.67% (VDD) worst rail | release-1.3 |
| Power on the sustained workload | (estimate 165 mW) | 312 mW, pessimistic (SRAMs counted twice) | 335.8 mW, pessimistic | 312.1 mW, pessimistic | 310.9 mW, pessimistic | 311.2 mW, pessimistic | 311.3 mW, pessimistic | 311.3 mW, pessimistic | release-1.3 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power only | as specified, routing checks pass | as specified | as specified | as specified | as specified | as specified | as specified | release-1.3 |
| 256x128 instances | none in any netlist | none in the slice's and 1.3 top's netlists, GDS, LEF and Liberty | none in the grade's netlists, GDS, LEF and Liberty | none in the compact netlists, GDS, LEF and Liberty | none in the 3.1 netlists, GDS, LEF and Liberty | none in the 3.2 netlists, GDS, LEF and Liberty | none in the 3.3 netlists, GDS, LEF and Liberty | none in the 3.4 netlists, GDS, LEF and Liberty | release-1.3 |
| Slice cells | about 26,000 | 26,836 at synthesis (24 walker entries), 32,011 placed | 26,763 at synthesis, 32,512 placed | 26,836 at synthesis, 32,589 placed | 26,836 at synthesis (3.0's netlist), 30,425 placed | 26,876 at synthesis (teardown mend), 30,685 placed | 26,905 at synthesis (notice mend), 30,745 placed | 26,905 at synthesis (3.3's netlist), 30,745 placed | signoff-clean |
| Top cells of its own | about 13,000 | 11,291 at synthesis (revision 2), 18,202 routed in 1.3 with 220 spares (1.0: 20,735, 1.1: 20,746, 1.2: 18,443) | 11,293 at synthesis (revision 3), 18,257 routed with 220 spares | 11,299 at synthesis (revision 3), 17,660 routed with 220 spares | 11,299 at synthesis (3.0's netlist), 17,306 routed with 220 spares | 11,299 at synthesis (3.0's netlist), 17,391 routed with 220 spares | 11,295 at synthesis (synthesized again), 17,297 routed with 220 spares | 11,402 at synthesis (synthesized again), 17,025 routed with 220 spares | release-1.3 |
| Cells in all levels | about 221,000 | 225,967 at synthesis | 225,360 (sign-off count) | 225,958 (sign-off count) | 225,958 (sign-off count) | 226,278 (sign-off count) | 226,506 (sign-off count) | 226,613 (sign-off count) | signoff-clean |
| ECO 1: cells added / moved | at most 30 / 0 | 11 / 0, 34 nets rerouted |  | | | | |  | release-1.1 |
| ECO 2: cells added / removed / resized / moved | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0; 11 spares used, 38 nets rerouted |  | | | | |  | eco2-record |
| ECO 2: masks changed | metal only, M1 frozen | V1, M2, V2, M3, V3, M4; V0, M1 and V4 up unchanged as masks |  | | | | |  | eco2-record, `make eco2-masks` |

Goals of release 1.3 (the top laid out again for its own power), from run
release-1.3 and its own checks, against releases 1.1 and 1.2, and the same
goals held by release 1.4 (ECO 2 on the 1.3 top), from run release-1.4 and
its own checks:

| Goal | Bound | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|
| Own power on the workload | at most 6.00 mW (1.1: 6.0005 mW) | 6.0005 mW | 6.0475 mW | 5.9441 mW | 5.9443 mW |
| Setup at the top, SS | at least +150 ps | +164.0 ps | +166.3 ps | +187.4 ps | +187.6 ps |
| Flat setup at SS func, top to top / across the boundary | at least +150 / +220 ps | +166.3 / +233.5 ps | +166.7 / +264.5 ps | +197.6 / +232.2 ps | +197.6 / +232.2 ps |
| Hold at FF, top / flat, both modes | at least +5 ps, repair margin at least +5 ps | +2.0 / +2.4 ps, margin -1 ps | +11.5 / +11.5 ps, margin +5 ps | +8.8 / +10.3 ps, margin +5 ps (+10 in the routed repair) | +8.8 / +10.3 ps |
| Spread of clock arrival over the top's registers, core_clk / apb_clk | at most 35 / 50 ps | 81.2 / 99.2 ps | 29.4 / 15.2 ps | 24.7 / 30.7 ps | 24.7 / 30.7 ps |
| IR drop, VDD / VSS | no higher than 1.1 (1.4493% / 1.6883%) | 1.4493% / 1.6883% | 1.4487% / 1.6881% | 1.4487% / 1.6879% | 1.4487% / 1.6879% |
| Own cells without the spare cells | at most 18,223 (1.2) | 20,746 | 18,223 | 17,982 | 17,982 |
| Hold buffers | at most 1,155 (1.2) | 3,750 | 1,155 | 774 | 774 |
| SLVT cells among the top's own cells | at most 3,413 (1.2) | 1,079 | 3,413 | 2,579 | 2,579 |
| Spare cells | as in 1.2 | none | 220 in 10 groups, at most 69 um apart | the same cells and groups, at most 69 um apart | the same; 11 in use (7 of group 0, 4 of group 1) |
| Cells added / removed / resized / moved (1.4) | 0 each | | | | 0 / 0 / 0 / 0 |

Goals of release 2.0 (the 900 MHz grade), from runs g900-slice-s2 and
g900-top-s1 and the own checks on their layouts:

| Goal | Bound | 2.0 |
|---|---|---|
| Period that sign-off timed, `core_clk` | at most 1.111 ns | 1.111 ns, both levels |
| Hold at FF, both modes | at least +5 ps | slice +9.7 ps, top +9.0 ps, flat +10.1 ps |
| Flat setup and hold over the hierarchy, SS and FF, both modes | at least 0 | setup +55.6 ps, hold +10.1 ps at worst |
| Top's own power on the workload | at most 7.02 mW (9/8 of 1.3's 5.9441 mW, plus 5%) | 6.5862 mW |
| Slice's own cells' power on the workload | at most 3.4475 mW (9/8 of 1.3's 2.9185 mW, plus 5%) | 3.4147 mW |
| IR drop per rail, slice / top | at most 1.0% / 2.0% | slice 0.47% / 0.55%, top 1.56% / 1.82% (VDD / VSS) |
| SLVT share of each level's cells | at most 28% | slice 2.6% (837), top 4.0% (728; 2,579 in 1.3) |
| Spread over the top's registers, `core_clk` / `apb_clk` | at most 35 / 50 ps | 26.7 / 28.1 ps |
| Skew across all slices | at most 100 ps | 54.4 ps |
| Insertion from the corner pin | at most 595 ps (restated in the specification) | 508.3 ps |
| Channels between slices | at most 12 um | 10.02 um |
| Outline and macro places | those of 1.x | equal (`check-macro-places-slice-g900`, `check-slice-places-g900`) |
| Testbench at 1.111 ns | 1.000 translations a cycle, hits in 7 cycles | 1.000, 7 cycles, both levels |

Goals of release 3.0 (the compact derivative), from runs compact-slice-s1
and compact-top-s1 and the own checks on their layouts (run
compact-closure):

| Goal | Bound | 3.0 |
|---|---|---|
| Top's die | at most 161,000 um2, aspect 2.3 to 2.7 | 155,359 um2, 2.47 |
| Slice utilization | 64.5% to 66% at the floorplan after the scan swap, routed at most 70% | 65.0%, 68.7% routed |
| Setup at SS, both levels and flat, both modes | at least 0 | slice +118.8 ps, top +156.7 ps, flat +101.0 ps |
| Hold at FF, both levels and flat, both modes | at least +5 ps | slice +12.4 ps, top +9.1 ps, flat +10.2 ps |
| Top's own power on the workload | at most 6.00 mW (1.3's bound) | 5.5730 mW |
| Slice's own cells' power on the workload | at most 3.0644 mW (1.05 x 1.3's 2.9185 mW) | 2.9776 mW |
| IR drop per rail, slice / top | at most 1.0% / 2.0% | slice 0.43% / 0.46%, top 1.56% / 1.72% (VDD / VSS) |
| Insertion from the corner pin | at most 595 ps | 478.4 ps |
| Skew across all slices | at most 100 ps | 37.6 ps |
| Spread over the top's registers, `core_clk` / `apb_clk` | at most 35 / 50 ps | 24.1 / 17.5 ps |
| SLVT share of each level's cells | at most 28% | slice 2.3% (756), top 2.3% (408) |
| Channels between slices | at most 12 um | 9.612 um |
| Fabric and walk pins | within the spine's height, none beside a slice | all 254, the nearest 1.986 um inside |
| `scan_en` at every scan and gate enable, flat at SS | within one shift cycle less the setup | 1,795.1 ps at worst against 9,959.0 ps, 64,337 pins |
| Testbench at 1.25 ns | 1.000 translations a cycle, hits in 7 cycles | 1.000, 7 cycles, both levels |
| Frozen ports and pin order | those of the 1.x slice and the 1.0 top | passed at both levels |

Goals of release 3.1, from runs r31-slice-full and r31-top-full and the own
checks on their layouts (run r31-closure), and the same goals held by releases
3.2 to 3.4 with those of their own, from runs r32-slice-full, r32-top-full and
r32-closure, r33-slice-full, r33-top-full and r33-closure, and r34-slice-full,
r34-top-full and r34-closure (the teardown figures from the simulator runs of
`make check-teardown-tests-3.4`, `check-teardown-tests-3.3-bad` and their
3.3 and 3.2 counterparts):

| Goal | Bound | 3.0 | 3.1 | 3.2 | 3.3 | 3.4 |
|---|---|---|---|---|---|---|
| Slice's own cells on the workload | at most 2.9185 mW (1.x, run release-1.3) | 2.9776 mW | 2.8312 mW | 2.8730 mW | 2.8760 mW | 2.8760 mW |
| Slice's clock network (run r31-slice-clock-power) | 0.9247 mW for the goal above | 0.9611 mW | 0.9113 mW | 0.8912 mW | 0.8871 mW | 0.8871 mW (3.3's slice) |
| Slice buffers | at most 4,090 (1.05 x 1.4.1's 3,895) | 4,461 | 1,872 (and 367 delay cells) | 1,906 (and 445 delay cells) | 1,970 (and 410 delay cells) | 1,970 (and 410 delay cells) |
| Top's own power on the workload | at most 3.0's 5.5730 mW | 5.5730 mW | 5.5440 mW | 5.5551 mW | **5.6172 mW, missed** (pending) | 5.5608 mW |
| Top's buffers and delay cells | fewer than 3.0's 6,119 | 6,119 | 5,752 | 5,822 | 5,731 (5,248 and 483) | 5,414 (4,971 and 443) |
| Setup at SS, slice / top / flat | at least +62.5 ps | +118.8 / +156.7 / +101.0 ps | +78.1 / +69.1 / +69.2 ps | +84.2 / +69.1 / +69.4 ps | +89.2 / +69.1 / +70.6 ps | +89.2 / +69.7 / +70.5 ps |
| Hold at FF, both modes, slice / top / flat | at least +5 ps | +12.4 / +9.1 / +10.2 ps | +9.0 / +8.0 / +8.1 ps | +10.1 / +8.1 / +8.1 ps | +10.0 / +8.1 / +7.4 ps | +10.0 / +8.4 / +8.4 ps |
| Correlation tables, flow against sign-off | within 3 ps hold, 5 ps setup, none unmatched | past the bounds at 93 setup and 6 hold ends of the slice, 237 and 59 of the top (run correlation) | 0.00 ps at all 3,057 ends of the slice and 1,313 of the top | 0.00 ps at all 3,164 ends of the slice and 1,318 of the top | 0.00 ps at all 3,176 ends of the slice and 1,305 of the top | 0.00 ps at all 3,176 ends of the slice and 1,305 of the top |
| Die, utilization | 3.0's 155,359 um2; slice 65.0%, at most 70% routed | 155,359 um2, 65.0% / 68.7% | 155,359 um2, 65.0% / 67.4% | 155,359 um2, 65.0% / 67.6% | 155,359 um2, 65.0% / 67.8% | 155,359 um2, 65.0% / 67.8% |
| Drop per rail, slice / top | 1.0% / 2.0%, top VSS at most 3.0's 1.7245714285714284% | 0.43% / 0.46%, 1.5607% / 1.7246% | 0.40% / 0.39%, 1.6663% / 1.5596% | 0.40% / 0.39%, 1.6681% / 1.5614% | 0.46% / 0.39%, 1.6683% / 1.5613% | 0.46% / 0.39%, 1.6684% / 1.5616% |
| Insertion, skew across slices | at most 595 / 100 ps | 478.4 / 37.6 ps | 507.4 / 47.1 ps | 497.8 / 45.2 ps | 497.8 / 42.7 ps | 508.3 / 48.7 ps |
| Spread over the top's registers, `core_clk` / `apb_clk` | at most 35 / 50 ps | 24.1 / 17.5 ps | 23.2 / 29.3 ps | 25.9 / 17.4 ps | 24.2 / 17.3 ps | 25.2 / 25.5 ps |
| SLVT share, slice / top | at most 28% | 2.3% / 2.3% | 0.4% / 0.5% | 1.2% / 0.4% | 0.5% / 0.3% | 0.5% / 0.6% |
| Channels; 256x128 | at most 12 um; none | 9.612 um; none | 9.612 um; none | 9.612 um; none | 9.612 um; none | 9.612 um; none |
| Fabric and walk pins | within the spine | all 254 | all 254, the nearest 1.986 um inside | all 254, the nearest 1.986 um inside | all 254, the nearest 1.986 um inside | all 254, the nearest 1.986 um inside |
| M7 pair over each slice's middle | centred | 0.27 um west | within 0.002 um | within 0.01 um | within 0.01 um | within 0.01 um |
| `scan_en` at every enable, from the mean-arrival reference, propagated clocks | within one shift cycle less setup | not checked so | 1,355.1 ps, slack 8,419.8 ps at worst, 64,337 pins | 1,377.0 ps, slack 8,491.9 ps at worst, 64,449 pins | 1,236.6 ps, slack 8,588.7 ps at worst, 64,449 pins | 1,824.3 ps, slack 7,945.3 ps at worst, 64,457 pins |
| Frozen ports, pins, pin order, outline; macro places; bump sites | 3.0's | | passed at both levels; equal; equal | passed at both levels; equal; equal | passed at both levels; equal; equal | passed at both levels; equal; equal |
| Testbench at 1.25 ns | 1.000 translations a cycle, hits in 7 cycles | 1.000, 7 | 1.000, 7, both levels | 1.000, 7, both levels | 1.000, 7, both levels | 1.000, 7, both levels |
| Teardown under a request in every cycle to one slice, another tenant's and its own | done within 5,000 cycles of the write, its 20 parked requests answered while the stream runs | | not done after 5,023 cycles (3.1's RTL) | done after 2,283 and 2,644 cycles, 20 of 20 answered | done after 2,283 and 2,427 cycles, 20 of 20 answered | done after 2,283 and 2,427 cycles, 20 of 20 answered |
| Another tenant's first walk read where the torn-down tenant holds every walker entry, 30 and 28 of its requests | within one read latency (300 cycles) and 100 cycles of the write | | 7,346 and 7,341 cycles (3.1's RTL) | 188 and 189 cycles | 188 and 189 cycles | 188 and 189 cycles |
| Hand-off SDCs read without the sign-off tooling | every file, every constraint family of the project's SDC | | none of 4 (`check-handoff-sdc-3.2-bad`) | 4 of 4 (`check-handoff-sdc-3.2`) | 4 of 4 (`check-handoff-sdc-3.3`; the copies fail 4 of 4) | 4 of 4 (`check-handoff-sdc-3.4`; the copies fail 4 of 4) |
| Another tenant's first walk read where the torn-down tenant's misses also fill the slice's input queue and the top's buffer, 38 and 40 of its requests | within one read latency (300 cycles) and 100 cycles of the write | | | 7,353 and 7,355 cycles (3.2's RTL) | 188 and 188 cycles | 188 and 188 cycles |
| Longest wait at the port of another tenant's request while a command waits behind a third tenant's misses that fill one slice's input queue, teardown and context write | at most one read latency (300 cycles) and 100 cycles | | | | 7,329 and 7,281 cycles (3.3's RTL) | 5 and 1 cycles |

On the bench's APB run, which opens the gates that the workload leaves
mostly closed more often than any other run (9.5% of their edges against
6.7%), the 1.2 layout draws 4.7220 mW of the top's own power and 1.3's layout
r22 4.5851 mW (runs top12-apb-power and top13-apb-power, `signoff run
signoff/atu_top_rel1N_apb.toml --only power`; r22 has the release's clock
and pads and 248 fewer hold buffers); 1.3 is lower there too.

The SRAM views are the kit's fakeram models, which exist at the typical
corner only, so every path through an SRAM and every power and IR figure is
an estimate. The power check adds the specification's 2.0 mW per 256x64 and
1.2 mW per 128x64 to each SRAM's own Liberty power (its clock pin alone gives
about 2.15 mW at 800 MHz), so the SRAMs count about twice: 35.3 of the
38.3 mW of a slice. The 312 mW and the drops that rest on it are therefore
pessimistic. Counted once, the die would take about 148 to 194 mW, near the
first estimate of 165 mW (see the specification, Power grid).

Flat timing of the whole hierarchy with the 1.3 top (`make
check-flat-timing-top13`, run release-1.3) against each level timed alone,
setup / hold in ps. All of these use the layout flow's extraction, on which
the slice reads +80.0 ps; the sign-off command's own extraction reads the
same slice at +104.2 ps. The top alone is the flow's routed report
(`make top13-timing`, layout r23 of run top13-layout, the same layout).

| Corner, mode | Flat, whole design | Flat, inside slices | Flat, top to slice | Flat, top to top | Top alone (slice model) | Slice alone |
|---|---|---|---|---|---|---|
| SS func | +80.0 / +19.2 | +80.0 / +34.4 | +232.2 / +19.2 | +197.6 / +22.0 | +196.4 / +19.0 | +80.0 / +28.1 |
| SS shift | +1069.5 / +19.2 | +8830.0 / +34.4 | +4889.4 / +19.2 | +1069.5 / +22.0 | | |
| FF func | +360.8 / +10.3 | +598.0 / +13.9 | +643.2 / +10.6 | +360.8 / +10.3 | +360.4 / +10.0 | +181.2 / +13.9 |
| FF shift | +1155.5 / +10.3 | +9348.0 / +13.9 | +5304.6 / +10.6 | +1155.5 / +10.3 | | |

The workload run of the top's testbench prints these lines (runs
signoff-clean, both levels):

    FIGURE translations_per_cycle 1.000
    FIGURE hit_latency_cycles 7

It offers 4,000 hits, one per cycle to the slices in turn, and fails if any
hit is not taken exactly seven cycles after its request or if `req_ready`
falls once (see the specification, Hit pipeline).

## What is closed and what is open

The RTL is frozen at commit cd52c77 (see the specification, RTL freeze).
Revisions 2 and 3 are patches on it in `eco/`, release 3.2 mends the slice
by one more (`eco/atu_slice_teardown_rtl.patch`), release 3.3 the slice
and the top's dispatch by another (`eco/atu_teardown_notice_rtl.patch`), and
release 3.4 the dispatch by a third (`eco/atu_dispatch_command_rtl.patch`).

Closed:

- Release 3.4: in the working build, with their records, the 3.3 slice as
  `atu_slice_34` is SIGNOFF PASS (run r34-slice-full, 29 checks; setup +89.2 ps, hold +10.0 ps, own cells
  2.8760 mW; mutants 90% and 80%), and the new top passes all but the
  planted fault (run r34-top-full, 30 checks; setup +69.7 ps, hold +8.4 ps,
  own power 5.5608 mW against at most 5.5730, drop 1.6684% / 1.5616%),
  whose patch named 3.3's copy of the RTL and is mended (run
  r34-top-faults). The project's own checks on the 3.4 layouts passed, 37
  steps of `make signoff-checks-3.4` (run r34-closure;
  the drop checks and the top's correlation table ran again once the runs
  they read had reported): the eleven teardown tests on 3.4's RTL, the two
  new ones failing on 3.3's with three controls passing, the earlier
  teardown checks, the four-state simulation, the flat timing (+70.5 /
  +8.4 ps), the correlation tables at all 3,176 ends of the slice and 1,305
  of the top, and the hand-off SDCs (4 of 4, the copies failing 4 of 4).
  CI of a1f34c1 on a fresh clone with an empty environment passed 14 of 14
  steps in 3,497 s, beside the release run of the same commit. No clean
  release run of 3.4 had ended when these figures were written.
- The teardown's sweep is held to its share of a busy slice at the ports:
  `teardown_sweep_share` streams another tenant's hits into one slice at one
  a cycle through a teardown, and that tenant must get seven translations
  in eight cycles, less 11, over the teardown and over each 256 cycles of
  it. On 3.4's RTL it got 1,873 in 2,139 cycles and 224 in every 256 (at
  least 1,860 and 213). With a planted fault that forces a sweep slot in
  every cycle that is not granted, it got 295 in 552 cycles and the test
  fails, while `teardown_stream` still passes (`make
  check-teardown-tests-3.4` and `check-sweep-share-bad`, in `make signoff`
  and CI; see the verification document, Release 3.4). Runs r34-top-full
  and r34-closure ran before the test existed; it changes no RTL or layout.
  CI of 4f7f1b6, the commit that added the test, on a fresh clone with an
  empty environment passed 14 of 14 steps in 1,850 s, the sweep-share test
  and its check on the fault among them.

- Release 3.3 is commit 73745e9. A clean `make signoff
  SIGNOFF_FLAGS=--release` of it, in 2 h 36 min (9,336 s), gave 48 steps
  passed and 1 failed. The 3.3 slice is SIGNOFF PASS at the release bars
  with the lock check applied (30 checks with its record; setup +89.2 ps,
  hold +10.0 ps, own cells 2.8760 mW). Every own check passed: the
  four-state simulation, the eight teardown tests on 3.3's RTL, the two new
  tests failing on 3.2's RTL with their controls passing, the tests of 3.2's
  faults on 3.1's RTL, the hand-off SDCs (4 of 4, and their bad input
  failing 4 of 4), the correlation tables at all 3,176 ends of the slice and
  1,305 of the top, and 3.0's hand-off against its manifest. The failed step
  is the top's run, SIGNOFF FAIL on its own-power goal alone (31 checks
  passed, 5.6172 mW against 5.5730; see Open). The clone's synthesized
  netlists and routed DEFs equal the working build's (run release-3.3). CI
  of 73745e9 passed 12 of 12 in 1,746 s.

- Release 3.2 is commit 73c44cc. A clean `make signoff
  SIGNOFF_FLAGS=--release` of it, in 2 h 37 min (9,439 s), gave 47 steps passed and none failed: both 3.2 levels
  SIGNOFF PASS with their record checks (slice 29 checks; setup +84.2 ps,
  hold +10.1 ps, own cells 2.8730 mW; top 31 checks; setup +69.1 ps, hold
  +8.1 ps, own power 5.5551 mW, drop 1.67% / 1.56%), all own checks of 3.1
  on the 3.2 layouts, the four-state simulation on the patched RTL, the six
  teardown tests on 3.2's RTL (`make check-teardown-tests-3.2`) and the five
  fault tests failing on 3.1's with the control passing
  (`check-teardown-tests-3.1-bad`), and the clone's routed DEFs equal the
  working build's (run release-3.2). Later commits run the teardown tests
  in the simulator of `tools/sim.mk` and give the 3.2 equivalence check a
  folder of its own, and change no layout; CI of 05fc9b8 passed 10 of 10 in
  1,317 s. The working build's first full top run (r32-top-full) had failed
  its design check only, because the teardown tests stood among the bench's
  runs and a bench takes twelve at most (run r32-teardown). No row of
  either 3.2 level is in `signoff/pending`.
- Hand-off SDCs: release 3.2's SDCs carry each port budget's reference
  resolved in sign-off's sessions of the final layout and read in a plain
  timing session without the sign-off tooling (`make check-handoff-sdc-3.2`);
  the SDCs as copied before fail that check (`check-handoff-sdc-3.2-bad`).
- Release 3.1 is commit fe15277. A clean `make signoff
  SIGNOFF_FLAGS=--release` of it, in 1 h 15 min (4,530 s), gave 41 steps
  passed and none failed: both 3.1 levels SIGNOFF PASS with their record
  checks (slice 30 checks, top 32), all 31 own checks, the correlation
  tables and 3.0's hand-off against its manifest among them, and the clone's
  routed DEFs equal the working build's (run release-3.1). The first clean
  run, of bfdefa8, stopped at both tops' pictures for want of the 1.x
  platform copy, which fe15277 sets up first. `make handoff-3.1` gives the
  3.1 views, whose manifest is committed in `doc/releases/3.1`.
- Release 3.1's goals are met in the working build (runs r31-slice-full,
  r31-top-full and r31-closure): the slice's own cells 2.8312 mW (at most
  2.9185) with its clock network at 0.9113 mW, 1,872 slice buffers (at most
  4,090), the top's own power 5.5440 mW (at most 5.5730) and 5,752 buffers
  and delay cells (fewer than 6,119), setup +78.1 / +69.1 / +69.2 ps and hold
  +9.0 / +8.0 / +8.1 ps at the slice, the top and flat. The gap between the
  flow's extraction and sign-off's is traced to the router's extraction
  engine, and the 3.1 levels extract as sign-off does, so the input captures'
  20 ps of extra hold uncertainty and the slice's 566 extra buffers are gone
  (runs correlation, r31-slice-clock-power). No row of either 3.1 level is in
  `signoff/pending`.
- Release 3.0 is remade: `make signoff-3.0 SIGNOFF_FLAGS=--release` of
  9e44538 passed all 34 steps in 1 h 23 min, both compact levels SIGNOFF
  PASS, and `make check-handoff-3.0` in the same clone rebuilt 3.0's hand-off
  equal to its committed manifest but the top's GDS (merge dates). The
  headers of the 2.0 and 3.0 manifests now name no machine folder, their rows
  unchanged (run release-3.1).
- Release 3.0, the compact derivative, is commit 42b54fa. A clean `make
  signoff SIGNOFF_FLAGS=--release` of b22ec36, in 1 h 22 min, gave SIGNOFF
  PASS for the compact slice (30 checks; setup +118.8 ps, hold +12.4 ps, own
  cells 2.9776 mW) and the compact top (32 checks; setup +156.7 ps, hold
  +9.1 ps, own power 5.5730 mW, die 155,359 um2), every goal met, and 24 of
  its 25 own checks passed, check-handoff-2.0 among them (run release-3.0).
  The 25th, the top's cells by class against 1.4.1, stopped for want of ECO
  2's DEF, which 42b54fa makes first; it then passed in the same clone. A
  second clean run of the whole of `make signoff SIGNOFF_FLAGS=--release`
  at 42b54fa gave 34 steps passed and none failed (1 h 14 min), both
  compact levels signed off. The clones' routed DEFs equal the working
  build's. `make signoff-2.0` at the
  release bars remade 2.0 with all 31 steps passed. `make handoff-3.0` gives
  the 3.0 views, whose manifest is committed in `doc/releases/3.0`. No row of
  either compact level is in `signoff/pending`.
- Release 2.0, the 900 MHz grade, is commit 8522507 with the fix of one
  make rule in 36cb49c. A clean `make signoff SIGNOFF_FLAGS=--release` of
  8522507, in 1 h 33 min, gave SIGNOFF PASS at 1.111 ns for the grade slice
  (29 checks; setup +30.8 ps, hold +9.7 ps, own cells 3.4147 mW) and the
  grade top (32 checks; setup +79.2 ps, hold +9.0 ps, own power 6.5862 mW),
  every goal met, and all 20 own checks on the grade's layouts passed (run
  release-2.0). Its 21st step, `check-handoff-1.4`, stopped on a missing
  rule for the 1.3 top's GDS; 36cb49c makes the 1.3 top first, and the
  check then passed in the same clone. A second clean run of the whole of
  `make signoff SIGNOFF_FLAGS=--release` at 36cb49c gave 31 steps passed and
  none failed, both levels signed off. `make signoff-1.4` at the release
  bars remade 1.4.1 (both levels SIGNOFF PASS, 19 own checks) and its
  hand-off equals 1.4.1's manifest. No RTL changed (run g900-closure).
- Release 1.4.1 (the 1.4 layout, unchanged, signed off with the frozen
  check's `except` list) is commit 1b1b5ce. A clean `make signoff
  SIGNOFF_FLAGS=--release` of it, in 1 h 31 min, gave SIGNOFF PASS for the
  slice (29 checks) and for the ECO 2 top (32 checks), and all 19 own checks
  passed (run release-1.4.1). The frozen check excepts 31 nets by name, the
  names that its M1 item printed in run release-1.4, one new VIA12 each; every
  via lands inside an M1 pin of a cell on its net (`make eco2-via-pins`), and
  the M1 mask is unchanged (`make check-masks-eco2`). `make handoff-1.4`
  (then `make handoff`) gave a manifest equal to 1.4's in every row but the
  notes and the top's GDS (merge dates). `signoff/pending` holds only release
  1.2's own-power row.
- Release 1.4 (revision 3 by ECO 2, metal only, on the 1.3 top) is commit
  42e32cc. A clean `make signoff SIGNOFF_FLAGS=--release` of it, in 1 h
  36 min, gave SIGNOFF PASS for the slice (29 checks), passed all 19 of the
  project's own checks on the 1.4 layout (1.3's 17 on the 1.4 layout with
  the drop per rail from the ECO 2 top's own report, the spare list, the
  masks, and the 1.3 hand-off rebuilt against its committed manifest), and
  passed 31 checks of the ECO 2 top: equivalence with revision 3's
  synthesis, the bench, coverage, mutants, gate-level simulation and the
  planted revision 2 `STATUS` on revision 3, DRC, LVS, timing, power, IR,
  its 13 goals (cells added, removed, resized and moved all 0, 1.3's goals
  held) and the record check. It failed only the frozen check's M1 item,
  so it was not signed off at the release bars (run release-1.4); release
  1.4.1 signs off the same layout. 11 spares of groups 0 and 1 are in use, the new nets run on
  M2 to M4 only, and the masks that changed are V1, M2, V2, M3, V3 and M4.
  The DRC deck's windows held all 11 spares and all 37 rerouted nets.
- Release 1.3 is remade: in the 1.4 release clone, `make handoff-1.3` gave
  the committed 1.3 manifest in every row but the top's GDS (merge dates),
  and `make signoff-1.3` in the working build (1 h 24 min) gave SIGNOFF
  PASS for the slice and the 1.3 top (31 checks) and passed its 17 own
  checks (run release-1.4).
- Release 1.3 (the top laid out again for its own power) is commit
  606496d. A clean `make signoff SIGNOFF_FLAGS=--release` of it, in 1 h
  16 min, gave SIGNOFF PASS for the slice (29 checks) and for the 1.3 top
  (31 checks, its nine goals and the record check among them), and all 17
  of the project's own checks passed (run release-1.3). Every goal of 1.3
  is met: own power on the workload 5.9441 mW against 6.00 mW (1.2:
  6.0475 mW), setup +187.4 ps, hold +8.8 ps at FF, 17,982 own cells without
  spares, and by the own checks 774 hold buffers, 2,579
  SLVT cells, spread 24.7 / 30.7 ps, flat +197.6 ps top to top and +232.2 ps
  across the boundary, drop 1.4487% / 1.6879%. Where the top's SLVT cells
  come from is traced (run top13-layout): the setup repair after the clock
  tree, which closes about 340 ps on the response merge's arbitration paths
  and sizes every cell together, chose about 2,100 of them, and the routed
  Vt recovery returns 960 whose paths keep +240 ps.
- Release 1.2 is remade: in the release clone `make handoff-1.2` gave the
  committed 1.2 manifest in every row but the top's GDS (merge dates), and
  `make signoff-1.2` in the working build (77 min) gave SIGNOFF PASS for the
  slice, SIGNOFF OPEN for the 1.2 top (30 passed, the own-power goal open as
  listed, 6.0475 mW) and passed its 13 own checks (run release-1.3).
- Release 1.2 (the top laid out again at revision 2) is commit c80e7d1. A
  clean `make signoff SIGNOFF_FLAGS=--release` of it, in 1 h 19 min, gave
  SIGNOFF PASS for the slice (29 checks), passed all 13 of the project's
  own checks on the 1.2 layout, and passed 30 checks of the 1.2 top,
  frozen, DRC, LVS, equivalence, the bench and mutants among them; the top
  failed only on the goal on its own power, which is open (below), so the
  1.2 top is not signed off at the release bars (run release-1.2). Its
  gated clock trees are balanced (29.4 ps on `core_clk`, 15.2 ps on
  `apb_clk`, against 81.2 and 99.2 ps in 1.1), hold is repaired at +5 ps
  and reads +11.5 ps at FF, it has 1,155 hold buffers against 3,750 and
  18,223 own cells without its 220 spare cells against 20,746.
- Release 1.1 (ECO 1 on the frozen top) is commit d7e869d. A clean
  `make signoff SIGNOFF_FLAGS=--release` of it gave SIGNOFF PASS for the
  slice (29 checks), the 1.0 top (30) and the ECO top (32, the frozen check,
  its goals and the planted wrap of `STRAY_COUNT` among them), and all 19 of
  the project's own checks passed, in 2 h 15 min (run release-1.1). The
  slice's run includes the last testbench case of release 1.0 (commit
  172a902). The kit's DRC deck ran on 387 of the die's 1,932 windows, and
  these held all 11 of the ECO's cells and all 34 rerouted nets.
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
- `make handoff` builds the views of both levels of release 1.4, the top's
  LEF abstract, three Liberty models, the spare-cell list and the masks that
  changed included, and `make handoff-1.3`, `make handoff-1.2`, `make
  handoff-1.1` and `make handoff-1.0` those of the earlier releases (see the
  integration notes). `make handoff-1.2` gave the committed 1.2 manifest
  in every row but the top's GDS after each change of the shared scripts
  (run top13-layout).
- CI runs in 1,068 s on a fresh clone of 585ac1a, the ECO's testbench included (run ci-lanes); `.ci/run` on a fresh clone of 2a9b417 with an empty environment passed all 8 steps in 1,053 s, ECO 2's bench (220 s) in the lane of the slice flow (run ci-lanes); on a fresh clone of 96bfa67 (release 2.0's make files) it passed all 8 in 1,118 s beside a release run; on a fresh clone of 01f73cf (release 3.0's make files, the compact slice placed with its floorplan check at 67.1%, within 64.5% to 70%) it passed all 8 in 973 s with an empty environment (`env -i`, only `PATH` kept) beside a release run (run release-3.0); on a fresh clone of 69affdb (release 3.1's make files, the 3.1 slice placed at 67.1%) all 8 passed in 1,019 s with an empty environment beside two release runs (run release-3.1).

Open:

- Release 3.4: the top's own power is 5.5608 mW against the goal of at most
  5.5730 mW, 0.2% of margin, and the placement that meets it rests on the
  3.2 top's register places; a top laid out without them drew 5.6828 mW
  (run r34-top-power). A command still waits for the walks of a tenant whose
  misses fill a slice's input queue before it enters that queue, so a
  teardown of another tenant, or a context write, ends only when those walks
  end (about 7,900 and 7,350 cycles in the tests); only that slice's
  requests wait with it, and a request for that slice at the head of the
  top's input buffer holds the requests behind it, as the interface says.
  The four new tests run in the project's check and in the extra bench of
  both 3.4 configurations, which counts for coverage and mutants but not at
  a release. The sweep-share test bounds spans of 256 cycles and the whole
  teardown, not each eight cycles: where the top took the seven idle
  slices' markers, the streaming tenant lost two adjacent cycles. The
  committed 3.4 manifest (`doc/releases/3.4/manifest.tsv`) is the working
  build's hand-off at a1f34c1, and the integration note has changed since,
  so a hand-off built now differs from it in that row. The slice still trusts kind 2 on its `in_kind` without
  `in_valid`; the top now drives it only to a slice that has not yet taken
  a pending teardown.
- Release 3.3: the released top's own power is 5.6172 mW against the goal
  of at most 5.5730 mW (runs r33-top-full and release-3.3), 0.8% over, so
  the top of the release run is not signed off (row in `signoff/pending`).
  Of three layouts, the top synthesized again (the release's) and 3.0's
  netlist with the change made in it (5.8245 mW) miss the goal, and the ECO
  on the routed 3.2 top meets it (5.5650 mW) with SIGNOFF PASS in the working
  build (run r33-top-eco-full). The ECO top never became a step of `make
  signoff` and had no clean release run; it runs at commit 3398e1e and is
  outside the build since release 3.4, whose top is laid out again and
  replaces the 3.3 top (see Release 3.4). The 3.3 hand-off carries the
  released top. The slice bench's noise now
  keeps off kind 2, and only its `mix` run holds a teardown back for a
  credit, for five cycles, so the notice path of the slice is exercised at
  the top level alone; the two new teardown tests count for coverage and
  mutants in the extra bench and not at a release, as 3.2's do. A slice
  trusts kind 2 on the bus without `in_valid`, so a stray kind 2 from a
  parent other than this top would kill the walks of the tenant on the bus
  (the top drives it only while a teardown is pending). The bench's reset
  tests had a race between a forked context write and the first access
  after an APB reset, which 3.2's RTL passed only by its timing (seeds 17
  and 22 failed on it); it is mended in the testbench.
- Release 3.2: the teardown tests are not among the sign-off command's bench
  runs, which a bench holds at most twelve of, all taken by the earlier
  tests. They run in the project's check in the simulator, and in an
  extra bench of both 3.2 configurations that counts for coverage and
  mutants but not at a release. At a release the slice's mutants are held
  by the twelve runs alone: 26 of 30 caught in run r32-slice-full, the bar.
  Two survivors touch the mend. A command that waits for miss-queue room
  like a request (`head_request` stuck at 1) shows only when a command
  finds the miss queue full, which none of the twelve runs reaches; the test
  `context_write_walker_held`, in the project's check and the extra bench,
  catches it (927 against 16 `apb_clk` cycles). A context write that no
  longer kills its tenant's walks at E3 (`cmd_hit` stuck at 0 for one entry)
  changes only which of the two outcomes that the interface allows a racing
  request gets, so no test at the ports can catch it; it stays a survivor. The top's own power is 5.5551 mW against 5.5730,
  0.3% of margin. The hand-off SDCs name a register clock pin inside the
  block as the reference of each budget, so they serve a parent that times
  the block from its netlist; a parent that reads only the Liberty model
  must set the reference itself, from the mean arrival that each file gives
  in a comment.
- Release 3.1: the top's own power is 5.5440 mW against 3.0's 5.5730 mW,
  0.5% of margin. Its clock network draws 0.069 mW more than 3.0's, since
  the slice's LVT clock buffers arrive later and the trim pads the top's
  gated groups to them. The centred M7 straps are 0.416 um wide rather than
  0.544 um so that 3.0's south pins keep their places, and the top's VDD
  drop rose from 1.56% to 1.67% (VSS fell from 1.72% to 1.56%). The flat
  timing is the router's, whose timer reads some cell arcs faster than sign-off's
  openroad (up to 5.8 ps on an AO32x1 arc at FF), and the same-timer flat
  against alone comparison of 3.1 (`make flat-alone-hold-same-timer-3.1`)
  fails in the functional mode on one scan chain head, which flat leaves
  untimed there and the slice alone times from its input budget. The top's
  setup margin keeps the 1 ps that the 3.0 top's session offset needed; on
  3.1 the flow's session never read setup better than sign-off's way at the
  top (run correlation).
- Release 3.0: the compact top's VSS drop is 1.72% of its 2.0%, 0.28 points
  of margin, and the routed slice reads 68.7% (the sign-off command's count
  69.2%) under its 70% ceiling. The M7 strap pair lands 0.27 um west of each
  slice's middle, since the grid builder centres the first strap on the
  offset that the script computes as its edge (release 3.1 centres it).
  The slice's hold repair of the input captures is the grade's, unchanged;
  of the 566 buffers that the slice gained over 1.4.1, 522 are that repair's
  and 51 the clock tree's extra level (run r31-slice-clock-power). The
  `scan_en` check times against ideal clocks with no uncertainty (release
  3.1's check launches from the mean-arrival reference). With the die script's rounding of the column pitch to whole
  strap pitches, the die goal holds down to about 62.8% of slice
  utilization, not the 62.5% fallback floor of the specification; the
  fallback was not needed.
- The grade slice's own cells take 3.4147 mW of their 3.4475 mW bound, 1%
  of margin. Skew across all slices is 54.4 ps at 1.111 ns against 36.5 ps
  in 1.3, within 100 ps; the rise is traced to the grade slice's clock tree,
  one level deeper than 1.x's (run clock-skew-slices).
- The grade's flow drops `scan_en`'s setup into the scan and gate enables,
  which sign-off times in neither mode (held low in functional mode, high in
  shift), as in 1.x. A tester must let `scan_en` settle over shift cycles
  before a capture. The project's `scan_en` check of release 3.0, run once
  on the 2.0 layouts while it was written, read 2,044.5 ps at worst against
  9,948.5 ps; it is not a step of `make signoff-2.0`.
- The grade's clock report reads the 1.x constraints for the clock's
  arrivals, which do not depend on the period; flat timing and the register
  spread read the grade's.

- Release 1.2's top stays as released: its own power on the workload is
  6.0475 mW, 0.8% over release 1.1's 6.0005 mW, and its row stands in
  `signoff/pending`. Release 1.3 recovers that power in a layout of its own
  (below); 1.2 is kept buildable unchanged.
- Releases 1.3 to 3.0 time their routed repairs on the router's own
  extraction, which reads about 8% more capacitance than sign-off's OpenRCX
  and times the long clock runs to the port taps about 10 ps earlier at FF
  (runs top13-layout, correlation), so hold on their input ports is repaired
  with 12 ps more uncertainty than the constraints give. Release 3.1
  extracts as sign-off does and needs none.
- VSS keeps 0.3 points of margin at the top (1.69% of 2.0%). More needs bump
  sites nearer the slices' middles.
- In release 1.0 and 1.1 the top's own registers spread by 77.8 ps on
  `core_clk` because the trees under its clock gates are not balanced (run
  top-clock-skew); release 1.2 balances them.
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

`make handoff-1.0` puts the views of release 1.0 in `build/handoff-1.0`:

| Level | Views |
|---|---|
| `atu_top` | `atu_top.gds` (slices merged), `atu_top.v`, `atu_top.spef`, `atu_top.sdc`, `atu_top_shift.sdc`, `atu_top.lef`, `atu_top_slow.lib`, `atu_top_typ.lib`, `atu_top_fast.lib` |
| `atu_slice` | `atu_slice.gds`, `atu_slice.v`, `atu_slice.spef`, `atu_slice.sdc`, `atu_slice.lef`, `atu_slice_slow.lib`, `atu_slice_typ.lib`, `atu_slice_fast.lib` |
| notes | `integration.rst`, `macro_placement.rst` |

Nothing is listed in `signoff/pending`. The estimates named above (SRAM
timing and power) come with the kit's SRAM views and stay estimates.

## Release 1.1

Release 1.1 is revision 2 of the design. `STRAY_COUNT` holds at 255 until a
core reset instead of wrapping to 0, and `ID` reads 0x4154_5502 (see the
interface, Revisions). The change was made as ECO 1 on the routed top of
release 1.0, which stays frozen. The RTL and testbench changes are patches in
`eco/`, which make applies to a copy in `build/eco1/source`, and the ECO is
the scripted stage `eco/atu_top_eco1.tcl` on a copy of the 1.0 final
database (run record eco1). It adds 11 gates in place of filler and decap
cells, moves no cell and routes 34 nets again. The slices are unchanged.

Release 1.1 is commit d7e869d. A clean `make signoff SIGNOFF_FLAGS=--release`
of it, on a fresh clone with an empty build folder, signed off all three
configurations at the release bars (run release-1.1, 2 h 15 min):

| Level | Verdict | Checks | Setup SS / hold FF |
|---|---|---|---|
| `atu_slice` | SIGNOFF PASS | 29 passed, 5 not applicable | +104.2 / +12.6 ps |
| `atu_top` (1.0) | SIGNOFF PASS | 30 passed, 4 not applicable | +164.0 / +2.0 ps |
| `atu_top_eco1` (1.1) | SIGNOFF PASS | 32 passed, 2 not applicable | +164.0 / +2.0 ps |

The ECO top's frozen check found no change against the 1.0 routed DEF, with
11 cells added and none moved, removed or resized, and 34 nets rerouted. Its
faults check planted the wrap of `STRAY_COUNT`, which the bench's apb run
caught. The project's own checks passed on both top layouts, flat timing of
the ECO top with the 1.0 slices included. A first attempt at aa70a46 failed
the ECO top because `make eco1` did not build the patched sources and their
synthesis that its configuration reads. Commit 25e4236 fixed that (see the
run record).

`make handoff-1.1` puts the views of release 1.1 in `build/handoff-1.1`, and
`make handoff-1.0` those of release 1.0 in `build/handoff-1.0`, with the same
files as in the table above, the notes that went out with each release and a
manifest of every file (`MANIFEST.tsv`, committed under `doc/releases`). The top's GDS (slices merged), netlist, SPEF,
LEF and Liberty views of release 1.1 are written from the ECO's layout. The
slice's views, the SDC files and the top's LEF abstract are the same in both
releases (see the integration notes, Hand-off views).

## Release 1.2

Release 1.2 lays out the top again at revision 2, with the slices, outline,
ports, clock entry and supply sites of release 1.0, as the flow variant
`flow/top12` (`make top12`). `flow/top/`, `eco/` and the make rules of 1.0
and 1.1 are unchanged, so both releases still rebuild (`make signoff-1.1`,
`make handoff-1.1`, `make handoff-1.0`). Its sign-off configuration is
`signoff/atu_top_rel12.toml`, whose frozen check starts from the 1.0 routed
DEF and keeps the ports, pins, pin order and outline. What changed against
1.1 (run records top12-layout and release-1.2):

- Clock: each clock gate stands at its registers, the gates hang on taps
  of eight, and each gate's tree is padded until the groups lie within
  15 ps of each other, on estimates and again on the routed, extracted
  layout, where pads also come off groups that came out late.
- Scan: each chain keeps its flops but runs through one gate's registers at
  a time, so 193 of 5,937 links cross between gates (4,627 in 1.1). That,
  more than the balance, cut the hold buffers from 3,750 to 1,155.
- Hold: one repair on the routed, extracted layout at +5 ps, plus 3 ps
  because the sign-off extraction reads less wire capacitance; the
  constraints are read again first, so that port budgets count from the
  trimmed tree.
- Spare cells: 220 in ten groups of 22 along the spine, one by the APB
  registers and one by the teardown sequencer, inputs tied, outputs open,
  out of the scan chains; the integration notes list them with their
  places, and the hand-off carries `spare_cells.txt`.

Release 1.2 is commit c80e7d1. A clean `make signoff SIGNOFF_FLAGS=--release`
of it, on a fresh clone with an empty build folder, in 1 h 19 min (run
release-1.2):

| Level | Verdict | Checks | Setup SS / hold FF |
|---|---|---|---|
| `atu_slice` | SIGNOFF PASS | 29 passed, 5 not applicable | +104.2 / +12.6 ps |
| `atu_top_rel12` (1.2) | SIGNOFF FAIL (open goal) | 30 passed, 1 failed (goals: own power), 3 not applicable | +166.3 / +11.5 ps |

All 13 own checks passed on the 1.2 layout. Run release-1.2 has the table of
1.1 against 1.2 (cells and power by class, skew, slack, drop, wire length).
`make handoff-1.2` puts the views of release 1.2 in `build/handoff-1.2`
(`build/handoff` until release 1.3), with the notes of 1.2 and a manifest
(`doc/releases/1.2`).

## Release 1.3

Release 1.3 lays out the top again at revision 2 for its own power, with
the slices, outline, ports, clock entry, supply sites and spare cells of
release 1.2, as the flow variant `flow/top13` (`make top13`). It runs release
1.2's scripts (`flow/top12`) with switches whose defaults give 1.2, so 1.2
still rebuilds (`make handoff-1.2` gives the committed 1.2 manifest in every
row but the top's GDS, whose merge dates differ; `make signoff-1.2`).
`flow/top/`, `eco/` and the rules of 1.0 and 1.1 are unchanged. Its sign-off
configuration is `signoff/atu_top_rel13.toml`, with the frozen check from
the 1.0 routed DEF and the goals that the sign-off command can judge; the
other goals are own checks in `make signoff` (SLVT cells, hold buffers, the
drop on each rail, the flat floors, the spread of the top's registers), each
seen to fail on a bad input (`make check-goals-bad`, `make
check-register-skew-bad`). What changed against 1.2 (run record
top13-layout):

- Pads behind the gates: a simulator run of revision 2's workload before the
  layout (`make top13-gate-duty`) finds the 85 clock gates open on fewer
  than a quarter of their edges, and every stage that balances the clock
  puts their delay buffers behind the gate, where they switch only while it
  is open, and counts a group's pads on both sides of its gate. 72 pads
  behind the gates draw 0.017 mW where 108 ahead of them drew 0.230 mW.
  `runs/top13-gate-duty.tsv` gives every gate's duty, `runs/top13-gate-pads.txt`
  its pads and their power.
- `apb_clk` is balanced to within 20 ps of its latest group, against its bar
  of 50 ps (30.7 ps measured, 15.2 ps in 1.2).
- Vt recovery: on the routed layout every SLVT cell whose worst path keeps
  +240 ps at SS goes back to LVT, which has the same footprint (960 cells).
- Routed repairs: setup is repaired on the extracted routes to +200 ps in
  the flow, which covers the flat goal of +220 ps across the boundary; the
  hold repair pads only the ends under its margin, +5 ps with 5 ps for
  sign-off's extraction, and gives the registers that input ports reach
  12 ps more, since sign-off times the port taps later at FF. Hold buffers
  fell from 1,155 to 774.

Release 1.3 is commit 606496d. A clean `make signoff SIGNOFF_FLAGS=--release`
of it, on a fresh clone with an empty build folder, in 1 h 16 min (run
release-1.3):

| Level | Verdict | Checks | Setup SS / hold FF |
|---|---|---|---|
| `atu_slice` | SIGNOFF PASS | 29 passed, 5 not applicable | +104.2 / +12.6 ps |
| `atu_top_rel13` (1.3) | SIGNOFF PASS | 31 passed, 3 not applicable | +187.4 / +8.8 ps |

All 17 own checks passed on the 1.3 layout. Run release-1.3 has the table of
1.1, 1.2 and 1.3 (cells and power by class, pads, hold and clock buffers,
spread per clock, slack, drop, SLVT cells, wire length). `make handoff` puts
the views of release 1.3 in `build/handoff`, with its spare-cell list, the
notes of 1.3 and a manifest (`doc/releases/1.3`).

## Release 1.4

Release 1.4 is revision 3 (see the interface, Revisions): `ID` reads
0x4154_5503 and `STATUS[4]` is set exactly while `STRAY_COUNT` reads 255.
It is ECO 2, a metal-only change on the routed 1.3 top made from its spare
cells alone (`make eco2`, stage `eco/atu_top_eco2.tcl`, RTL and bench
patches in `eco/` applied after ECO 1's to a copy of the sources). Every file
that builds releases 1.0 to 1.3 is unchanged, so make still rebuilds 1.3 as
released and uses its routed database as the frozen start; the ECO stage,
the 1.4 spare list and the 1.4 rules (`tools/eco2.mk`) are new. What it did
(run record eco2):

- 11 spares, seven of group 0 and four of group 1 (next to the APB
  registers), found by query; every input moved off the group's tie net,
  the spare flop left tied. No cell is added, removed, resized or moved.
- Nets on M2 to M4 only (the router's layer range for the touched nets);
  the new nets are 0.9 to 51.4 um long. One wire of one other net moved by
  0.18 um.
- The new paths have +9,309 ps of setup at SS and +43.6 ps of hold at FF in
  both modes (10 ns APB paths); the top's figures are those of 1.3.
- Masks changed: V1, M2, V2, M3, V3 and M4 (`masks.txt` in the hand-off).

![ECO 2's region: spare groups 0 (lower left) and 1 (upper right) in yellow, the 11 new nets highlighted](doc/images/atu_top_eco2_region.png)

Its sign-off configuration is `signoff/atu_top_eco2.toml`: `[frozen]` from
the routed 1.3 DEF with the base layers and the layers V0, M1 and V4 to Pad,
no cell added, removed, resized or moved, 1.3's goals, and a fault that
plants revision 2's `STATUS`. The sign-off command's frozen check counts each
new via on a cell's pin as a change of M1 from the DEF's via records, and a
spare's output pin has no via before its first use, so that item cannot pass;
the M1 mask itself is unchanged (`make check-masks-eco2`), and the item
stands in `signoff/pending` as a 'tool:' row.

A clean `make signoff SIGNOFF_FLAGS=--release` of commit 42e32cc, on a fresh
clone with an empty build folder, in 1 h 36 min (run release-1.4):

| Level | Verdict | Checks | Setup SS / hold FF |
|---|---|---|---|
| `atu_slice` | SIGNOFF PASS | 29 passed, 5 not applicable | +104.2 / +12.6 ps |
| `atu_top_eco2` (1.4) | SIGNOFF FAIL at the release bars | 31 passed, frozen failed on its M1 item only (a listed 'tool:' row), 2 not applicable | +187.6 / +8.8 ps |

All 19 own checks passed on the 1.4 layout, the 1.3 hand-off rebuilt
against its committed manifest among them. Each new own check was seen to
fail on a bad input: the spare list on a used spare left tied and on a free
spare untied (`make eco2-spares-bad`), the masks with M2 held (`make
eco2-masks-bad`), and the manifest comparison on 1.2's manifest (`make
check-handoff-bad`). `make handoff` puts the views
of release 1.4 in `build/handoff`, with the spare-cell list, the masks that
changed, the notes of 1.4 and a manifest (`doc/releases/1.4`). Run records
eco2 (spares, nets and their lengths, masks, new paths, 1.3 against 1.4)
and release-1.4.

## Release 1.4.1

Release 1.4.1 is the layout of release 1.4, unchanged, signed off. The
sign-off command's frozen check names a change of a layer by its net, and
its `except` list takes such names with a reason. The 31 nets whose new
VIA12 the check counted as a change of M1 in run release-1.4 are listed in
`signoff/atu_top_eco2.toml`, each in full, found by running the check alone
until it printed no more (runs eco2-except). Eleven are the stage's own
`eco2_*` nets, 18 are 1.3 nets that it connected or routed again, and two
are the spare groups' tie nets. `make eco2-via-pins` gives the cell pin under
each via from the routed DEF: 29 spare pins and two pins of 1.3 cells on
rerouted nets. `layers` keeps M1, and the 'tool:' row is gone from
`signoff/pending`.

A clean `make signoff SIGNOFF_FLAGS=--release` of commit 1b1b5ce, on a fresh
clone with an empty build folder, in 1 h 31 min (run release-1.4.1):

| Level | Verdict | Checks | Setup SS / hold FF |
|---|---|---|---|
| `atu_slice` | SIGNOFF PASS | 29 passed, 5 not applicable | +104.2 / +12.6 ps |
| `atu_top_eco2` (1.4.1) | SIGNOFF PASS | 32 passed, 2 not applicable | +187.6 / +8.8 ps |

All 19 own checks passed. The hand-off (`make handoff-1.4`, notes and
manifest in `doc/releases/1.4.1`) equals 1.4's in every layout row. Run
record release-1.4.1 lists each excepted net with its via and pin.

## Release 3.4

Release 3.4 is release 3.3 with the top's dispatch mended, by a patch on
3.3's sources (`eco/atu_dispatch_command_rtl.patch`, applied to a copy in
`build/r34/source`). The slice keeps the netlist and layouts of 3.3, since
the patch changes only a comment in it (`make r34-slice-equivalence` proves
the placed 3.3 slice equal to 3.4's slice RTL). The top is synthesized again
and laid out by the rules of release 3.1 in `build/top_34` (`make r34-top`,
rules in `tools/r34.mk`, settings in `flow/top_34`). The outline, pins, macro
places and bump sites are those of 3.0 to 3.3. Releases 1.0 to 3.3 stay
buildable as released (`make signoff-3.3`, `make handoff-3.3` and the
earlier targets).

The top sent a command only in a cycle in which all eight slices had an
input-queue credit, and held every request while it waited. While one
tenant's misses filled a slice's input queue, a teardown of any other tenant,
or a context write, therefore held every tenant in every slice until those
walks ended: 7,329 cycles for a teardown and 7,281 for a context write in
the testbench, against the bound of one read latency and 100 cycles (400).
The top now sends the command to each slice as that slice has a credit,
with an `in_kind` of its own for each slice, and holds only the requests to
slices that have not yet taken it. The same tests wait 5 and 1 cycles (see
the specification, Context write, the interface, Commands, the design
review, DR-49, and run r34-dispatch-command).

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_34` (the 3.3 slice) | SIGNOFF PASS in the working build (r34-slice-full) | 29 passed | +89.2 / +10.0 ps | 2.8760 mW of cells (38.21 mW with the SRAMs) |
| `atu_top_34` | SIGNOFF FAIL in the working build (r34-top-full) on the planted fault alone, whose patch named 3.3's copy of the RTL; mended (r34-top-faults) | 30 passed, faults failed | +69.7 / +8.4 ps | 5.5608 mW |

Synthesized again, the top came out at 5.6828 mW of its own power against
the goal of at most 5.5730 mW (run r34-top-power), because the flops behind
each clock gate spread wider than in the 3.2 layout and the gated trees took
39 more leaf buffers. Its placement now starts from the 3.2 top's registers
and clock gates at their 3.2 places (`flow/top_34`, list by `make
r34-register-places`), and the clock tree comes out within three buffers of
3.2's. The ECO of the 3.3 top on the routed 3.2 top (`eco/atu_top_33_eco.tcl`,
`signoff/atu_top_33_eco.toml`) is no longer part of the build; it runs at
commit 3398e1e with `make r33-top-eco`.

`make signoff` now runs 3.4 (`scripts/signoff_34.mk`): the steps and checks
of 3.1 in a make with 3.4's files, the slice's equivalence run, the
hand-off, and the project's own checks, among them the twelve teardown tests
on 3.4's RTL (`make check-teardown-tests-3.4`), the two new tests failing on
3.3's RTL with three controls passing (`check-teardown-tests-3.3-bad`), the
test of the sweep's share of a busy slice failing on a planted fault with
two controls passing (`check-sweep-share-bad`), and the teardown checks of
3.3 and 3.2. `make handoff` gives the 3.4 views in
`build/handoff-3.4` with the notes in `doc/releases/3.4`.

## Release 3.3

Release 3.3 is release 3.2 with one more teardown fault mended, by a patch on
3.2's sources (`eco/atu_teardown_notice_rtl.patch`, applied to a copy in
`build/r33/source`) that changes the slice's input queue and the top's
dispatch. Both levels are synthesized again from it and laid out by the rules
of release 3.1 in build folders of their own (`make r33-slice`, `make
r33-top`; rules in `tools/r33.mk`). The outline, pins, macro places and bump
sites are those of 3.0 to 3.2. Releases 1.0 to 3.2 stay buildable as released
(`make signoff-3.2`, `make handoff-3.2` and the earlier targets).

![Slice of release 3.3 routed](doc/images/atu_slice_33_routed.png)

The top sends a command to the slices only when every slice has an
input-queue credit, and in 3.2 the walker heard of a teardown only as the
command entered the queue. A tenant whose misses filled a slice's walker
entries, miss queue, input queue and the top's buffer for that slice kept the
command out, so its walks ran all their reads and another tenant's first read
left about 7,350 cycles after the write, against the bound of one read
latency and 100 cycles. The top now drives a pending command's kind and
tenant on the slice bus without `in_valid`, and a slice takes kind 2 as the
teardown notice with or without `in_valid`. The tenant's misses then take no
entry, the queue drains and the command enters: another tenant's first read
leaves 188 cycles after the write (see the specification, Teardown, the design
review, DR-48, and run r33-teardown-notice).

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_33` | SIGNOFF PASS at the release bars (release-3.3) | 30 passed | +89.2 / +10.0 ps | 2.8760 mW of cells (38.21 mW with the SRAMs) |
| `atu_top_33` | SIGNOFF FAIL at the release bars (release-3.3), goals alone | 31 passed, goals failed | +69.1 / +8.1 ps | 5.6172 mW, over the goal of 5.5730 mW |
| `atu_top_33_eco` (ECO on the 3.2 top) | SIGNOFF PASS in the working build (r33-top-eco-full), no clean release run yet | 31 passed | +66.6 / +7.6 ps | 5.5650 mW |

The top's own power is the one figure of release 3.2 that the released 3.3
top does not hold. Synthesizing the top again for a change of ten gates
mapped the whole netlist anew, and its layout has more slew and long-wire
buffers on the broadcast nets of the walk responses and of the slice bus
(469 against 404, 0.048 mW) and 67 more hold delay cells. Release 3.0's
netlist with the change made in it by `eco/atu_top_dispatch_netlist.py` (it
runs at commit e57e4ed and is outside the layout flow since 73745e9) gave a
worse layout, 5.8245 mW. The miss stands in `signoff/pending`. The third
attempt makes the change as an ECO on the routed 3.2 top
(`eco/atu_top_33_eco.tcl`, `make r33-top-eco`, configuration
`signoff/atu_top_33_eco.toml`): four spares beside the pending register take
the 24 pins and the register is widened, with 11 nets routed again. Its
whole sign-off in the working build (run r33-top-eco-full, with the slice's
report of the release run) gives SIGNOFF PASS with setup +66.6 ps, hold +7.6
ps and own power 5.5650 mW. `make signoff` still runs the released top; the
ECO top is not yet one of its steps (run r33-teardown-notice).

`make signoff` now runs 3.3 (`scripts/signoff_33.mk`): the steps and checks
of 3.1 in a make with 3.3's files, the hand-off, and the project's own
checks, among them the four-state simulation on the patched RTL, the eight
teardown tests on 3.3's RTL (`make check-teardown-tests-3.3`), the two new
tests failing on 3.2's RTL with two controls passing
(`check-teardown-tests-3.2-bad`), the tests of 3.2's faults on 3.1's RTL, and
the hand-off SDCs with their bad input. `make handoff` gives the 3.3 views in
`build/handoff-3.3` with the notes in `doc/releases/3.3`.

## Release 3.2

Release 3.2 is revision 3 with two faults of the slice's teardown mended,
by a patch on revision 3's RTL (`eco/atu_slice_teardown_rtl.patch`, applied
to a copy in `build/r32/source`). The slice is synthesized again from it, and
both levels are laid out again by the rules of release 3.1 in build folders
of their own (`make r32-slice`, `make r32-top`; rules in `tools/r32.mk`,
settings in `flow/slice_31` and `flow/top_31`). The top's own netlist is
3.0's, and the outline, pins, macro places and bump sites are those of 3.0
and 3.1. Releases 1.0 to 3.1 stay buildable as released (`make
signoff-3.1`, `make handoff-3.1` and the earlier targets).

![Slice of release 3.2 routed](doc/images/atu_slice_32_routed.png)

A slice that takes a request in every cycle never left its output register
to the walker, so a teardown whose tenant had requests parked on a walk
never started its sweep while such a stream ran. A walker response that has
waited eight cycles now holds the slice's pop for one cycle, and behind such
a stream the responses leave one every ten cycles. A teardown command also
waited in the input queue behind its tenant's requests, which could not pop
while the tenant's walks held the miss queue full. The walker now takes the
tenant as the command enters the queue and ends its walks from then on, and
a command pops without the credit and miss-queue room it never uses (see the
specification, Hit pipeline, Miss path and Teardown, and run r32-teardown).

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_32` | SIGNOFF PASS at the release bars (release-3.2) | 29 passed | +84.2 / +10.1 ps | 2.8730 mW of cells (38.21 mW with the SRAMs) |
| `atu_top_32` | SIGNOFF PASS at the release bars (release-3.2) | 31 passed | +69.1 / +8.1 ps | 5.5551 mW |

`make signoff` now signs off 3.2 (`scripts/signoff_32.mk`): the steps and
checks of 3.1 in a make with 3.2's files, the hand-off, and checks of its
own: the four-state simulation on the patched RTL, the teardown tests on
3.2's RTL and on 3.1's, and the hand-off SDCs read without the sign-off
tooling, with their bad input. `make handoff` gives
the 3.2 views in `build/handoff-3.2` with the notes in `doc/releases/3.2`.

## Release 3.1

Release 3.1 keeps release 3.0's function, synthesized netlists, constraints,
outline, macro places, pins and bump sites, and lays both levels out again in
build folders of their own (`make r31-slice`, `make r31-top`; settings in
`flow/slice_31` and `flow/top_31`, rules in `tools/r31.mk`). Releases 1.0 to
3.0 stay buildable as released (`make signoff-3.0`, `make handoff-3.0`, `make
signoff-2.0` and the earlier targets).

![Slice of release 3.1 routed](doc/images/atu_slice_31_routed.png)

Both levels now extract their routed layout as sign-off does. The router's
own extraction engine reads about 8% more capacitance than OpenRCX from the
same rules, which moved slack at sign-off's ends by up to 51 ps at the top;
OpenRCX on the flow's own DEF reproduces sign-off's SPEF
(`flow/common/extract_routed.tcl`, run correlation). The flow's parasitics
and sign-off's then agree to 0.00 ps at every end of sign-off's reports, and
the flow's session reads setup at most 0.87 ps better than sign-off's way.

The slice mends setup only after the clock tree and hold once, on the routed
layout, to +10 ps with the delay cells free, and the 20 ps of extra hold
uncertainty at its 634 input captures is gone. Its clock buffers behind the
clock gates and ahead of the free-running registers are LVT. That took the
slice from 4,461 buffers to 1,872 and 367 delay cells, and its own cells from
2.9776 to 2.8312 mW, its clock network to 0.9113 mW (runs
r31-slice-clock-power, r31-closure). The top centres its M7 strap pairs on
the slices' middles with 0.416 um straps, so that 3.0's south pins keep
their places, trims hold to +8 ps with no per-class uncertainty, and keeps
+68.5 ps of setup, the floor of +62.5 ps with the 5 ps bound and the session
offset.

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_31` | SIGNOFF PASS | 29 passed | +78.1 / +9.0 ps | 2.8312 mW of cells (38.17 mW with the SRAMs) |
| `atu_top_31` | SIGNOFF PASS | 31 passed | +69.1 / +8.0 ps | 5.5440 mW |

`make signoff-3.1` signs off 3.1 (`scripts/signoff_31.mk`: 3.0's layouts as
frozen starts, both 3.1 levels' runs and 31 own checks, among them the strap
centring, the correlation tables of both levels, `scan_en` from the
mean-arrival reference with propagated clocks, the buffer goals, and 3.0's
hand-off rebuilt against its manifest). `make handoff-3.1` gives the 3.1
views in `build/handoff-3.1` with the notes in `doc/releases/3.1`.

## Release 3.0

Release 3.0 is the compact derivative of revision 3 at 800 MHz: the function,
clocks, memories, constraints and port order of release 1.4.1 in a smaller
outline, with every level laid out again (all masks new) in build folders of
its own (`make compact-slice`, `make compact-top`; settings in
`flow/slice_compact` and `flow/top_compact`, rules in `tools/compact.mk`).
Releases 1.0 to 2.0 stay buildable as released (`make signoff-2.0`, `make
handoff-2.0`, `make signoff-1.4` and the earlier targets). The
specification's section The compact derivative derives the outline, the
macro places, the spine height, the crossing and the bump map.

![Slice of release 3.0 routed, 147.636 x 105.3 um at 65%](doc/images/atu_slice_compact_routed.png)

The slice's core is 145.476 x 103.14 um, which holds its cells and macros at
65.0% after the scan swap. Its macros are placed again by a script that finds
them by name: the way block against the core's top edge with its four read
ports on one centre line, the context and stage-1 walk cache in the west
column, the stage-2 walk cache on the east edge, and an 18.9 um strip along
the pin edge for the queues. It met timing at global route in its first
placement, with the same overflow as the 1.x slice. Its one change after
the first routed layout is the 900 MHz grade's hold repair of the input
captures, since the context word's inputs read +8.8 ps in the flow (run
compact-closure). The top puts the slice columns 27 M7 strap pitches apart
(channels of 9.612 um) under a 40.23 um spine, for a die of 619.38 x
250.83 um, and its bump map is generated from the routed top
(`scripts/bump_map.py`, 60 sites per rail), with the VSS drop at 1.72% of
its 2.0%. The top is revision 3 synthesized again at 1.25 ns on the compact
slice's timing model and laid out with release 1.3's settings.

The compact levels' sign-off runs in the working build:

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_compact` | SIGNOFF PASS | 29 passed | +118.8 / +12.4 ps | 2.9776 mW of cells (38.31 mW with the SRAMs) |
| `atu_top_compact` | SIGNOFF PASS | 31 passed | +156.7 / +9.1 ps | 5.5730 mW |

`make signoff-3.0` signs off 3.0 (`scripts/signoff_compact.mk`: both levels'
runs and 25 own checks, among them the utilization windows of DR-36, the
pins within the spine of DR-38, `scan_en`'s arrival, the bump map against
its generator, 2.0's hand-off rebuilt against its manifest, and the cells of
each level by class against 1.4.1). `make handoff-3.0` gives the 3.0 views in
`build/handoff-3.0` with the notes in `doc/releases/3.0`.

## Release 2.0

Release 2.0 is the 900 MHz grade of revision 3: the same function with
`core_clk` at 1.111 ns (900 M translations/s), `apb_clk` at 10 ns and shift
at 10 ns. Both levels are synthesized and laid out again in build folders of
their own (`make g900-slice`, `make g900-top`; settings in `flow/slice_g900`
and `flow/top_g900`, constraints `constraints/*_g900.sdc`, rules in
`tools/g900.mk`), while releases 1.0 to 1.4.1 stay buildable as released
(`make signoff-1.4`, `make handoff-1.4` and the earlier targets). The port
delays of 1.x stand; the specification's section The 900 MHz grade derives
what they leave at 1.111 ns and which clock budgets hold.

![Top level of release 2.0 routed at 1.111 ns](doc/images/atu_top_g900_routed.png)

![Slice of release 2.0 routed at 1.111 ns](doc/images/atu_slice_g900_routed.png)

The slice keeps its RTL, outline, pins and macro places. At 1.111 ns its
limits were not in the logic (run g900-closure): the flow's repair spent
itself on `scan_en`'s setup into 7,000 scan enables, which sign-off times
in neither mode, so the flow drops that path for setup, and the input ports'
hold into the context word, whose gated group is clocked 20 ps after the
port registers' mean, came out at +3.4 ps, so the repair after the tree
times the registers that capture from an input with 20 ps of hold
uncertainty. The top is revision 3 synthesized again at 1.111 ns against
the grade slice's timing model (55 ends to repair after the tree against
327 in 1.3) and laid out with release 1.3's hooks, an SLVT recovery floor
of 100 ps and a routed setup margin of 60 ps.

A clean `make signoff SIGNOFF_FLAGS=--release` of commit 8522507, on a
fresh clone with an empty build folder, in 1 h 33 min (run release-2.0):

| Level | Verdict | Checks | Setup SS / hold FF | Own power |
|---|---|---|---|---|
| `atu_slice_g900` | SIGNOFF PASS | 29 passed, 5 not applicable | +30.8 / +9.7 ps | 3.4147 mW of cells (41.16 mW with the SRAMs) |
| `atu_top_g900` | SIGNOFF PASS | 32 passed, 2 not applicable | +79.2 / +9.0 ps | 6.5862 mW |

The routed DEFs of both levels equal those of the working build's runs
g900-slice-s2 and g900-top-s1. Of the own checks, the 20 on the grade's
layouts passed and `check-handoff-1.4` stopped for want of the 1.3 top's
GDS, which `make signoff` of 2.0 does not build (fixed in 36cb49c, then
passed in the same clone). `make signoff-1.4 SIGNOFF_FLAGS=--release` in a
clone of 51ab488 (the same make files and 1.x inputs) remade 1.4.1 in
1 h 30 min with both levels signed off, and `make check-handoff-1.4` gave
its committed manifest in every file but the top's GDS. A second clean run
of `make signoff` at 36cb49c passed all 31 steps (1 h 33 min).

`make signoff-2.0` signs off 2.0 (`scripts/signoff_g900.mk`: both levels'
runs and 21 own checks, with 1.4.1's hand-off rebuilt against its manifest,
and the cells of each level by class against 1.3). `make handoff-2.0` gives
the 2.0 views in `build/handoff-2.0` with the notes in `doc/releases/2.0`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `model/` | reference model used as the testbench's scoreboard, SRAM simulation models |
| `tb/`, `tests/` | testbench of the top and of the slice, the project's own checks and their test inputs (`tests/cases/`) |
| `murphi/` | protocol models of the teardown and of the slice pipeline (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, macro, pin, grid, scan, clock and routing scripts of each level, of the 1.2 top (`top12/`), the settings of the 1.3 top (`top13/`), of the 900 MHz grade (`*_g900/`), of the compact derivative (`*_compact/`, with its own macro, die and grid scripts), of release 3.1 (`*_31/`, and `common/extract_routed.tcl`) and the register places of the 3.4 top (`top_34/`) |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations with the specification's locked limits, design descriptions |
| `doc/` | specification, interface, design review, verification, integration notes, macro placement note |
| `eco/` | ECO 1 and ECO 2 of the top: RTL and testbench patches, the ECO stage scripts, their path reports, ECO 2's spare list and picture; release 3.2's patch of the slice, release 3.3's patch, the netlist edit tried on the 3.3 top (run at commit e57e4ed) and the ECO of the 3.3 top with its netlist edit (run at commit 3398e1e), both outside the build, and release 3.4's patch of the dispatch |
| `doc/releases/` | the integration notes and macro placement note as each release shipped them, and each hand-off's manifest |
| `runs/` | table and records of the runs |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the ASAP7 platform as installed in `$FLOW_HOME`, Verilator, Yosys, KLayout,
Python 3, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

- `make` takes both levels to GDS, applies ECO 1 to the 1.0 top, lays out
  the 1.2 and 1.3 tops, applies ECO 2 to the 1.3 top, lays out both levels
  of the 900 MHz grade, of the compact derivative and of releases 3.1 to
  3.3 and the 3.4 top, and collects the hand-off views of release 3.4 in
  `build/handoff-3.4`, of release 3.3 in `build/handoff-3.3`, of release 3.2 in `build/handoff-3.2`, of release 3.1 in `build/handoff-3.1`, of
  release 3.0 in `build/handoff-3.0`, of release 2.0 in
  `build/handoff-2.0`, of release 1.4.1 in `build/handoff`, of release 1.3
  in `build/handoff-1.3`, of release 1.2 in `build/handoff-1.2`, of release
  1.1 in `build/handoff-1.1` and of release 1.0 in `build/handoff-1.0` (see
  the integration notes).
- `make signoff` signs off release 3.4: it rebuilds 3.0's slice and top
  (the frozen starts of the 3.4 levels), synthesizes the patched 3.3 slice
  and lays it out, proves it equal to 3.4's slice RTL, synthesizes the
  patched top and lays it out from the 3.2 top's register places (so it
  builds the placed 3.2 top too), runs the whole sign-off of both, builds
  the hand-off, then runs the project's own checks on their layouts with
  3.0's hand-off against its committed manifest, the teardown tests and the
  hand-off SDC check, and ends with a summary in
  `build/signoff-runs/logs/summary.txt`. `SIGNOFF_FLAGS` passes flags to the
  whole runs (`--record`, `--release`). `make signoff-3.3`, `make signoff-3.2`, `make signoff-3.1`, `make
  signoff-3.0`, `make signoff-2.0`, `make signoff-1.4`, `make signoff-1.3` and `make
  signoff-1.2` remake those releases with their checks, and `make
  signoff-1.1` release 1.1's three whole runs and its checks.
- The ECO of the 3.3 top on the routed 3.2 top (`eco/atu_top_33_eco.tcl`,
  `signoff/atu_top_33_eco.toml`) is outside the build since release 3.4; at
  commit 3398e1e, `make r33-top-eco` builds it in `build/top_33eco`.
- `make model` runs the protocol models (it needs Debian's package rumur).

The test command, which CI runs, is:

    make ci

It runs the testbench at both levels through the sign-off command's bench,
coverage and mutant checks, the ECOs' patched testbenches on their patched
RTL, the benches of releases 3.2 to 3.4 and their teardown tests on the
patched RTL (with 3.4's new tests failing on 3.3's RTL), the 3.2 and 3.3
slices' flows through placement with the floorplan and scan check, the
equivalence checks of the placed 1.x, 3.2 and 3.3 slices against their RTL
and of the 3.3 slice against 3.4's, the early sign-off of the levels and the quick
project checks, in three lanes
side by side, and ends with a line `N passed, N failed`.
