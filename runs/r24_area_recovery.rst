R24: area recovery of release 1.1
=================================

Release 1.0 synthesized to 45,249 cells in a partition and 34,438 in the
top (R22), against the plan's 29,000 and 22,000. The aim of release 1.1 was
the same function, bit for bit at the block's ports, in 20% fewer
synthesized cells at each level: at most 36,200 in a partition and 27,550 in
the top. Both levels now meet it, with 35,702 and 26,109 cells in ``make
synth`` of commit e1be287 (R25 gives sign-off's own counts of the clean
build).

Where the area was
------------------

``make sizes`` (synthesis with the hierarchy kept) on the RTL of a94c277
gave the rows of the specification's Size section. In the partition the
twiddles after IFFT stages 4 to 8 took 18,108 cells, the bin writer 9,265
and the peak search 4,066. In the top the combiner took 20,811 and the
occasion tracker 6,424. By cell type, 2,929 of the partition's 4,947
registers and 1,356 of the top's 4,653 had an enable, which this kit, with
no flip-flop with an enable, builds as a multiplexer in front of each one.
A signed 14 by 15 bit product alone came to 757 logic cells, about 3.6 a
partial-product bit. A radix-4 Booth multiplier written out in RTL came to
982 (1,040 with its registers), and the twiddle of stage 8 synthesized at a
30 ns clock was only 1.4% smaller than at 7.692 ns, so the products were
already near what the kit allows and the recovery had to come from fewer or
narrower products and fewer multiplexers.

Changes
-------

Each change is one commit. Cells are those of ``make synth`` of the level
without memories or partitions, and slack is the worst setup slack at the
place stage of the flow on that commit (with the outline of release 1.0 up
to d1ca8e8).

========== ========================================= ============== ============ ==============
Commit     Change (Size row that called for it)      Cells          Area (um²)   Slack at place
========== ========================================= ============== ============ ==============
a94c277    release 1.0 RTL (partition, top)          45,249, 34,438 619,659,     +0.031,
                                                                    509,093      +0.648 ns
74e05df    partition: 48 clock gates for register    39,243         567,629      −0.148 ns
           groups (bin_writer, peak_search,
           report_reader, peak_store, occ_summary)
a442d9a    partition: twiddles in three products     36,635         549,067      +0.029 ns
           from first-octant tables, folded root
           table (twiddles, zc_gen)
ee488ea    partition: threshold multiplier of half   35,702         541,088      +0.036 ns
           width (bin_writer)
d1ca8e8    top: combiner with antennas in turn and   26,233         409,004      +0.236 ns
           three products, tracker multiplier of
           half width, 20 clock gates (combiner,
           occ_tracker, combine_seq, cfg_cdc,
           rpt_arb)
e1be287    new outlines (both levels)                35,702, 26,109              +0.003,
                                                                                 +0.337 ns
========== ========================================= ============== ============ ==============

The worst path at the place stage of 74e05df was a bin memory's read, from
``B_CLK`` to its capture register, which the specification's read budget
leaves 0.21 ns before any wire and which the clock tree serves with a
0.3 ns lead on ``B_CLK`` only from the clock tree stage on. The other steps
placed with it met. The top's cells at d1ca8e8 are those of the top's
synthesis against the partition's view of that step, 124 more than against
the view of the new outline.

What was tried and left out
---------------------------

* Stage 8 in three products with full 128-entry tables: 85 cells less than
  four products; the first-octant tables made the saving.
* ``cmul_root`` in three products: 2,453 cells against 2,436.
* An exact mod-139 reduction in ``zc_gen`` by folding: 364 cells more. A
  folded triangle table: no smaller.
* The energy squares of the bin writer as a sum of products with folded
  signs, or written symmetric: 1,895 and 2,021 cells against 1,580. Sharing
  one squarer over two core cycles does not fit, since square and sum take
  about 11 ns of the 15.4 ns clk_half period.
* The head bins as a shift register: two gates in place of 22, but a block
  starting within three clk_half cycles of the previous PRACH block's T
  would change the last head read of the older correlation.

Proofs
------

Every changed unit is compared with a renamed copy of its RTL of a94c277,
cycle by cycle at its ports, with random operands over the full range and
corner values, by the benches that ``make units`` runs (about five minutes,
and in CI):

===================================== ========================================== ====================
Bench                                 Stimulus                                   Deliberate faults
===================================== ========================================== ====================
``tests/unit/bin_writer``             random blocks, legal and not, full-scale   head buffer select,
                                      energies, every threshold scale corner,    halved partial
                                      resets; 2,000,000 checks                   product: caught
``tests/unit/peak_search``,           random frames and settings, resets         one a bench, caught
``peak_store``, ``report_reader``,
``occ_summary``,
``corr_pipe_compare``
``tests/unit/fft``                    ``zc_gen`` over all 65,536 root and bin    five, caught
                                      pairs, every twiddle stage at every
                                      position with 25 corner values and
                                      300,000 random cycles
``tests/unit/lockstep``               written apart from the new RTL: every      ten, on the RTL of
                                      twiddle stage, ``cmul_root`` over every    a94c277, caught
                                      root phase, ``zc_gen`` exhaustive,
                                      6,000 readouts of the combiner, 30,000
                                      hand-overs of the tracker
``tests/unit/area``                   combiner, tracker, ``combine_seq``,        ten, with the top's
                                      ``cfg_cdc`` with ``rpt_arb``, three seeds  mutant 7, caught
``tests/unit/block``                  the whole block against that of a94c277,   combiner rounding
                                      random traffic at every port, three seeds  bias, one LSB of a
                                      of 600,000 core cycles                     twiddle: caught
===================================== ========================================== ====================

The equivalence checker proved ``rpt_arb``, ``combine_seq`` and ``cfg_cdc``
equal to their earlier RTL by way of its synthesized netlist; those scripts
were not kept. It was not run on the arithmetic units.

Two units differ at their own ports where nothing reads them. The
occasion tracker shows other weights than the earlier RTL while it scales a
set, since it takes two steps a weight, and the strict lockstep run of it
stays in ``tests/unit/lockstep`` as a listed difference that ``make units``
prints. A run that compares a set's weights while the set is ready passes.
The combiner samples the weight set one cycle later than before, which is
the same while a readout keeps its set, as ``combine_seq`` does. Both are
proved at the block's ports, by the twelve testbench runs and by the
block-level lockstep bench. That bench drives the block of a94c277 and the
new one with the same random traffic (real preambles and SRS blocks, corner
and random bins, illegal blocks, every configuration register with legal
and illegal values, commits, resets, ``div_sync`` and report backpressure)
and compares every output at every clock edge. Three seeds of 600,000 core
cycles gave no difference in 3,323,034 samples each, with 149 to 167
occasions sent east and 172 to 192 weight sets formed. It does not cover
scan, the random start state, a ``div_sync`` off phase during traffic
(which fires the bin reader's parity assertion in both designs) or two
pipelines, and a one-LSB table fault first showed after 212,083 cycles, so
one seed, as ``make units`` runs it, is a short proof. The partition's stand-in for the
pipeline in ``tests/unit/ulc_remote`` now takes the threshold in mid-frame,
as the pipeline does, since with two pipelines antenna 1's threshold is
final only at T + 10.

The twelve testbench runs pass on every commit of the table. The phase
bench (bin path of 9 edges, divided clocks on edge 14) and the four-state
reset run passed on the top's change with R22's partition netlist, and R25
runs them on the clean build.

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants,coverage`` on d1ca8e8:

=============== ====================== ====================== ==========
Level           All (at least 85%)     Control (at least 70%) Coverage
=============== ====================== ====================== ==========
``ulc_remote``  27 of 30               16 of 20               pass
``huambo_ulc``  25 of 30 (83.3%)       18 of 20               pass
=============== ====================== ====================== ==========

The partition's survivors are 19, 23, 24, 94, 97, 102 and 108, of the kinds
that R20 explains. The top's are 0 (``next_position`` never reset), 1 (a
pipeline's clock enable never reset), 14 (the test-mode reset bypass) and 27
(the test-mode clock mux), of the kinds that survived before, and 7, new in
this draw: the pick of the newer of two matching summaries inverted in the
occasion tracker. It acts only when a remote holds two valid summaries and
the older one matches the occasion being formed, or both match it. In the
locked testbench's runs each formation starts before the next occasion's
summaries arrive, so the mutant picks as the design does. The tracker's
benches in ``tests/unit/area`` and ``tests/unit/lockstep`` catch it, and so
does the block-level lockstep bench at the block's ports: with seed 1 its
random traffic formed an SRS occasion (tag 0x2a) after two remotes had
already sent the summary of the PRACH occasion before it (tag 0x09), and
the mutant's east bins went to zero at core cycle 25,439. Whether traffic
within the specification's rules alone can make that state was not
settled; the random traffic also holds illegal spacing, late remotes and
resets. The top's figure is listed in ``signoff/pending``, since the
testbench is locked and the design is not changed to remove a mutant.

Outlines
--------

``scripts/outline.py`` gives R22's top die from R22's netlist, and derives
the new outlines from the partition netlist of d1ca8e8 (541,088 um² of
cells and 782,633 um² of memories at 62%): a partition die of 2550.72 by
850.50 um and a top die of 2951.52 by 3541.44 um (specification, section
Floorplan).

On the new partition outline the first route left one congested gcell,
capacity 5 and usage 6, below the north bin memory's clock pin::

   violation type: Vertical congestion
       srcs: net:clock_trunk8247 net:net3744 net:net6062 net:net6148
       comment: capacity:5 usage:6 congestion:1
       bbox = (331.2000, 619.2000) - (338.4000, 626.4000) on Layer -

The memory's pin edge lay 0.55 um above the edge of a 7.2 um global-routing
cell, so that cell was almost wholly under the memory and the wires to its
pins crowded the cell below (in R22 the edge lay 1.63 um above). The
floorplan script now stands each memory so that at least half of the cell
at its pin edge is free, which lowered the north bin memory by 2.35 um and
raised the south row's delay-line memories by 5.05 um, and
both levels then started detailed routing with no congested gcell (commit
e1be287). The flow and floorplan checks passed, with a starting utilization
of 61.76%.

Not run for this record: the scan shift simulation and the clock report,
which R25 runs on the clean build.
