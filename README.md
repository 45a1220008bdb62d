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

## Release 1.3.4: a commit loaded while an occasion's blocks arrive

Release 1.3.4 is the commit tagged `v1.3.4`. It mends the commit rule of
release 1.3.3 for a commit loaded while the blocks of an occasion arrive,
which the levels judged against different waiting commits, since each took
the commit of that occasion at another time. The top and every partition now
run one queue of waiting commits (`commit_queue`) on the same copies of the
commit and of the top's number, on the same clk_half edges, so all levels
hold the same waiting commits whatever the time of a load. A commit waits
until the top's number reaches its occasion, also in a partition that has
already adopted it at a first bin, and up to three wait. A load replaces
every waiting commit that names the same or a later occasion. A partition
adopts the latest waiting commit that a first bin reaches, and a commit that
falls due at once, while its open block keeps the settings of its first bin.
The top takes `SRS_KEEP` on the clk_half edge where a commit falls due. The
core discards a commit that finds three waiting, so that no level ever drops
a commit that a partition may already use (specification, section
Configuration; interface manual, section APB registers).

The runs `commit_inflight` (the top's `SRS_KEEP`) and
`commit_inflight_length` (the length between partitions), written by the
reference model's generator from the two inputs of the fault, fail on
`v1.3.3` and pass on release 1.3.4 (run record R60). Every earlier case file
is unchanged. The runs `commit_reach` and `rst_n_busy` were added for the
mutation check, and `commit_reach` and `commit_skipped` take the places of
`commits` and of `commit_jump` (top) or `reports` (partition) among the
twelve sign-off runs, now the same at both levels. The partition's ports,
pins and constraints are those of release 1.3.3. Both levels are laid out
again from synthesis on the outlines and grid of release 1.3, with Metal2
and Metal3 less reserved in the partition's global routing and 0.2 ns of
hold uncertainty between its clocks in its hold repairs (floorplan manual,
run record R60). The chip takes every view anew but the constraints
(integration notes, section Release 1.3.4).

The top is not signed off: its mutation check catches 25 of 30 mutants, one
short of the 26 required, and stands in `signoff/pending`
(see [Open items](#open-items)).

The spare cells are marked in [doc/images/ulc_remote_spares.png](doc/images/ulc_remote_spares.png) and [doc/images/huambo_ulc_spares.png](doc/images/huambo_ulc_spares.png).

## Sign-off status

Release 1.3.4 is built and checked by one `make signoff` of commit ccdd78f
from a fresh clone beside the lock and an empty build folder (run R61),
and by the release runs on that build (run R63):

| Configuration | Verdict (R61) | Release run (R63) |
|---|---|---|
| `ulc_remote` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `huambo_ulc` | SIGNOFF OPEN, 29 checks passed, mutants open (25 of 30) | SIGNOFF FAIL, 30 checks passed, mutants failed (a release run takes no pending row) |

All four runs compared the lock (LOCK PASS), and the release runs checked the record. The partition is signed off. The
top is not: every check passed but the mutation check, which caught 25 of
its 30 mutants against the 26 required and stands open in `signoff/pending`
(see [Open items](#open-items)). The top's first start in R61 was refused
(SIGNOFF ERROR), because the top sign-off of an earlier, stopped start
kept running and wrote into its output folder; the top's configuration was
run again on the same build, and flat timing after it, so R61 is not in one
piece (run record R61). Every own script of `make signoff` passed on the
build: scan shift through every chain, four-state reset, floorplan check
with the pin files, clock report and check of the timing views, the spare
lists, flat timing under sign-off's and the hand-off's parasitics, the reset
view and the phase bench. CI (`.ci/run`) passed 8 of 8 steps in 16.4
minutes on commit ccdd78f (run R62). The commits after ccdd78f change only
documents, run records and recorded figures. What is open is listed under
[Open items](#open-items) below.

## Earlier releases

Each release is rebuilt from its tag: `git checkout vX && make signoff`
builds it from a clean build folder, and `make release` runs its release
bars on that build. The tags keep each release's own configurations,
patches and checks.

| Tag | Release | Built and signed off |
|---|---|---|
| `v1.3.3` | the commit rule of a remote that has sent nothing, after three commits or a pause, laid out again from synthesis | R57 (25fddf0), release R59: SIGNOFF PASS at both levels |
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
release 1.3.4, which is laid out again from synthesis; the ECO stages of
`eco/` and `flow/eco/` stay outside the build and CI with no release
defined, and the tags `v1.2.1` and `v1.2.2` keep the patches that ran.

## Targets and results

Every figure is from run R61 (commit ccdd78f) unless another run is named;
records are in `runs/`. "Sign-off" marks a figure from the `signoff`
command's report; "flat timing" marks the own check that times both levels
flat from sign-off's netlists and parasitics; "flat" alone marks the clock
report, which times both levels flat from the typical extraction scaled to
each corner; the others come from the project's own scripts. The column
figures, `make ir` and `make ir-top` ran on the build of commit 3658d76 in
the project's checkout, whose stage summaries equal R61's.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` |
|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.375 ns (sign-off) | setup +0.463 ns (sign-off); +0.160 ns through both levels with sign-off's parasitics, +0.094 ns with the hand-off's (flat timing); slow views' minimum period 7.560 ns (partition) and 7.598 ns (top) |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty; flat at least R57's +0.049 ns, aim +0.05 ns | +0.083 ns (sign-off) | +0.102 ns (sign-off); +0.069 ns through both levels with sign-off's parasitics, +0.072 ns with the hand-off's (flat timing) |
| Insertion delay, clock pin to any sink | ≤ 5.1 ns through both levels | 1.711 ns, mean arrival of the latest clock (sign-off) | 3.504 ns latest sink, slow corner (flat) |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.267 ns (sign-off) | 0.520 ns within clk_core with its memory clock pins, 0.310 ns on ratio paths (flat). The two divider flip-flops sit at the clk_core root by design and are left out; sign-off's `clock_skew_ns` of 3.00 ns counts them |
| Partition rows and starting utilization | 229 rows; 62% with the spare cells counted | 229 rows; 62.95% of synthesized cells and memories (floorplan check), 63.29% with the spare cells | n/a |
| Outline | 1.2 times as tall as wide | 2,489.76 x 873.18 um | 3,026.88 x 3,632.16 um (1.20) |
| Die area goal | ≤ 2,300,000 um², ≤ 11,000,000 um² | 2,174,009 um² (sign-off) | 10,994,112 um² (sign-off) |
| Top's column | about 480 um, narrowed by the spare cells | | 466.88 um |
| Channels | ≤ 40 um | 20 um | 22.68 um between partitions, 40 um east of them |
| Column routing margin | ≥ +0.10 (`make column-margin`) | | +0.10 (first congested at +0.12) |
| Spare cells | clusters in both levels; at least 29 cells within reach of `peak_search` | 32 clusters, 672 cells; 126 gates within 100 um of the peak search's registers (`make spare-list`) | 24 clusters, 504 cells; 165 gates within 100 um of the occasion tracker's registers |
| Static IR drop, workload activity | 1.5% per level, 3% in all | 0.037% (sign-off); 0.069% in the flow's analysis (`make ir`) | 0.229% (sign-off); 0.306% in the flow's analysis (`make ir-top`) |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top | 37,916 synthesized, 46,612 placed, 672 of them spare | 27,058 synthesized, 35,137 placed, 504 of them spare |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`, sign-off bench) | 2,048 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run (sign-off bench) |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) |
| Antennas | no violation | none (sign-off) | none (sign-off and the flow check) |
| Global-route overflow before detailed routing | none | 0 congested gcells | 0 congested gcells |
| Mutants, all / control | 85% / 70% | 27 of 30, 16 of 20 (sign-off) | 25 of 30, 18 of 20 (sign-off), below the bar (pending) |
| Coverage, lines / branches | 90% / 90% | 711 of 716, 337 of 339 (sign-off) | 1,489 of 1,513, 632 of 649 (sign-off) |

### Exit criteria

All were run on the same clean build, run R61 of commit ccdd78f, with the
release runs R63.

| Exit criterion | Result | Run |
|---|---|---|
| SIGNOFF PASS for `ulc_remote` and `huambo_ulc` | partition PASS (29 checks); top OPEN, 29 checks passed and the mutation check at 25 of 30 | R61 |
| The same with `--release` | partition SIGNOFF PASS (30 checks); top SIGNOFF FAIL, 30 checks passed and the mutation check failed at 25 of 30, since a release run takes no pending row | R63 |
| LOCK PASS | LOCK PASS | R61, R63 |
| Every own script of `make signoff` | pass: scan shift, four-state reset, floorplan check, clock report and check of the timing views, spare lists, flat timing, reset view, phase bench | R61 |
| The cause mended at the top and in the partitions, with a test of each input that fails on `v1.3.3` | one queue of waiting commits at every level; `commit_inflight` (input 1) and `commit_inflight_length` (input 2) fail on `v1.3.3` and pass; every earlier case file unchanged | R60 record, R61 |
| Flat timing and slow views at 7.692 ns or less | flat +0.160 / +0.094 ns setup (sign-off / hand-off parasitics); slow views 7.560 and 7.598 ns | R61 |
| Flat hold under sign-off's parasitics at least +0.049 ns (release 1.3.3), aim +0.05 ns | +0.069 ns, on a clk_core path of `u_remote1` into its bin memory's read register | R61 |
| Insertion delay ≤ 5.1 ns, skew ≤ 0.7 ns | 3.504 ns, 0.520 ns in a domain, 0.310 ns on ratio paths | R61 |
| No overflow before detailed routing | 0 congested gcells at both levels | R61 |
| Column margin at least +0.10 | +0.10 | build of 3658d76, equal to R61's |
| CI under 30 minutes, both levels through detailed routing | 8 of 8 steps in 984 s (16.4 minutes), in two lanes; the unit benches take 602 s of it | R62 |

### Before and after

Release 1.3.3 (R57, commit 25fddf0) against release 1.3.4 (R61, commit
ccdd78f).

| Figure | R57 (1.3.3) | R61 (1.3.4) |
|---|---|---|
| Cells synthesized, partition / top | 36,337 / 26,319 | 37,916 / 27,058 |
| Cells placed, partition / top | 44,460 / 34,083 | 46,612 / 35,137 |
| Starting utilization, partition (floorplan check) | 62.09% | 62.95% |
| Setup / hold, partition (sign-off) | +0.220 / +0.085 ns | +0.375 / +0.083 ns |
| Setup / hold, top (sign-off) | +0.407 / +0.108 ns | +0.463 / +0.102 ns |
| Flat, sign-off's parasitics | +0.061 / +0.049 ns | +0.160 / +0.069 ns |
| Flat, hand-off's parasitics | +0.054 / +0.072 ns | +0.094 / +0.072 ns |
| Slow views' minimum period, partition / top | 7.638 / 7.638 ns | 7.560 / 7.598 ns |
| Latest clock sink (flat, slow) | 3.385 ns | 3.504 ns |
| Skew in clk_core / on ratio paths (flat) | 0.635 / 0.228 ns | 0.520 / 0.310 ns |
| Power, partition / top (sign-off, workload) | 58.7 / 245.5 mW | 58.7 / 245.6 mW |
| IR drop in sign-off, partition / top | 0.051% / 0.255% | 0.037% / 0.229% |
| IR drop in the flow, partition / top | 0.076% / 0.380% | 0.069% / 0.306% |
| Column margin / widest band | +0.14 / 1,056 nets | +0.10 / 1,061 nets |
| Congested gcells before detailed routing | 0 / 0 | 0 / 0 |
| Wire length, partition / top (sign-off) | 2.026 / 2.762 m | 2.094 / 2.810 m |
| Mutants, partition / top (all; control) | 27 of 30, 26 of 30; 18 of 20, 19 of 20 | 27 of 30, 25 of 30; 16 of 20, 18 of 20 |
| DRC / LVS | clean | clean |

### Open items

* The top's mutation check catches 25 of 30 mutants, one short of the 26
  (85%) required, so the top is not signed off (`signoff/pending`). No run
  of the locked testbench can catch the five survivors. The core reset's
  bypass input and the clk_quarter test mux's clk_core input act only while
  `test_mode` is high, which the testbench ties low. `next_position` of
  `u_remote1`'s correlator and `pipe_clock_enable` of `u_remote2`'s
  scheduler lose their reset in the mutants, but each is rewritten, or
  already holds its reset value, before it is read. `opening` stuck at 0 in
  the due count of `u_remote0`'s commit queue changes nothing, since an
  opening empties the queue and so holds that count at 0, but the check's
  proof (20 s of CPU on the whole top) did not decide it. A run with `rst_n`
  while `test_mode` is high caught the bypass mutant, but needs a stimulus
  line for `test_mode` in the testbench, which is locked (run record R60).
* The commit queue's second held copy and the block's own copy of its
  settings add about 1,600 cells to the partition. Its starting utilization
  is 62.95% of synthesized cells and memories, within the floorplan check's
  point of 62%, but 63.29% with the spare cells counted, 1.29 points over the
  62% that the outline was frozen at (62.43% in release 1.3.3). The outline
  is kept, since the die is frozen with the chip.
* In the partition, the port's open flag (`port_open`) duplicates the
  commit queue's own, so its stuck mutant survives the partition's mutation
  check, which passes with 27 of 30.
* The bin writer caps the commits that a port has taken at those that a
  load keeps (`taken_kept`); no unit check fails when the cap is removed,
  since it matters only for a load after the first bin of the occasion that
  it names, which the specification excludes.
* A commit written while three wait is discarded, and `STATUS` bit 0 falls
  as for a loaded one, so software must count its waiting commits. An
  `rst_n` reload loads the last commit written, discarded or not
  (specification, section Configuration).
* The reference model takes a load into the queue at its load cycle and a
  top's number 5 ± 4 cycles after its opening, and flags as a hazard a load
  within 4 cycles of a number that would change the outcome, two openings
  within a turn that change `SRS_KEEP`, and a first number after `rst_n` that
  makes a later commit due alone. It ignores loads before the ports open.
  No run measures those timings.
* The top's IR drop is 0.229% in sign-off and 0.306% in the flow's
  analysis, at the `clk_core` trunk buffers by the east edge, and stays
  within its share of 1.5% (integration notes, section Power).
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
  in every partition, before the occasion that it names. A port whose blocks
  come a whole occasion or more after those of the other remotes, which the
  top leaves out as late, can likewise adopt a commit one occasion early,
  since its own older number counts as ahead. No case file covers either.
* The reference model ends an accepted occasion's tag at T + 4,096 + 2·len
  and calls a block of that tag near the end of the readout undefined,
  where the specification gives the exact edges (4,072 and 4,078 + 2·len).
* The comparison benches of the bin writer and the combine sequencer against
  the RTL of commit a94c277 keep to traffic that both commit rules treat
  alike (no commit naming the top's last number, commits only while the
  port's count and the top's number are in turn, `load_room` held high); the
  block lockstep bench keeps commits, resets and late blocks to such traffic
  too.
* The synchronizer of the datapath's reset view has no reset in the
  functional mode, so `rst_n` must be held low for three rising pclk edges at
  power-up (integration notes, section Reset and start-up).
* A partition's mutation run leaves alive the count base taking the top's
  number every cycle (control mutant 105 of this draw), which every case file
  passes, since it differs only for a commit named between the top's number
  and the port's own later block; the bin writer's unit bench fails it
  (check `own_later`).
* The spare cells reach a fix of the zero test's size; a fix of release
  1.2.1's size (a 162-cell cone) still needs a placement ECO.
* A spare flip-flop that a fix uses must be joined to a clock leaf, its
  reset and its domain's chain by hand (ECO manual); no flow stage does it.
* The combiner's block, which also holds the occasion tracker, is 357 x
  2,354 um, six and a half times as tall as wide, since the column is too
  narrow for a square block at a density that leaves room for its wires
  (floorplan manual, section Routing in the column).
* The ECO framework has no case check of its own, since those of releases
  1.2.1 and 1.2.2 left with their tags.
* The partition's and the hand-off's slow and fast parasitics are the
  typical extraction scaled by the kit's corner sets, so views and figures
  that rest on them are estimates (integration notes, Hand-off views).
* `commits`, `commit_jump`, `presetn_commit`, `reports`, `tb_apb`,
  `tb_zero`, `threshold_equal`, `weights`, `tag_reopened`, `commit_silent`,
  `commit_first`, `commit_three`, `commit_pause`, `commit_between`,
  `commit_stopped`, `commit_inflight`, `commit_inflight_length` and
  `rst_n_busy` are not sign-off runs, since sign-off takes twelve; `make
  bench` and CI run them.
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
* `make ratio-hold` was not run on releases 1.3 to 1.3.4. Its 0.15 ns of
  ratio-path hold uncertainty now lies below the 0.2 ns that the partition's
  own repairs ask for.

## Building and testing

The project needs the installed tools that the README of `tools/` lists (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for the
pictures and the GDS merge, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: the testbench, mutants and coverage through `signoff`, the model's tests and case files, the eighteen case files outside the sign-off runs and the phase bench; and the unit benches, both levels at full size through detailed routing with their flow checks and the reset view check, early sign-off of both levels, the floorplan check and the equivalence of the last netlist with the RTL (through the synthesized netlist) |
| `make synth` | synthesis of both levels |
| `make sizes` | cells, area and registers of every unit, from a synthesis that keeps the hierarchy |
| `make units` | the unit benches, among them the lockstep benches that compare each unit of the area recovery and the whole block with the RTL of release 1.0 (about ten minutes, 602 s in CI run R62) |
| `make bench` | every case file in the simulator: the twelve sign-off runs, then `commit_between`, `commit_first`, `commit_inflight`, `commit_inflight_length`, `commit_jump`, `commit_pause`, `commit_silent`, `commit_stopped`, `commit_three`, `commits`, `presetn_commit`, `reports`, `rst_n_busy`, `tag_reopened`, `tb_apb`, `tb_zero`, `threshold_equal` and `weights` |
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
