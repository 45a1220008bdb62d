R30: release runs of release 1.1 on the clean build R29
========================================================

``make release SIGNOFF_JOBS=6`` on the build that R29 left (commit 76597ce),
after its normal runs were copied aside, runs ``signoff run --release`` at
each level, in 28 minutes. The runs read R29's recorded figures from
``runs/signoff.csv``::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL huambo_ulc (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

Every other check passed at both levels, the record check among them (the
figures within 2% of R29). The top fails on its mutants::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

A release run counts the testbench runs that ``design.json`` lists, the
twelve locked runs, and leaves out the extra bench ``summary_order`` that
caught the sixth mutant in R29. The twelve runs cannot change, so this stays
open. The survivors are 0, 1, 14 and 27 (R29) and 7, which only
``summary_order`` catches. The check lines are in
``runs/excerpts/r30_release.txt``. ``signoff lock`` on the project's
checkout gave LOCK PASS.
