R11: top signed off
===================

``signoff run signoff/huambo_ulc.toml --record`` on the top of R10 (RTL of
commit 88aed35, flow of commit 18da833, the partition of R08) gave SIGNOFF
PASS: 30 checks passed, and frozen, rebuilt, faults and record had nothing to
judge (record wrote the figures to ``signoff.csv``). It took 22 minutes, 8 of
them DRC of the whole die with the partitions as checked black boxes. The
report's lines are in ``excerpts/r11_huambo_ulc_signoff.txt``.

================================ ====================
Figure                           Value
================================ ====================
Setup slack, slow corner         +0.871 ns
Hold slack, fast corner          +0.092 ns
Antenna, DRC, LVS                clean
IR drop                          0.16%
Power, workload                  279.7 mW
Coverage, lines and branches     99.2%, 98.5%
Mutants, all and control         26 of 30, 16 of 20
Egress latency, occasion cycles  4,096, 2,048
Levels                           the partition's run R08 passed
================================ ====================

The two levels were signed off one at a time on the build in the machine's
cache, each from the committed scripts of its commit. A ``make signoff``
from a clean checkout, which rebuilds both levels and then runs both
sign-offs and the project's own scripts in one piece, has not been run. The
CI flow, which rebuilds both levels from an empty folder, gave the same
routed figures (R10 and the CI log of commit c5ab540).
