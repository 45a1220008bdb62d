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

## Release 1.3.3: a remote that has sent nothing, after three commits or a pause

Release 1.3.3 is the commit tagged `v1.3.3`. It mends two cases of the
commit rule of release 1.3.2 for a remote that has sent nothing. Every new
number of the top (`cmb_opened`, `cmb_open_tag`) moves a partition's count
on, 1 to 31 ahead, as the top counts the occasions that it opens, so a
remote that comes back after occasions in which no remote sent counts them
as the others do. A partition adopts a due commit at once while it has no
block open or its open block has passed the span limit, and once the later
of two waiting commits is due, the earlier one is dropped, so a partition keeps the same commits waiting as the top and
a third commit cannot bring back settings that no other level uses. A remote that has sent
nothing therefore uses at its next block the settings that the top and the
other remotes use at that occasion, whatever commits were made and whatever
occasions no remote sent (specification, section Configuration). The only
limit left is for a commit loaded before the first occasion after the
release of `rst_n`.

The runs `commit_three` and `commit_pause`, written by the reference model's
generator from the two inputs of the fault, `commit_between`, the first
input with its third commit loaded before the second commit's occasion, and
`commit_stopped`, the same with two remotes that stop in the middle of a
block, fail on `v1.3.2` (remote 3 framed with an old length, `LATE_BLOCKS` and
`DROP_BLOCKS3` rising, remote 3 missing from the east bins) and pass on
release 1.3.3. Every other case file is unchanged. The partition's ports, pins and constraints are those of
release 1.3.2. Both levels are laid out again from synthesis on the
outlines and grid of release 1.3. The partition keeps the channel east of
its peak memory free while the cells are spread, and the top places the
occasion tracker in the combiner's block (floorplan manual, run record
R55). The chip takes every view anew but the constraints (integration
notes, section Release 1.3.3).

The spare cells are marked in [doc/images/ulc_remote_spares.png](doc/images/ulc_remote_spares.png) and [doc/images/huambo_ulc_spares.png](doc/images/huambo_ulc_spares.png).

## Sign-off status

Release 1.3.3 is built and checked by one `make signoff` of commit 25fddf0
from a fresh clone beside the lock and an empty build folder, in one piece
(run R57), and by the release runs on that build (run R59):

| Configuration | Verdict (R57) | Release run (R59) |
|---|---|---|
| `ulc_remote` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `huambo_ulc` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

Both runs compared the lock (LOCK PASS). Every own script of `make signoff` passed on the build: scan shift through every chain, four-state reset, floorplan check with the pin files, clock report and check of the timing views, the spare lists, flat timing under sign-off's and the hand-off's parasitics, the reset view and the phase bench. CI (`.ci/run`)
passed 8 of 8 steps in 23.3 minutes on commit 25fddf0 (run R58). The first
clean build, R56 of commit 00bdbcd, signed off the partition but not the
top: sign-off's mutation run caught 25 of its 30 mutants, one short, and the
hand-off's clock report ran out of memory. The run `commit_jump` and a
clock report that pairs registers through each sink's fan-in answered both
(run records R56 and R57). The commits after 25fddf0 change only documents,
run records and recorded figures. What is open is listed under
[Open items](#open-items) below.

## Earlier releases

Each release is rebuilt from its tag: `git checkout vX && make signoff`
builds it from a clean build folder, and `make release` runs its release
bars on that build. The tags keep each release's own configurations,
patches and checks.

| Tag | Release | Built and signed off |
|---|---|---|
| `v1.3.2` | the commit rule of a remote that has sent nothing mended with the top's number, six new partition pins, laid out again from synthesis | R52 (5e6e228), release R53: SIGNOFF PASS at both levels |
| `v1.3.1` | three faults of 1.3 mended (commits for a skipped occasion, a dropped occasion's tag, the reset into pclk), laid out again from synthesis | R49 (d35bf23), release R50: SIGNOFF PASS at both levels |
| `v1.3` | a wider column and spare cells, the function of 1.2.2 laid out again from synthesis | R45 (515c4ea), release R46: SIGNOFF PASS at both levels |
| `v1.2.2` | a window of zero peak power is never detected, as a second ECO on 1.2.1 | R39 (a628105), release R40: SIGNOFF PASS for all six configurations of 1.2, 1.2.1 and 1.2.2 |
| `v1.2.1` | a window at its threshold is detected, as an ECO on the routed partition of 1.2 | R36 (d0b890d): top OPEN on its frozen check, release FAIL in R37; signed off as rebuilt in R39 |
| `v1.2` | chip integration: corner parasitics, pin files, the flow's IR with the workload | R33 (b5d0ff3), release R34: SIGNOFF PASS at both levels |
| `v1.1` | area recovery: the function of 1.0 in 20% fewer cells and a smaller die | R29, release R30 |
| `v1.0` | the first release | R18 and R19 (4664df8): SIGNOFF PASS at both levels |

The release notes (`doc/release_notes.rst`) describe each one, and the run
records in `runs/` hold their figures. No ECO script or patch was needed for
release 1.3.3, which is laid out again from synthesis; the ECO stages of
`eco/` and `flow/eco/` stay outside the build and CI with no release
defined, and the tags `v1.2.1` and `v1.2.2` keep the patches that ran.

## Targets and results

Every figure is from run R57 (commit 25fddf0) unless another run is named;
records are in `runs/`. "Sign-off" marks a figure from the `signoff`
command's report; "flat timing" marks the own check that times both levels
flat from sign-off's netlists and parasitics; "flat" alone marks the clock
report, which times both levels flat from the typical extraction scaled to
each corner; the others come from the project's own scripts. The column
figures, `make ir` and `make ir-top` ran on the build of commit 00bdbcd in
the project's checkout, whose finished DEF files equal R57's byte for byte.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` |
|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.220 ns (sign-off) | setup +0.407 ns (sign-off); +0.061 ns through both levels with sign-off's parasitics, +0.054 ns with the hand-off's (flat timing); slow views' minimum period 7.638 ns (partition) and 7.638 ns (top) |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty; flat at least R39's +0.027 ns, aim +0.05 ns | +0.085 ns (sign-off) | +0.108 ns (sign-off); +0.049 ns through both levels with sign-off's parasitics, +0.072 ns with the hand-off's (flat timing) |
| Insertion delay, clock pin to any sink | ≤ 5.1 ns through both levels | 1.616 ns, mean arrival of the latest clock (sign-off) | 3.385 ns latest sink, slow corner (flat) |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.193 ns (sign-off) | 0.635 ns within clk_core with its memory clock pins, 0.228 ns on ratio paths (flat). The two divider flip-flops sit at the clk_core root by design and are left out; sign-off's `clock_skew_ns` of 2.97 ns counts them |
| Partition rows and starting utilization | 229 rows; 62% with the spare cells counted | 229 rows; 62.09% of synthesized cells and memories (floorplan check), 62.43% with the spare cells | n/a |
| Outline | 1.2 times as tall as wide | 2,489.76 x 873.18 um | 3,026.88 x 3,632.16 um (1.20) |
| Die area goal | ≤ 2,300,000 um², ≤ 11,000,000 um² | 2,174,009 um² (sign-off) | 10,994,112 um² (sign-off) |
| Top's column | about 480 um, narrowed by the spare cells | | 466.88 um |
| Channels | ≤ 40 um | 20 um | 22.68 um between partitions, 40 um east of them |
| Column routing margin | ≥ +0.10 (`make column-margin`) | | +0.14 (first congested at +0.16) |
| Spare cells | clusters in both levels; at least 29 cells within reach of `peak_search` | 32 clusters, 672 cells; 120 gates within 100 um of the peak search's registers (`make spare-list`) | 24 clusters, 504 cells; 165 gates within 100 um of the occasion tracker's registers |
| Static IR drop, workload activity | 1.5% per level, 3% in all | 0.051% (sign-off); 0.076% in the flow's analysis (`make ir`) | 0.255% (sign-off); 0.380% in the flow's analysis (`make ir-top`) |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top | 36,337 synthesized, 44,460 placed, 672 of them spare | 26,319 synthesized, 34,083 placed, 504 of them spare |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`, sign-off bench) | 2,048 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run (sign-off bench) |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) |
| Antennas | no violation | none (sign-off) | none (sign-off and the flow check) |
| Global-route overflow before detailed routing | none | 0 congested gcells | 0 congested gcells |
| Mutants, all / control | 85% / 70% | 27 of 30, 18 of 20 (sign-off) | 26 of 30, 19 of 20 (sign-off) |
| Coverage, lines / branches | 90% / 90% | 676 of 679, 290 of 291 (sign-off) | 1,462 of 1,480, 591 of 604 (sign-off) |

### Exit criteria

All were run on the same clean build, run R57 of commit 25fddf0, with the
release runs R59.

| Exit criterion | Result | Run |
|---|---|---|
| SIGNOFF PASS for `ulc_remote` and `huambo_ulc` | PASS at both levels (29 and 30 checks), lock compared | R57 |
| The same with `--release` | SIGNOFF PASS at both levels (30 and 31 checks), with the lock compared and the record checked in each run | R59 |
| LOCK PASS | LOCK PASS | R57, R59 |
| Every own script of `make signoff` | pass: scan shift, four-state reset, floorplan check, clock report and check of the timing views, spare lists, flat timing, reset view, phase bench | R57 |
| Both causes mended, with a test of each input that fails on `v1.3.2` | `commit_three` (input 1) and `commit_pause` (input 2) fail on `v1.3.2` and pass, as do `commit_between` and `commit_stopped`; every earlier case file unchanged | R55, R57 records, cases on `v1.3.2` |
| Flat timing and slow views at 7.692 ns or less | flat +0.061 / +0.054 ns setup (sign-off / hand-off parasitics); slow views 7.638 ns and 7.638 ns | R57 |
| Flat hold under sign-off's parasitics at least +0.028 ns (release 1.3.2), aim +0.05 ns | +0.049 ns, on a clk_core to clk_half path of `u_remote3`; 0.001 ns short of the aim (see Open items) | R57 |
| Insertion delay ≤ 5.1 ns, skew ≤ 0.7 ns | 3.385 ns, 0.635 ns in a domain, 0.228 ns on ratio paths | R57 |
| No overflow before detailed routing | 0 congested gcells at both levels | R57 |
| Column margin at least +0.10 | +0.14 | build of 00bdbcd, equal to R57's |
| CI under 30 minutes, both levels through detailed routing | 8 of 8 steps in 1,399 s (23.3 minutes), in two lanes; the unit benches take 832 s of it | R58 |

### Before and after

Release 1.3.2 (R52, commit 5e6e228) against release 1.3.3 (R57, commit
25fddf0).

| Figure | R52 (1.3.2) | R57 (1.3.3) |
|---|---|---|
| Cells synthesized, partition / top | 36,447 / 26,326 | 36,337 / 26,319 |
| Cells placed, partition / top | 44,798 / 34,057 | 44,460 / 34,083 |
| Starting utilization, partition (floorplan check) | 62.13% | 62.09% |
| Setup / hold, partition (sign-off) | +0.153 / +0.082 ns | +0.220 / +0.085 ns |
| Setup / hold, top (sign-off) | +0.427 / +0.094 ns | +0.407 / +0.108 ns |
| Flat, sign-off's parasitics | +0.127 / +0.028 ns | +0.061 / +0.049 ns |
| Flat, hand-off's parasitics | +0.048 / +0.070 ns | +0.054 / +0.072 ns |
| Slow views' minimum period, partition / top | 7.542 / 7.644 ns | 7.638 / 7.638 ns |
| Latest clock sink (flat, slow) | 3.643 ns | 3.385 ns |
| Skew in clk_core / on ratio paths (flat) | 0.561 / 0.196 ns | 0.635 / 0.228 ns |
| Power, partition / top (sign-off, workload) | 58.5 / 244.7 mW | 58.7 / 245.5 mW |
| IR drop in sign-off, partition / top | 0.064% / 0.214% | 0.051% / 0.255% |
| IR drop in the flow, partition / top | 0.066% / 0.300% | 0.076% / 0.380% |
| Column margin / widest band | +0.10 / 1,028 nets | +0.14 / 1,056 nets |
| Combiner's block | 367 x 1,097 um, combiner alone at 45% | 357 x 2,354 um, with the occasion tracker at 40% |
| Congested gcells before detailed routing | 0 / 0 | 0 / 0 |
| Wire length, partition / top (sign-off) | 1.997 / 2.723 m | 2.026 / 2.762 m |
| Mutants, partition / top (all; control) | 27 of 30, 26 of 30; 19 of 20, 19 of 20 | 27 of 30, 26 of 30; 18 of 20, 19 of 20 |
| DRC / LVS | clean | clean |

### Open items

* Flat hold under sign-off's parasitics is +0.049 ns, above release
  1.3.2's +0.028 ns but 0.001 ns short of the +0.05 ns aimed at. The path
  is a clk_core to clk_half path of `u_remote3` (`u_bin_writer.cfg_seq_q`
  into `u_bin_writer.seq_seen`), whose capture clock arrives 0.266 ns after
  its launch clock when both levels are timed together.
* The top's IR drop is 0.255% in sign-off and 0.380% in the flow's
  analysis, at the `clk_core` trunk buffers by the east edge, and stays
  within its share of 1.5%. It follows where a few strong clock buffers
  stand (integration notes, section Power).
* The crossing check cannot judge the reset view's use in the presetn
  domain, so `make reset-view` stands in; it checks the structure, and no
  run shows a metastable sample resolving either way.
* The commit rule counts occasion numbers modulo 32 from the latest number
  that a partition knows. A commit loaded before the first occasion after
  the release of `rst_n` must name an occasion at most 16 past that one's
  number, and after 32 or more occasions in which no remote sent, all
  levels count from the last one sent (specification, section
  Configuration). Two commits that name the same occasion cannot be told
  apart by any run.
* A reopened tag whose number lies behind the count counts as up to 31
  ahead at every level (specification, section Configuration), so a commit
  that waits when such a tag opens is adopted there by the top and falls due
  in every partition, before the occasion that it names. All levels change
  together, where in release 1.3.2 only the top and the port that sent the
  tag did. A port whose blocks come a whole occasion or more after those of
  the other remotes, which the top leaves out as late, can likewise adopt a
  commit one occasion early, since its own older number counts as ahead. No
  case file covers either.
* A commit that falls due while a port has a block open waits in the held
  copy until the block ends or passes the span limit, so a third commit
  loaded in that time replaces the later waiting one at that port while the
  top keeps it. The port's block must then lie an occasion behind the
  others, as in the item above, or its remote must have stopped in the
  middle of a block less than 768 clk_half cycles before, with two commits
  loaded since. The bin writer's unit bench keeps the case as a listed check
  (`between_in_block`), the reference model shows it only with an occasion
  dropped by the spacing rule, and no case file covers it.
* The reference model times the top's number reaching a partition at 3 to
  7 clk_core cycles after the completion that opened the occasion, read
  from the RTL, and flags as a hazard a first bin or commit load within 4
  cycles of it; no run measures the arrival.
* The reference model ends an accepted occasion's tag at T + 4,096 + 2·len
  and calls a block of that tag near the end of the readout undefined,
  where the specification gives the exact edges (4,072 and 4,078 + 2·len).
* The block lockstep unit bench now keeps commits, resets and late blocks to
  traffic that both commit rules treat alike, so it no longer compares
  commits for past or far occasions or accesses around `rst_n` with release
  1.0.
* The synchronizer of the datapath's reset view has no reset in the
  functional mode, so `rst_n` must be held low for three rising pclk edges at
  power-up (integration notes, section Reset and start-up).
* A partition's mutation run leaves alive the count base never marked
  known, which no sign-off run reaches; `commit_skipped`, which runs in `make
  bench` and CI, fails with it. It also leaves alive the count base taking
  the top's number every cycle (control mutant 109), which every case file
  passes, since it differs only for a commit named between the top's number
  and the port's own later block; the bin writer's unit bench fails it
  (check `own_later`).
* The spare cells reach a fix of the zero test's size; a fix of release
  1.2.1's size (a 162-cell cone) still needs a placement ECO. The farthest
  sampled cell is 268.5 um from its nearest cluster in a partition and 405 um
  in the top's column.
* A spare flip-flop that a fix uses must be joined to a clock leaf, its
  reset and its domain's chain by hand (ECO manual); no flow stage does it.
* The combiner's block, which also holds the occasion tracker, is 357 x
  2,354 um, six and a half times as tall as wide, since the column is too narrow for a
  square block at a density that leaves room for its wires (floorplan
  manual, section Routing in the column).
* The ECO framework has no case check of its own, since those of releases
  1.2.1 and 1.2.2 left with their tags.
* The partition's and the hand-off's slow and fast parasitics are the
  typical extraction scaled by the kit's corner sets, so views and figures
  that rest on them are estimates (integration notes, Hand-off views).
* `presetn_commit`, `reports`, `tb_apb`, `tb_zero`, `threshold_equal`,
  `weights`, `commit_skipped`, `tag_reopened`, `commit_silent`,
  `commit_first`, `commit_three`, `commit_pause`, `commit_between` and
  `commit_stopped` are not sign-off runs, since sign-off takes twelve;
  `make bench` and CI run them. `commit_jump` took the place of `reports`
  among the sign-off runs in release 1.3.3.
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
* `make ratio-hold` was not run on releases 1.3 to 1.3.3.

## Building and testing

The project needs the installed tools that the README of `tools/` lists (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for the
pictures and the GDS merge, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: the testbench, mutants and coverage through `signoff`, the model's tests and case files, the fourteen case files outside the sign-off runs and the phase bench; and the unit benches, both levels at full size through detailed routing with their flow checks and the reset view check, early sign-off of both levels, the floorplan check and the equivalence of the last netlist with the RTL (through the synthesized netlist) |
| `make synth` | synthesis of both levels |
| `make sizes` | cells, area and registers of every unit, from a synthesis that keeps the hierarchy |
| `make units` | the unit benches, among them the lockstep benches that compare each unit of the area recovery and the whole block with the RTL of release 1.0 (about six minutes) |
| `make bench` | every case file in the simulator: the twelve sign-off runs, then `commit_between`, `commit_first`, `commit_pause`, `commit_silent`, `commit_skipped`, `commit_stopped`, `commit_three`, `presetn_commit`, `reports`, `tag_reopened`, `tb_apb`, `tb_zero`, `threshold_equal` and `weights` |
| `make outline` | both outlines from the partition's row count and its synthesized and spare cell area, failing on a die over its area goal |
| `make pin-outline PIN_SOURCE=...`, `make pin-files PIN_SOURCE=...`, `make pin-insert PIN_SOURCE=...` | the pin files of both levels moved onto the outlines of `flow/flow.mk`, written from a build's floorplans, or given the pins of new ports (`PIN_INSERT`), and the pin table |
| `make ulc_remote-finish`, `make huambo_ulc-finish` | the layout of a level up to its finished database, stage by stage |
| `make spare-list`, `make spare-pictures` | the spare cells of both routed levels with their places and kinds, with the checks of their ties, open outputs and dont_touch; each level's picture with them marked |
| `make ulc_remote-eco ECO_SCRIPT=FILE ECO_METAL_ONLY=1` | a fix in metal alone on the finished partition, connecting spare cells (`eco_connect`), with no cell added, moved or resized (ECO manual) |
| `make ir`, `make ir-top` | the workload's activity on the routed partition, or on the routed top with the partitions as RTL, then the flow's static drop analysis of that level |
| `make column-bands`, `make column-margin`, `make ratio-hold` | crossing nets by band of the top's column, its routing margin, and the top laid out on a partition rebuilt with 0.15 ns of ratio-path hold uncertainty |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, then the whole sign-off of `ulc_remote` and then `huambo_ulc`, and the project's own scripts |
| `make release` | the release runs of both configurations on the build that `make signoff` left; they empty `build/signoff/NAME`, so copy the normal runs' folders aside first |
| `make handoff` | the hand-off views of a routed build, with the clock report, the check of the timing views and the spare cell lists |
| `make reset-view` | the loads of the pclk view of the datapath reset in the routed top, which must be only the first stage of its synchronizer (`RESET_VIEW_NETLIST=FILE` checks a netlist) |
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
