Huambo-ULC ECO manual
=====================

A late fix reaches a routed database in one of two ways. A fix that needs
only a few gates is taken in the metal layers alone, on the spare cells that
both levels hold from release 1.3. A larger one is a placement ECO: a patch
to a copy of the frozen sources, synthesized again, whose changed cones are
edited into the routed partition by scripted stages. Releases 1.2.1 and 1.2.2
were placement ECOs on the routed partition of release 1.2, and release 1.3
merges both patches into the sources and is laid out again with spare cells
(specification, sections Peak search and Floorplan).

Metal-only fixes on spare cells
-------------------------------

From release 1.3 both levels hold clusters of spare cells (Huambo-ULC
floorplan and clocks manual, section Spare cells), so that a small fix can
be taken in the metal layers alone: no cell is added, moved or resized, and
the base layers of the GDS stay as they are. The hand-off lists every spare
cell with its cluster, master and place (``huambo_ulc_spares.csv`` and
``ulc_remote_spares.csv``). A spare's inputs are tied low through the
cluster's tie cells, its outputs are open, and its gates and tie cells are
dont_touch.

A fix is a Tcl file of connections, run as an ECO round on the finished
database of a level::

   make ulc_remote-eco ECO_SCRIPT=fix.tcl ECO_METAL_ONLY=1

In the file, ``eco_connect INSTANCE PIN NET`` moves one pin to a net, and
makes the net if it does not exist. A spare input leaves its tie net, a
design load leaves its old driver's net, and a spare cell that the fix uses
loses its dont_touch. The round then destroys the wires of every net that a
connection touched, routes them again incrementally with all other wires
kept, and writes ``eco.odb``, ``eco.v``, ``eco.spef`` and the reports. With
``ECO_METAL_ONLY=1`` it runs no timing repair, removes and inserts no fill,
and stops when the fix added, moved, resized or removed a cell, so that a
fix that needs a cell is made a placement ECO instead (see Placement ECOs).
Timing of the new paths is then read from ``reports/eco.setup.rpt`` and
``eco.hold.rpt``, and the level is signed off on the new database like any
other.

The zero test of release 1.2.2 would have been such a fix: 27 two-input
gates reduce the 28-bit peak power to one signal, one gate joins it to the
compare, and a buffer drives the nine registers that load ``detect``, 29
cells, which the six clusters among the peak search's registers hold with
room to spare. A fix of release 1.2.1's size (a 31-bit compare changed, a
cone of 162 cells) holds more gates than those clusters together and still
needs the placement ECO.

The flow-check cases ``spare`` and ``spare_cell``
(``make -f Makefile -f tests/flow_checks/cases.mk flow-check-case-spare``)
run ``tests/flow_checks/spare_fix.tcl`` on a copy of the finished partition.
The fix puts the data input of the register nearest the first cluster's
buffer behind that buffer. It routed in R42 with no router violation and no
cell changed, and the same fix with one new cell stopped the round.

A spare flip-flop
~~~~~~~~~~~~~~~~~

Each cluster holds one scan flip-flop with reset (``sg13g2_sdfrbpq_1``),
left on no chain and with its clock, reset, data and scan inputs tied low.
A fix that uses one connects it as a register of its clock domain:

============ ==============================================================
Pin          Connection
============ ==============================================================
``CLK``      a leaf net of the domain's tree near the cluster
             (``clknet_leaf_N_CLOCK``, or a gated branch's leaf for a
             gated register), one that drives fewer than eight sinks, so
             that the flip-flop is clocked within the leaf's spread and the
             fanout limit holds
``RESET_B``  the domain's synchronized reset, from the buffer of that reset
             nearest the cluster
``D``        the fix's data
``SCE``      ``scan_en``, from its buffer nearest the cluster
``SCD``      the net that fed the scan input of the next flip-flop of a chain
             of the same domain near the cluster
``Q``        the fix's loads, and the scan input of that next flip-flop
============ ==============================================================

The flip-flop then stands in that chain between the two flip-flops, which
keeps every chain within one clock. ``make scan-shift`` and the floorplan
check trace the chains again, and the chain grows by one, within the limit
of 1,000 flip-flops in a partition. A fix that uses a spare flip-flop
changes the clock tree's loads, so its leaf is read again in the clock
report (``make clock-report``).

Placement ECOs
--------------

The stages of releases 1.2.1 and 1.2.2 stay on the main line for the next
fix that the spare cells cannot take (``flow/eco``, ``eco/layout.mk``,
``eco/netdiff.mk``), with no release defined. A fix adds its release to
``ECO_RELEASES`` in ``eco/eco.mk`` with its build folder, its patches in
``eco/``, the registers whose next state they change, the release that it
starts from (release 1.3, in ``build``), the suffix of its sign-off
configurations, the prefix of its new cells and their colour in the picture.
``make eco-source``, ``eco-synth``, ``eco-layout``, ``eco-abstract``,
``eco-gds`` and ``eco-top`` then build it stage by stage, and ``make
eco-netlist-diff`` proves its partition netlist equal to the one before,
register by register, but for the registers that it names. Each ``eco-``
target stops with a one-line message while no release is defined. The
release needs sign-off configurations of its own with the same limits, a
``[frozen]`` table and its goals (see Sign-off configurations below), and a
case check of its own, since the case checks of releases 1.2.1 and 1.2.2
went with them. The spare cells are dont_touch, so a placement ECO places
its new cells around them.

Releases 1.2.1 and 1.2.2
------------------------

Release 1.2.1 detects a window when its peak power is at least its
antenna's threshold, where release 1.2 required it to be greater, and
release 1.2.2 detects a window only when its peak power is also not 0, so
that a block of zero energy has no window detected. Both were ECOs on a
routed database, and the chip's top kept the views that it took from
release 1.2: no pin, outline, clock tree or top-level cell changed, and no
placed cell of the partition moved. Each release's source change was a
patch applied after those of the releases before it, and its layout change
a set of scripted stages on the routed partition of the release before it.
Each release had sign-off configurations of its own with the same locked
limits (``ulc_remote_eco`` and ``huambo_ulc_eco`` for 1.2.1,
``ulc_remote_eco2`` and ``huambo_ulc_eco2`` for 1.2.2).

The patches, configurations and checks of both releases are kept by their
tags, ``v1.2.1`` and ``v1.2.2``, and left the main line with release 1.3.
At those tags ``make signoff`` builds release 1.2, applies the ECOs and signs
off every configuration, the targets ``eco-NAME`` build and check release
1.2.1 in ``build/eco`` and ``eco2-NAME`` release 1.2.2 in ``build/eco2``. The
rest of this chapter describes them as those tags hold them.

The patches
~~~~~~~~~~~

``eco/threshold_equal.patch`` holds every source change of release 1.2.1.
``make eco-source`` copies ``rtl``, ``model``, ``tests/cases``,
``tests/phase``, ``design.json`` and ``designs`` into ``build/eco/src`` and
applies the patch there. ``eco/relocate.py`` then writes the design
descriptions of the ECO (``build/eco/design.json`` and
``build/eco/ulc_remote.json``), which name the copy's RTL and model. The
testbench is the locked one. It opens ``tests/cases/NAME.txt``, so each run
of the ECO names its case file in the copy by a relative path
(``+test=../../build/eco/src/tests/cases/NAME``).

=================================== ===========================================================
File                                Change
=================================== ===========================================================
``rtl/peak_search.sv``              ``detect`` compares with ``>=``
``model/ulc_model.py``              the window records use the same rule
``model/test_model.py``             the threshold tests follow the rule, and the case
                                    ``threshold_equal`` is checked against the model
``model/cases.py``                  the generator of ``threshold_equal``, added last, so that
                                    no other case's seed moves
``tests/cases/threshold_equal.txt`` the new case, written by the generator
``tests/cases/README.rst``          the case's description
``design.json``,                    ``+test=threshold_equal`` in the place of ``+test=weights``
``designs/ulc_remote.json``
=================================== ===========================================================

Every other case file was written again by the patched generator, and none
changed, because the generator keeps every other window clearly above or
below its threshold. ``make eco-model`` runs the patched model's tests and
checks every case file of the copy against the patched model.

The case threshold_equal
^^^^^^^^^^^^^^^^^^^^^^^^

One PRACH occasion comes from all four remotes with a threshold scale of
0x0A8F. On both antennas of remote 0 three windows have peak powers of
exactly the threshold less one, the threshold and the threshold plus one.
Remote 1 has a window at the threshold on antenna 0 and one at the threshold
less one on antenna 1, remote 2 the other way round, and remote 3 a window at
the threshold less one on each antenna. The run expects six reports,
``occ_detect`` of 3, 1, 2 and 0, remotes 0 to 2 kept and their weighted sum
on the east port. Release 1.2 reports only the two upper windows of remote 0
and keeps only remote 0.

``make eco-case-check`` runs every sign-off run of release 1.2,
``presetn_commit`` and ``threshold_equal`` with the patched case files, once
on the RTL of release 1.2 and once on that of release 1.2.1. It passes only
if ``threshold_equal`` fails on release 1.2 alone. With the RTL change
taken out of the copy it fails. The result of run R36 is::

   run              1.2    1.2.1
   workload         pass   pass
   ...              pass   pass
   presetn_commit   pass   pass
   threshold_equal  FAIL   pass
   eco case check: pass, threshold_equal fails on release 1.2 alone

The bench has twelve runs at most, so ``threshold_equal`` takes the place of
``weights`` in the ECO's sign-off. In R33 ``weights`` was the first run to
catch no mutant at either level, and ``threshold_equal`` forms and applies
weights from three kept remotes. ``commits`` was not taken out, since it alone
reaches some commit paths. Sign-off runs of bench, coverage and mutants on
the ECO configurations gave every mutant the verdict that it has in R33
(partition 28 of 30 and 16 of 20, top 26 of 30 and 19 of 20, the same
survivors) and the same uncovered lines and branches. ``weights`` still runs
in ``make eco-case-check``, and its largest estimate of magnitude 4,096 is no
longer among the sign-off runs.

Under the rule of release 1.2.1 a block of zero energy has a threshold of 0,
so every one of its windows is detected. The hand-written bring-up file
``tests/cases/tb_zero.txt``, which expects no report from its zero-data
occasions, therefore fails on release 1.2.1, and release 1.2.1's case check
leaves it out. Release 1.2.2 mends the rule.

Release 1.2.2
^^^^^^^^^^^^^

``eco/threshold_zero.patch`` holds every source change of release 1.2.2.
``make eco2-source`` copies the same folders into ``build/eco2/src`` and
applies ``threshold_equal.patch`` and then this patch.

=================================== ===========================================================
File                                Change
=================================== ===========================================================
``rtl/peak_search.sv``              ``detect`` also requires a power that is not 0
``model/ulc_model.py``              the window records use ``P >= max(thr, 1)``
``model/test_model.py``             tests of the rule at P = thr = 0, P = 1 > thr = 0,
                                    P = 0 < thr = 1 and P = thr = 1, and of the case
                                    ``threshold_zero`` under the rules of 1.2, 1.2.1 and 1.2.2
``model/cases.py``                  the generator of ``threshold_zero``, added last
``tests/cases/threshold_zero.txt``  the new case, written by the generator
``tests/cases/README.rst``          the case's description, and what ``tb_zero`` expects
``design.json``,                    ``+test=threshold_zero`` in the place of
``designs/ulc_remote.json``         ``+test=threshold_equal``
=================================== ===========================================================

The RTL change is the smallest that gives the rule: a test of the 28-bit
power for 0 beside the compare, on the same ``detect`` signal, so the nine
registers that load it are again the only ones whose next state changes.
Every other case file was written again by the generator with both patches,
and none changed, since no generated case has a window of peak power 0 under
a threshold of 0 but the new one.

The case threshold_zero
^^^^^^^^^^^^^^^^^^^^^^^

One PRACH occasion comes from all four remotes with a threshold scale of
0x0BF1.

====== ============================================= =============================================
Remote Antenna 0                                     Antenna 1
====== ============================================= =============================================
0      windows at the threshold less one, at it and  the same on a second block
       at it plus one (threshold 3,601)
1      zero energy (threshold 0)                     one preamble (peak 80,866, threshold 29,262)
2      noise alone, every window under 0.8 of the    zero energy (threshold 0)
       threshold of 22,957, strongest peak 2,810
3      faint, energy 16 and threshold 0, with 22     faint, energy 5 and threshold 0, with 24
       windows of peak power above 0 and 10 of 0     windows above 0 and 8 of 0
====== ============================================= =============================================

Remote 2 has one antenna muted and the other idle. The rules of the three
releases give, by the reference model:

=========================== ================ =================== ================
Port                        1.2              1.2.1               1.2.2
=========================== ================ =================== ================
Reports of remotes 0 to 3   2, 1, 0, 46      4, 33, 32, 64       4, 1, 0, 46
``occ_detect`` of 0 to 3    3, 2, 0, 3       3, 3, 2, 3          3, 2, 0, 3
Remotes kept by the top     0, 1, 3          0, 1, 2, 3          0, 1, 3
Weight of remote 2          0                (6114, 115) on      0
                                             antenna 0
East bins                   as 1.2.2         all 139 differ      expected
=========================== ================ =================== ================

Under release 1.2.1 the muted and idle remote is kept and its noise is
weighted into both east streams. A model test checks that the kept remotes
and the east bins differ between the rules of 1.2.1 and 1.2.2, and it fails
with the rule of 1.2.1 put back in the model. Release 1.2 differs from 1.2.2
only at remote 0's two windows at the threshold.

``make eco2-case-check`` runs every case file of the copy, the twelve
sign-off runs of release 1.2, ``presetn_commit``, ``threshold_equal``,
``threshold_zero``, ``tb_zero`` and ``tb_apb``, once on the RTL of release
1.2.1 and once on that of release 1.2.2. It passes only if
``threshold_zero`` and ``tb_zero`` fail on release 1.2.1 alone. On release
1.2.1 ``threshold_zero`` fails on east bin 0 (``fff006 fe103e`` where the file
expects ``000006 fe103e``, with 133 reports against 51), and ``tb_zero`` on an
unexpected report of remote 0 at edge 2,836 (554 reports against 0). The
result of run R39 is::

   run              1.2.1  1.2.2
   workload         pass   pass
   ...              pass   pass
   threshold_equal  pass   pass
   threshold_zero   FAIL   pass
   tb_zero          FAIL   pass
   tb_apb           pass   pass
   eco case check: pass, only threshold_zero tb_zero fail on release 1.2.1 and pass on 1.2.2

``tb_zero`` proves nothing about release 1.2.2 on the frozen RTL, where it
passes too, since "greater than" equals the new rule at a threshold of 0.
It therefore runs on the RTL of release 1.2.2, in ``make bench`` (the target
``eco2-bench``, with the twelve runs of 1.2.2, ``presetn_commit``,
``weights`` and ``threshold_equal``) and in the case check, which CI runs.

The bench has twelve runs at most, so ``threshold_zero`` takes the place of
``threshold_equal`` in the sign-off of release 1.2.2, and ``weights`` stays
out. ``threshold_zero`` has windows at the threshold on both antennas, as
``threshold_equal`` has.

The layout ECO
~~~~~~~~~~~~~~

``make eco-synth`` synthesizes the patched partition with the frozen flow's
script and constraints. ``make eco-layout`` then runs these stages in
``build/eco/ulc_remote``, a level folder with the same files as
``build/ulc_remote``, on the routed partition of release 1.2. ``make
eco2-synth`` and ``make eco2-layout`` run the same stages for release 1.2.2
in ``build/eco2/ulc_remote``, on the routed partition of release 1.2.1. Each
stage keeps its database and reruns only when the hash of its inputs
changes.

========= ====================================================================
Stage     Work
========= ====================================================================
cone      the fan-in cone of the nine registers that load ``detect`` in the
          patched netlist, back to registers, memories, ports and constants,
          stopped at the nets whose logic is the same in release 1.2's
          netlist and still has its driver in the routed database
          (``flow/scripts/eco_cone.py``), then synthesized on its own
edit      the routed database of the release before, the cone's cells and
          nets, the nine registers' data pins moved to the cone, dead gates
          swept, and a buffer on each net that the new loads take over the
          fanout limit of 8, and the new cells placed from the centre of
          their pins with every other cell locked, with only the fill cells
          in their way removed
route     incremental global route, the changed nets' wires destroyed and
          routed again, antenna repair, fill
finish    each corner timed on its own parasitics, the paths through new
          cells checked, the database, DEF, netlist and parasitics written,
          and ``reports/eco.rpt``
abstract  the corner parasitics and the three timing views, each corner in a
          session of its own, and the abstract
GDS       the merged layout
========= ====================================================================

The cone is synthesized again on its own with a delay budget of 2.0 ns
from its leaves to the registers (``ECO_CONE_BUDGET_NS``). As the whole
partition's synthesis left it, the threshold compare was a ripple chain of
about 35 gates, which missed setup at the slow corner by 2.617 ns after
routing (``threshold[3]`` to ``win_detect``), too far for timing repair on new
cells. Synthesized alone, the cone has 162 cells and its paths keep 2.79 ns
of setup slack at the slow corner and 0.31 ns of hold at the fast corner, so
no timing repair was needed. The cone's synthesis bounds no fanout, and its
new loads took nine nets over the kit's limit of 8 (sign-off's electrical
check failed on them in the first whole run of the ECO configuration). The
edit stage now moves the loads above the limit of each such net behind one
new buffer (``eco_fanout_1`` to ``eco_fanout_9``), the cone's loads first.
On ``detect``, which the cone drives, and on a register output that had 8
loads already (``offset[0]`` of the peak search), loads of older cells move
too, and the cone reuses no net that is at the limit. ``make eco-top`` copies
the routed top of release 1.2 into ``build/eco/huambo_ulc`` and merges its GDS
with the ECO's partition.

Release 1.2.2 changes the same nine registers' data inputs, so its cone is
that of release 1.2.1 with the test of the power for 0, and it is again
synthesized on its own with the same budget: 184 cells, and 30 reused nets
of release 1.2. Outside the cones the routed database keeps the instance
names of release 1.2's synthesis, so the cone stage compares with that
netlist in both releases. The cells that release 1.2.1 added are named after
its own cone's synthesis and match no logic of release 1.2.2's netlist.
Release 1.2.2's cone therefore takes over the nine inputs as a whole, and
release 1.2.1's 162 cone cells and eight of its nine fanout buffers fall dead
and are swept. Keeping release 1.2.1's compare and adding only the test for
0 would have added about 22 cells (the difference between the two cones)
instead of 193, but it needs a match
between two separately synthesized cones that the cone stage does not make.
The paths through the new cells keep 2.67 ns of setup slack at the slow
corner and 0.35 ns of hold at the fast corner, and no timing repair was
needed. ``make eco2-top`` copies the routed top of release 1.2 into
``build/eco2/huambo_ulc`` and merges its GDS with release 1.2.2's partition.

Results
^^^^^^^

Figures of runs R36 (release 1.2.1) and R39 (release 1.2.2), from
``reports/eco.rpt`` and sign-off.

==================================== ============ ============ ============ ============
Figure                               1.2.1 logic  1.2.1 fill   1.2.2 logic  1.2.2 fill
==================================== ============ ============ ============ ============
Cells added                          171          237          193          296
Cells removed                        62           208          170          203
Cells resized                        0            0            0            0
Cells moved                          0            0            0            0
==================================== ============ ============ ============ ============

Release 1.2.1 adds 171 nets and removes 62. 159 nets of release 1.2 changed
pins, and the router rerouted 47 neighbouring nets whose pins did not
change. Sign-off counts 439 rerouted nets, the removed nets among them. The
added cells stand within x = 2,143 to 2,472 um and y = 446 to 722 um, beside
the peak search's other logic north of the peaks memory.

Release 1.2.2 adds 193 nets and removes 170. 150 nets of release 1.2.1 changed
pins, and the router rerouted 51 neighbouring nets whose pins did not change.
Sign-off counts 564 rerouted nets, the removed nets among them. The added
cells stand within x = 2,136 to 2,434 um and y = 446 to 722 um, on the places
that release 1.2.1's cone held. Of release 1.2.1's cells only ``eco_fanout_8``
remains.

In both releases the router reported no violation, and no antenna repair
was needed. ``reports/eco.rpt`` lists each added cell with its master, place
and orientation, and the removed cells by name. The picture
``doc/images/ulc_remote_eco.png`` shows the cells of release 1.2.1 alone with
the memories, and ``doc/images/ulc_remote_eco_releases.png`` (``make
eco-releases-picture``) shows the cells of both releases, those of 1.2.1 in
orange where release 1.2.1 placed them and those of 1.2.2 in blue, over the
partition of release 1.2.2, with a detail of their region in
``doc/images/ulc_remote_eco_releases_detail.png``.

The partition's abstract is byte for byte that of release 1.2 in both
releases (``make eco-lef`` and ``make eco2-lef``), and so are its pins and
pin order.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/ulc_remote_eco.toml`` includes the locked limits of the partition,
reads the ECO's design description, takes the patched synthesized netlist as
``files.synth`` so that ``equiv`` proves the final netlist against the
patched RTL's synthesis, and the ECO's DEF and GDS. Its ``[frozen]`` table
starts from the routed partition of release 1.2 and keeps pins, pin order,
outline, clock tree and placement, with the 62 removed cells listed by
name. Its targets were written from the cone and the edit before the sign-off
run:

======================= ======= ==============================================
Goal                    Bound   Reason
======================= ======= ==============================================
cells_added             180     the cone's 162 cells, one buffer on each of the
                                9 nets that they take over the fanout limit,
                                and up to 9 antenna diodes
cells_removed           219     only cells of the old cone can fall dead, and
                                it holds 219 cells in release 1.2
cells_resized           0       the edit resizes no cell
cells_moved             0       the edit moves no cell of the start layout
nets_rerouted           450     the cone's nets, its leaves, the nets that
                                lose a load, the removed nets and about 80
                                neighbours that the router may move
======================= ======= ==============================================

``signoff/ulc_remote_eco2.toml`` is the same for release 1.2.2. Its
``[frozen]`` table starts from the routed partition of release 1.2.1 and
keeps the same kinds, with the 170 removed cells listed by name: release
1.2.1's cone (``eco_161`` to ``eco_322``) and eight of its fanout buffers.
Its targets were written from the cone and the edit before the sign-off
run. The first bound on rerouted nets (500) left out the nets of the removed
cells, which the command counts as rerouted, as R36 shows (439 = 377 + 62),
and a trial run of the configuration failed it with 564. The bound was
derived again with them:

======================= ======= ==============================================
Goal                    Bound   Reason
======================= ======= ==============================================
cells_added             202     the cone's 184 cells, one buffer on each of the
                                9 nets that they take over the fanout limit,
                                and up to 9 antenna diodes
cells_removed           171     only the cells that release 1.2.1 added can
                                fall dead, its cone's 162 cells and its 9
                                fanout buffers
cells_resized           0       the edit resizes no cell
cells_moved             0       the edit moves no cell of the start layout
nets_rerouted           620     the cone's 193 nets, the 150 nets whose pins
                                change, the 170 nets of the removed cells,
                                and up to about 100 neighbours that the
                                router may move
======================= ======= ==============================================

``signoff/huambo_ulc_eco.toml`` and ``signoff/huambo_ulc_eco2.toml`` sign off
the top of release 1.2 with each release's partition: its GDS, abstract,
timing views and sign-off report (for the check ``levels``), and the
release's design description. The top of both releases is the routed top of
release 1.2 byte for byte, so a ``[frozen]`` table that started from the
top's own DEF would ask the sign-off command to compare the final layout
with itself, which it refuses. Release 1.2.1's first configuration did so,
and its top stayed open (run R36). Both tables now start from release 1.2's
routed top written as a netlist with every cell, fill and decap cells
included, as the DEF holds them (``build/huambo_ulc/frozen_start.v``,
written by ``flow/eco/start_netlist.tcl``), and keep the kinds that a
netlist holds: ports, netlist, logic and clock tree. The command found no
difference in any of them. Placement, pins, outline and wiring are not in a
netlist, so ``make eco-top-layout`` and ``make eco2-top-layout`` compare
each top's DEF and netlist with release 1.2's byte for byte.

Own checks
~~~~~~~~~~

Besides the frozen build's own checks, each run again with each release's
folders, ``make signoff`` runs these on both ECO builds, as ``eco-NAME`` for
release 1.2.1 and ``eco2-NAME`` for release 1.2.2:

======================== =====================================================
Target                   Check
======================== =====================================================
``eco-model``            the patched model's tests and the copy's case files
``eco-case-check``       the new runs fail on the release before and pass on
                         the release, and every other run gives the same
                         result on both
``eco-netlist-diff``     the final partition netlists of the release and of
                         the release before are equal register by register,
                         but for the data inputs of the nine registers in
                         ``eco/changed_registers.txt``
``eco-lef``              the partition's abstract equals release 1.2's
``eco-top-layout``       the top's DEF and netlist equal release 1.2's
``eco-handoff-compare``  which hand-off files differ from the release before
======================== =====================================================

``make eco-netlist-diff`` ties the nine registers' data inputs to 0 in copies
of both netlists and proves the copies equal, register by register, with
``scan_en`` free. Every other register's pins, the outputs, the memories'
inputs and the clock gates' pins are compared, and an undecided point fails
the run. It first holds both netlists to one set of register, clock-gate and
memory names, since the prover pairs an unmatched register by its
behaviour. ``make eco-netlist-diff-cases`` shows it pass on the two
synthesized netlists and on the routed netlist against itself, and fail with
one of the nine left out, with a name that matches nothing, with one more
gate changed (an AND turned into an OR in another register's cone) and with a
register renamed. The new logic of the nine registers is proved by
sign-off's ``equiv`` and ``rtl`` checks against the patched RTL.
For release 1.2.2 it compares the final partition netlists of releases 1.2.1
and 1.2.2, and its cases take release 1.2.1's netlists as the older ones. In
run R39 it proved 27,965 points with the nine registers excluded, and none
failed or was undecided.
