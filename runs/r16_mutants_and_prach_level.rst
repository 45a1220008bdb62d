R16: surviving mutants and the PRACH summary level
==================================================

Sign-off's mutant runs of R08 and R11 left partition mutant 15 (the bin
writers' clock gate held on) and mutant 97 (the report reader's
``rpt_valid`` never reset) alive, and mutants in the level of a PRACH
summary survived at both levels.

Mutant 15
   A clock gate held on is seen only when the west ports carry changing data
   while ``west*_valid`` is low. Commit 644cfdb gives every testbench run an
   ``IDLE`` line, from which the west ports carry pseudo-random bins and tags
   on idle cycles while the expected east output stays the same, and the
   interface manual states that such data is ignored. The mutant is caught:
   27 of 30 partition mutants, against 26 before.

Mutant 97
   The ``rst_n_mid`` run was extended so that the reset comes 2,900 clk_half
   cycles after its occasion with ``rpt_ready`` low, which reaches the
   release of the divided domains. The mutant still survives. While its own
   reset is held, the top's report arbiter acknowledges remote 0 on every
   clk_quarter edge, so the partition's ``rpt_valid`` is cleared by the
   handshake and no stimulus at the top's ports can tell a reset register
   from one without reset. This was reasoned from the RTL and probed in a
   two-state run. It stays a known weakness of the testbench: only a bench of
   the partition alone could catch it.

PRACH summary level
   The top keeps a PRACH remote by its detection and reads the levels only
   for SRS, so a PRACH summary's level reached no port and its logic served
   no function. Commit 56dea89 removes it (specification, Occasion summary and
   RTL freeze): ``occ_level0`` and ``occ_level1`` are 0 on a PRACH summary,
   and the partition loses 269 cells and 32 registers.

On the trial build of 56dea89, the partition's mutant runs caught 27 of 30
(survivors 19, 23 and 30) and 14 of 20 control mutants, the top's 26 of 30
and 16 of 20, with line coverage of 99.15% and 98.49%; the equivalence check
of the partition was EQUIVALENT and the twelve testbench runs passed. The
draw changed with the RTL: mutant 30 is now ``u_occ_summary.occ_tag`` never
reset, which no port shows because ``occ_tag`` is read only with
``occ_valid``, which is reset. The figures of the clean build are in its
record.
