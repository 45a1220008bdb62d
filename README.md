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

## Release 1.3: a wider column and spare cells

Release 1.3 is the commit tagged `v1.3`. It has the function of release
1.2.2, bit for bit: both late fixes of releases 1.2.1 and 1.2.2 are merged
into the RTL, the model, the generator and the case files, so a window is
detected when its peak power is at least its antenna's threshold and not 0
(`P >= max(thr, 1)`, specification, section Peak search). `rtl/` equals the
sources that `make eco2-source` writes at `v1.2.2`, and every case file
gives the result that it gives on 1.2.2 (run record R42). Both levels are
laid out again from synthesis:

* **Outline.** The partition has 229 rows and is 2,489.76 x 873.18 um, its
  width set by its synthesized and spare cells at 62%. The top's die is
  3,026.88 x 3,632.16 um (10,994,112 um², under the 11.0 mm² goal), that of
  release 1.0 again, and its column is 466.88 um wide instead of 330.56 um.
  `make outline` derives both and fails on a die over its goal, as it did on
  a 230th row. The derivative spends the area that release 1.1 recovered on
  the column and the spares.
* **Pins.** Every pin keeps its layer, edge and order, moved onto the new
  outline by `make pin-outline` from the pin files of 1.2.2.
* **Combiner block.** The combiner's logic is placed as one block of 367 x
  1,109 um between the bin pins of the middle partitions, beside a lane of
  40 um that keeps upright tracks free for the nets between partitions. The
  column's routing margin (`make column-margin`) is +0.08 against +0.00
  in release 1.2.2, short of the +0.10 aimed at (`signoff/pending`).
* **Spare cells.** 32 clusters in each partition and 24 in the top, each of
  four NAND2, four NOR2, two inverters, two buffers, an XOR, a mux, an
  AOI21 and a scan flip-flop with reset, inputs on tie cells of at most
  eight loads, named `spare_NN_`. Six clusters stand among the peak
  search's registers and six among the occasion tracker's. The hand-off
  lists them (`make spare-list`), and `make LEVEL-eco ECO_SCRIPT=FILE
  ECO_METAL_ONLY=1` takes a fix in metal alone (ECO manual).
* **Clocks and scan** are built again; clock trees, chains, repairs and
  every view are new, and the chip must take all views anew (integration
  notes). The constraints, ports, registers and clocks are those of 1.2.2.

The spare cells are marked in [doc/images/ulc_remote_spares.png](doc/images/ulc_remote_spares.png) and [doc/images/huambo_ulc_spares.png](doc/images/huambo_ulc_spares.png).

## Sign-off status

Release 1.3 is built and checked by one `make signoff` of commit 515c4ea
from a fresh clone and an empty build folder, in one piece (run R45,
52 minutes), and `make release` on that build (run R46):

| Configuration | Verdict (R45) | Release run (R46) |
|---|---|---|
| `ulc_remote` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `huambo_ulc` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Both runs compared the lock (LOCK PASS). Every own script of `make signoff`
passed on the build: scan shift through every chain, four-state reset,
floorplan check with the pin files, clock report and check of the timing
views, the spare lists, flat timing under sign-off's and the hand-off's
parasitics, and the phase bench. CI (`.ci/run`) passed 8 of 8 steps in
14.7 minutes on commit 7974241 (run R47), beside the sign-off runs of R45;
the later commits change documents, run records and recorded figures. What is
open is listed under [Open items](#open-items) below.

## Earlier releases

Each release is rebuilt from its tag: `git checkout vX && make signoff`
builds it from a clean build folder, and `make release` runs its release
bars on that build. The tags keep each release's own configurations,
patches and checks, which left the main line with release 1.3.

| Tag | Release | Built and signed off |
|---|---|---|
| `v1.2.2` | a window of zero peak power is never detected, as a second ECO on 1.2.1 | R39 (a628105), release R40: SIGNOFF PASS for all six configurations of 1.2, 1.2.1 and 1.2.2 |
| `v1.2.1` | a window at its threshold is detected, as an ECO on the routed partition of 1.2 | R36 (d0b890d): top OPEN on its frozen check, release FAIL in R37; signed off as rebuilt in R39 |
| `v1.2` | chip integration: corner parasitics, pin files, the flow's IR with the workload | R33 (b5d0ff3), release R34: SIGNOFF PASS at both levels |
| `v1.1` | area recovery: the function of 1.0 in 20% fewer cells and a smaller die | R29, release R30 |
| `v1.0` | the first release | R18 and R19 (4664df8): SIGNOFF PASS at both levels |

The release notes (`doc/release_notes.rst`) describe each one, and the run
records in `runs/` hold their figures.

## Targets and results

Every figure is from run R45 (commit 515c4ea) unless another run is named;
records are in `runs/`. "Sign-off" marks a figure from the `signoff`
command's report; "flat timing" marks the own check that times both levels
flat from sign-off's netlists and parasitics; "flat" alone marks the clock
report, which times both levels flat from the typical extraction scaled to
each corner; the others come from the project's own scripts.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` |
|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.161 ns (sign-off) | setup +0.358 ns (sign-off); +0.085 ns through both levels with sign-off's parasitics, +0.058 ns with the hand-off's (flat timing); slow views' minimum period 7.593 ns (partition) and 7.634 ns (top) |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty; flat at least R39's +0.027 ns, aim +0.05 ns | +0.078 ns (sign-off) | +0.086 ns (sign-off); +0.045 ns through both levels with sign-off's parasitics, +0.060 ns with the hand-off's (flat timing) |
| Insertion delay, clock pin to any sink | ≤ 5.1 ns through both levels | 1.675 ns, mean arrival of the latest clock (sign-off) | 3.477 ns latest sink, slow corner (flat) |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.142 ns (sign-off) | 0.592 ns within clk_core with its memory clock pins, 0.209 ns on ratio paths (flat). The two divider flip-flops sit at the clk_core root by design and are left out; sign-off's `clock_skew_ns` of 3.06 ns counts them |
| Partition rows and starting utilization | 229 rows; 62% with the spare cells counted | 229 rows; 61.66% of synthesized cells and memories, 62.0% with the spare cells | n/a |
| Outline | 1.2 times as tall as wide | 2,489.76 x 873.18 um | 3,026.88 x 3,632.16 um (1.20) |
| Die area goal | ≤ 2,300,000 um², ≤ 11,000,000 um² | 2,174,009 um² (sign-off) | 10,994,112 um² (sign-off) |
| Top's column | about 480 um, narrowed by the spare cells | | 466.88 um |
| Channels | ≤ 40 um | 20 um | 22.68 um between partitions, 40 um east of them |
| Column routing margin | ≥ +0.10 (`make column-margin`) | | +0.08, listed in `signoff/pending` |
| Spare cells | clusters in both levels; at least 29 cells within reach of `peak_search` | 32 clusters, 672 cells; 116 gates within 100 um of the peak search's registers (`make spare-list`) | 24 clusters, 504 cells; 217 gates within 100 um of the occasion tracker's registers |
| Static IR drop, workload activity | 1.5% per level, 3% in all | 0.040% (sign-off); 0.048% in the flow's analysis (`make ir`) | 0.177% (sign-off); 0.227% in the flow's analysis (`make ir-top`) |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top | 35,829 synthesized, 43,898 placed, 672 of them spare | 26,179 synthesized, 33,568 placed, 504 of them spare |
| RTL | the patched sources of `v1.2.2` | equal, file for file (R42) | |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`, sign-off bench) | 2,048 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run (sign-off bench) |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) |
| Antennas | no violation | none (sign-off) | none (sign-off and the flow check) |
| Global-route overflow before detailed routing | none | 0 congested gcells | 0 congested gcells |
| Mutants, all / control | 85% / 70% | 28 of 30, 16 of 20 (sign-off) | 26 of 30, 19 of 20 (sign-off) |

### Exit criteria

All were run on the same clean build, run R45 of commit 515c4ea, with the
release runs R46.

| Exit criterion | Result | Run |
|---|---|---|
| SIGNOFF PASS for `ulc_remote` and `huambo_ulc` | PASS at both levels (29 and 30 checks), lock compared | R45 |
| The same with `--release` | SIGNOFF PASS at both levels (30 and 31 checks), with the lock compared and the record within 2% in each run | R46 |
| LOCK PASS | LOCK PASS | R45, R46 |
| Every own script of `make signoff` | pass: scan shift, four-state reset, floorplan check, clock report and check of the timing views, spare lists, flat timing, phase bench | R45 |
| RTL equal to the patched sources of 1.2.2, every case with its 1.2.2 result | empty difference; all 17 case files pass on both, logs equal line for line | R42 |
| Mutants and coverage at least 1.2.2's | partition 28 of 30 and 16 of 20, top 26 of 30 and 19 of 20, the same survivors; the same lines and branches covered | R42, R45 |
| Top's die within 11.0 mm², column of about 480 um | 10,994,112 um², column 466.88 um | R45 |
| Outline script fails on a die over its goal | stops on a 230th row (11,088,424 um²) | R42 |
| Spare cells in both levels, named `spare_`, ties of at most 8 loads, gates dont_touch, flops off the chains | pass (`make spare-list`, sign-off's electrical check, scan shift) | R45 |
| Flat timing and slow views at 7.692 ns or less | flat +0.085 / +0.058 ns setup (sign-off / hand-off parasitics); slow views 7.593 ns and 7.634 ns | R45 |
| Flat hold under sign-off's parasitics at least +0.027 ns, aim +0.05 ns | +0.045 ns, on a clk_core to clk_half path of `u_remote3`; short of the aim (see Open items) | R45 |
| Insertion delay ≤ 5.1 ns, skew ≤ 0.7 ns | 3.477 ns, 0.592 ns in a domain, 0.209 ns on ratio paths | R45 |
| No overflow before detailed routing | 0 congested gcells at both levels; the first clean build R43 left one in the partition, which CI's flow check (R44) found | R45 |
| Column margin at least +0.10 | +0.08; three attempts listed in `signoff/pending` | R42, R45 |
| CI under 30 minutes, both levels through detailed routing | 8 of 8 steps in 884 s (14.7 minutes), in two lanes | R47 |

### Before and after

Release 1.2.2 (R39, commit a628105, the ECO build) against release 1.3 (R45,
commit 515c4ea). Flow figures of R39's column are those of R33, whose top
layout R39 kept.

| Figure | R39 (1.2.2) | R45 (1.3) |
|---|---|---|
| Top's die | 2,951.52 x 3,541.44 um (10,452,631 um²) | 3,026.88 x 3,632.16 um (10,994,112 um²) |
| Partition | 2,550.72 x 850.50 um, 223 rows | 2,489.76 x 873.18 um, 229 rows |
| Top's column | 330.56 um | 466.88 um |
| Column margin (`make column-margin`) | +0.00 | +0.08 |
| Widest column band (`make column-bands`) | 925 nets | 1,006 nets, in the middle of the combiner block |
| Starting utilization, partition | 61.76% | 61.66% (62.0% with the spare cells) |
| Channels | 20 um in a row, 22.68 um between partitions | the same |
| Cells synthesized, partition / top | 35,829 / 26,279 | 35,829 / 26,179 |
| Cells placed, partition / top | 43,433 / 34,242 | 43,898 / 33,568 |
| Spare cells, partition / top | none | 672 / 504 |
| Setup / hold, partition (sign-off) | +0.160 / +0.095 ns | +0.161 / +0.078 ns |
| Setup / hold, top (sign-off) | +0.428 / +0.108 ns | +0.358 / +0.086 ns |
| Flat, sign-off's parasitics | +0.125 / +0.027 ns | +0.085 / +0.045 ns |
| Flat, hand-off's parasitics | +0.078 / +0.061 ns | +0.058 / +0.060 ns |
| Slow views' minimum period, partition / top | 7.557 / 7.614 ns | 7.593 / 7.634 ns |
| Latest clock sink (flat, slow) | 3.306 ns | 3.477 ns |
| Skew in clk_core / on ratio paths (flat) | 0.487 / 0.207 ns | 0.592 / 0.209 ns |
| Power, partition / top (sign-off, workload) | 58.6 / 244.7 mW | 58.5 / 244.7 mW |
| IR drop in sign-off, partition / top | 0.045% / 0.127% | 0.040% / 0.177% |
| IR drop in the flow, partition / top | 0.070% / 0.246% (R33) | 0.048% / 0.227% |
| Congested gcells before detailed routing | 0 / 0 | 0 / 0 |
| Wire length, partition / top (sign-off) | 1.971 / 2.638 m | 1.956 / 2.653 m |
| DRC / LVS | clean | clean |
| Clean `make signoff` | 116 minutes, six configurations | 52 minutes, two configurations |

### Open items

* The column's routing margin is +0.08, short of the +0.10 aimed at, and
  stands in `signoff/pending`. A lane of 40 um beside the channel and a
  lower density of the combiner block took it from +0.00 to between +0.08
  and +0.10 from one synthesis of the top to the next (R42). On R45 one
  gcell inside the block congests at +0.10, none at +0.12 and +0.16, and
  the column fills at +0.22; the block's own upright wires and the bins of
  `u_remote0` and `u_remote3`, which enter it at its ends beside the lane,
  limit it.
* The combiner block is 367 x 1,100 um, three times as tall as wide. At the
  placement density a square block would be 550 um wide, and the column is
  466.88 um; at 60% in the column's width it congested the channel.
* Flat hold under sign-off's parasitics is +0.045 ns, above release
  1.2.2's +0.027 ns but short of the +0.05 ns aimed at. The path is a
  clk_core to clk_half path of `u_remote3` (`u_bin_writer.cfg_roots_q[4]`
  into `u_bin_writer.done_roots[4]`, two gates), whose capture clock
  arrives 0.257 ns after its launch clock when both levels are timed
  together. The partition's own timing gave it more than the 0.20 ns at
  which its finish stage adds a delay cell, and the top's branches to the
  partition's clock ports and their on-chip variation take the rest. The
  next path, the peak memory's write data in `u_remote1`, keeps +0.059 ns.
* The top's sign-off IR drop rose from 0.127% to 0.177%, an eighth of the
  top's share of 1.5%. Both worst points lie at the first buffer of the
  `clk_core` tree at the column's west edge; in R43 they lay at the trunk
  buffers by the east edge at 0.243%, so the figure follows where a few
  strong clock buffers stand (integration notes, section Power).
* The spare cells reach a fix of the zero test's size; a fix of release
  1.2.1's size (a 162-cell cone) still needs a placement ECO. The farthest
  cell is 283 um from its nearest cluster in a partition and 411 um in the
  top's column.
* A spare flip-flop that a fix uses must be joined to a clock leaf, its
  reset and its domain's chain by hand (ECO manual); no flow stage does it.
* The ECO framework has no case check of its own any more, since those of
  releases 1.2.1 and 1.2.2 left with their tags.
* The partition's and the hand-off's slow and fast parasitics are the
  typical extraction scaled by the kit's corner sets, so views and figures
  that rest on them are estimates (integration notes, Hand-off views).
* `presetn_commit`, `tb_apb`, `tb_zero`, `threshold_equal` and `weights`
  are not sign-off runs, since sign-off takes twelve; `make bench` and CI
  run them.
* The run `summary_order` makes its state only through the RTL's summary
  latencies, which the reference model does not track; `make summary-state`
  counts those reads in CI.
* The occasion tracker's weight outputs differ from those of release 1.0
  while a set is scaled, where no readout reads them, so its strict lockstep
  run is a listed difference in `make units` (R24).
* The clock report leaves the clock-gate enable pairs out of the ratio-path
  skew; they are timed as ordinary paths.
* The four-state runs start the dividers with a `div_sync` while `rst_n` is
  low; a start from an unknown divider phase is not covered (R15).
* Sign-off's antenna check reads the layout flat. The flow check's stricter
  reading of the partition's pins is the project's own.
* The equivalence of the final netlist with the RTL rests partly on random
  cycles, as sign-off's `rtl` check reports.
* The flow's own drop analysis reads the levels 1.2 to 1.3 times higher
  than sign-off does on the same layout.

## Building and testing

The project needs the installed tools that the README of `tools/` lists (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for the
pictures and the GDS merge, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: the testbench, mutants and coverage through `signoff`, the model's tests and case files, the five case files outside the sign-off runs and the phase bench; and the unit benches, both levels at full size through detailed routing with their flow checks, early sign-off of both levels, the floorplan check and the equivalence of the last netlist with the RTL (through the synthesized netlist) |
| `make synth` | synthesis of both levels |
| `make sizes` | cells, area and registers of every unit, from a synthesis that keeps the hierarchy |
| `make units` | the unit benches, among them the lockstep benches that compare each unit of the area recovery and the whole block with the RTL of release 1.0 (about six minutes) |
| `make bench` | every case file in the simulator: the twelve sign-off runs, then `presetn_commit`, `tb_apb`, `tb_zero`, `threshold_equal` and `weights` |
| `make outline` | both outlines from the partition's row count and its synthesized and spare cell area, failing on a die over its area goal |
| `make pin-outline PIN_SOURCE=...`, `make pin-files PIN_SOURCE=...` | the pin files of both levels moved onto the outlines of `flow/flow.mk`, or written from a build's floorplans, and the pin table |
| `make ulc_remote-finish`, `make huambo_ulc-finish` | the layout of a level up to its finished database, stage by stage |
| `make spare-list`, `make spare-pictures` | the spare cells of both routed levels with their places and kinds, with the checks of their ties, open outputs and dont_touch; each level's picture with them marked |
| `make ulc_remote-eco ECO_SCRIPT=FILE ECO_METAL_ONLY=1` | a fix in metal alone on the finished partition, connecting spare cells (`eco_connect`), with no cell added, moved or resized (ECO manual) |
| `make ir`, `make ir-top` | the workload's activity on the routed partition, or on the routed top with the partitions as RTL, then the flow's static drop analysis of that level |
| `make column-bands`, `make column-margin`, `make ratio-hold` | crossing nets by band of the top's column, its routing margin, and the top laid out on a partition rebuilt with 0.15 ns of ratio-path hold uncertainty |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, then the whole sign-off of `ulc_remote` and then `huambo_ulc`, and the project's own scripts |
| `make release` | the release runs of both configurations on the build that `make signoff` left; they empty `build/signoff/NAME`, so copy the normal runs' folders aside first |
| `make handoff` | the hand-off views of a routed build, with the clock report, the check of the timing views and the spare cell lists |
| `make flat-timing` | setup and hold through both levels at the slow and fast corners, from the netlists and parasitics of both levels' sign-off runs and of the hand-off |
| `make summary-state` | the run `summary_order` with a monitor that counts the formations reading a remote's older summary |
| `make eco-NAME` | the stages of a placement ECO (source, synthesis, cone, edit, route, finish, abstract, GDS, top, netlist difference) for a release defined in `eco/eco.mk`; the main line defines none |
| `python3 model/cases.py --out tests/cases` | regenerates the testbench's case files from the reference model (`tests/extra/summary_order.py` the file of the run `summary_order`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface manual, the floorplan, the design review, the integration notes, the pin positions, the ECO manual and the release notes |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case files, unit benches and the clock-phase bench |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | the timing constraints of each level and mode |
| `flow/` | the layout scripts of each level, run by make, the spare cells, and the ECO stages (`flow/eco`) |
| `eco/` | the make rules of placement ECOs, with no release defined; the tags `v1.2.1` and `v1.2.2` keep their patches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
