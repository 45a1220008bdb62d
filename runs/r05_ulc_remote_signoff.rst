R05: first whole sign-off of the partition
==========================================

The whole sign-off of ``ulc_remote`` ran on the layout of 03:19 (flow of
commit 55d6dbf and later flow edits, partition RTL of commit 4c92602), with
``signoff run signoff/ulc_remote.toml``. It took 34 minutes, of which DRC took
33. The lines of its report are in ``excerpts/r05_ulc_remote_signoff.txt``.

26 checks passed, among them slack in both modes at all three corners
(setup +0.216 ns at the slow corner, hold +0.055 ns at the fast corner),
clocks (skew 0.124 ns, clock-pin slew 69 ps at the typical corner), IR drop
(0.05%, fed over the partition's own TopMetal1 pins), equivalence, gate-level
simulation, crossings, DRC and LVS. Three failed:

* ``bench``: a pending row for the ``commits`` run stood after the fault in
  the top that it named had been fixed (commit 8c4deb7). The row goes.
* ``mutants``: 25 of 30 caught over all modules, where 26 are needed, with
  control logic passing. Directed cases for the survivors follow.
* ``record``: ``runs/signoff.csv`` did not exist yet. It is written by a run
  with ``--record`` once the figures settle.

============================ =========
Figure                       Value
============================ =========
Synthesized cells            45,525
Logic cells                  43,855
Registers                    4,979
Die                          2633.8 x 873.2 um
Utilization (final)          67.9%
Setup slack, slow            +0.216 ns
Hold slack, fast             +0.055 ns
Clock latency, slow          1.54 ns
Clock skew                   0.124 ns
Power, workload              66.1 mW
IR drop                      0.05%
Router violations, DRC       0, 0
============================ =========
