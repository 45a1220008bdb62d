R04: mutants and coverage of the testbench
==========================================

The sign-off command's mutant check on the testbench of commit 9b147f1 caught
23 of 30 mutants drawn over all modules (26 needed) and 16 of 20 in control
logic (14 needed). Survivors were read one by one from the mutant table, and
directed cases were added to the generator where the ports can see them
(commit 9e12541): a block sent between the ``rst_n`` release and a late
``div_sync``, registers staged without a commit across a reset, ``presetn``
held over an ``rst_n`` pulse, four matching windows open at once, a largest
channel estimate of exactly 4,096, all slots held while one still waits for
its readout, and back-to-back commits.

The back-to-back commits showed a real fault: the top adopted ``SRS_KEEP`` by
comparing ``cfg_seq`` with the last adopted value, so two loads before an
occasion toggled it back and the newer commit was lost. The top now holds each
change of ``cfg_seq`` as pending (commit 8c4deb7).

=================== ============ ===================
Figure              Before       After (tree copy)
=================== ============ ===================
Mutants, all        23 of 30     27 of 30
Mutants, control    16 of 20     17 of 20
Lines               97.94%       98.66%
Branches            96.62%       97.82%
Mutant run time     720 s        614 s
Bench, twelve runs  5.67 s       5.41 s
=================== ============ ===================

The "after" figures were taken on a copy of the tree without the back-to-back
commit, before the fix landed; the check is run again in CI. Survivors left:
two lost resets of registers that are rebuilt from reset state on the next
edge (``next_position``, ``pipe_clock_enable``), the test clock mux (seen
only with ``test_mode`` high), a load condition seen only when an adoption
meets a newer commit that is held but not loaded, an idle memory enable, and
level 1 of a PRACH summary, which the top never reads.
