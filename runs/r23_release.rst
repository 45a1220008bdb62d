R23: release runs of the clean build of commit 798b633
======================================================

``make release SIGNOFF_JOBS=6`` ran ``signoff run --release`` at each level on
the build that R22 left, after the folders of R22's runs had been copied
aside. The release bars leave nothing open, and ``record`` compares the
run's figures with those that R22 wrote to ``runs/signoff.csv``. Both levels
passed::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The runs took 27 minutes in all (12 for the partition, 15 for the top).
``record`` passed with 16 and 17 figures within 2% of R22's. As in R19, the
decks ran without the kit's extra rules, as the command does for a release
of over 10,000 cells, and the memories and, at the top, the partition stand
in the deck as black boxes, the partition having passed its own run. The
lock compared nothing in the clone. ``signoff lock`` in the working copy of
the project gave ``LOCK PASS`` (0 of 2 locked files missing or changed).
The check lines of both runs are in ``runs/excerpts/r23_release.txt``.

No release was tagged on this build. Release 1.0 stays on the build of
R18 and R19.
