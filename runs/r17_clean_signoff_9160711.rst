R17: clean sign-off build of commit 9160711
===========================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone of
commit 9160711 and an empty build folder, in one piece: both levels from
synthesis to GDS, the hand-off views with the clock report and the check of
the timing views, the whole sign-off run of the partition and of the top,
the scan shift through every chain, the four-state reset simulation, the
floorplan check and the phase bench. It took 55 minutes. Both levels were
signed off, and every own script passed::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF PASS ulc_remote: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS huambo_ulc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   pass  die 2633.76 x 873.18 um (frozen 2633.76 x 873.18 um)
   pass  starting utilization 61.70% (target 62% within a point)
   PHASE PASS

Sign-off read no lock, since the clone had none beside it, and ``record``
wrote the figures rather than comparing them, as ``--record`` asks.

=================================== ================ ================
Figure                              ``ulc_remote``   ``huambo_ulc``
=================================== ================ ================
Setup slack, slow (sign-off)        +0.270 ns        +0.825 ns
Hold slack, fast (sign-off)         +0.076 ns        +0.104 ns
Synthesized cells                   45,249           34,417
Die area                            2,299,700 um²    10,994,000 um²
Power, workload                     67.3 mW          284.1 mW
Congested gcells, first / last      0 / 0            2 / 35
global route
Router violations after detailed    0                0
routing
=================================== ================ ================

Failures found
--------------

Sign-off passed, but two findings of this build became the next work.

* The top started detailed routing with 35 congested gcells (2 after its
  first global route). Most lie in the 23.5 um gap between the partitions'
  east edges and the column and along the column's west edge, and appeared
  with the 552 hold buffers and the diodes of the route stage. See R12.
* The flow check failed on the top's antenna item, on the same flow in CI of
  commit 7090e79::

     FAIL  huambo_ulc:antenna:nets  antenna violations: 1, see reports/check_flow.antenna.rpt

  The net runs into ``u_remote2/scan_in[15]`` with a Metal3 ratio of 347
  against 200. The partition's own cell for that input sat 175 um from its
  pin, and the top's check, which counts the partition pin's gate area on
  every layer, adds that Metal3 run to the top's net. Sign-off's antenna
  check, which reads the layout flat, passed. Commit 133836f moves the first
  cell of each partition input beside its pin; R18 is the clean build with
  it.
