R10: antenna repair at the partition pins
=========================================

The top's sign-off in R09 found 8 nets whose Metal4 runs into partition
input pins broke the cumulative antenna ratio (443.86 to 699.12 against 200),
while the flow's own check had passed.

Cause: the partition's abstract gives each input pin's gate area on a layer
(``ANTENNAGATEAREA 0.1807 LAYER Metal5``). The layout's checker counts such a
gate only from that layer upward, while sign-off counts it on every layer, so
the long Metal4 runs into those pins were never judged in the flow. On the
same DEF and LEF files the flow's checker found 1 violation and sign-off's
check 8.

Fix (commit 18da833, flow of the top only):

* the top reads a copy of the partition's abstract with the layer removed
  from each gate area, in a folder of its own, because the GDS merge reads
  every LEF beside the DEF;
* after the timing repairs and before the final global route, a diode stands
  beside every partition input with a gate (616 diodes, clock pins left out).
  Placed before the first global route, buffering moved 16 of them onto other
  nets up to 935 um away; placed after the repairs, all stay on their pin's
  net within 60 um;
* after detailed routing the flow checks the antennas again and, if any are
  left, repairs them and routes again.

====================================== =============== ============
Figure                                 R09             R10
====================================== =============== ============
Sign-off's antenna check, finish.def   8 nets          0 (trial)
Flow's antenna check at route          1 net           0
Kit's stricter antenna deck on the GDS 1 net (201.06)  0
Antenna diodes                         69              676
Setup slow / hold fast                 +0.742/+0.088   +0.758/+0.088
Router DRC / global-route overflow     0 / 226         0 / 226
Cell area                              635,361 um²     638,665 um²
====================================== =============== ============

The flow is now stricter than sign-off: it also repairs nets driven by
partition outputs whose drive is given on Metal4 or Metal5. Antenna
violations left after the route stage are printed but do not yet stop the
stage or the CI flow check.
