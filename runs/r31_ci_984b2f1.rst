R31: continuous integration of release 1.1, commit 984b2f1
==========================================================

``.ci/run`` with an empty home folder on a fresh clone of commit 984b2f1
passed every step in 21.5 minutes (1,285 s in ``make ci``)::

   ci: function passed in 491 s: huambo_ulc SIGNOFF PARTIAL, ulc_remote SIGNOFF PARTIAL
   ci: model passed in 30 s: PHASE PASS
   ci: units passed in 453 s: pass block: pass block_lockstep_tb seed 1 in 101 s
   ci: flow passed in 137 s: routed: route wns 0.139 tns 0.000 hold 0.085 overflow 0 drc 0 ... route wns 0.224 tns 0.000 hold 0.093 overflow 0 drc 0
   ci: check-flow passed in 22 s: flow check of ulc_remote: 0 failed, 0 pending; flow check of huambo_ulc: 0 failed, 0 pending
   ci: early passed in 61 s: ulc_remote SIGNOFF PARTIAL, huambo_ulc SIGNOFF PARTIAL
   ci: floorplan passed in 18 s: ulc_remote utilization 61.76%, 0 failed; huambo_ulc utilization 88.15%, 0 failed;
   ci: equiv passed in 73 s: ulc_remote Verdict: EQUIVALENT then Verdict: EQUIVALENT huambo_ulc Verdict: EQUIVALENT then Verdict: EQUIVALENT
   ci: 8 passed, 0 failed

The function step now runs the top's mutants with the extra bench
``summary_order`` and passes them with ``signoff/pending`` empty. The model
step checks the case file of ``summary_order`` against the model. The
routed figures equal those of R29, since the flow repeats exactly at a fixed
thread count, and the partition's final netlist, with the six delay cells of
its finish stage, was proved equal to the RTL through the synthesized
netlist. The commits after 984b2f1 change only documents and run records.
