R36: clean sign-off build of release 1.2.1, commit d0b890d
==========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit d0b890d beside the lock and an empty build folder, in one piece,
in 101 minutes (6,080 s). It built release 1.2 to GDS, applied the ECO of
release 1.2.1 to that build and signed off all four configurations::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ulc_remote_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN huambo_ulc_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

Every own script passed on both builds: scan shift through every chain,
four-state reset, floorplan check with the pin files (on the ECO build, the
floorplan and placement that the ECO keeps and then the final pins), clock
report and check of the timing views, flat timing under both sets of
parasitics, and the phase bench. On the ECO build the patched model's tests
(47) and case check (13 runs), ``eco-case-check``, ``eco-netlist-diff``,
``eco-lef`` and ``eco-top-layout`` passed too. ``signoff lock`` gives LOCK
PASS. ``runs/excerpts/r36_signoff.txt`` holds the check lines,
``r36_flat_timing.txt`` the flat timing of both builds and the comparison of
the hand-offs, and ``r36_eco_report.txt`` the ECO's report. Release 1.2's
recorded figures came out equal to R33's, so ``runs/signoff.csv`` gained only
the rows of the two ECO configurations.

Release runs (R37)
------------------

``make release SIGNOFF_JOBS=6`` on this build, after its normal runs were
copied aside, in 53 minutes (3,197 s)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ulc_remote_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL huambo_ulc_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The release bar allows no open item, so the top's frozen check fails there.
The record check passed at all four, with the ECO rows that R36 recorded.

CI (R38)
--------

``.ci/run`` with an empty HOME on a fresh clone of d0b890d passed 9 of 9
steps in 27.9 minutes (1,672 s), while R36 ran on the same machine
(``runs/excerpts/r38_ci.txt``).

The top's frozen check
----------------------

``huambo_ulc_eco`` is open on one item. Its ``[frozen]`` table starts from
release 1.2's routed top, and the top of release 1.2.1 is that database
unchanged, so the final DEF equals the start byte for byte. The command then
stops with ``frozen.start is the final layout itself`` and judges nothing.
The start can't be given in another form, since the command reads this
router's layouts as DEF only. The row in ``signoff/pending`` starts with
``tool:``, and ``make eco-top-layout`` stands in: the ECO top's DEF and
netlist equal release 1.2's (it failed once, as it must, on a copy of the
netlist with one buffer resized). Every other check of the top passed on the
ECO partition, ``levels`` among them, with the partition's own run.

The fanout of the ECO
---------------------

A whole sign-off run of the ECO partition on the development build (commit
19471d0) failed ``electrical`` on nine pins with a fanout of 9 against 8
(``_32574_/Y``, ``_32576_/Y`` and seven more). The cone's synthesis bounds no
fanout, and its new loads took nine nets over the limit, among them
``detect``, which also loads the eight window registers, and ``offset[0]``,
a register output that had eight loads already. The edit stage now moves
the loads above the limit behind one ``sg13g2_buf_2`` for each such net, the
cone's loads first and then older ones, and the cone reuses no net that is
at the limit. That adds nine cells (171 in all), so ``cells_added`` was
bounded at 180 before this run. The electrical check then passed.

Before and after
----------------

================================================ ================== ==================
Figure                                           R33 (1.2)          R36 (1.2.1)
================================================ ================== ==================
Cells added / removed / resized / moved (ECO)    none               171 / 62 / 0 / 0
Fill cells added / removed (ECO)                 none               237 / 208
Nets rerouted (sign-off)                         none               439
Setup / hold, partition (sign-off)               +0.160 / +0.095    +0.160 / +0.094
Setup / hold, top (sign-off)                     +0.428 / +0.108    +0.428 / +0.108
Flat, sign-off set, setup / hold                 +0.125 / +0.027    +0.125 / +0.027
Flat, hand-off set, setup / hold                 +0.078 / +0.061    +0.078 / +0.061
Slow views' minimum period, partition / top      7.557 / 7.614 ns   7.557 / 7.614 ns
Workload power, partition / top                  58.5 / 244.6 mW    58.6 / 244.7 mW
IR drop, sign-off, partition / top               0.044% / 0.127%    0.045% / 0.127%
DRC, LVS (sign-off)                              clean              clean
Cell area, partition                             691,339 um²        692,290 um²
Wire length, partition                           1,959,443 um       1,969,947 um
================================================ ================== ==================

The R36 column is that of the ECO configurations. The partition's hold
slack fell by 1.3 ps, and flat hold under sign-off's parasitics is +0.027 ns as in R33, on the
same path (``clk_half`` to ``clk_core`` in ``u_remote1``). The ECO's new
cells keep 2.788 ns of setup at the slow corner and 0.305 ns of hold at the
fast corner.

Not run on this build: the flow-check cases, ``make ir`` and ``make ir-top``
(their figures are of R33's build, whose top is this one), and the column
measures.
