R19: release runs of the clean build of commit 4664df8
======================================================

``make release SIGNOFF_JOBS=8`` ran ``signoff run --release`` at each level on
the build that R18 left, after the folders of R18's runs had been copied
aside. The release bars leave nothing open: a failing check fails the run
even where ``signoff/pending`` lists it, and ``record`` compares the run's
figures with those that R18 wrote to ``runs/signoff.csv``. Both levels
passed::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS huambo_ulc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The runs took 25 minutes in all (10 for the partition, 14 for the top). ``record`` passed with 17 and 16 figures
within 2% of R18's. The decks ran without the kit's extra rules, as the
command does for a release of over 10,000 cells, and the memories and, at
the top, the partition stand in the deck as black boxes, the partition
having passed its own run. The lock compared nothing in the clone, which has
no lock beside it. ``signoff lock`` in the working copy of the project gave
``LOCK PASS`` (0 of 2 locked files missing or changed). The check lines of
both runs are in ``runs/excerpts/r19_release.txt``.

Release 1.0 is tagged on the commit that adds the release notes to
``doc``. The commits between 4664df8 and the tag change only documents, run
records, pictures and ``runs/signoff.csv``.
