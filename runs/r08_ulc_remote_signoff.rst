R08: partition signed off
=========================

``signoff run signoff/ulc_remote.toml --record`` on the layout of R06 (RTL of
commit 88aed35, frozen; flow of commit 99073a0) and the testbench cases of
commit 0660061 gave SIGNOFF PASS: 28 checks passed, and frozen, rebuilt,
levels, goals, faults and record had nothing to judge (record wrote the
figures to ``signoff.csv``). It took 34 minutes, 30 of them DRC. The report's
lines are in ``excerpts/r08_ulc_remote_signoff.txt``.

Against R05, the stale pending row for the ``commits`` run was gone, and the
directed one-bin SRS block in ``slots`` caught a further mutant (26 of 30
over all modules, 14 of 20 in control logic).

================================ ==========
Figure                           Value
================================ ==========
Setup slack, slow corner         +0.214 ns
Hold slack, fast corner          +0.051 ns
Cell area                        763,180 um²
Power, workload                  66.1 mW
Egress latency, occasion cycles  4,096, 2,048
Coverage, lines and branches     100%, 100%
Router violations, DRC, LVS      0, clean, clean
================================ ==========

The partition's own IR drop is read with its TopMetal1 pins as ideal
supplies; the drop above them belongs to the top.
