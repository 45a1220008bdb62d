R56 and R57: clean sign-off builds of release 1.3.3
===================================================

Cause and fix
-------------

Run R55 records the first step of the mend (commit a5f1f2e): every new
number of the top moves a partition's count on, and a newest commit that
falls due takes the held copy's place. The bin writer's unit bench then
found a third case of the same cause. A port that sent nothing kept a due
commit held until its next block, so it had one copy fewer for waiting
commits than the top, which adopts at the occasion itself. With the earliest
of two commits due and the later still waiting, a third commit replaced the
later one at the port, while the top and the sending ports kept it and
adopted it at its occasion, and the port came back with the earliest.

Commit 903cec3 makes a port adopt a due commit at once while no block is
open, so that it keeps the same commits waiting as the top. Inside a block
a due commit still waits in the held copy until the block ends. The unit
bench next showed that a remote that stops in the middle of a block leaves
that block open until its next first bin, however long that is, so the loss
could still happen while such a remote stayed silent. Commit 1e9828f counts
a block past its span limit as ended for this purpose. Such a block is
already dropped and never reads the settings again. The reference model,
the specification (section Configuration) and the case file notes follow
each step.

What the rule still leaves is listed in the README: a commit that falls due
while a port's block is open, before the block ends or passes its span,
leaves room for one more waiting commit only. That needs a port whose block
lies an occasion behind the others, or a remote that stopped in the middle
of a block less than 768 clk_half cycles before, with two commits loaded
since. The unit bench keeps it as the listed check ``between_in_block``.

Tests
-----

The generated run ``commit_between`` is the first input of the fault with
its third commit loaded before occasion 7, after the first commit is due and
before the second is. On the RTL of a5f1f2e and of ``v1.3.2`` it fails
alike::

   ERROR: edge 29912: APB line 1927: read of 04c gave 00000001, expected 00000000 under mask 0000ffff
   ERROR: edge 29998: APB line 1932: read of 060 gave 00000001, expected 00000000 under mask 0000ffff
   ERROR: east occasion 11 (tag 44, first bin at edge 29300, 60 bins), bin 0 is 31d000 247000, line 2498 expects 39e000 292000

The run ``commit_stopped`` has the same occasions and commits, with
remotes 2 and 3 sending 20 of 40 bins of occasion 5 and then nothing until
occasion 12. On the RTL of ``v1.3.2``, a5f1f2e and 903cec3 it fails
alike::

   ERROR: edge 29894: APB line 1705: read of 048 gave 00000002, expected 00000001 under mask 0000ffff
   ERROR: edge 29912: APB line 1706: read of 04c gave 00000002, expected 00000001 under mask 0000ffff
   ERROR: edge 29998: APB line 1711: read of 060 gave 00000002, expected 00000000 under mask 0000ffff
   ERROR: east occasion 11 (tag 44, first bin at edge 29298, 60 bins), bin 0 is 289000 19b000, line 2277 expects 484000 318000

that is, ``DROP_BLOCKS2`` and ``DROP_BLOCKS3`` read 2 where 1 is due (the
stopped block) and ``LATE_BLOCKS`` 2. Both runs pass on the RTL of the
build, which is that of 1e9828f, and so do the other 23 case files. Every
case file generated before them is byte for byte unchanged.

The bin writer's unit bench has twelve directed checks and nine faults,
each fault failing its named checks: the top's number tied off (the rule of
release 1.3.1), a commit due one number early, a due held commit replaced,
the distance rule of release 1.3.2, a due newest commit lost, adoption only
at a block (the rule of a5f1f2e), adoption inside an open block, adoption
on the edge of a block's last bin, and a block past its span left holding a
due commit (the rule of 903cec3). Its random comparison with the bin writer
of commit a94c277 had 0 mismatches in 2,000,000 checks, with
the top's numbers also shown while the port's block is open. The check
``between_in_block`` fails as listed.

Layout
------

Each RTL step gives new partition views, and with them a new top netlist,
so each was laid out again from synthesis. On 903cec3's netlists the tree
stage's timing repair of the top removed one of the two buffers that the
place stage had put behind ``rst_n``, and sign-off's timing checks alone
failed ``port_buffers``. The top's route stage now gives an input port that
drives anything but buffers a buffer beside its pin again (commit 6457f4b),
and the test controls keep their loads.

The column margin moved with every build:

================================================ ======== ============ ============
Top placement (netlists)                         Margin   First        Full edges
                                                          congested
================================================ ======== ============ ============
Tracker in the block, 42%, lane 40 um (903cec3)  +0.14    +0.16        16
The same with the port buffer restored           +0.00    +0.02 (one   16
                                                          gcell)
The same, port buffers held through the tree     +0.08    +0.10        39
stage's repair instead
The same at 40% (367 x 2,277 um)                 +0.12    +0.14        19
40%, lane 40 um (1e9828f, 367 x 2,290 um)        +0.08    +0.10        28
40%, lane 50 um (357 x 2,354 um)                 +0.14    +0.16        25
40%, lane 60 um                                  +0.12    +0.14        31
================================================ ======== ============ ============

At +0.10 on 1e9828f's netlists with the lane of 40 um, two gcells in the
lane and one at the block's west edge congested, so the lane was widened
(commit 00bdbcd). The density of 40% and the lane of 50 um are the layout
of record.

R56: the first clean build
--------------------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit 00bdbcd beside the lock. Two things failed.

The hand-off's clock report was stopped by the kernel for memory twice, once
in the run and once when it was started again on the same build::

   Out of memory: Killed process 27986 (laypnr) total-vm:46515380kB, anon-rss:43159744kB
   make[2]: *** [flow/handoff.mk:51: clock-report] Error 1

The report listed every path of each ratio crossing, up to 100,000 to each
endpoint, to find the register pairs. Searched 200 endpoints at a time with
10,000 paths each, it still passed 22 GB in one search. It now takes each
sink's fan-in through the enabled timing arcs (commit 43d3747). On the same
build it took seconds and under 1 GB, and found 4,940, 13,823, 15,099,
1,115, 432 and 0 pairs for the six crossings, against 4,940, 13,819, 15,095,
1,115, 432 and 0 on release 1.3.2's netlists. An earlier, aborted start of
the same run had left its partition sign-off and DRC running beside it
until they were stopped by hand.

The partition signed off (SIGNOFF PASS, 29 checks). The top failed its
mutation check, 25 of 30 against the 26 required, and its run was stopped
during DRC once the failure was known::

   FAIL  mutants      1 of 2 items passed, 909 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 28 (all): rtl/bin_writer.sv:271: 'top_distance >= named_distance' stuck at 0, in the logic of u_remote1.u_bin_writer.named_due

With one commit waiting, the held copy covers that comparison, and no
sign-off run had two commits that one number of the top makes due at once in
a remote that sends nothing; no case file had either. The generated run
``commit_jump`` has such commits, with remote 0 alone sending the occasion
whose number makes them due, and takes the place of ``reports`` among the
twelve sign-off runs (commits 4eb1959 and 25aecad). ``reports`` was the
first catcher of no mutant in either configuration's draw, and stays a case
file that ``make bench`` and CI run. With the comparison stuck at 0 in every
partition, ``commit_jump`` fails with ``LATE_BLOCKS`` reading 6. The
partition's own new survivor, the count base following the top's number
every cycle, gained the directed check ``own_later`` in the bin writer's
unit bench (commit 22a12db), which no sign-off run includes.

The stage summaries and finished DEF files of R56 equal those of the build
in the project's checkout, byte for byte, and so do R57's, since no commit
after 00bdbcd changes the RTL or the layout's scripts.

R57: the build of record
------------------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit 25fddf0 beside the lock and an empty build folder, in
one piece, with CI beside it. It synthesized and laid out both levels, wrote
the hand-off views, signed off the partition and then the top, and ran the
project's own scripts::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs compared the lock. Every own script passed: the clock report and the check of the timing views, the spare lists, the scan shift through every chain of both levels, the four-state reset simulation, the floorplan checks with the pin files, flat timing under both sets of parasitics, the reset view and the phase bench. Both levels started detailed routing
with no congested gcell, and the router left no marker. Its stage summaries
and finished DEF files equal those of R56 and of the build of 00bdbcd in the
project's checkout, byte for byte, on which ``make column-margin``, ``make
column-bands``, ``make ir`` and ``make ir-top`` ran.
``runs/excerpts/r57_signoff.txt`` holds the check lines and figures of both
levels and the own checks' lines, and ``runs/signoff.csv`` the figures that
R57 recorded. The top's LEF file differs from that of R52 only in the pins'
antenna areas, and so does the partition's.

The release runs (R59, ``runs/excerpts/r59_release.txt``) ran on this build
from the same clone with the figures that R57 recorded, each into a folder of
its own, the partition's while the top's sign-off was still running::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared and the record checked in each run.

CI passed on commit 25fddf0 with an empty home folder, beside R57 (R58,
``runs/excerpts/r58_ci.txt``): 8 of 8 steps in 1,399 s, of which the unit
benches took 832 s, the flow of both levels 275 s and the function lane
554 s.

Figures
-------

================================================= ============ =============
Figure                                            Partition    Top
================================================= ============ =============
Setup, slow corner (sign-off)                     +0.220 ns    +0.407 ns
Hold, fast corner (sign-off)                      +0.085 ns    +0.108 ns
Slow view's minimum period of clk_core            7.638 ns     7.638 ns
Cells synthesized / placed                        36,337 /     26,319 /
                                                  44,460       34,083
Power, workload, typical (sign-off)               58.7 mW      245.5 mW
IR drop (sign-off)                                0.051%       0.255%
IR drop (make ir, make ir-top)                    0.076%       0.380%
Wire length (sign-off)                            2.026 m      2.762 m
Congested gcells before detailed routing          0            0
Mutants, all / control                            27 of 30,    26 of 30,
                                                  18 of 20     19 of 20
Coverage, lines / branches                        676 of 679,  1,462 of 1,480, 591 of 604
                                                  290 of 291
================================================= ============ =============

Flat timing through both levels:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
hand-off's (C and R scaled)      +0.054         +0.072
sign-off's own (C alone scaled)  +0.061         +0.049
================================ ============== =============

The worst flat setup path under sign-off's parasitics is
``u_remote1/u_pipe0.next_position[4]`` into ``u_pipe0.head_sample[14]``, and
under the hand-off's the same path in ``u_remote3``. The worst flat hold
path under sign-off's parasitics is the clk_core to clk_half path of
``u_remote3`` from ``u_bin_writer.cfg_seq_q`` into ``u_bin_writer.seq_seen``,
whose capture clock arrives 0.266 ns after its launch clock, and under the
hand-off's the write address of ``u_bins0`` in ``u_remote3``. Flat hold
(+0.049 ns) is above release 1.3.2's +0.028 ns and 0.001 ns short of the
+0.05 ns aim.

The column margin is +0.14 (first congested at +0.16) and the widest band
carries 1,056 nets. The flat clock report gives a latest sink of 3.385 ns,
0.635 ns of skew within clk_core and 0.228 ns on ratio paths.

Not run: ``make ratio-hold``.
