R27: release runs of release 1.1 on the clean build R26
========================================================

``make release SIGNOFF_JOBS=6`` on the build that R26 left (commit c405f97),
after its normal runs were copied aside, runs ``signoff run --release`` at
each level. Before the runs the clone took main's later commits, which
change only documents, run records, unit benches and the wording of the
pending row, so the runs read R26's recorded figures from
``runs/signoff.csv``::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL huambo_ulc (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

Every other check passed at both levels, the record check among them (the
figures within 2% of R26). The top fails on its mutants, 25 of 30 against
85%, because a release run allows nothing open, and ``signoff/pending``
lists the figure with its reason (R24). The check lines are in
``runs/excerpts/r27_release.txt``. ``signoff lock`` on the release commit
gave LOCK PASS.

Release 1.1 is tagged on the commit that follows this record, with the top
not signed off, as the README and the release notes say.
