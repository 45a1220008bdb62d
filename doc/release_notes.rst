Huambo-ULC release notes
========================

Release 1.3.4
-------------

Release 1.3.4 is tagged ``v1.3.4``. It mends the commit rule of release 1.3.3
for a commit loaded while the blocks of an occasion arrive, and is laid out
again from synthesis at both levels on the outlines and grid of release 1.3.
Run R61 built it with ``make signoff`` from a fresh clone: SIGNOFF PASS
for the partition (29 checks), and SIGNOFF OPEN for the top, whose
mutation check caught 25 of 30 mutants against the 26 required, with every
other check passed. Every own script passed. Run R63 ran the release bars
on that build: SIGNOFF PASS for the partition (30 checks) and SIGNOFF FAIL
for the top on the same mutation check (30 checks passed), with the lock
compared and the record checked in each run. The top is therefore not
signed off (README, Open items). CI passed 8 of 8 steps in 16.4 minutes
(run R62).

Changes
~~~~~~~

* The top and every partition run one queue of waiting commits
  (``commit_queue``) on the same copies of the commit and of the top's
  number, on the same clk_half edges, so all levels hold the same waiting
  commits whatever the time of a load. A commit waits until the top's
  number reaches its occasion, and up to three wait. A load replaces every
  waiting commit that names the same or a later occasion. The core
  discards a commit that finds three waiting (specification, section
  Configuration).
* A partition adopts a commit that falls due at once, and an open block
  keeps the settings of its first bin. The top takes ``SRS_KEEP`` on the
  clk_half edge where a commit falls due.
* The runs ``commit_inflight`` and ``commit_inflight_length`` are added, and
  both fail on release 1.3.3 and pass. ``commit_reach`` and ``rst_n_busy``
  are added too, and ``commit_reach`` and ``commit_skipped`` take the places
  of ``commits`` and of ``commit_jump`` or ``reports`` among the twelve
  sign-off runs, which are now the same at both levels. Every other case
  file is unchanged.
* The partition reserves 0.1 of Metal2 and 0.25 of Metal3 in global
  routing, and its hold repairs ask paths between two of its clocks for
  0.2 ns of uncertainty. The partition's ports, pins and constraints are
  those of release 1.3.3.
* The unit benches of the bin writer and of the commit queue check the new
  rule, and the configuration bench the discard.

Release 1.3.3
-------------

Release 1.3.3 is tagged ``v1.3.3``. It mends two cases of the commit rule of
release 1.3.2 for a remote that has sent nothing, and is laid out again from
synthesis at both levels on the outlines and grid of release 1.3. Run R57
built it with ``make signoff`` from a fresh clone and signed off both
levels: SIGNOFF PASS for the partition (29 checks) and the top (30 checks),
with every own script passing. Run R59 ran them again with the release bars:
SIGNOFF PASS at both levels (30 and 31 checks), with the lock compared and
the record checked in each run. CI passed 8 of 8 steps in 23.3 minutes (run
R58).

Changes
~~~~~~~

* Every new number of the top moves a partition's count on, 1 to 31 ahead,
  as the top counts the occasions that it opens, so a remote that comes back
  after occasions in which no remote sent counts them as the others do. A
  reopened tag whose number lies behind the count counts as ahead at every
  level.
* A partition adopts a due commit at once while it has no block open or its
  open block has passed the span limit, and a commit that falls due inside a
  block drops any earlier one that waits and is adopted when the block ends. A partition therefore keeps the same
  commits waiting as the top, and a third commit cannot bring back settings
  that no other level uses (specification, section Configuration).
* The runs ``commit_three``, ``commit_pause``, ``commit_between`` and
  ``commit_stopped`` are added. All four fail on release 1.3.2 and pass.
  Every other case file is unchanged.
* The partition keeps the channel east of its peak memory free while the
  cells are spread, and the top places the occasion tracker in the
  combiner's block at a density of 40%, beside a lane of 50 um. The top's
  route stage gives an input port whose buffer a repair removed a buffer
  again.
* The run ``commit_jump`` takes the place of ``reports`` among the twelve
  sign-off runs, and the clock report pairs the registers of each ratio
  crossing through each sink's fan-in. The partition's ports,
  pins and constraints are those of release 1.3.2.

Release 1.3.2
-------------

Release 1.3.2 is tagged ``v1.3.2``. It mends the commit rule of release
1.3.1 for a remote that has sent nothing for a while, and is laid out again
from synthesis at both levels on the outlines and grid of release 1.3. Run
R52 built it with ``make signoff`` from a fresh clone and signed off both
levels: SIGNOFF PASS for the partition (29 checks) and the top (30
checks), with every own script passing. Run R53 ran them again with
the release bars: SIGNOFF PASS at both levels (30 and 31 checks), with the
lock compared and the record checked in each run. CI passed 8 of 8 steps in
20.6 minutes (run R54).

Changes
~~~~~~~

* The top sends the number of the occasion that it opened last to every
  partition (``cmb_opened``, ``cmb_open_tag``). A partition counts occasion
  numbers from the later of its own previous block and that number, and a
  waiting commit is due once the count reaches its occasion, so a remote
  that has sent nothing for any number of occasions, or nothing since its
  port opened, adopts the commit that the others use at its next block
  (specification, section Configuration).
* The partition has six new pins in a free stretch of its east edge, placed
  by ``make pin-insert``. Its constraints give them the budget of the other
  clk_core inputs.
* The runs ``commit_silent`` and ``commit_first`` are added. Both fail on
  release 1.3.1 and pass. Every other case file is unchanged.
* The specification states the edges at which a block of an accepted
  occasion's tag is late in a sentence of its own (section Occasion
  matching).

Release 1.3.1
-------------

Release 1.3.1 is tagged ``v1.3.1``. It mends three faults of release 1.3 in
the RTL and is laid out again from synthesis at both levels on the outlines
and pins of release 1.3. Run R49 built it with ``make signoff`` from a fresh
clone and signed off both levels: SIGNOFF PASS for the partition (29 checks) and the
top (30 checks), with every own script passing. Run R50 ran them again with
the release bars: SIGNOFF PASS at both levels (30 and 31 checks), with the
lock compared and the record checked in each run. CI passed 8 of 8 steps in
23.3 minutes (run R51).

Changes
~~~~~~~

* A commit is adopted at the first block whose occasion number lies at or
  past the one that it names, counted forward from the port's previous
  block, so a remote that sits out the named occasion changes settings at
  its next block instead of 32 occasions later. The top takes ``SRS_KEEP``
  the same way from the occasions that it opens. Each partition and the top
  hold the earliest waiting commit beside the newest, so a later commit does
  not drop one that other remotes already use (specification, section
  Configuration).
* A block that comes after its window but before the window closes is held
  until the close, so the tag of a dropped occasion is free for it, and it
  opens a new occasion (section Occasion matching).
* The fall of ``rst_n`` reaches the APB controller and the commit logic only
  through a two-stage synchronizer in pclk, and the loaded flag is held until
  it falls. ``make reset-view`` checks that the view of the datapath reset
  has no other reader, since sign-off's crossing check cannot judge it.
* ``commits`` is regenerated from the mended model on its plan, and the runs
  ``commit_skipped`` and ``tag_reopened`` are added. All three fail on
  release 1.3.
* The partition's global route reserves 0.2 of Metal2 (0.25 before), which
  clears a gcell at its east pins.
* The specification and the interface manual state the span rule, the port
  opening, the commit deadline, the report arbiter's room, the read-ahead
  depths, the earliest first bin, the register fields, when a tag is freed
  and the pclk edges of the reset refusals as the RTL does them.

Open items
~~~~~~~~~~

The column's routing margin was +0.00 on this layout (+0.08 on release 1.3),
one gcell inside the combiner block congesting from +0.02.

Release 1.3
-----------

Release 1.3 is tagged ``v1.3``. It has the function of release 1.2.2, with
both late fixes merged into the sources, and is laid out again from
synthesis at both levels on a new outline, with a column of 466.88 um for
the top's logic and spare cells in both levels. Run R45 built it with
``make signoff`` from a fresh clone of commit 515c4ea and signed off both
levels: SIGNOFF PASS for the partition (29 checks) and the top (30 checks),
with every own script passing. Run R46 ran them again with the release
bars: SIGNOFF PASS at both levels, with the lock compared and the record checked in each run. CI
passed 8 of 8 steps in 14.7 minutes (run R47). A first clean build (R43)
passed sign-off too but started the partition's detailed routing with one
congested gcell, which CI's flow check found (R44).

Changes
~~~~~~~

* The patches of releases 1.2.1 and 1.2.2 are merged into the RTL, the
  model, the generator, the case files and the design descriptions. The
  RTL equals the patched sources of ``v1.2.2`` file for file, and every
  case gives the result that it gives on 1.2.2. Mutants and coverage keep
  their verdicts at both levels.
* The partition has 229 rows (2,489.76 x 873.18 um) and the top's die is
  3,026.88 x 3,632.16 um (10,994,112 um²), that of release 1.0 again, which
  spends the area that release 1.1 recovered on the column and the spares.
  ``make outline`` derives both outlines and fails on a die over its goal.
* Every pin keeps its layer, edge and order and moves onto the new outline
  (``make pin-outline``). Every view changes, and the chip must take all of
  them anew (integration notes, section Release 1.3).
* The combiner is placed as one block between the bin pins of the middle
  partitions, beside a lane of 40 um kept free for the nets between
  partitions, and the column's routing margin is +0.08 (+0.00 in release
  1.2.2), short of the +0.10 aimed at.
* Both levels hold spare cells: 32 clusters in a partition and 24 in the
  top, six of them near the peak search and six near the occasion tracker.
  The hand-off lists them, and a fix can be taken on them in metal alone
  (``ECO_METAL_ONLY=1``, Huambo-ULC ECO manual).
* The partition's finish stage puts a delay cell on ratio paths under
  0.20 ns of hold (0.15 ns before), the memories' read clocks may join the
  tree on its earliest nets, and the partition's global route reserves
  0.25 of Metal2 and none of Metal4 (0.3 and 0.05 before).
* ``make signoff`` builds release 1.3 alone. The configurations, patches and
  checks of releases 1.2.1 and 1.2.2 left the main line, and their tags keep
  them. The ECO stages stay, with no release defined.

Open items
~~~~~~~~~~

The column's routing margin of +0.08 misses the +0.10 aimed at and stands
in ``signoff/pending``. The combiner block is three times as tall as it is
wide, since the column is too narrow for a square block at a density that
leaves room for its wires. Flat hold under sign-off's parasitics is
+0.045 ns, short of the aim of +0.05 ns (see the README). The open items of release 1.2.2 that
concern the layout ECOs went with them, and the others stand. The README
lists every open item.

Release 1.2.2
-------------

Release 1.2.2 is tagged ``v1.2.2``. A window is detected when its peak power
is at least its antenna's threshold and not 0, so a block of zero energy,
as from a muted or unconnected antenna or a remote with no uplink signal,
has no window detected, sends no report, leaves ``occ_detect`` clear and no
longer has its remote kept by the top (specification, section Peak search).
Release 1.2.1 detected every window of such a block. Everything else is
release 1.2.1. The change is a second ECO, on the routed partition of
release 1.2.1, and the RTL, tests and layout scripts of release 1.2 stay as
they are (Huambo-ULC ECO manual). Run R39 built release 1.2 with ``make
signoff`` from a clean checkout, applied both ECOs and ran the sign-off of
six configurations: SIGNOFF PASS for all six, ``huambo_ulc_eco`` among
them. Run R40 ran them again with the release bars:
SIGNOFF PASS for all six, with the lock compared and the
record checked in each run. ``signoff lock`` gives LOCK PASS, and CI passed on commit
480f8ee in 13.5 minutes (run R41).

Changes
~~~~~~~

* ``eco/threshold_zero.patch``, applied after ``threshold_equal.patch``,
  adds the test for a power of 0 to ``detect``, the model's rule and the new
  case ``threshold_zero``, which takes the place of ``threshold_equal``
  among the twelve sign-off runs. It and ``tb_zero`` fail on release 1.2.1
  and pass on 1.2.2, and every other case gives the same result on both
  (``make eco2-case-check``). ``tb_zero`` runs on the RTL of 1.2.2 in
  ``make bench`` and in CI.
* The layout ECO adds 193 cells (the cone's 184 and 9 fanout buffers) and
  removes 170 (the cone of release 1.2.1 and eight of its fanout buffers)
  in the routed partition of 1.2.1, and resizes and moves none. No pin,
  outline, clock tree or top-level cell changes, and the partition's
  abstract is that of release 1.2.
* ``make eco2-netlist-diff`` proves the final partition netlists of 1.2.1
  and 1.2.2 equal register by register but for the nine registers that load
  ``detect``.
* The top's frozen check of both ECO releases starts from release 1.2's
  routed top written as a netlist, so ``huambo_ulc_eco``, the top of
  release 1.2.1, is signed off too, as rebuilt in R39. The tag ``v1.2.1``
  keeps its own record (OPEN in R36, release FAIL in R37).
* ``make signoff`` runs the whole sign-off runs two at a time, a partition
  beside a top, and CI runs its steps in two lanes.
* The hand-off of 1.2.2 has a new GDS, partition netlist, partition
  parasitics and top timing views. The integration notes list which files
  the chip must take anew from 1.2.1.

Open items
~~~~~~~~~~

The case ``threshold_zero`` has preambles only on remote 0 and one antenna
of remote 1, since it puts all four situations of the rule into one
occasion. The second ECO replaces release 1.2.1's cone rather than adding
to it. The first bound on its rerouted nets left out the removed nets and
was derived again before R39. The open items of release 1.2 stand, and the
README lists them all.

Release 1.2.1
-------------

Release 1.2.1 is tagged ``v1.2.1``. It detects a window whose peak power
equals its antenna's threshold, which release 1.2 missed together with its
report, the antenna's ``occ_detect`` bit and the top's choice of that remote
(specification, section Peak search). Everything else is release 1.2. The
change is an ECO on the routed partition of release 1.2, whose RTL, tests
and layout scripts stay as they are, so ``make`` still builds release 1.2
(Huambo-ULC ECO manual). Run R36 built both releases with ``make signoff``
from a clean checkout and ran the sign-off of four configurations: SIGNOFF PASS for
``ulc_remote``, ``huambo_ulc`` and ``ulc_remote_eco``, and SIGNOFF OPEN for
``huambo_ulc_eco`` on its frozen check alone, which the command can't judge
on a top equal to its start. Run R37 ran them again with the release bars:
PASS for the first three and FAIL for ``huambo_ulc_eco`` on that check, so
the top of release 1.2.1 is not signed off. ``signoff lock`` gives LOCK
PASS, and CI passed on commit d0b890d (run R38).

Changes
~~~~~~~

* ``eco/threshold_equal.patch`` changes the RTL's compare to ``>=``, the
  model's rule, and the runs of the bench, where the new case
  ``threshold_equal`` takes the place of ``weights``. It fails on release
  1.2 and passes on 1.2.1 (``make eco-case-check``).
* The layout ECO adds 171 cells (the cone's 162 and 9 fanout buffers) and
  removes 62 in the routed partition, and resizes and moves none. No pin,
  outline, clock tree or top-level cell changes, and the partition's
  abstract is that of release 1.2.
* ``make eco-netlist-diff`` proves the final partition netlists of both
  releases equal register by register but for the nine registers that load
  ``detect``.
* The hand-off of 1.2.1 has a new GDS, partition netlist, partition
  parasitics and top timing views. The integration notes list which files
  the chip must take anew.
* ``make ir-top`` gives the flow's static drop of the top with the
  workload's activity, and the integration notes trace the change of the
  top's sign-off drop from R29 to R33 to the place of a few clock buffers.

Open items
~~~~~~~~~~

The top's frozen check of the ECO configuration is open, since the sign-off
command refuses a start equal to the final layout; ``make eco-top-layout``
stands in. The hand-written bring-up case ``tb_zero.txt`` fails on 1.2.1,
because a block of zero energy now has every window detected. The open items
of release 1.2 stand, and the README lists them all.

Release 1.2
-----------

Release 1.2 is tagged ``v1.2``. It has the RTL of release 1.1 (frozen at
533f7bf) and its function, and changes the hand-off for chip integration.
It was built from a clean checkout of commit b5d0ff3 (run R33) and run
again with the release bars (run R34): SIGNOFF PASS for ``ulc_remote`` and
``huambo_ulc`` in both, with the lock compared inside each run and every
own script passing. ``signoff/pending`` is empty. CI passed on commit
2924133 (run R35), after which only documents, pictures and run records
change.

Changes
~~~~~~~

* The run ``summary_order`` is one of the twelve sign-off runs, in the
  place of ``presetn_commit``, which ``make bench`` and CI still run. The
  top's release run catches 26 of 30 mutants.
* Each level writes its slow, typical and fast parasitics once after the
  finish stage, from the kit's maximum and minimum sets, and each timing view
  reads its own corner's file. The hand-off copies those files, so the top's
  layout, its sign-off and the hand-off read the same partition.
* Both finish stages repair setup on those parasitics. The partition's
  binding path into the peak search's squaring, -0.036 ns on the maximum
  set in R29, has +0.135 ns, and the slow views give a clk_core minimum
  period of 7.557 ns (partition) and 7.614 ns (top).
* ``make flat-timing`` times both levels under sign-off's and the
  hand-off's parasitics at the slow and fast corners.
* Pins are placed from committed pin files with R29's positions, and the
  floorplan check compares every pin with them. The pin positions document
  lists them.
* ``make ir`` runs the flow's static drop analysis of the partition with
  the workload's activity and the kit's resistances (0.070%).
* ``make column-bands``, ``make column-margin`` and ``make ratio-hold``
  measure the top's column.

Open items
~~~~~~~~~~

The README lists them. The top's column has no routing margin to spare
(+0.00 by ``make column-margin``), and flat hold under sign-off's
parasitics is +0.027 ns at the fast corner.

Release 1.1
-----------

Release 1.1 is tagged ``v1.1``. It gives the function of release 1.0, bit
for bit at the block's ports, in fewer cells and a smaller die. It was built
from a clean checkout of commit 76597ce (run R29) and run again with the
release bars of the sign-off command (run R30). Both levels are signed off:
SIGNOFF PASS for ``ulc_remote`` and ``huambo_ulc``, with every own script
passing, flat timing through both levels among them, and ``signoff/pending``
empty. ``signoff lock`` gives LOCK PASS. The release run of the partition
passed. That of the top failed on its mutants, because a release run counts
the twelve locked testbench runs alone, which catch 25 of 30 against 85%;
with the run ``summary_order`` sign-off catches 26. Later commits up to the
tag change only documents, run records and the name of the constraints file
that the flat timing reads. CI passed on commit 984b2f1 (run R31), after
which only documents and run records change.

The tag first stood on commit 1421da0, the build of R26, whose top was not
signed off (its mutants and the flat timing were open). It was moved to the
commit that R29 to R31 describe, whose RTL is the same.

Changes
~~~~~~~

* Registers that load together on an event are clocked through one clock
  gate each (``ulc_clock_gate``, test enable ``scan_en``) in place of an
  enable multiplexer each: 48 gates in the partition and 20 more in the top.
* The twiddles after IFFT stages 4 to 8 take three real products, with
  weights from first-octant tables, and the root tables hold half the
  phases.
* The bin writer's thresholds use a 31 by 8 bit multiplier over four
  clk_half cycles, final at T + 6 and T + 10.
* The combiner takes the two antennas of a bin pair in turn with three real
  products, 12 multipliers in place of 32, with the same nine-edge bin path.
* The occasion tracker scales with a 17 by 17 bit multiplier, two steps a
  weight, and divides two bits a step, in the same 80 clk_quarter cycles.
* New outlines, derived from the recovered netlists, and memories placed
  clear of the global-routing grid's edges. The partition's Metal4 keeps
  0.05 of its tracks back.
* The partition's finish stage puts a delay cell in front of each register
  that captures from another of its clocks with under 0.15 ns of hold
  slack, for the top's separate clock branches (six in R29).
* ``make flat-timing`` times both levels flat from sign-off's netlists and
  parasitics at the slow and fast corners, as part of ``make signoff``.
* The testbench run ``summary_order``, written from the reference model,
  makes a remote hold two summaries while a weight formation reads the
  older one. Sign-off runs it as an extra bench for the top's mutants and
  coverage.
* ``make sizes`` counts cells by unit, and ``make units`` runs the unit
  benches with the lockstep benches against release 1.0, which CI runs.

Versions
~~~~~~~~

========================= =====================================================
Part                      Version
========================= =====================================================
RTL                       commit 533f7bf (frozen there, see the
                          specification's RTL freeze section)
Constraints               commit ff99a2f
Layout flow and settings  commit 3cdb036
Testbench runs            the twelve locked runs, and ``summary_order`` of
                          commit 76597ce
Locked limits             as copied at commit fca4ef2, with the outline goals
Sign-off command          ``signoff`` 1.6d
Design tools              the versions in ``tools/README.rst``
Process kit               IHP SG13G2, as installed under ``$PDK_ROOT``
========================= =====================================================

The views are those of release 1.0, built by ``make handoff`` from the
routed build of R29, and the integration notes describe them.

Measured figures
~~~~~~~~~~~~~~~~

Release 1.0's figures are of its clean build R22 (commit 798b633, the same
RTL as the tag), release 1.1's of R29. The README's table of targets gives
each with its limit.

=============================== ============ ============ ============ ============
Figure                          Partition    Partition    Top          Top
                                1.0          1.1          1.0          1.1
=============================== ============ ============ ============ ============
Sign-off verdict                PASS         PASS         PASS         PASS
Release run verdict             PASS         PASS         PASS         FAIL
Synthesized cells               45,249       35,702       34,438       26,145
Placed cells                    53,133       43,272       40,609       34,057
Die (um)                        2633.76 x    2550.72 x    3026.88 x    2951.52 x
                                873.18       850.50       3632.16      3541.44
Die area (um²)                  2,299,747    2,169,387    10,994,112   10,452,631
Setup slack, slow corner        +0.246 ns    +0.160 ns    +0.562 ns    +0.352 ns
Hold slack, fast corner         +0.077 ns    +0.095 ns    +0.101 ns    +0.107 ns
Flat setup / hold, both levels  n/a          n/a          n/a          +0.089 /
                                                                       +0.059 ns
Power, workload, typical        67.3 mW      58.5 mW      284.6 mW     244.4 mW
Static IR drop, worst rail      0.060%       0.044%       0.156%       0.267%
Mutants, all / control          27 / 15      28 / 16      26 / 17      26 / 19
Latest clock sink, flat, slow   n/a          n/a          3.363 ns     3.272 ns
Skew, domain / ratio, flat      n/a          n/a          0.554 /      0.487 /
                                                          0.246 ns     0.165 ns
Egress latency, bench           4,096        4,096        4,096        4,096
Congested gcells before routing 0            0            0            0
=============================== ============ ============ ============ ============

The top's power counts its partitions. Cells by unit are in the
specification's Size section. The flat timing check did not exist for
release 1.0.

Open items
~~~~~~~~~~

* The release run of the top fails on its mutants (25 of 30 by the twelve
  locked runs). Survivors 0, 1, 14 and 27 are of the kinds that R20
  explains (R29, R30).
* The run ``summary_order`` reaches its state through the RTL's summary
  latencies, which the model does not track (R29).
* The top's column has little routing margin where about 1,000 nets cross
  it, and a change of the partition's timing views moves its placement
  (R29).
* The top's slow timing view, timed with the hand-off's scaled parasitics,
  gives a minimum clk_core period of 7.728 ns; flat timing with sign-off's
  extraction gives +0.089 ns at 7.692 ns (R29).
* The occasion tracker's strict lockstep run is a listed difference (R24).
* The flow's own IR drop analysis reads 3.03% in the partition with default
  activity, in patches of the logic between the memory rows; sign-off gives
  0.044% (R29).
* The open items of release 1.0 below still hold, but the global-route
  overflow, which R21 closed.

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``. It hands off the hard block ``huambo_ulc``
with its four ``ulc_remote`` partitions, built and signed off from a clean
checkout of commit 4664df8 (run R18) and run again with the release bars of
the sign-off command (run R19). Later commits up to the tag change only
documents, run records and pictures.

Versions
~~~~~~~~

========================= =====================================================
Part                      Version
========================= =====================================================
RTL                       commit 56dea89 (frozen at 88aed35, one change since,
                          listed in the specification's RTL freeze section)
Constraints               commit ff99a2f
Layout flow and settings  commit 4664df8
Locked limits             as copied at commit fca4ef2, with the outline goals
Sign-off command          ``signoff`` 1.6d
Design tools              the versions in ``tools/README.rst``
Process kit               IHP SG13G2, as installed under ``$PDK_ROOT``
========================= =====================================================

Views
~~~~~

``make handoff`` builds the views into ``build/handoff/`` from one routed
build, and ``MANIFEST.txt`` there gives the commit, the databases and a
checksum of each view. The integration notes describe each view with its
corner and mode.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - View
     - Corner or mode
     - Estimate
   * - ``huambo_ulc.gds``
     - merged layout
     - no
   * - ``huambo_ulc.lef``, ``ulc_remote.lef``
     - abstracts
     - no
   * - ``huambo_ulc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, functional mode, one corner a session
     - slow and fast (scaled RC)
   * - ``huambo_ulc.v``, ``ulc_remote.v``
     - final netlists
     - no
   * - ``huambo_ulc_*.spef``, ``ulc_remote_*.spef``
     - maximum, typical and minimum RC
     - slow and fast (scaled RC)
   * - ``*.func.sdc``, ``*.shift.sdc``
     - both levels, by mode
     - no
   * - ``huambo_ulc.clocks.rpt``
     - clock report, slow and fast
     - yes (scaled RC)
   * - ``huambo_ulc.liberty_check.txt``
     - views against flat timing
     - yes (scaled RC)

Measured figures
~~~~~~~~~~~~~~~~

All figures are of run R18 (commit 4664df8). The README's table of targets
gives each with its limit.

==================================== ==================== ====================
Figure                               ``ulc_remote``       ``huambo_ulc``
==================================== ==================== ====================
Sign-off verdict, R18 and R19        PASS                 PASS
Setup slack, slow corner             +0.246 ns            +0.558 ns
Hold slack, fast corner              +0.077 ns            +0.106 ns
Die                                  2633.76 x 873.18 um  3026.88 x 3632.16 um
Synthesized / placed cells           45,249 / 53,133      34,438 / 40,702
Power, workload, typical corner      67.3 mW              284.2 mW
Static IR drop, worst rail           0.060%               0.135%
Latest clock sink, flat, slow        n/a                  3.364 ns
Skew, domain / ratio paths, flat     n/a                  0.516 / 0.237 ns
Egress latency, bench                4,096 cycles         4,096 cycles
Bin path, memory read to east        n/a                  9 cycles
Global-route overflow                0                    2 congested gcells
==================================== ==================== ====================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The items below are open, each with the run
record that holds its figures.

* The top starts detailed routing with 2 congested gcells (R12, R18).
* Surviving mutants: 9 in the partition and 8 in the top, listed in the
  README. Mutant 97 cannot be reached from the top's ports (R16).
* The partition's own timing views and the slow and fast parasitics are
  estimates from the typical extraction.
* The clock report leaves the clock-gate enable pairs out of the ratio-path
  skew.
* The four-state runs do not start from an unknown divider phase (R15).
* Part of the final netlists' equivalence with the RTL rests on random
  cycles.

After release 1.0
-----------------

No release has been made since 1.0. Commit 798b633 changes the top's layout
so that both levels start detailed routing with no congested gcell (run
record R21), and its clean build R22 passed sign-off at both levels with
every own script. Its release runs passed too (run record R23), but no
release was tagged on it. The README and the integration notes give the
figures of R22.
