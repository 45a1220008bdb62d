R21: the top's last congested gcells, and a count that read old markers
=======================================================================

The clean build R18 (commit 4664df8) started the top's detailed routing
with 2 congested gcells, after the trials of R12. This record follows them
to their cause, and gives the changes of commits 06d3cfa, 136fc9b and
798b633, which start detailed routing of both levels with none. Every
trial starts from the netlists of R18. Layout runs ran on 8 threads unless
a count is given; the global routes of the table below ran alone on 4.

Where the two gcells were
-------------------------

R18's congestion report put them at (2664.0, 1944.0) and (2779.2, 1944.0),
each one upright track over. The first lies in the 40 um channel between
``u_remote1``'s east edge (x 2653.92) and the column (x 2693.92), the second
in the column. Their nets are the report data of all four partitions, which
run upright from each partition's east pins to the report multiplexer at
mid-height, the configuration bits that one buffer chain carries from
partition to partition along the column's west edge, and the column's own
logic.

Both gcells lay under a TopMetal1 strap. The channel kept its rows, blocked
for placement, and so had Metal1 rails, and every strap that crossed a rail
had a via stack from TopMetal1 down to Metal1 at it. Each stack was five
cuts wide, with Metal2 and Metal4 pads 1.84 um wide, and so took about five
upright tracks on each of those layers at every rail, 3.78 um apart. The
router's report gave such gcells a capacity of 15 upright tracks, against
21 to 23 beside them.

Changes
-------

* Commit 798b633: the rows in the channels beside and between the
  partitions are cut after the floorplan, since no cell may stand there; no
  rail or stack is then built in them. The channel's gcell beside the
  partition pins read a capacity of 15 in R18 and 22 after.
* Commit 798b633: the stacks from TopMetal1 to the rails are two cuts wide
  and on the routing tracks (``add_pdn_connect -max_columns 2 -ongrid``),
  with Metal2 and Metal4 pads 0.61 um wide, which gives back two to three
  upright tracks a layer at each stack. The top's cells draw 26 mW at the
  flow's default activity (R14), a few microamperes a stack, against 0.4 mA
  a Via1 cut in the technology's current rules. The flow's own drop
  analysis at the finish stage reads 0.47% on VDD and 0.91% on VSS, against
  0.41% and 1.11% in R18.
* With both, the full flow still left 1 or 2 congested gcells (table). The
  global routes written as guides showed where: in the gcell at
  (2728.8, 2001.6), 13 wires crossed upright on Metal4 against a capacity of
  about 12 (15 tracks less the adjustment of 0.15), while Metal2 had 8 of
  about 10.
  The router gives long wires to Metal4, whose resistance is lower, and the
  top's cells have their pins on Metal1, so Metal4 keeps back room for no
  pin access. Commit 798b633 sets the top's Metal4 adjustment to 0.05.
* Commit 06d3cfa: the route stage's count read old markers. A global route
  that finds no overflow stores no congestion markers of its own, and the
  router then writes the markers of the route before it into the report.
  With the Metal4 adjustment the route stage printed 17 (8 on the trial
  with rows cut alone) before detailed routing, and its log showed that
  these were the incremental update's markers and that the final route had
  none. The stage now drops the earlier markers before each global route.
  R18's 2 were the final route's own: the router's log gives 2 gcell edges
  for that route. The trial counts of R12 were read from the report and
  were not checked so; where a final route found nothing, they may be an
  earlier route's.
* Commit 136fc9b: the flow check fails on a congested gcell in the route
  stage's last global route (``routing:overflow``), and on a missing
  summary or figure. The new flow-check case ``overflow`` gives it a
  summary with 3, and the check fails as it must (4 cases passed, 0
  failed).

Trials
------

Full flow of the top, from the floorplan, congested gcells after the first
global route and before detailed routing:

================================================ =============== ==========
Trial                                            First / last    Threads
================================================ =============== ==========
As R18 (flow of 4664df8)                          2 / 2           8
Rows cut in the channels                          2 / 1           8
  and two-cut stacks                              1 / 2           8
Rows cut, Metal4 at 0.05                          1 / 0           6
Rows cut, two-cut stacks, Metal4 at 0.05          0 / 0           8
================================================ =============== ==========

The last global route alone, on the final netlist and placement of the
first three rows above (4 threads):

================================================ ======== ========= ==========
Setting                                          As R18   Rows cut  Rows cut,
                                                                    stacks
================================================ ======== ========= ==========
As built                                         2        not run   2
Routing without timing (critical nets at 0)      3        1         0
Metal4 at 0.10                                   1        0         0
Metal4 at 0.05                                   0        0         0
================================================ ======== ========= ==========

Routing without timing moved the gcells about and is not taken. A region
adjustment over the channel (``set_global_routing_region_adjustment`` at 0)
cut the capacity of the gcells along the channel's edge to 2 and gave 233
to 294 congested gcells; it was not understood and is not used. Metal4 at
0.05 in a single global route on a fixed placement left none on all three;
in the full flow the placer reads the adjustments too, so only a full run
counts, and the last row of the first table is the flow of commit 798b633.

On that flow, from the partition's layout of R18 and the top's netlists,
both levels started detailed routing with 0 congested gcells and routed
with 0 violations. The top's finish stage gave setup +0.674 ns and hold
+0.104 ns (R18: +0.733 and +0.090), and both flow checks passed
with no pending row. The clean sign-off build of the same commit is R22.
