R61 to R63: the clean build of release 1.3.4, its CI and release runs
=====================================================================

R61: the build of record
------------------------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record NUM_CORES=8`` from a
fresh clone of commit ccdd78f beside the lock and an empty build folder,
with CI beside it. It synthesized and laid out both levels, wrote the
hand-off views, ran the sign-off of both configurations and the project's
own scripts.

An earlier start of the same build, from commit 2b9d07a, failed the lock
check: the testbench then had a stimulus line for ``test_mode``, and the
testbench is a locked file. That start was stopped, the line was taken out
(commit 0f1e52c, run record R60), and the clone and its build folder were
made anew. The stopped start's top sign-off was still running, though, and
wrote its report into the new build folder's ``build/signoff/huambo_ulc``, so
R61's own run of the top was refused::

   SIGNOFF ERROR: build/signoff/huambo_ulc holds files that signoff did not write; give another --out

and flat timing under sign-off's parasitics failed for want of the top's
netlist and parasitics. With no other process left, the folder was removed
and the top's configuration run again on the same build (``make
signoff-huambo_ulc`` with the same options), and flat timing after it. The
partition's run and every other own script are those of the one piece::

   SIGNOFF PASS ulc_remote: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN huambo_ulc (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Both runs compared the lock. The top's mutation check caught 25 of 30
mutants against the 26 required (18 of 20 in control logic), as in the
trial of R60, and stands in ``signoff/pending``; every other check of the top
passed. The five survivors are out of reach of the locked testbench (run
record R60). Every own script passed: the clock report and the check of the
timing views, the spare lists, the scan shift through every chain of both
levels, the four-state reset simulation, the floorplan checks with the pin
files, flat timing under both sets of parasitics, the reset view and the
phase bench. Both levels started detailed routing with no congested gcell,
and the router left no marker. The stage summaries equal those of the build
of commit 3658d76 in the project's checkout, on which ``make column-margin``,
``make column-bands``, ``make ir``, ``make ir-top`` and the pictures ran.
``runs/excerpts/r61_signoff.txt`` holds the check lines and figures, and
``runs/signoff.csv`` the figures that the two recording runs wrote.

Figures
-------

=================================== ================= =================
Figure                              R57 (1.3.3)       R61 (1.3.4)
=================================== ================= =================
Cells synthesized, partition / top  36,337 / 26,319   37,916 / 27,058
Cells placed, partition / top       44,460 / 34,083   46,612 / 35,137
Partition setup / hold (sign-off)   +0.220 / +0.085   +0.375 / +0.083
Top setup / hold (sign-off)         +0.407 / +0.108   +0.463 / +0.102
Flat, sign-off's parasitics         +0.061 / +0.049   +0.160 / +0.069
Flat, hand-off's parasitics         +0.054 / +0.072   +0.094 / +0.072
Slow views, partition / top         7.638 / 7.638 ns  7.560 / 7.598 ns
Skew in clk_core / ratio (flat)     0.635 / 0.228 ns  0.520 / 0.310 ns
Latest clock sink (flat, slow)      3.385 ns          3.504 ns
IR in sign-off, partition / top     0.051% / 0.255%   0.037% / 0.229%
IR in the flow, partition / top     0.076% / 0.380%   0.069% / 0.306%
Column margin / widest band         +0.14 / 1,056     +0.10 / 1,061
Mutants, partition / top, all       27 / 26 of 30     27 / 25 of 30
Coverage, partition lines           676 of 679        711 of 716
Coverage, top lines                 1,462 of 1,480    1,489 of 1,513
Power, partition / top              58.7 / 245.5 mW   58.7 / 245.6 mW
=================================== ================= =================

The worst flat hold path under sign-off's parasitics is a clk_core path of
``u_remote1`` into its bin memory's read register (``u_pipe0`` FFT stage 3
line into ``u_bins0.read_data_q[15]``, +0.069 ns); the worst ratio path lies
above it. The partition's starting utilization is 62.95% (63.29% with the
spare cells).

R62: CI
-------

CI passed on commit ccdd78f with an empty home folder, beside R61
(``runs/excerpts/r62_ci.txt``): 8 of 8 steps in 984 s, of which the unit
benches took 602 s, the flow of both levels 182 s and the function lane
584 s. An earlier CI of commit 2b9d07a passed too (870 s), on the
testbench that was later taken out again.

R63: release runs
-----------------

The release runs ran on this build from the same clone with the figures
that R61 recorded, each into a folder of its own, the partition's while
the top's sign-off was still running (``runs/excerpts/r63_release.txt``)::

   SIGNOFF PASS ulc_remote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL huambo_ulc (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

with the lock compared and the record checked in each run. A release run
takes no pending row, so the top's mutation check, open in R61 at 25 of 30,
fails there; every other check of the top passed.

Not run: ``make ratio-hold``.
