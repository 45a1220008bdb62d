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

## Release 1.2.2: a window of zero peak power is never detected

Release 1.2.2 is the commit tagged `v1.2.2`. A window is detected when its
peak power is at least its antenna's threshold and is not 0
(`P >= max(thr, 1)`, specification, section Peak search). Under release
1.2.1 a block of zero energy has a threshold of 0 and every window of it was
detected, so a muted or unconnected antenna, or a remote with no uplink
signal, reported a detection in every window, set `occ_detect` and had its
remote kept by the top. Release 1.2.2 differs from 1.2.1 only where the peak
power and the threshold are both 0, and from release 1.2 only where they are
equal and at least 1. Everything else is release 1.2.1.

The change is a second ECO, taken as the first was. The frozen design's RTL,
tests and layout scripts are release 1.2's, so `make` still builds its
database. The source change is the patch `eco/threshold_zero.patch` (RTL,
model, generator, the new case `threshold_zero` and the bench's runs), which
`make eco2-source` applies after `eco/threshold_equal.patch` to a copy, and
the layout change is the same scripted stages on the routed partition of
release 1.2.1 (`make eco2-layout`): 193 cells added, 170 removed (the cone of
release 1.2.1 and eight of its fanout buffers), none resized or moved, and
564 nets rerouted. No pin, outline, clock tree or top-level cell changes, the
partition's abstract is byte for byte that of release 1.2, and the top's DEF
and netlist are release 1.2's. The cells of both ECOs are marked in
[doc/images/ulc_remote_eco_releases.png](doc/images/ulc_remote_eco_releases.png),
those of 1.2.1 in orange and those of 1.2.2 in blue. The ECO manual
(`doc/eco.rst`) describes the method and the figures, and the integration
notes list the hand-off files that the chip must take anew from 1.2.1.

The top of release 1.2.1 is now signed off as well. Its first configuration
started the frozen check from the top's own DEF, which is the final layout
itself, and the sign-off command refused to compare the two. The top's
frozen check of both ECO releases now starts from release 1.2's routed top
written as a netlist with every cell, and compares ports, netlist, logic and
clock tree; `make eco-top-layout` and `make eco2-top-layout` hold the DEF
(placement, pins, outline and wiring) to release 1.2's. `huambo_ulc_eco`
passes as rebuilt at the commit of run R39 with this configuration. The tag
`v1.2.1` keeps its own record: SIGNOFF OPEN in R36 and release FAIL in R37,
on the frozen check alone.

## Sign-off status

Release 1.2.2 is built and checked by one `make signoff` of commit a628105
from a clean checkout (run R39, 116 minutes), which builds release 1.2 to
GDS, applies the ECOs of 1.2.1 and 1.2.2 in turn and signs off six
configurations, a partition beside a top:

| Configuration | Verdict (R39) | Release run (R40) |
|---|---|---|
| `ulc_remote` (release 1.2) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| `huambo_ulc` (release 1.2) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks |
| `ulc_remote_eco` (1.2.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks |
| `huambo_ulc_eco` (1.2.1) | SIGNOFF PASS, 30 checks, with `frozen` from 1.2's top as a netlist | SIGNOFF PASS, 32 checks |
| `ulc_remote_eco2` (1.2.2) | SIGNOFF PASS, 29 checks, with `[frozen]` from 1.2.1's routed partition, its goals and `equiv` and `rtl` against the RTL of 1.2.2 | SIGNOFF PASS, 31 checks |
| `huambo_ulc_eco2` (1.2.2) | SIGNOFF PASS, 30 checks, `levels` on the partition of 1.2.2 and `frozen` from 1.2's top as a netlist among them | SIGNOFF PASS, 32 checks |

The clone of R39 stood away from the lock, so its runs list `lock` as not
applicable; `signoff lock` gives LOCK PASS, and the release runs compare
the lock inside each run.

Every own script of `make signoff` passed on all three builds (scan shift
through every chain, four-state reset, floorplan check with the pin files,
clock report and check of the timing views, flat timing under sign-off's
and the hand-off's parasitics, phase bench), and so did the ECOs' own checks
(the patched models, the case checks, the netlist differences, the
partition's abstract and the top's layout equal to 1.2's, the hand-off
comparisons). `signoff lock` gives LOCK PASS. CI (`.ci/run`) passed 9 of 9 steps in 13.5 minutes on commit 480f8ee (run R41), beside the release runs. The commits after a628105 change the bench targets' common recipe (which `make signoff` does not run), the tools' README, documents, pictures and run records. What
is open is listed under [Open items](#open-items) below.

## Release 1.2.1: a window at its threshold is detected

Release 1.2.1 is the commit tagged `v1.2.1`. A window whose peak power
equals its antenna's threshold is detected, with its report, the antenna's
`occ_detect` bit and the top's choice of that remote; release 1.2 compared
"greater than" and missed it. It is an ECO on the routed database of release
1.2 (`eco/threshold_equal.patch`, `make eco-layout`): 171 cells added, 62
removed, none resized or moved, and 439 nets rerouted
([doc/images/ulc_remote_eco.png](doc/images/ulc_remote_eco.png)). Run R36
built it from a clean checkout of commit d0b890d: SIGNOFF PASS for
`ulc_remote_eco` and SIGNOFF OPEN for `huambo_ulc_eco` on its frozen check,
and R37 gave release FAIL for that top on the same check. Run R39 signs off
both configurations of 1.2.1 with the corrected top configuration.

## Release 1.2: chip integration

Release 1.2 is the commit tagged `v1.2`, built from a clean checkout of
commit b5d0ff3 (run R33) and run again with the release bars (run R34):
SIGNOFF PASS at both levels in both. Runs R36 and R39 rebuilt it with the
same recorded figures.

Release 1.2 has the function of release 1.1, bit for bit, with the same RTL.
The run `summary_order` is one of the twelve sign-off runs, so a release
counts it. Each level's timing views are written from its corner's
parasitics (the kit's maximum set at the slow corner, its minimum set at the
fast corner), the same files that the hand-off delivers, and both finish
stages repair setup on them, so both slow views meet 130 MHz (partition
7.557 ns, top 7.614 ns). Pins are placed from committed pin files
(`flow/LEVEL/pins.csv`). The flow's own IR analysis runs with the workload's
activity (`make ir`, 0.070%). Run record R33 gives the before-and-after
table against R29.

## Release 1.1: area recovery

Release 1.1 gives the function of release 1.0, bit for bit at the block's
ports, in fewer cells and a smaller die. The aim was 20% fewer synthesized
cells at each level. Both levels meet it:

| Figure (sign-off) | Partition 1.0 (R22) | Partition 1.1 (R29) | Top 1.0 (R22) | Top 1.1 (R29) |
|---|---|---|---|---|
| Synthesized cells (aim) | 45,249 | 35,702 (≤ 36,200) | 34,438 | 26,145 (≤ 27,550) |
| Placed cells | 53,133 | 43,272 | 40,609 | 34,057 |
| Die | 2633.76 x 873.18 um | 2550.72 x 850.50 um | 3026.88 x 3632.16 um | 2951.52 x 3541.44 um |
| Die area | 2,299,747 um² | 2,169,387 um² | 10,994,112 um² | 10,452,631 um² |
| Setup / hold slack | +0.246 / +0.077 ns | +0.160 / +0.095 ns | +0.562 / +0.101 ns | +0.352 / +0.107 ns |
| Workload power, typical | 67.3 mW | 58.5 mW | 284.6 mW | 244.4 mW |

The top's power counts its partitions. Registers that load together are
clocked through one clock gate each, the IFFT's twiddles take three real
products from first-octant tables, the bin writer's thresholds and the
occasion tracker's scaling use multipliers of half width, and the combiner
takes the two antennas of a bin pair in turn with three real products
(specification, section Size, which gives the cells of every unit before and
after). Each changed unit is compared with its RTL of commit a94c277 by a
lockstep bench (`make units`), and the whole block is compared with the
block of a94c277 under random traffic at every port. The RTL is frozen at
commit 533f7bf, and both outlines are derived from the recovered netlists
(specification, section Floorplan). Run records R24 to R30 hold the
figures, and the release notes (`doc/release_notes.rst`) the views and open
items.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, built and signed off from a clean
checkout of commit 4664df8 (runs R18 and R19): SIGNOFF PASS at both levels,
also with `--release`. The release notes describe it as it was.

## Targets and results

Every figure is from run R39 (commit a628105) on the ECO build of release
1.2.2 unless another run is named; records are in `runs/`. "Sign-off" marks a figure from the `signoff`
command's report; "flat timing" marks the own check that times both levels
flat from sign-off's netlists and parasitics; "flat" alone marks the clock
report, which times both levels flat from the typical extraction scaled to
each corner; the others come from the project's own scripts.

| Target | Required | Partition `ulc_remote` | Top `huambo_ulc` |
|---|---|---|---|
| Clock | 130 MHz (7.692 ns), slow corner, 5% OCV | setup +0.160 ns (sign-off) | setup +0.428 ns (sign-off); +0.125 ns through both levels with sign-off's parasitics, +0.078 ns with the hand-off's (flat timing); slow views' minimum period 7.557 ns (partition) and 7.614 ns (top) |
| Hold, fast corner | ≥ 0 ns with 50 ps uncertainty | +0.095 ns (sign-off) | +0.108 ns (sign-off); +0.027 ns through both levels with sign-off's parasitics, +0.061 ns with the hand-off's (flat timing) |
| Insertion delay, clock pin to any sink | ≤ 5.1 ns through both levels | 1.632 ns, mean arrival of clk_core, the latest clock (sign-off, R33) | 3.306 ns latest sink, slow corner (flat) |
| Skew within a domain and on ratio paths | ≤ 0.7 ns | 0.192 ns (sign-off) | 0.487 ns within clk_core with its memory clock pins, 0.208 ns on ratio paths (flat). The two divider flip-flops sit at the clk_core root by design and are left out; sign-off's `clock_skew_ns` of 2.90 ns counts them |
| Partition starting utilization | 62% | 61.76% | n/a |
| Channels | ≤ 40 um | 20 um | 22.68 um between partitions |
| Outline | 1.2 times as tall as wide; frozen | 2550.72 x 850.50 um | 2951.52 x 3541.44 um (1.20) |
| Die area goal | ≤ 2,300,000 um², ≤ 11,000,000 um² | 2,169,387 um² (sign-off) | 10,452,631 um² (sign-off) |
| Static IR drop, workload activity | 1.5% per level, 3% in all | 0.045% (sign-off); 0.070% in the flow's analysis with the workload's activity (`make ir`, R33) | 0.127% (sign-off); 0.246% in the flow's analysis (`make ir-top`, R33) |
| Cells | 29,000 planned (58,000 locked) a partition, 22,000 (44,000) top; release 1.1 at most 36,200 and 27,550 | 35,702 synthesized (release 1.2), 35,858 for the RTL of 1.2.1 and 35,829 for that of 1.2.2 | 26,279 synthesized |
| Throughput | one occasion in 2,048 core cycles | 2,048 (`occasion_cycles`, sign-off bench) | 2,048 |
| Egress latency | exactly 4,096 core cycles | | 4,096 in every run (sign-off bench) |
| Bin path, memory read to east register | ≤ 11 core cycles | | 9 (phase bench) |
| Divided clocks after `div_sync` | rise on one core edge in every partition | | edge 14 in all four (phase bench) |
| DRC, LVS | clean | clean (sign-off) | clean (sign-off) |
| Antennas | no violation | none (sign-off) | none (sign-off and the flow check) |
| Global-route overflow before detailed routing | none | 0 congested gcells | 0 congested gcells, also on the ratio-hold variant of the partition; margin +0.00 (`make column-margin`) |
| Mutants, all / control | 85% / 70% | 28 of 30, 16 of 20 (sign-off) | 26 of 30, 19 of 20 (sign-off) |
| ECO cells added / removed / resized / moved, 1.2.2 | goals written from the cone: ≤ 202 / ≤ 171 / 0 / 0 | 193 / 170 / 0 / 0 (sign-off) | none; the top is release 1.2's (`make eco2-top-layout`) |
| ECO nets rerouted, 1.2.2 | goal ≤ 620 | 564 (sign-off) | none |
| ECO of 1.2.1, the same figures | ≤ 180 / ≤ 219 / 0 / 0, ≤ 450 | 171 / 62 / 0 / 0, 439 (sign-off) | none |
| Pins, pin order, outline, clock tree, placement | kept from the release before | kept (sign-off `frozen`, from 1.2.1's routed partition) | ports, netlist, logic and clock tree kept (sign-off `frozen`, from 1.2's top as a netlist); DEF equal to 1.2's (`make eco2-top-layout`) |
| `threshold_zero` and `tb_zero` | fail on 1.2.1, pass on 1.2.2 | FAIL on 1.2.1, pass on 1.2.2; every other case the same on both (`make eco2-case-check`) | the same runs |
| Netlist difference from 1.2.1 | only the nine registers that load `detect` | 27,965 points proved, 9 excluded, 0 undecided (`make eco2-netlist-diff`) | |

### Exit criteria

All were run on the same clean build, run R39 of commit a628105, with the
release runs R40.

| Exit criterion | Result | Run |
|---|---|---|
| SIGNOFF PASS for the six configurations of releases 1.2, 1.2.1 and 1.2.2 | PASS for all six | R39 |
| The same with `--release` | SIGNOFF PASS for all six, with the lock compared and the record within 2% in each run | R40 |
| LOCK PASS | LOCK PASS | R39, R40 |
| Every own script on the build of 1.2.2 (and of 1.2 and 1.2.1) | pass | R39 |
| `threshold_zero` and `tb_zero` fail on 1.2.1 and pass on 1.2.2 | FAIL on 1.2.1, pass on 1.2.2; every other case gives the same result on both | R39 |
| Netlist difference check, 1.2.1 against 1.2.2 | 27,965 points proved, 9 registers excluded, 0 failed, 0 undecided; seen to fail with one more gate changed, a register left out, an unknown name and a renamed register | R39 |
| `huambo_ulc_eco` and `huambo_ulc_eco2` signed off with a `[frozen]` table | both PASS, `frozen` from release 1.2's top as a netlist (ports, netlist, logic, clock tree), and the DEF equal to 1.2's | R39 |
| Flat timing and slow views at 7.692 ns or less on the build of 1.2.2 | flat +0.125 / +0.078 ns setup (sign-off / hand-off parasitics); slow views 7.557 ns (partition) and 7.614 ns (top) | R39 |
| Flat hold under sign-off's parasitics no smaller than R36's +0.027 ns | +0.027 ns | R39 |
| Mutants and coverage keep their verdicts | partition 28 of 30 and 16 of 20, top 26 of 30 and 19 of 20, with the same survivors and the same lines and branches covered | R39 |
| clk_half and clk_quarter rise on the same clk_core edge in every partition after `div_sync` | edge 14 in all four partitions and every fourth edge after (phase bench, on all three builds) | R39 |
| Egress latency of 4,096 cycles and at most 11 cycles from SRAM read to east register | 4,096 in every testbench run (sign-off bench); 9 cycles on each bin memory (phase bench) | R39 |
| CI under 30 minutes | 9 of 9 steps in 812 s (13.5 minutes), in two lanes | R41 |

### Open items

* The case `threshold_zero` puts all four situations of release 1.2.2 into
  one occasion, so only remote 0 and one antenna of remote 1 carry
  preambles; remote 2 is muted and idle and remote 3 is faint, where a
  zero-energy block would ideally stand beside preambles on every other
  remote. Its model tests assert the case file's exact report counts, and
  must follow the generator if it changes.
* The second ECO takes over the nine registers' inputs with a cone of its
  own and sweeps release 1.2.1's cone (193 cells added, 170 removed). Keeping
  1.2.1's compare and adding only the test for 0 would add about 22 cells,
  but the cone stage matches logic only by release 1.2's synthesis, not
  across two separately synthesized cones.
* The first bound on the second ECO's rerouted nets (500) left out the nets
  of the removed cells, which sign-off counts, and a trial run failed it
  with 564. The bound of record (620) was derived again before run R39.
* In the ECOs' sign-off runs `threshold_zero` (1.2.2) and `threshold_equal`
  (1.2.1) take the place of `weights`, so the largest kept estimate of
  magnitude 4,096 is exercised only in `make bench` and the case checks.
  Mutants and coverage kept their verdicts.
* Each ECO's cone is synthesized again on its own with a delay budget, not
  copied gate for gate from the patched netlist, whose ripple compare missed
  setup by 2.617 ns after routing in release 1.2.1. Its equivalence rests on
  sign-off's `equiv` and `rtl` checks and on the netlist difference check.
* The tag `v1.2.1` keeps its record of R36 and R37, in which the top of
  1.2.1 was OPEN and failed its release run on the frozen check; its top is
  signed off only as rebuilt in R39 with the corrected configuration.
* The top's column has no routing margin to spare. The top starts detailed
  routing with no congested gcell on the partition of record and on the
  partition rebuilt with 0.15 ns of hold uncertainty between its clocks,
  but one more 0.02 of reserve on the upright layers congests a gcell in
  the channel beside the combiner (`make column-margin`, +0.00 on both).
  The combiner stands over 1,150 um of the 330 um column and 150 to 180
  partition nets run in the 40 um channel. Six placement changes did not
  improve it, and the outline cannot grow within the channel limit (R33).
* Flat hold through both levels under sign-off's parasitics is +0.027 ns at
  the fast corner (clk_half to clk_core in `u_remote1`), down from +0.059 ns
  in R29, because the top's clock branches to the partition pins moved.
* The partition's and the hand-off's slow and fast parasitics are the
  typical extraction scaled by the kit's corner sets, so views and figures
  that rest on them are estimates (integration notes, Hand-off views).
* `presetn_commit` is no longer a sign-off run, since sign-off takes twelve;
  `make bench` and CI run it (specification, section Verification).
* The run `summary_order` makes its state only through the RTL's summary
  latencies, which the reference model does not track; `make summary-state`
  counts those reads (8) in CI.
* The occasion tracker's weight outputs differ from those of release 1.0
  while a set is scaled, where no readout reads them, so its strict lockstep
  run is a listed difference in `make units` (R24).
* The clock report leaves the clock-gate enable pairs out of the ratio-path
  skew (up to 1.024 ns at the slow corner in R33); they are timed as
  ordinary paths.
* The four-state runs start the dividers with a `div_sync` while `rst_n` is
  low; a start from an unknown divider phase is not covered (R15).
* Sign-off's antenna check reads the layout flat. The flow check's stricter
  reading of the partition's pins is the project's own.
* The equivalence of the final netlist with the RTL rests partly on random
  cycles, as sign-off's `rtl` check reports.
* The top's sign-off drop halved from R29 to R33 with the same grid. It
  follows the placement of a few `clk_core` root buffers by the east edge,
  and can move by a factor of two between builds (integration notes,
  section Power). The flow's own drop analysis reads both levels 1.6 to 2
  times higher than sign-off does on the same inputs.

## Building and testing

The project needs the installed tools that the README of `tools/` lists (synthesis,
place and route, simulation and equivalence), OpenROAD and KLayout for the
pictures and the GDS merge, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` holds every
generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two lanes side by side: the testbench, mutants and coverage through `signoff`, the bench of release 1.2.2's configurations, its patched model and its case check (with `tb_zero` on its RTL); and the unit benches, both levels at full size through detailed routing with their checks, the partition ECOs of 1.2.1 and 1.2.2 on that routed partition with the netlist difference check of 1.2.2 and its cases, equivalence of the last netlist with the RTL (through the synthesized netlist), early sign-off of both levels and the floorplan check. It leaves to `make signoff` the ECOs' views, GDS and tops, and release 1.2.1's own model, case check and netlist difference, since 1.2.1 is tagged and 1.2.2's case check runs every case on 1.2.1's RTL too |
| `make synth` | synthesis of both levels |
| `make sizes` | cells, area and registers of every unit, from a synthesis that keeps the hierarchy |
| `make units` | the unit benches, among them the lockstep benches that compare each unit of the area recovery and the whole block with the RTL of release 1.0 (about six minutes) |
| `make bench` | the twelve sign-off runs of the testbench in the simulator and the run `presetn_commit`, then the twelve runs of release 1.2.2 with `presetn_commit`, `weights`, `threshold_equal` and `tb_zero` on its RTL (`make eco2-bench`) |
| `make ir` | the workload's activity on the routed partition, then the flow's static drop analysis of the partition with it |
| `make ir-top` | the workload's activity on the routed top with the partitions as RTL, then the flow's static drop analysis of the top with it, each partition drawing the power of `make ir` |
| `make column-bands`, `make column-margin`, `make ratio-hold` | crossing nets by band of the top's column, its routing margin, and the top laid out on a partition rebuilt with 0.15 ns of ratio-path hold uncertainty |
| `make pin-files PIN_SOURCE=...` | the pin files of both levels written from a build's floorplans, and the pin table |
| `make ulc_remote-finish`, `make huambo_ulc-finish` | the layout of a level up to GDS, stage by stage |
| `make signoff` | every level from a clean checkout to GDS and the ECOs of releases 1.2.1 and 1.2.2 on that build, the hand-off views, then the whole sign-off of the six configurations, two at a time, and the project's own scripts on all three builds |
| `make eco-source`, `make eco-synth`, `make eco-layout`, `make eco-top` | the patched copy of the sources, its synthesis, the layout ECO of the partition stage by stage (cone, edit, route, finish, abstract, GDS), and the top of 1.2.1; `make eco2-NAME` runs the same for release 1.2.2 on the partition of 1.2.1 |
| `make eco-case-check`, `make eco-netlist-diff`, `make eco-netlist-diff-cases` | `threshold_equal` failing on 1.2 and passing on 1.2.1 with every other run passing on both; the ECO's partition netlist against 1.2's, register by register, and the cases that show that check fail; with `eco2-`, `threshold_zero` and `tb_zero` failing on 1.2.1 and passing on 1.2.2 with every other case the same on both, and 1.2.2's partition netlist against 1.2.1's |
| `make eco-picture`, `make eco-releases-picture` | the partition of the ECO with its added cells alone among the memories; the partition of 1.2.2 with the cells of both ECOs marked |
| `make handoff` | the hand-off views of a routed build, with the clock report and the check of the timing views |
| `make summary-state` | the run `summary_order` with a monitor that counts the formations reading a remote's older summary |
| `make flat-timing` | setup and hold through both levels at the slow and fast corners, from the netlists and parasitics of both levels' sign-off runs |
| `make release` | the release runs of the six configurations on the build that `make signoff` left, two at a time; they empty `build/signoff/NAME`, so copy the normal runs' folders aside first |
| `python3 model/cases.py --out tests/cases` | regenerates the testbench's case files from the reference model (`tests/extra/summary_order.py` the file of the run `summary_order`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface manual, the floorplan, the design review, the integration notes, the pin positions, the ECO manual and the release notes |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the self-checking testbench, its case files, unit benches and the clock-phase bench |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | the timing constraints of each level and mode |
| `flow/` | the layout scripts of each level, run by make, and the ECO's stages (`flow/eco`) |
| `eco/` | the patches of releases 1.2.1 and 1.2.2, their make rules and the registers that they change |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
