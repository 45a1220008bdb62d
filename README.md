# Huambo-ULC

Huambo-ULC is the uplink PRACH and SRS combiner of a distributed-antenna
head-end chip, in IHP SG13G2 at 130 MHz. Four identical remote partitions
(`ulc_remote`, seven SRAMs each) buffer the frequency-domain bins of one
remote's two antennas, correlate PRACH blocks against conjugate Zadoff-Chu
roots with a 256-point IFFT and report the peaks over threshold. The top
(`huambo_ulc`) matches each occasion's blocks across the remotes, forms
maximal-ratio weights from their channel estimates and sends the combined
bins of both antennas east exactly 4,096 core cycles after the occasion's
last bin.

![huambo_ulc layout](doc/images/huambo_ulc.png)

## Sign-off status

The main branch is signed off at commit 798b633, which one `make signoff`
built from a clean checkout to GDS (run R22): SIGNOFF PASS for the partition
`ulc_remote` and the top `huambo_ulc`, with every own script of `make signoff`
passing (scan shift through every chain, four-state reset simulation,
floorplan check, flat clock report, check of the timing views, phase bench).
Since release 1.0 the testbench has two more cases (R20), and the top's
layout has changed. The channels beside the partitions have no rows, the
supply via stacks are narrower and Metal4 keeps less routing capacity back,
so that both levels start detailed routing with no congested gcell (R21). The release runs (`make release`) passed on this
build too (R23), but no release was tagged on it. `signoff/pending` is empty, and what is open is listed under
[Open items](#open-items) below.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints, layout flow,
sign-off configurations and locked limits are those of commit 4664df8, which
one `make signoff` built from a clean checkout to GDS and signed off (run R18).
Up to the tag, the commits after 4664df8 change only documents, run records
and pictures.
On that build `make release` ran `signoff run --release` at each level
(run R19). Signed off: the partition `ulc_remote` and the top `huambo_ulc`,
SIGNOFF PASS in R18 and in the release runs of R19, with every own script of
`make signoff` passing (scan shift through every chain, four-state reset
simulation, floorplan check, flat clock report, check of the timing views,
phase bench). The hand-off views are built by `make handoff` and described in
the integration notes (`doc/integration.rst`), and the release notes
(`doc/release_notes.rst`) list the views, their versions and the open items
of that release.

The RTL was frozen at commit 88aed35. It has changed once since, at 56dea89
(a PRACH summary carries no level), for the reason that the specification's
RTL freeze section gives.

## Targets and results

Every figure is from run R22 (commit 798b633) unless another run is named;
records are in `runs/`. "Sign-off" marks a figure from the `signoff`
command's report; "flat" marks the clock report or the check of the timing
views, which time both levels flat; the others come from the project's own
scripts.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` |
|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.246 ns (sign-off) | setup +0.562 ns (sign-off); flat +0.108 ns through both levels |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty | +0.077 ns (sign-off) | +0.101 ns (sign-off); flat +0.063 ns |
| Insertion delay, clock pin to any sink | ≤ 5.1 ns through both levels | 1.695 ns, mean arrival of clk_half, the latest clock (sign-off) | 3.363 ns latest sink, slow corner (flat) |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.248 ns (sign-off) | 0.554 ns within clk_core with its memory clock pins, 0.246 ns on ratio paths (flat). The two divider flip-flops sit at the clk_core root by design and are left out; sign-off's `clock_skew_ns` of 2.97 ns counts them |
| Partition starting utilization | 62% | 61.70% | n/a |
| Channels | ≤ 40 um | 20 um | 22.68 um between partitions |
| Outline | 1.2 times as tall as wide; frozen | 2633.76 x 873.18 um | 3026.88 x 3632.16 um (1.20) |
| Die area goal | ≤ 2,300,000 um², ≤ 11,000,000 um² | 2,299,747 um² (sign-off) | 10,994,112 um² (sign-off) |
| Static IR drop, workload activity | 1.5% per level, 3% in all | 0.060% (sign-off) | 0.156% (sign-off) |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top | 45,249 synthesized, one pipeline | 34,438 synthesized |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`, sign-off bench) | 2,048 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run (sign-off bench) |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) |
| Antennas | no violation | none (sign-off) | none (sign-off and the flow check) |
| Global-route overflow before detailed routing | none | 0 congested gcells | 0 congested gcells (R21) |

### Exit criteria

All four were shown on the same clean build, run R22 of commit 798b633, with the release runs R23.

| Exit criterion | Result | Run |
|---|---|---|
| Sign-off at the partition and the top | SIGNOFF PASS at both levels, and again with `--release` | R22, R23 |
| clk_half and clk_quarter rise on the same clk_core edge in every partition after `div_sync` | edge 14 in all four partitions and every fourth edge after, in an RTL simulation of the whole block (phase bench) | R22 |
| Ratio-path skew in the clock report | at most 0.246 ns slow and 0.126 ns fast, against 0.7 ns | R22 |
| Egress latency of 4,096 cycles and at most 11 cycles from SRAM read to east register | 4,096 in every testbench run (least and greatest, sign-off bench); 9 cycles on each bin memory (phase bench) | R22 |

### Open items

* Surviving mutants. Sign-off caught 27 of 30 and 15 of 20 in the partition
  and 26 of 30 and 17 of 20 in the top (R22), with the cases of commit
  caacf74 that catch partition mutant 103 and top mutant 99 (R20). Release
  1.0 was signed off with the earlier testbench (14 of 20 and 16 of 20
  control mutants, R18). The rest, partition 19,
  23, 30, 94, 97, 104, 106 and 109 and top 0, 3, 16, 27, 103, 105 and 111,
  change nothing that a legal stimulus with an outcome that the
  specification fixes can show at the ports; R20 gives the reason for each.
* The partition's own timing views, which the top's layout read, are written
  from the typical extraction at every corner, and the hand-off's slow and
  fast parasitics are the typical extraction scaled; views and figures that
  rest on them are estimates (integration notes, Hand-off views).
* The clock report leaves the clock-gate enable pairs out of the ratio-path
  skew (up to 0.945 ns at the slow corner in R22); they are timed as ordinary paths.
* The four-state runs start the dividers with a `div_sync` while `rst_n` is
  low; a start from an unknown divider phase is not covered (R15).
* Sign-off's antenna check reads the layout flat. The flow check's stricter
  reading of the partition's pins, which found the violation of R17, is the
  project's own.
* The equivalence of the final netlist with the RTL rests partly on random
  cycles (386 of 17,227 compare points in the partition, 866 of 14,845 in
  the top), as sign-off's `rtl` check reports.
* The flow's own IR drop analysis reads about twenty times sign-off's, for
  the reasons that R14 gives.

## Building and testing

The project needs the installed tools that the README of `tools/` lists (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for the
pictures and the GDS merge, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: the testbench, mutants and coverage through `signoff`, both levels at full size through detailed routing with their checks, equivalence of the last netlist, early sign-off of both levels and the floorplan check |
| `make synth` | synthesis of both levels |
| `make bench` | the twelve testbench runs in the simulator |
| `make ulc_remote-finish`, `make huambo_ulc-finish` | the layout of a level up to GDS, stage by stage |
| `make signoff` | every level from a clean checkout to GDS, the hand-off views, then the whole sign-off and the project's own scripts (about an hour) |
| `make handoff` | the hand-off views of a routed build, with the clock report and the check of the timing views |
| `make release` | the release runs of both levels on the build that `make signoff` left; they empty `build/signoff/NAME`, so copy the normal runs' folders aside first |
| `python3 model/cases.py --out tests/cases` | regenerates the testbench's case files from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface manual, the floorplan, the design review, the integration notes and the release notes |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case files, unit benches and the clock-phase bench |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | the timing constraints of each level and mode |
| `flow/` | the layout scripts of each level, run by make |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
