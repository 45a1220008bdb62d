R25: first clean sign-off build of the area recovery, commit a94057a
====================================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit a94057a and an empty build folder, in one piece, in 44 minutes.
Every own script passed, and every sign-off check but one::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF FAIL ulc_remote (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL huambo_ulc (not signed off): 26 passed; failed: rtl, levels; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   pass  die 2550.72 x 850.50 um (frozen 2550.72 x 850.50 um)
   pass  starting utilization 61.76% (target 62% within a point)
   pass  die 2951.52 x 3541.44 um (frozen 2951.52 x 3541.44 um)
   PHASE PASS

The rtl check
-------------

The rtl check could not read the RTL of either level::

   ERROR rtl          0 of 1 items passed, 56 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reading left as memories the arrays whose elements the area recovery
writes under different gated clocks, one write port on each clock, which
it cannot map to registers: in the partition the peak search's window
stores and the report queue, in the top the tracker's entries, the
combiner's rounded parts and the block, window and occasion records of
``combine_seq``. The top's ``levels`` check failed because the partition's
run failed. Commit 533f7bf writes each such element as a register of its
own generate block and the array as a net that reads it, as the bin
writer's head words already were. The logic is the same: synthesis gives
the same 35,709 cells in the partition, and ``signoff run --only rtl`` then
passed at both levels (7 of 7 items each), with the twelve testbench runs
and ``make units``.

Global route on the new netlist
-------------------------------

The netlist of 533f7bf places the partition's cells otherwise, and its
route stage left 6 congested gcells before detailed routing (2 after the
first global route), all in the channel east of the peaks memory at its
south-east corner::

   comment: capacity:22 usage:24 congestion:2
   bbox = (2512.8000, 230.4000) - (2520.0000, 237.6000) on Layer -

The nets there are the clock trunks and gated clocks, which keep to Metal4
and Metal5, and the wires between the logic north and south of the memory.
The detailed router left no violation, so the tracks existed. The cells have
no pins above Metal1, so the partition's Metal4 now keeps 0.05 of its tracks
back instead of 0.15, as the top's does (R21), and the same placement then
starts detailed routing with no congested gcell (commit c405f97). A
placement density of 0.65 also cleared it, but moves every cell. Both
levels then routed with no congested gcell and no router violation, and the
flow and floorplan checks passed.

The rest of the run
-------------------

Apart from rtl, every check of both levels passed, drc, lvs, antenna, ir,
power, slack, clocks and gatesim among them, and the top's mutants were
open as ``signoff/pending`` lists them (25 of 30, run record R24). The
partition caught 27 of 30 and 16 of 20 mutants. The record check wrote its
figures to the clone's ``runs/signoff.csv``, which was not kept, since the
build was not the one of record. R26 rebuilds from c405f97.
