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

Both levels passed a whole sign-off run: the partition `ulc_remote` in run
R08 and the top `huambo_ulc` in run R11 (SIGNOFF PASS, see `runs/`), each on
the build of its commit. A single `make signoff` from a clean checkout, which
the requirements name as the final proof, has not yet been run in one piece.
`signoff/pending` is empty.

The RTL is frozen at commit 88aed35; a later RTL change names the report,
review finding or failing test that calls for it.

## Targets and results

Figures name the run in `runs/` that made them (the commit is in the run
table). "Sign-off" marks a figure from the `signoff` command's report; the
others come from the flow's own timing and the project's scripts.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` | Run |
|---|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.214 ns (sign-off) | setup +0.871 ns (sign-off) | R08, R11 |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty | +0.051 ns (sign-off) | +0.092 ns (sign-off); flat +0.044 ns | R08, R11, R10 |
| Insertion delay, pin to any sink through both levels | ≤ 5.1 ns | 1.54 ns mean (sign-off) | 3.178 ns latest sink, flat | R08, R06 |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.134 ns (sign-off) | flat: 0.462 ns clk_core with its 44 memory pins, 0.269 ns clk_half, 0.517 ns over all three datapath clocks; the two divider flip-flops sit at the clk_core root by design and are left out (sign-off's `clock_skew_ns` of 2.94 ns counts them) | R08, R06, R09 |
| Partition starting utilization | 62% | 61.9% | n/a | R06 |
| Channels | ≤ 40 um | 20 um | 22.7 um between partitions | R06 |
| Outline | 1.2 times as tall as wide | 2633.8 x 873.2 um | 3026.9 x 3632.2 um (1.20) | R06 |
| Static IR drop | 1.5% per level (3% in all) | 0.05% (sign-off, fed at its pins) | 0.16% (sign-off, workload activity) | R08, R11 |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top | 45,525 synthesized, one pipeline | 34,327 synthesized | R01, R03 |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`) | | R08 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run | R08 |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) | tests/phase |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) | tests/phase |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) | R08, R11 |
| Antennas | no violation | none (sign-off) | none (sign-off), after diodes at the partition pins | R08, R11 |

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
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the project's own scripts |
| `python3 model/cases.py --out tests/cases` | regenerates the testbench's case files from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface manual, the floorplan, the design review and the integration notes |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case files, unit benches and the clock-phase bench |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | the timing constraints of each level and mode |
| `flow/` | the layout scripts of each level, run by make |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
