R55: the commit rule of release 1.3.3 and its layout trials
============================================================

Cause and fix
-------------

Release 1.3.2 let the top's number of the occasion that it opened last move
a partition's count only when it lay 1 to 15 ahead, and took any other
number for a reopened tag lying behind. After 15 to 30 occasions in which no
remote sent, the top's next number lies 16 to 31 ahead of a silent port's
count, so that port kept its old count and never marked the waiting commit
due, while the top and the sending ports adopted it. Separately, a port held
the earliest waiting commit in its held copy and the newest in its
configuration copy, and the top's number could make both due. A third
commit then replaced the newest, which every other level had been using,
and the port came back with the held one.

The mend (commit a5f1f2e) moves a partition's count on for every new number
of the top, 1 to 31 ahead, as the top counts from the previous occasion that
it opened. A newest commit that the top's number makes due moves into the
held copy and drops the earlier one, and a due held commit stays held when
a newer commit arrives. The flag of a due newest commit is gone. A reopened
tag lying behind now counts as up to 31 ahead at every level: the top, the
port that sent it and every other port then adopt the waiting commit
together, where release 1.3.2 had the top and that port adopt it and the
others not. The top's RTL is unchanged.

Tests on release 1.3.2
----------------------

The reference model was mended to the same rule. Regenerated, every one of
the 18 existing case files is byte for byte unchanged. Two generated runs
were added from the two inputs of the fault, ``commit_three`` (three commits
while remote 3 sends nothing) and ``commit_pause`` (19 occasions that no
remote sends). On the RTL of ``v1.3.2`` (a worktree of the tag with the new
case files) both fail::

   commit_three: ERROR: edge 29912: APB line 1927: read of 04c gave 00000001, expected 00000000 under mask 0000ffff
   commit_three: ERROR: edge 29998: APB line 1932: read of 060 gave 00000001, expected 00000000 under mask 0000ffff
   commit_three: ERROR: east occasion 11 (tag 44, first bin at edge 29300, 60 bins), bin 0 is 39e000 230000, line 2498 expects 4df000 35a000
   commit_pause: ERROR: edge 82710: APB line 3241: read of 04c gave 00000003, expected 00000000 under mask 0000ffff
   commit_pause: ERROR: edge 82795: APB line 3246: read of 060 gave 00000003, expected 00000000 under mask 0000ffff
   commit_pause: ERROR: east occasion 14 (tag 34, first bin at edge 77700, 60 bins), bin 0 is 2da000 1d2000, line 4098 expects 3f1000 287000

``DROP_BLOCKS3`` (0x04C) and ``LATE_BLOCKS`` (0x060) read 1 in
``commit_three`` and 3 in ``commit_pause``, and the east bins equal the
model's on the 1.3.2 rule with remote 3 left out. In ``commit_three`` the
first 50 bins of remote 3 form a block of the wrong length, which is left
out, and its last 10 a block that the span rule drops. On
the mended RTL both pass, and so do the other 21 case files. The model's
tests that held the 1.3.2 rule were rewritten, and they and the tests of
the new runs fail on the 1.3.2 model.

A function trial of the partition (coverage and mutants alone, in a scratch
folder) passed with 27 of 30 and 19 of 20 mutants killed. The survivors are
those of R52: ``number_known`` never set, an FFT stage's position compare
and the correlator scheduler's drain flag, and the report reader's valid
never reset.

Layout trials
-------------

All trials ran on the netlists of the mended RTL at 8 threads, each in a
build folder of its own, and were judged at global route and by ``make
column-margin`` on the route stage.

The first build from synthesis left the partition with 3 congested gcells
before detailed routing, one track over each at the north mouth of the 40
um channel east of the peaks memory (x = 2,440.8 to 2,455.2 um, y = 345.6
to 374.4 um), where the wires from the east configuration pins run south.
Global placement had put 237 cells (3,810 um²) into the channel, most of
them the bin writer's commit logic and 62 rebuffer cells, against 77 cells
(2,043 um²) in R52. A Metal2 reserve of 0.15 in place of 0.2 left the 3
gcells as they were. A soft blockage over the channel and its halo during
global placement, removed before legalization, left 16 cells there and 0
congested gcells (commit 98ac552).

The top then routed with 0 congested gcells, but its column margin was
+0.08 (two gcells at +0.10). The partition's new timing views change the
top's synthesized netlist (26,445 cells against 26,326), and the placer put
1,320 of the occasion tracker's 1,814 registers south of the combiner's
block, against 608 in R52, where the rest stood beside and north of it. The
weights then crossed the block's south edge, and the band there carried
1,292 nets against 495. Holding the tracker's registers in the block, with
their fan-in, keeps those wires inside it (commit 2f03f08):

================================================ ======== ===================== ============
Top placement                                    Margin   First congested       Full edges
================================================ ======== ===================== ============
Combiner alone, 45% (367 x 1,102 um)             +0.08    block's south edge     83
                                                          and lane, at +0.10
Tracker's weight sets in the block, 45%          +0.02    inside the block, at   31
(367 x 1,476 um)                                          +0.04
The same at 42% (367 x 1,581 um)                 +0.10    at +0.12               36
Whole tracker in the block, 45% (367 x 2,034 um) +0.08    inside the block, at   46
                                                          +0.10
Whole tracker in the block, 42% (367 x 2,180 um) +0.14    at +0.16               26
R52, combiner alone, 45% (367 x 1,097 um)        +0.10    at +0.12               27
================================================ ======== ===================== ============

"Full edges" counts the column's gcell edges whose upright tracks are all
used at the stage's reserves. The last row was chosen. Its widest band
carries 1,053 nets (y = 1,661 to 1,691 um), against 1,028 in R52.

Timing of the chosen layout
---------------------------

On the build in the project's checkout, sign-off's timing checks alone, in
a scratch folder, passed at both levels: setup +0.339 ns and hold +0.081 ns
in the partition, +0.418 ns and +0.105 ns in the top. Flat timing with
those netlists and parasitics gave setup +0.116 ns and hold +0.068 ns, the
hold above the +0.05 ns aim. The hand-off set was not run on this build.
