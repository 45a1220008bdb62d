R13: flow checks that fail on opens, left antennas and shift-mode slack
=======================================================================

The flow check (``make check-flow-LEVEL``) passed three kinds of bad
routed database that CI is meant to stop. Each was made from a copy of the
partition's routed database of R08 and run through the check of commit
fca4ef2.

* Opens. ``routing:opens`` counted only nets with no wire at all. With the
  28.32 um Metal3 segment of net ``_00119_`` removed, it passed ("53374 nets
  routed, 0 without wires"). The check still failed, but only because
  extraction stopped on the broken net.
* Antennas. Violations left after detailed routing were printed by the
  route stage and judged nowhere. A 320 um Metal2 run added into the memory
  input ``u_bins0.u_macro/A_DIN[15]`` passed every item.
* Shift mode. Only the functional constraints were timed, so shift-mode
  slack was judged by sign-off alone.

Two more faults turned up on the way. The slack parser took only one-word
path groups, so the ``path delay`` group, which holds the bounds of the
clock-domain crossings, was never judged in either mode. Both corners were
also timed in one session, which mixes their clock latencies and the
reference pins of the port budgets. With both corners loaded, the top's
shift-mode hold at the fast corner reads −0.031 ns, and +0.032 ns with the
fast corner alone.

Fix (commit 9f4d159):

* ``routing:opens`` also asks the router's connectivity query
  (``design_is_routed -verbose``), which names each net whose wire misses one
  of its pins.
* ``antenna:nets`` runs ``check_antennas`` on the routed database. A pending
  row ``LEVEL:antenna`` covers it, as it covers sign-off's antenna check.
* Each mode is timed at each corner in a session of its own, with only that
  corner's libraries loaded, as sign-off does. The functional constraints are
  the flow's, the shift constraints are ``constraints/LEVEL.shift.sdc``, and
  ``SHIFT_SDC`` replaces them. The sessions leave their items in results
  files, and the main session judges them against the pending rows. A session
  that leaves no results, or results older than the database, fails.
* Path groups with spaces in their names are read, so the crossing bounds
  count in setup.
* Extraction is judged once, in the main session. Warnings on reading the
  shift constraints are shown as notes.

The bad inputs are rebuilt and checked by
``make -f Makefile -f tests/flow_checks/cases.mk flow-check-cases
CASES_DIR=DIR`` (42 s), which passes only if the check fails each case on its
item::

   case open: opened _00119_: its 28.32 um Metal3 segment from (746.4 708.96) removed, 8 of 9 paths kept
   FAIL  ulc_remote:routing:opens  53374 nets routed, 0 without wires, open: (the router's warning on net _00119_, pin u_fft0.read_data_q[2]$_DFF_P_/D)
   FAIL  ulc_remote:parasitics:extraction  extract_parasitics: stopped (the extractor's warning on net _00119_)
   FAIL  ulc_remote:slack:setup/func/slow  worst -0.020 ns (clk_core, global routes)
   case antenna: run of 320.0 um on Metal2 from (281.05 649.76) into u_bins0.u_macro/A_DIN[15] on net12827
   FAIL  ulc_remote:antenna:nets  antenna violations: 1, see reports/check_flow.antenna.rpt
   case shift: shift constraints with 30 ns of setup and 0.5 ns of hold uncertainty
   FAIL  ulc_remote:slack:setup/shift/slow  worst -3.513 ns (clk_core, extracted wires)
   FAIL  ulc_remote:slack:hold/shift/slow  worst -0.264 ns (clk_core, extracted wires)
   FAIL  ulc_remote:slack:setup/shift/fast  worst -1.440 ns (clk_core, extracted wires)
   FAIL  ulc_remote:slack:hold/shift/fast  worst -0.388 ns (clk_core, extracted wires)
   3 passed, 0 failed

On the routed databases of R08 and R10, both levels pass with 31 items and
0 pending, in 13.7 s (partition) and 14.0 s (top) on 4 threads::

   pass  ulc_remote:routing:opens  53374 nets routed, 0 without wires, every pin reached
   pass  ulc_remote:antenna:nets  antenna violations: 0, see reports/check_flow.antenna.rpt
   pass  ulc_remote:slack:setup/shift/slow  worst 25.287 ns (clk_core, extracted wires)
   pass  ulc_remote:slack:hold/shift/fast  worst 0.062 ns (clk_core, extracted wires)
   pass  huambo_ulc:routing:opens  40792 nets routed, 0 without wires, every pin reached
   pass  huambo_ulc:antenna:nets  antenna violations: 0, see reports/check_flow.antenna.rpt
   pass  huambo_ulc:slack:setup/shift/slow  worst 4.552 ns (path delay, extracted wires)
   pass  huambo_ulc:slack:hold/shift/fast  worst 0.032 ns (clk_core, extracted wires)

========================================== =================== =================== ===============
Figure                                     Before              9f4d159             Sign-off
========================================== =================== =================== ===============
Open segment, ``routing:opens``            pass                FAIL, net and pin
Metal2 run into a memory input             pass (not checked)  FAIL, 1 violation
Shift mode, 30 ns and 0.5 ns uncertainty   pass (not timed)    4 items FAIL
Crossing bounds (``path delay``)           not judged          judged
Partition hold / removal, func, fast       0.070 / 0.087 ns    0.062 / 0.045 ns    0.051 / 0.084 ns
Top shift hold, fast                       not timed           0.032 ns            0.092 ns
Check time, partition / top                4.2 / 4.5 s         13.7 / 14.0 s
========================================== =================== =================== ===============

Shift-mode slack of the check against sign-off's report of the same build,
in ns (setup with output setup, hold with output hold):

========== ====== ============ =============== =========== ==============
Level      Corner Check setup  Sign-off setup  Check hold  Sign-off hold
========== ====== ============ =============== =========== ==============
ulc_remote slow   25.287       25.105          0.186       0.201
ulc_remote fast   27.360       27.441          0.062       0.051
huambo_ulc slow   4.552        4.553           0.094       0.321
huambo_ulc fast   6.297        6.375           0.032       0.092
========== ====== ============ =============== =========== ==============

The crossing bound at the top agrees to 1 ps. The other differences have
known causes. The check times ``route.odb`` with one extraction for all
corners, while sign-off times ``finish.def`` with its own extraction, whose
slow-corner net capacitances on the partition's worst output path are 8 to
11% higher. The top's worst hold paths in the check are port paths (the
``div_sync`` input at the fast corner and the ``east_tag[3]`` output at the
slow one). Their budgets count from
the register that the constraints' helper finds nearest the mean clock
arrival, and in the router's timer it picks ``u_egress.east_tag[0]`` and
``u_combine_seq.block_len[2][3]`` where sign-off picked
``u_cfg_cdc.cfg_roots[12]`` and ``u_cfg_cdc.cfg_roots[42]``. The same output
path has 0.366 ns at sign-off. The check is therefore 0.06 to 0.27 ns
pessimistic on the top's shift-mode hold and up to 0.18 ns optimistic on the
partition's shift-mode setup, where the margin is 25 ns. The partition's
functional removal at the fast corner, also a port path (``rst_core_n``),
moved away from sign-off's figure when the corners were separated, and its
hold moved towards it.

Shift-mode hold in the route stage
----------------------------------

Timed on its own, the top's shift-mode hold at the fast corner failed on
the next top layout (−0.030 ns, output hold on ``east_tag[5]``), since the
route stage repaired hold in the functional mode only. Commit 9f4d159 gives
the route stage of both levels the shift constraints as a second mode, with
a scene at each corner, so that hold repair also covers shift paths. At the
top, the east and report outputs and the scan outputs of the divided-clock
chains also drive through the longer delay cell ``sg13g2_dlygate4sd3_1``:
with both corners loaded, the router's session takes the budgets' reference
register on a divided tree, which bypasses its divider in shift mode and is
clocked about 0.25 ns earlier than the one that sign-off and the check pick,
so its repair sees those outputs' hold as that much better than it is.

On the build of commit 56dea89 with the flow of 9f4d159 (the same flow
files), the route stage put a delay cell on 4 scan outputs, and both levels
passed the check with 0 failed and 0 pending::

   pass  ulc_remote:slack:hold/shift/slow  worst 0.148 ns (clk_half, extracted wires)
   pass  ulc_remote:slack:hold/shift/fast  worst 0.079 ns (clk_half, extracted wires)
   pass  huambo_ulc:slack:setup/shift/slow  worst 4.456 ns (path delay, extracted wires)
   pass  huambo_ulc:slack:hold/shift/slow  worst 0.288 ns (clk_core, extracted wires)
   pass  huambo_ulc:slack:hold/shift/fast  worst 0.062 ns (clk_core, extracted wires)

The bad inputs, made again from that build's partition, each failed on its
items (``make -f Makefile -f tests/flow_checks/cases.mk flow-check-cases``,
"3 passed, 0 failed")::

   case open: opened _00182_: its 23.04 um Metal3 segment from (1428.96 720.72) removed, 6 of 7 paths kept
   FAIL  ulc_remote:routing:opens  53504 nets routed, 0 without wires, open: [WARNING ODB-9630] Net _00182_ is open: its wire does not reach pin u_fft1.read_data_q\[1\]$_DFF_P_/D.
   FAIL  ulc_remote:antenna:nets  antenna violations: 1, see reports/check_flow.antenna.rpt
   FAIL  ulc_remote:slack:hold/shift/fast  worst -0.371 ns (clk_half, extracted wires)

Not checked: the shift constraints get no ``check_setup`` of their own.
The router's timer gives two warnings on reading the top's shift
constraints, because in that mode all three clock pins of each partition get
clk_core and its resets are constant, which the partitions' timing models do
not represent. They stay notes. Whether another router's
``design_is_routed`` also finds a partly routed net was not tried. The route
stage itself still does not stop on a left antenna violation. The bad inputs
are made on the partition only, and the target is not part of ``make ci``.
