R12: global-route overflow at both levels
=========================================

Runs R07 to R11 started detailed routing of the top with 226 congested
gcells, and no record said where they were. This record collects the trials
that found them and the changes that removed most of them. The count is the
number of congested gcells in the router's congestion report of the last
global route before detailed routing (``route: N congested gcells`` in the
route stage's log, the ``overflow`` figure of the route summary and of the
run table). Each trial ran the stages from placement or from the route stage
on 8 threads, so that its figures repeat.

Where they were
---------------

On the build of commit 957351d (R07), the 226 entries of the top lay in two
groups. Most were upright (vertical) congestion in the column's gcells under
the TopMetal1 supply straps, whose via stacks down to Metal1 take 6 of a
gcell's 17 upright tracks, with Metal2 held back by an adjustment of 0.65.
The rest lay along the column's west edge, where the partitions' east pins
enter the column and the hold buffers and input diodes of the route stage
cluster. The partition showed the same upright congestion under its
TopMetal1 straps (61 entries before commit f16a00d), and beside the peaks
memory, where the pins and a 20 um channel met.

Changes of commit f16a00d
-------------------------

* Adjustments of Metal2 0.5 and Metal3 0.4 in the partition, and 0.3 on both
  at the top (0.15 above), in place of 0.65 and 0.5.
* The peaks memory sits in the lower half of its band, 40 um from the east
  edge, and the pins keep out of the band beside it and of the memories'
  bands in the west.
* The route stage deletes the congestion report before each global route,
  since the router writes none when nothing overflows and the stage had read
  the count of an earlier route; and the guides for detailed routing come
  from a full global route of the final netlist, since the incremental update
  after the repairs (hold buffers, 547 to 673 at the top, and 616 diodes)
  left 11 to 28 entries behind.

On the trial builds of that commit, the partition's first and last global
route had no overflow, and the top went from 226 to between 1 and 11 over
the netlists and settings tried: 309 at Metal2 0.65 on a new netlist, 3 at
0.5 and 0.4, 1 at 0.3 and 0.3 in the first route. A placement density of
0.57 left 2 entries, a channel of 24 um 3, and a routability-driven
placement changed nothing.

Trials on the build of commit 56dea89 with the flow of 9f4d159
---------------------------------------------------------------

The removal of the PRACH summary level changed the partition's netlist, and
its route then had 1 congested gcell in the first and the last global route,
at (1022.4, 590.4) between the memories. The window of 50 by 50 um around it
is 82% filled with small multi-input cells (57 inverters, 35 a22oi, 34
o21ai). The top had 2 after the first global route and 5 before detailed
routing: four in the column at x 2671 to 2865 um, among similar mux cells,
and one at (2743.2, 1116.0), which two of the clock tree's nets with their
wider rule cross upright.

================================================== ============= ===============
Trial                                              Partition     Top
================================================== ============= ===============
As built (first / last global route)               1 / 1         2 / 5
Final global route, 100 or 300 congestion rounds   2             5
Placer sees the routing adjustments                1 / 1         2 / 1
  and ``-routability_driven``                      1 / 1         2 / 1
  and a routing target of 0.9, also incremental    1 / 1         5 / 3
Global placement with one site of room each side   not run       65, setup −0.942 ns after the tree
Partition Metal2 and Metal3 at 0.3                 0 / 0         not run
Top at 0.15 on every layer                         not run       0 / 2
  with the placer seeing the adjustments           not run       1 / 4
Cells around each congested gcell given room and   not run       1 to 4 (as built),
legalized again, up to 3 rounds                                  1 to 2 (placer sees)
================================================== ============= ===============

Two findings on the method. An adjustment changed inside a session after a
global route has no effect on the next one (four adjustments gave the same
count), so each adjustment was tried in a session of its own. Trials run at
the same time must not share the congestion report's file: one such pair
read 0 and 5 from one and the same input.

The partition's route with Metal2 and Metal3 at 0.3 reached detailed routing
with no overflow and routed with 0 violations; its finish stage gave setup
+0.213 ns and hold +0.078 ns, against +0.210 and +0.079 as built. The top's
placer seeing the adjustments gave setup +0.253 ns and hold +0.074 ns at
route, with 0 violations after detailed routing. Commit 9160711 takes both.

After the release
-----------------

On the layout of commit 4664df8 (R18: 2 congested gcells at the top, one in
the 23.5 um gap at ``u_remote1``'s east pins and one in the column), a soft
placement blockage 7.2 um wide along the column's whole west edge left 1
congested gcell, in the gap at (2656.8, 1432.8) beside ``u_remote2``'s east
pins, with setup +0.613 ns and hold +0.064 ns at route. The entries in the
gap are wires that run upright beside the partitions' pins, so no placement
in the column removes them. The trial is not taken into the flow.

Open
----

The top still starts detailed routing with one or a few congested gcells in
these trials, each over its capacity by one track, and detailed routing
clears them (0 violations in every trial). The remaining entries sit among
scan flip-flops, buffers and mux cells at the column's west edge, where the
partitions' east pins enter, and at one gcell that clock nets with their
wider rule cross. The figure of the clean build is in its run record and in
the run table. Not tried: a placement blockage over the entries, since they
move with every netlist, and clock routing without the wider rule.

R21 finds the cause of the last entries, the supply via stacks under the
straps and Metal4's share, and the flow of commit 798b633 starts detailed
routing of the top with none.
