R26: clean sign-off build of release 1.1, commit c405f97
========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record`` from a fresh clone
of commit c405f97 and an empty build folder, in one piece, in 42 minutes.
It holds the area recovery (R24), the registers of the gated groups written
so that sign-off's rtl check reads them, and the partition's Metal4
adjustment of 0.05 (R25). The partition is signed off. The top passed every
check but its mutants, which ``signoff/pending`` lists (R24), so it is not
signed off. Every own script passed::

   clock report slow: pass
   clock report fast: pass
   liberty check: pass
   SIGNOFF PASS ulc_remote: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN huambo_ulc (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   scan shift of ulc_remote: pass
   scan shift of huambo_ulc: pass
   four-state reset: pass
   pass  die 2550.72 x 850.50 um (frozen 2550.72 x 850.50 um)
   pass  starting utilization 61.76% (target 62% within a point)
   pass  die 2951.52 x 3541.44 um (frozen 2951.52 x 3541.44 um)
   PHASE PASS

Both levels started detailed routing with no congested gcell and ended
with no router violation. ``runs/signoff.csv`` holds the figures that the
run recorded. The hand-off views were built in the same run, and the layout
pictures in ``doc/images`` and the integration notes are of this build.
``runs/excerpts`` holds the check lines of both runs (``r26_signoff.txt``),
the clock report (``r26_clock_report.txt``) and the check of the timing
views (``r26_liberty_check.txt``).

Before and after
----------------

R22 (commit 798b633) is the clean build of release 1.0's RTL.

=================================== ============ ============ ============ ============
Figure                              Partition    Partition    Top          Top
                                    R22          R26          R22          R26
=================================== ============ ============ ============ ============
Synthesized cells (sign-off)        45,249       35,702       34,438       26,145
Registers                           4,947        5,084        4,653        3,945
Placed cells                        53,133       43,266       40,609       34,563
Placed cell area (um²)              763,799      690,827      638,458      553,143
Die (um)                            2633.76 x    2550.72 x    3026.88 x    2951.52 x
                                    873.18       850.50       3632.16      3541.44
Die area (um²)                      2,299,747    2,169,387    10,994,112   10,452,631
Setup slack, slow (sign-off)        +0.246 ns    +0.160 ns    +0.562 ns    +0.371 ns
Hold slack, fast (sign-off)         +0.077 ns    +0.095 ns    +0.101 ns    +0.102 ns
Power, workload, typical            67.3 mW      58.5 mW      284.6 mW     244.5 mW
IR drop, VDD / VSS                  0.031% /     0.044% /     0.141% /     0.248% /
                                    0.060%       0.043%       0.156%       0.283%
Mutants, all / control              27 / 15      28 / 16      26 / 17      25 / 19
                                    of 30 / 20   of 30 / 20   of 30 / 20   of 30 / 20
Line / branch coverage              100% /       99.53% /     99.15% /     98.87% /
                                    100%         99.65%       98.49%       98.13%
Wire length (m)                     2.37         1.96         3.05         2.71
=================================== ============ ============ ============ ============

The top's power counts its four partitions. The block is 5% smaller in die
area and 14% lower in workload power, and its placed cells fell by 19% in a
partition and 15% in the top. The partition's setup slack is set by the bin
memory's read path, from ``B_DOUT`` to the capture register, as in release
1.0. The top's worst path is now in the combiner's sum tree
(``bin_sum`` to ``total_imag``). The top's drop rose, with its worst point
at the clock trunk cells near the ``clk_core`` pin, and stays within its
1.5% share.

Clock report and flat timing
----------------------------

The clock report, flat through both levels (slow / fast corner): latest
sink 3.279 / 1.378 ns against 5.1 ns, skew within clk_core with its memory
clock pins 0.495 / 0.212 ns and on ratio paths at most 0.158 / 0.064 ns,
against 0.7 ns. The clock-gate enable pairs on ratio paths, listed apart,
run up to 1.006 ns early at the slow corner (the bin writer's data gate).

The same report's flat timing finds four paths inside the partitions with
−0.036 ns of setup slack at the slow corner, one in each partition, from
stage 8 of the IFFT into the peak search's power register::

   Startpoint: u_remote3/u_pipe0.u_fft_sdf.g_stage[8].u_stage.result_im[1]$_DFF_P_
   Endpoint: u_remote3/u_pipe0.u_peak_search.power[27]$_DFF_P_
              -0.036   slack (VIOLATED)

The partition's own timing at its finish stage gives the same path
+0.141 ns, and sign-off's timing of the partition, from its own extraction
at each corner, +0.160 ns at worst. The flat timing reads the slow corner
from the typical extraction scaled to it, an estimate, and so does the
top's slow timing view, whose minimum clk_core period is 7.728 ns. No own
script judges the flat setup slack (the clock report judges insertion delay
and skew, and the check of the views their difference from flat timing), so
the run passed with it. It is listed as open in the README. A partition
repaired with 0.25 ns of setup margin in place of 0.05 was tried once after
this run: its route stage ended at +0.182 ns, but the top built on it then
left 10 congested gcells at the partitions' clock pins, and it was not
pursued. Flat hold slack at the fast corner is +0.039 ns.

The flow's own drop analysis at the finish stage, with default activity at
the slow corner, gives the partition 30.5 mV (2.82%) on VDD and 32.7 mV
(3.03%) on VSS, against 0.77% and 0.91% in R22, and the top 0.44% and
1.23%. Sign-off, with the workload's activity, gives 0.044% and 0.283%. The
rise of the flow's figure was not traced to a place.

Not run: the release runs, which R27 made on this build.
