Huambo-ULC ECO manual
=====================

Release 1.2.1 changes one rule of the peak search as an engineering change
order (ECO) on the routed database of release 1.2. A window is detected when
its peak power is at least its antenna's threshold, where release 1.2
required it to be greater (specification, section Peak search). Every other
function is that of release 1.2, and the chip's top keeps the views that it
took from release 1.2: no pin, outline, clock tree or top-level cell
changes, and no placed cell of the partition moves.

The frozen design's RTL, tests and layout scripts stay as they are, so that
``make`` still builds the database of release 1.2. The change is a patch,
and the layout change is a set of scripted stages on that database. Both
are run by ``make signoff`` after the build of release 1.2, and the ECO has
sign-off configurations of its own (``ulc_remote_eco`` and
``huambo_ulc_eco``) with the same locked limits.

The patch
---------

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
~~~~~~~~~~~~~~~~~~~~~~~~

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

Note that under the new rule a block of zero energy has a threshold of 0, so
every one of its windows is detected. The hand-written bring-up file
``tests/cases/tb_zero.txt``, which expects no remote to be kept in its
zero-data occasions, therefore fails on release 1.2.1. It runs in no target
and is not rewritten for this release.

The layout ECO
--------------

``make eco-synth`` synthesizes the patched partition with the frozen flow's
script and constraints. ``make eco-layout`` then runs these stages in
``build/eco/ulc_remote``, a level folder with the same files as
``build/ulc_remote``. Each stage keeps its database and reruns only when the
hash of its inputs changes.

========= ====================================================================
Stage     Work
========= ====================================================================
cone      the fan-in cone of the nine registers that load ``detect`` in the
          patched netlist, back to registers, memories, ports and constants,
          stopped at the 42 nets whose logic is the same in release 1.2's
          netlist and still has its driver in the routed database
          (``flow/scripts/eco_cone.py``), then synthesized on its own
edit      the routed database of release 1.2, the cone's cells and nets, the
          nine registers' data pins moved to the cone, dead gates swept, and
          a buffer on each net that the new loads take over the fanout limit
          of 8, and the new cells placed from the centre of their pins with
          every other cell locked, with only the fill cells in their way
          removed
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
too, and the cone reuses no net that is at the limit. ``make eco-top`` copies the routed
top of release 1.2 into ``build/eco/huambo_ulc`` and merges its GDS with the
ECO's partition.

Results
~~~~~~~

Figures of run R36, from ``reports/eco.rpt`` and sign-off.

==================================== ============= =============
Figure                               Logic cells   Fill cells
==================================== ============= =============
Cells added                          171           237
Cells removed                        62            208
Cells resized                        0             0
Cells moved                          0             0
==================================== ============= =============

The ECO adds 171 nets and removes 62. 159 nets of release 1.2 changed pins,
and the router rerouted 47 neighbouring nets whose pins did not change.
Sign-off counts 439 rerouted nets, the removed nets among them. The router
reported no violation, and no antenna repair was needed. The added cells
stand within x = 2,143 to 2,472 um and y = 446 to 722 um, beside the peak
search's other logic north of the peaks memory; ``reports/eco.rpt`` lists
each with its master, place and orientation, and the removed cells by name.
The picture ``doc/images/ulc_remote_eco.png`` shows the added cells alone
with the memories.

The partition's abstract is byte for byte that of release 1.2
(``make eco-lef``), and so are its pins and pin order.

Sign-off configurations
-----------------------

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

``signoff/huambo_ulc_eco.toml`` signs off the top of release 1.2 with the
ECO's partition: its GDS, abstract, timing views and sign-off report (for
the check ``levels``), and the ECO's design description. Its ``[frozen]``
table keeps the top's netlist, placement, pins, pin order, outline, clock
tree and the wiring of every layer, from the routed top of release 1.2.
The top's final layout is that database itself, and the sign-off command
refuses a start that equals the final layout, so this item is open in
``signoff/pending`` with a reason that starts with ``tool:``. ``make
eco-top-layout`` stands in for it: it compares the ECO top's DEF and netlist
with release 1.2's byte for byte.

Own checks
----------

Besides the frozen build's own checks, each run again with the ECO's
folders, ``make signoff`` runs these on the ECO build:

======================== =====================================================
Target                   Check
======================== =====================================================
``eco-model``            the patched model's tests and the copy's case files
``eco-case-check``       ``threshold_equal`` fails on 1.2 and passes on
                         1.2.1, and every other run passes on both
``eco-netlist-diff``     the ECO's final partition netlist and release 1.2's
                         are equal register by register, but for the data
                         inputs of the nine registers in
                         ``eco/changed_registers.txt``
``eco-lef``              the partition's abstract equals release 1.2's
``eco-top-layout``       the top's DEF and netlist equal release 1.2's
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
