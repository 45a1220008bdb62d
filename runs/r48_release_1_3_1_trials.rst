R48: the three faults of release 1.3, their tests and the first layouts
=======================================================================

Release 1.3 (``v1.3``, build R45) had three faults in its RTL. This record
holds the runs that showed them, tried the mends and decided the layout
settings of release 1.3.1. The clean build of release 1.3.1 is run R49.

Faults and tests
----------------

A remote with no block in the occasion that a commit names kept its old
settings until that occasion number came round again, 32 occasions later,
because ``bin_writer`` adopted a commit only at a block numbered exactly
``cfg_first_tag``, and ``combine_seq`` took ``SRS_KEEP`` the same way. A
block whose T lay 65 clk_half cycles after the first block of a window that
then closed as dropped was counted in ``LATE_BLOCKS``, because the window was
still open when the block's turn came. And the pclk view of the datapath
reset, which ``rst_n`` clears at any time, was read as data by the APB
controller and the commit logic without a synchronizer.

The first mend of the commit rule counted occasion numbers forward from the
previous block and kept one waiting commit. It passed all 17 case files,
``commits`` among them, which showed that it did not mend the case that
``commits`` holds. There, remote 3 sits out occasion 15, and the commit for
occasion 17 loads just after the other remotes adopted the commit for 15, so
it replaced remote 3's waiting commit and remote 3 still framed occasion 16
with the old length. The mend therefore keeps a held copy of the earliest
waiting commit beside the newest, in each partition and in the top
(specification, section Configuration). With it, ``commits`` as generated
for release 1.3 failed::

   ERROR: edge 42190: APB line 8723: read of 04c gave 00000001, expected 00000000 under mask 0000ffff
   ERROR: edge 42275: APB line 8728: read of 060 gave 00000000, expected 00000001 under mask 0000ffff

The reference model was mended to the same rules, ``commits`` was
regenerated on its plan, and the runs ``commit_skipped`` and
``tag_reopened`` were added (case files README). Every other generated case
file came out byte for byte the same. On the RTL of ``v1.3`` all three fail,
and on the mended RTL (commit 49ab200 and later) all 19 case files pass::

   commits          ERROR: east occasion 15 (tag 48, first bin at edge 39530, 50 bins), bin 0 is 7b4000 5fc000, line 10828 expects 7ff000 7ec000
   commit_skipped   ERROR: edge 10219: APB line 1596: read of 04c gave 00000002, expected 00000000 under mask 0000ffff   (8 errors)
   tag_reopened     ERROR: edge 20351: APB line 973: read of 060 gave 00000003, expected 00000000 under mask 0000ffff
                    ERROR: east occasion 2 has tag 34, first bin at edge 13498, 60 bins, line 1351 expects tag 33 with 60 bins

The model's new tests (68 in all) fail on the model of release 1.3, and 16
mutants of the new model code were each caught.

The reset view
--------------

The crossing check was run alone on the routed top of f8d68cd
(``signoff run signoff/huambo_ulc.toml --only crossings``): PASS, 7 of 7.
Its ``crossings.tsv`` lists ``rst_n`` into ``u_crg.u_datapath_view.stage``
as a reset crossing and no crossing out of the view, since the view and the
APB logic are both in pclk. A trial entry naming the view as a synchronizer's
source failed with::

   fail synchroniser/u_crg.u_datapath_view.stage: u_crg.u_datapath_view.stage: matches no crossing that an earlier entry has not taken

The check finds crossings between clocks and from asynchronous inputs, and
does not judge reset-domain crossings, so it cannot judge the use of the view
in the presetn domain, on release 1.3 or on the mend. What shows the mend is
``make reset-view``, which lists the loads of the view's net through buffers
and fails unless the only one is the first stage of its synchronizer::

   v1.3, synthesized netlist:   reset view: FAIL, 11 loads of u_crg.u_datapath_view.u_bypass/X
   d35bf23, routed top:         reset view: pass, 1 loads of u_crg.u_datapath_view.u_bypass/X

Among the 11 loads of release 1.3 are the reset pins of the loaded flag's
synchronizer and the decode of ``apb_regs``. The mend puts a two-stage
synchronizer behind the view, which ``presetn`` does not reset, and holds the
loaded flag until the synchronized view falls, since the fall of
``cfg_valid`` crosses in a synchronizer of its own and could otherwise come
first and start a reload during the reset. The unit bench ``crg_tb`` then
showed that the new synchronizer did not follow the pin in the shift mode,
where every reset synchronizer is bypassed. It now has a reset in the shift
mode only, and its bypass gives ``rst_n`` (commit 0c0f597).

Layout
------

``make flow NUM_CORES=8`` of f8d68cd took 5.5 minutes for both levels. The
partition, 36,213 cells from synthesis against 35,829, started detailed
routing with one congested gcell::

   violation type: Vertical congestion
   comment: capacity:17 usage:18 congestion:1
   bbox = (2469.6000, 237.6000) - (2476.8000, 244.8000) on Layer -
   route: 2 congested gcells after the first global route, 1 before detailed routing

The gcell lies at the partition's east pins, beside the input buffers that
the route stage moves next to their pins and their hold delay cells, where
clock nets run upright along the edge. A build with the partition's Metal2
reserve at 0.2 instead of 0.25 started detailed routing with none, and the
router left no marker. The placement and clock tree stages gave the same
figures in both. That setting was kept (commit 39c67b9).

================================ ================ ================
Figure (flow, partition)         Metal2 0.25      Metal2 0.2
================================ ================ ================
Congested gcells, detailed start 1                0
Router markers                   0                0
Setup / hold after routing       +0.196 / +0.004  +0.194 / +0.002
Setup / hold at finish           +0.224 / +0.085  +0.221 / +0.091
================================ ================ ================

On the mended build the flow checks of both levels, the floorplan checks
(starting utilization 62.02% in the partition), the scan shift through every
chain, the four-state reset simulation and ``make reset-view`` passed. A
whole sign-off run of the partition on f8d68cd passed every check that had
ended when it was stopped except those that run the testbench, which failed
on ``commits`` alone before that file was regenerated. It was stopped during
the DRC decks to make room for the clean build R49.

Not run here: the whole sign-off of the top, flat timing, the hand-off views
and the release runs, which R49 and R50 ran on the clean build.
