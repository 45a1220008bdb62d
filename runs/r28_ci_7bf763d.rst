R28: continuous integration of release 1.1, commit 7bf763d
==========================================================

``.ci/run`` with an empty home folder on a fresh clone of commit 7bf763d
passed every step in 21.9 minutes (1,307 s in ``make ci``)::

   ci: function passed in 487 s: huambo_ulc SIGNOFF PARTIAL, ulc_remote SIGNOFF PARTIAL
   ci: model passed in 28 s: PHASE PASS
   ci: units passed in 444 s: pass block: pass block_lockstep_tb seed 1 in 92 s
   ci: flow passed in 132 s: routed: route wns 0.139 tns 0.000 hold 0.085 overflow 0 drc 0 ... route wns 0.170 tns 0.000 hold 0.083 overflow 0 drc 0
   ci: check-flow passed in 23 s: flow check of ulc_remote: 0 failed, 0 pending; flow check of huambo_ulc: 0 failed, 0 pending
   ci: early passed in 78 s: ulc_remote SIGNOFF PARTIAL, huambo_ulc SIGNOFF PARTIAL
   ci: floorplan passed in 31 s: ulc_remote utilization 61.76%, 0 failed; huambo_ulc utilization 88.15%, 0 failed;
   ci: equiv passed in 84 s: ulc_remote Verdict: EQUIVALENT then Verdict: EQUIVALENT huambo_ulc Verdict: EQUIVALENT then Verdict: EQUIVALENT
   ci: 8 passed, 0 failed

The routed figures equal those of R26, since the flow repeats exactly at a
fixed thread count. The function step counts the top's mutants as open, as
``signoff/pending`` lists them.

An earlier CI run on commit e852cc7 was stopped in its equivalence step.
The direct proof of the recovered partition's final netlist against the RTL
had not ended after 13 minutes of its 30-minute budget, which would have
taken CI over its 30 minutes. The same proof in two steps, the synthesized
netlist against the RTL (29 s) and the final netlist against the
synthesized one (5 s), ended EQUIVALENT, and a final netlist with one NAND
gate changed to a NOR failed the second step (NOT-EQUIVALENT, with the
changed gate named). Commits 0744b4e and 7bf763d make CI prove it so. The
direct proof was not run to its end.
