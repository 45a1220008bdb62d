R32: continuous integration of commit bb96278
=============================================

``.ci/run`` with an empty home folder on a fresh clone of commit bb96278
passed every step in 20.5 minutes (1,231 s in ``make ci``). It is R31's CI
with ``make summary-state`` added to the model step, which counted 8 reads
of an older summary in 6 formations::

   ci: function passed in 485 s: huambo_ulc SIGNOFF PARTIAL, ulc_remote SIGNOFF PARTIAL
   ci: model passed in 30 s: PHASE PASS
   ci: units passed in 387 s: pass block: pass block_lockstep_tb seed 1 in 97 s
   ci: flow passed in 145 s: routed: route wns 0.139 tns 0.000 hold 0.085 overflow 0 drc 0 ... route wns 0.224 tns 0.000 hold 0.093 overflow 0 drc 0
   ci: check-flow passed in 25 s: flow check of ulc_remote: 0 failed, 0 pending; flow check of huambo_ulc: 0 failed, 0 pending
   ci: early passed in 68 s: ulc_remote SIGNOFF PARTIAL, huambo_ulc SIGNOFF PARTIAL
   ci: floorplan passed in 20 s: ulc_remote utilization 61.76%, 0 failed; huambo_ulc utilization 88.15%, 0 failed;
   ci: equiv passed in 71 s: ulc_remote Verdict: EQUIVALENT then Verdict: EQUIVALENT huambo_ulc Verdict: EQUIVALENT then Verdict: EQUIVALENT
   ci: 8 passed, 0 failed

The routed figures of the flow step equal those of R29 and R31. The commits
after bb96278 change only documents and run records.
