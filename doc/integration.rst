Huambo-ULC integration notes
============================

Huambo-ULC (``huambo_ulc``) is a hard block in IHP SG13G2 that combines the
uplink PRACH and SRS bins of four remotes at 130 MHz. It contains four
partitions (``ulc_remote``, instances ``u_remote0`` to ``u_remote3`` from north
to south) in a column along its west edge, and the top's own logic in a column
on the east. A chip that serves 16 remotes places four blocks and feeds them
from one clk_core and one ``div_sync``. The ports and registers are defined in
the Huambo-ULC interface manual and the function in the Huambo-ULC
specification.

Release 1.3.4
-------------

Release 1.3.4 mends the commit rule of release 1.3.3 for a commit loaded
while the blocks of an occasion arrive. The top and every partition run one
queue of waiting commits on the same copies of the commit and of the top's
number, on the same clk_half edges, so all levels hold the same waiting
commits whatever the time of a load. A commit waits until the top's number
reaches its occasion, up to three wait, and the core discards a commit that
finds three waiting (specification, section Configuration). The partition's
ports, pins and constraints are those of release 1.3.3, and the top's
constraints too. Both levels are laid out again from synthesis on the
outlines of release 1.3, with Metal2 and Metal3 less reserved in the
partition's global routing (floorplan manual), so every view but the
constraints changes:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               both levels laid out again
``huambo_ulc.v``,                new final netlists of the mended RTL
``ulc_remote.v``
all six SPEF files               new routing
``huambo_ulc_typ.lib``,          new timing of both levels
``huambo_ulc_slow.lib``,
``huambo_ulc_fast.lib``
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
``huambo_ulc_spares.csv``,       spare cells placed again
``ulc_remote_spares.csv``
``ulc_remote.lef``,              new antenna areas of the pins; pins, outline
``huambo_ulc.lef``               and obstructions are those of release 1.3.3
================================ ==============================================

Software that loads commits ahead must keep at most three waiting for their
occasions, since ``STATUS`` bit 0 falls for a discarded commit as for a loaded
one (interface manual, section APB registers).

Release 1.3.3
-------------

Release 1.3.3 mends the commit rule of release 1.3.2 for a remote that has
sent nothing. Every new number of the top moves a partition's count on, as
the top counts its own, so a remote that comes back after occasions in
which no remote sent counts them as the others do. A partition adopts a due
commit at once while it has no block open or its open block has passed the
span limit, and a due commit drops any
earlier one that waits, so the partition keeps the same commits waiting as
the top and a later commit cannot bring an older one back (specification,
section Configuration). The partition's ports, pins and
constraints are those of release 1.3.2. Both levels are laid out again from
synthesis on the outlines of release 1.3, with the channel east of the
partition's peak memory kept free while the cells are spread and the
occasion tracker placed with the combiner in the top's column (floorplan
manual, sections Memories and Routing in the column), so every view but
the constraints changes:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               both levels laid out again
``huambo_ulc.v``,                new final netlists of the mended RTL
``ulc_remote.v``
all six SPEF files               new routing
``huambo_ulc_typ.lib``,          new timing of both levels
``huambo_ulc_slow.lib``,
``huambo_ulc_fast.lib``
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
``huambo_ulc_spares.csv``,       spare cells placed again
``ulc_remote_spares.csv``
``ulc_remote.lef``,              new antenna areas of the pins; pins, outline
``huambo_ulc.lef``               and obstructions are those of release 1.3.2
================================ ==============================================

Software that writes a commit before the first occasion after an ``rst_n``
must still follow the limit under Configuration in the specification. A
reopened tag whose number lies behind the last one opened counts as ahead
at every level, so a commit that waits then is adopted by every remote at
its next block, before the occasion that it names.

Release 1.3.2
-------------

Release 1.3.2 mends the commit rule of release 1.3.1 for a remote that has
sent nothing for a while. The top now sends the number of the occasion that
it opened last to every partition, which counts on from it, so a remote that
comes back after any number of occasions, or that has sent nothing since its
port opened, adopts the commit that the others use at its next block
(specification, section Configuration). The partition has two new inputs
(``cmb_opened``, ``cmb_open_tag``, interface manual) with six pins in a free
stretch of its east edge, and both levels are laid out again from synthesis
on the outlines of release 1.3, so every view changes:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               both levels laid out again
``huambo_ulc.v``,                new final netlists of the mended RTL
``ulc_remote.v``
all six SPEF files               new routing
``huambo_ulc_typ.lib``,          new timing of both levels
``huambo_ulc_slow.lib``,
``huambo_ulc_fast.lib``
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
``huambo_ulc_spares.csv``,       spare cells placed again
``ulc_remote_spares.csv``
``ulc_remote.lef``               six new pins, new antenna areas; outline and
                                 obstructions are those of release 1.3
``huambo_ulc.lef``               new antenna areas of the pins
``ulc_remote.func.sdc``,         the new inputs join the other clk_core inputs
``ulc_remote.shift.sdc``
================================ ==============================================

The top's two constraint files and its ports are unchanged. Software that
writes a commit before the first occasion after an ``rst_n`` must follow the
limit under Configuration in the specification.

Release 1.3.1
-------------

Release 1.3.1 mends three faults of release 1.3 in the RTL. A remote that
has no block in the occasion that a commit names adopts the commit at its
next block, and the top takes ``SRS_KEEP`` at the next occasion that it
opens when every block of the named one is dropped (specification, section
Configuration). The tag of a dropped occasion is free for a block that comes
just after its window (section Occasion matching). The fall of ``rst_n``
reaches the APB controller and the commit logic only through a synchronizer
in pclk, so commits and counter reads are refused from the third rising pclk
edge after the fall (interface manual, section Accesses during and after
resets). Both levels are laid out again from synthesis on the outlines and
pins of release 1.3, so every view changes except the constraints:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               both levels laid out again
``huambo_ulc.v``,                new final netlists of the mended RTL
``ulc_remote.v``
all six SPEF files               new routing
``huambo_ulc_typ.lib``,          new timing of both levels
``huambo_ulc_slow.lib``,
``huambo_ulc_fast.lib``
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
``huambo_ulc_spares.csv``,       spare cells placed again
``ulc_remote_spares.csv``
``huambo_ulc.lef``,              new antenna areas of the pins; outline, pins
``ulc_remote.lef``               and obstructions are those of release 1.3
================================ ==============================================

The four constraint files are unchanged.

Release 1.3
-----------

Release 1.3 has the function of release 1.2.2 (specification, section Peak
search) on a new outline, laid out again from synthesis at both levels: a
die of 3026.88 by 3632.16 um with a top's column of 466.88 um, partitions of
2489.76 by 873.18 um, and spare cells in both levels. Every view changes,
and the chip must take all of them anew:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.lef``               new outline and pins: every pin moved, with
                                 its layer, edge and order kept (section
                                 Outline and pins)
``huambo_ulc.gds``               both levels laid out again
``huambo_ulc.v``,                new final netlists, with clock trees, scan
``ulc_remote.v``                 chains, repairs and spare cells built again
all six SPEF files               new routing
``huambo_ulc_typ.lib``,          new timing of both levels
``huambo_ulc_slow.lib``,
``huambo_ulc_fast.lib``
``ulc_remote.lef``               new outline and east pins of the partition
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
``huambo_ulc_spares.csv``,       new: the spare cells of each level with their
``ulc_remote_spares.csv``        places, kinds and dont_touch, for a fix in
                                 metal alone (Huambo-ULC ECO manual)
================================ ==============================================

The four constraint files are those of release 1.2.2. The ports, their
timing budgets, the clocks, the resets and the registers are unchanged, so
the chip's own constraints and software need no change.

The releases below are rebuilt from their tags, which keep their patches,
configurations and make targets.

Release 1.2.2
-------------

Release 1.2.2 detects a window only when its peak power is at least its
antenna's threshold and not 0 (specification, section Peak search), as a
second ECO on the routed partition of release 1.2.1 (Huambo-ULC ECO manual).
``make eco2-clocks`` writes its hand-off into ``build/eco2/handoff/`` in the
same form, and ``make eco2-handoff-compare`` compares it with release
1.2.1's file by file. In run R39 the chip must take these files anew from
release 1.2.1:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               the partition's layout of release 1.2.2
``ulc_remote.v``                 the partition's final netlist of 1.2.2
``ulc_remote_typ.spef``,         the partition's parasitics, with the new
``ulc_remote_slow.spef``,        cone's wires and the neighbouring nets that
``ulc_remote_fast.spef``         the router moved
``huambo_ulc_typ.lib``,          the flat timing views, whose tables follow
``huambo_ulc_slow.lib``,         the partition's new cells and wires
``huambo_ulc_fast.lib``
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
================================ ==============================================

These are unchanged from release 1.2.1, and so from release 1.2, byte for
byte: ``huambo_ulc.lef``, ``ulc_remote.lef``, ``huambo_ulc.v``, the top's three
SPEF files and the four constraint files. The partition's abstract equals
release 1.2's (``make eco2-lef``), so the block's outline, pins and pin order
are those of release 1.2, and the top's DEF and netlist are release 1.2's
(``make eco2-top-layout``). The slow view's minimum period of clk_core stays
7.614 ns, and the partition's own slow view gives 7.557 ns as before.

Release 1.2.1
-------------

Release 1.2.1 detects a window whose peak power equals its antenna's
threshold (specification, section Peak search), as an ECO on the routed
partition of release 1.2 (Huambo-ULC ECO manual). ``make eco-clocks`` writes
its hand-off into ``build/eco/handoff/`` in the same form, and ``make
eco-handoff-compare`` compares it with release 1.2's file by file. In run
R36 the chip must take these files anew:

================================ ==============================================
View                             Why it changed
================================ ==============================================
``huambo_ulc.gds``               the partition's layout of the ECO
``ulc_remote.v``                 the partition's final netlist of the ECO
``ulc_remote_typ.spef``,         the partition's parasitics, with the ECO's
``ulc_remote_slow.spef``,        wires and the neighbouring nets that the
``ulc_remote_fast.spef``         router moved
``huambo_ulc_typ.lib``,          the flat timing views, by at most 25 ps
``huambo_ulc_slow.lib``,         (slow), 14 ps (typ) or 8 ps (fast) in about
``huambo_ulc_fast.lib``          950 table lines each, and by the cells' area
``huambo_ulc.clocks.rpt``,       reports of the new views
``huambo_ulc.liberty_check.txt``
================================ ==============================================

These are unchanged, byte for byte: ``huambo_ulc.lef``, ``ulc_remote.lef``,
``huambo_ulc.v``, the top's three SPEF files and the four constraint files.
The partition's abstract (``ulc_remote.lef``), which the top's layout read,
is equal to release 1.2's (``make eco-lef``), so the block's outline, pins
and pin order are those of release 1.2, and the top's DEF and netlist are
release 1.2's (``make eco-top-layout``). The slow view's minimum period of
clk_core stays 7.614 ns, and the partition's own slow view gives 7.557 ns as
before.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
databases of both levels, which must be built first. ``MANIFEST.txt`` there
records the commit, the two routed databases, which views are estimates and a
checksum of every view. The figures of release 1.3.4 in these notes are
those of run R61 (commit ccdd78f, built with ``make signoff`` from a fresh
clone), and older figures name their run (R57 is the clean build of release
1.3.3, R52 that of release 1.3.2, R45 that of release 1.3 and R33 that of
release 1.2). In R61 sign-off gave SIGNOFF PASS for the partition, with 29
checks passed, and SIGNOFF OPEN for the top, with 29 checks passed and its
mutation check one mutant short (README, Open items), and every check of the
project's own passed, flat timing through both levels and the check of the
reset view among them. The hand-off also holds the
spare cell lists of both levels (``huambo_ulc_spares.csv`` and
``ulc_remote_spares.csv``).

================================ =============================================== ========== ===== ========
View                             Contents                                        Corner     Mode  Estimate
================================ =============================================== ========== ===== ========
``huambo_ulc.gds``               merged layout, partitions and memories included any        any   no
``huambo_ulc.lef``               abstract of the block                           any        any   no
``ulc_remote.lef``               abstract of the partition                       any        any   no
``huambo_ulc_typ.lib``           timing view, flat through both levels           typ        func  no
``huambo_ulc_slow.lib``          timing view, flat, scaled parasitics            slow       func  yes
``huambo_ulc_fast.lib``          timing view, flat, scaled parasitics            fast       func  yes
``huambo_ulc.v``                 final netlist of the top                        any        any   no
``ulc_remote.v``                 final netlist of the partition                  any        any   no
``huambo_ulc_typ.spef``          parasitics of the top, as extracted             typ        any   no
``huambo_ulc_slow.spef``         the same, scaled to maximum RC                  slow       any   yes
``huambo_ulc_fast.spef``         the same, scaled to minimum RC                  fast       any   yes
``ulc_remote_typ.spef``          parasitics of the partition, as extracted       typ        any   no
``ulc_remote_slow.spef``         the same, scaled to maximum RC                  slow       any   yes
``ulc_remote_fast.spef``         the same, scaled to minimum RC                  fast       any   yes
``huambo_ulc.func.sdc``          constraints of the top                          all        func  no
``huambo_ulc.shift.sdc``         constraints of the top                          all        shift no
``ulc_remote.func.sdc``          constraints of the partition                    all        func  no
``ulc_remote.shift.sdc``         constraints of the partition                    all        shift no
``huambo_ulc.clocks.rpt``        insertion delay and skew, flat                  slow, fast func  yes
``huambo_ulc.liberty_check.txt`` timing views against flat timing                slow, fast func  yes
``huambo_ulc_spares.csv``        spare cells of the top, with places and kinds   any        any   no
``ulc_remote_spares.csv``        spare cells of the partition                    any        any   no
================================ =============================================== ========== ===== ========

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C, with the memories' Liberty at -55 C).

The typical parasitics are the flow's extraction of the routed layout. The
slow and fast files hold the same extraction, scaled by the ratio of the kit's
maximum or minimum extraction totals to its nominal totals on the same layout,
so they are estimates of the corner RC. The scale is written into the header
units (``*C_UNIT`` and ``*R_UNIT``) and every value is left as extracted. A
reader must therefore honour the units. The partition's file is read once for each of
the four instances. The table gives the scales of R56.

===================== ================= ================= ================= =================
Level                 Slow, C           Slow, R           Fast, C           Fast, R
===================== ================= ================= ================= =================
top                   1.1139            1.1178            0.8851            0.8822
partition             1.1148            1.0990            0.8864            0.9010
===================== ================= ================= ================= =================

Each timing view is written in a session of its own, flat from both routed
netlists with that corner's parasitics. It takes the functional constraints
without their driving cell, which would otherwise be counted into every arc of
the clock ports. No view rests on the partition's abstract, and the memories
have Liberty at all three corners, so no view rests on a typical-only memory
model. The slow and fast views, the clock report and the check of the views
take the scaled parasitics and are estimates for that reason.

The partition's own timing views, which the top's layout and the top's
synthesis read in place of the partition, are written from the partition's
corner parasitics, the slow view from the file scaled to the kit's maximum
set and the fast view from the file scaled to its minimum set. These are the
files that the hand-off copies (``ulc_remote_slow.spef`` and
``ulc_remote_fast.spef``), so the partition's slow and fast views are
estimates in the same way as the hand-off's, and the timing figures of the
top's layout rest on them. In R56 the partition's own slow view gives a
minimum period of clk_core of 7.638 ns. These views are not handed off.

The views carry timing only. They hold no power and no arcs of the shift mode,
and their area is not the outline. In R61 the block drew 245.6 mW at the
typical corner with the testbench's workload activity, of which each
partition drew 58.7 mW (sign-off's power check).

The constraints find the register that each port budget counts from with the
SDC procedures of the sign-off command, and can be read only where that command
is installed.

Outline and pins
----------------

The outline is a rectangle of 3026.88 by 3632.16 um (10,994,112 um²), frozen
with the RTL of release 1.3, and coordinates are given from its lower left
corner. The core is inset 10.08 um on the west and east, and its rows span
y = 11.34 to 3617.46 um. The partitions (2489.76 by 873.18 um) stand 20.16 um
from the west edge, and the top's column spans x = 2549.92 to 3016.80 um.
The south edge has no pins. A pin is a rectangle of 0.72 by 0.20 um on the
west and east edges and 0.20 by 0.72 um on the north edge. Positions are pin
centres.

===== ====== ==== ============================== ==============================================
Edge  Layer  Pins Position (um)                  Ports
===== ====== ==== ============================== ==============================================
west  Metal3 55   y = 2953.02 to 3320.10         ``west0_*``, level with ``u_remote0``'s own
                                                 west pins
west  Metal3 55   y = 2057.16 to 2424.24         ``west1_*``, level with ``u_remote1``'s
west  Metal3 55   y = 1161.30 to 1528.38         ``west2_*``, level with ``u_remote2``'s
west  Metal3 55   y = 265.44 to 632.52           ``west3_*``, level with ``u_remote3``'s
north Metal2 140  x = 2687.04 to 3005.76         ``rpt_*``, ``apb_*``, ``presetn`` and ``pclk``
                                                 (x = 2809.92)
east  Metal3 96   y = 65.94 to 3537.66           ``clk_core`` at mid-height (y = 1816.08),
                                                 ``east_*``, ``rst_n``, ``div_sync``,
                                                 ``test_mode``, ``scan_en``, ``scan_in``,
                                                 ``scan_out``
===== ====== ==== ============================== ==============================================

The pin positions are frozen with the outline. The floorplan of each level
places every signal pin from its pin file (``flow/huambo_ulc/pins.csv`` for
the block and ``flow/ulc_remote/pins.csv`` for the partition), so a rebuild
of either level moves no pin. The files of release 1.3 were moved from those
of release 1.2.2 onto the new outline with every pin's layer, edge and order
kept (Huambo-ULC floorplan and clocks manual, section Pins). Every pin of the
block moved from its place in releases 1.1 to 1.2.2, and the chip must take
the new abstract. Huambo-ULC pin positions lists every pin of both levels
with its layer, centre and size.

The block's abstract (``huambo_ulc.lef``) obstructs the whole outline on
every layer from Metal1 to TopMetal2, over the pins and the supply straps as
well. The chip routes nothing across the block and reaches each signal pin
from outside the outline, on the pin's own layer. The partition's abstract
(``ulc_remote.lef``) obstructs its whole outline from Metal1 to TopMetal1 and
leaves TopMetal2 free, where the top's straps cross it.

Power
-----

The block's supply pins are its TopMetal2 straps. They run east to west
across the core (x = 10.08 to 2941.44 um), 4.0 um wide at a pitch of 75.6 um
for each net, with VDD and VSS alternating 37.8 um apart. TopMetal1 straps of
2.2 um at the same pitch run north to south beneath them and feed the top's
cell rows. Where a TopMetal2 strap crosses a partition it joins the
partition's TopMetal1 supply pins (2.2 um at a 25.2 um pitch).

===== ====== ===================================
Net   Straps Centres (y, um)
===== ====== ===================================
VDD   46     69.14 + 75.6 n, n = 0 to 45
VSS   47     31.34 + 75.6 n, n = 0 to 46
===== ====== ===================================

No strap reaches the edge of the outline. Every strap runs the full length of
the core, from 10.08 um inside the west edge to 10.08 um inside the east edge.

Sign-off analysed the static drop with every TopMetal2 strap fed as an ideal
supply along its whole length. The kit has no metal above TopMetal2, so the
chip reaches the straps through bumps or pad openings on them, or at their
ends with TopMetal2 straps of its own at the same positions, drawn 10.08 um
into the outline to meet them. Such a strap overlaps the
abstract's TopMetal2 obstruction, so a check against the abstract reports it.
The block's own TopMetal2 holds nothing but the straps, and these connections
must be checked by DRC on the merged layout. Every strap must be connected.
A strap fed at its two ends only carries about 4.4 mA at the workload's power
over 1466 um from each end, which by the kit's TopMetal2 sheet resistance of
0.0145 ohm per square adds about 5.9 mV (0.49%) at its middle. This is a hand
estimate. No analysis with end feeds has been run.

The specification's limit of 3% static drop per rail is shared as 1.5% in a
partition and 1.5% in the top, since the drops of the two levels add. Sign-off
used the testbench's workload activity at the typical corner. The block's
figure adds the drops of the two levels rail by rail. The measured figures
are sign-off's in R61.

==================================== ======== ===========================
Share                                Budget   Measured
==================================== ======== ===========================
partition, fed at its TopMetal1 pins 1.5%     0.037% (VSS), 0.028% (VDD)
top, with the partitions' current    1.5%     0.229% (VSS), 0.202% (VDD)
block                                3%       0.266% (VSS), 0.230% (VDD)
==================================== ======== ===========================

The top's worst points in R61 lie beside the ``clk_core`` pin by the east
edge, 2.75 mV on VSS at the buffer that ends the delay chain of the
``clk_core`` root (x = 3,010.8 um, y = 1,817.8 um) and 2.43 mV on VDD at a
``clk_core`` pad buffer beside it (x = 3,014.9 um, y = 1,822.5 um). In R57
they lay at the same root buffer and a trunk buffer beside it (3.06 and
2.72 mV), and in R52
they lay at the same root buffer and a small buffer that it drives (2.56 and
1.99 mV).
In the first clean build of release 1.3 (R43) they lay at the ``clk_core``
trunk buffers by the east edge (2.91 and 2.37 mV), in its build of record R45 at the first buffer of the
``clk_core`` tree at the column's west edge (2.12 and 1.59 mV), and R33
(release 1.2) had 1.52 and 1.31 mV at the trunk buffers. As the rest of this
section shows for R29 and R33, the top's figure follows where a few strong
clock buffers stand, and can move by a factor of two between builds with the
same grid. In R29 sign-off gave the top 0.267% on VSS (3.21 mV) and 0.236%
on VDD (2.83 mV) at the same place. The difference comes from where the tree's buffers were placed, and not from
the grid, the power or the partitions. Both builds have the same supply
wiring (the special nets of the two DEF files are equal), the same sources
and layer resistances in sign-off's analysis, and the same power (244.4 and
244.6 mW, of which the top's own cells draw 10.3 and 10.4 mW and its clock
buffers 3.3 and 3.4 mW). The drop analysis reads no parasitics, so the
extraction enters only through the power.

Sign-off's drop check was run again alone (``--only ir``) on both builds,
with one input changed at a time. The partitions' current does not reach the
worst points: R29 gives 3.21 and 2.83 mV with each partition at 58.5 mW and
with none, and R33 gives 1.52 and 1.31 mV either way, because each partition
draws its current through its own TopMetal1 pins where the TopMetal2 straps
cross them. With the powers of the 23,506 instances that both builds name
exchanged between them, R29's layout gives 3.37 and 2.83 mV and R33's 1.57
and 1.31 mV, so the layout decides. East of the last VSS TopMetal1 strap
(x = 2,896.48 um) the rails reach the cells from one side only, through up
to 45 um of Metal1 and a via stack two cuts wide. In R29 five of the tree's
``sg13g2_buf_16`` stood in the two rows on the VSS rail at y = 1,772.82 um,
which carried 165 uW there, and five more on the next rail north (143 uW).
In R33 the tree's buffers there stand one to three to a rail over nine
rails, with at most 67 uW on any rail.

The top's figure therefore follows the legalized positions of a few clock
buffers beside the ``clk_core`` pin, and can change by a factor of two
between builds with the same grid. R33's top was synthesized again against
the partition's new timing views and placed afresh. Both figures stay below
a fifth of the top's 1.5% share.

The flow's figure of record for the partition is that of ``make ir`` on a
build of commit 3658d76 whose stage summaries equal those of R61. With the
same workload's activity, simulated on the routed netlist of ``u_remote0``
(44.2 mW), and the kit's sheet and via resistances, the place-and-route
tool's ``analyze_power_grid`` gives 0.51 mV (0.047%) on VDD and 0.75 mV
(0.069%) on VSS at the slow corner (1.08 V), with the sources on
the partition's TopMetal1 pins. The layout flow's finish stage read 2.82%
and 3.03% on the partitions of R29 and R33, but with the timer's default
activity and the estimates' layer resistances, which the floorplan manual
compares input by input (section Power grid).

``make ir-top`` gives the flow's figure for the top. ``make activity-top``
runs the same workload with the routed top netlist as the testbench's
``dut`` and the four partitions as RTL, in about eight minutes, and
annotates all 121,872 pins of the top on the same build. The analysis
then reads that activity into the finished top at the slow corner, with the
kit's resistances and the sources on the TopMetal2 straps. Each partition
draws the 44.2 mW of the partition's own analysis (``make ir``), which the
solver spreads over the partition's supply pins, as sign-off does with the
partition's 58.7 mW. This gives 2.57 mV (0.238%) on VDD and 3.30 mV
(0.306%) on VSS at ``clk_core`` trunk buffers beside the ``clk_core`` pin
(x = 2,999 and 3,011 um, y = 1,821 and 1,818 um), with 184.0 mW in all
(R61's layout). In R57 it gave 3.71 mV (0.344%) and 4.10 mV (0.380%) at
trunk and root buffers there, and in R52 2.04 mV (0.189%) and 3.24 mV
(0.300%) at the same buffers. On
R45 it gave 1.65 mV (0.153%) and 2.45 mV (0.227%) at the first buffer of the
``clk_core`` tree at the column's west edge, and on R33 1.90 mV (0.176%) and
2.66 mV (0.246%) at the ``clk_core`` root buffers by the east edge and at
that first buffer.

The flow's figures differ from sign-off's, higher for the top and about
equal for the partition in R52, because the place-and-route tool's solver
models the grid more coarsely (31,523 resistors on the top's VSS against
205,879 in sign-off's). On sign-off's own database, powers,
sources and resistances it gives the top 2.13 mV on VDD and 3.01 mV on VSS
against sign-off's 1.31 and 1.52 mV, and the partition 0.871 and 0.549 mV
against 0.532 and 0.516 mV. The flow's figures are estimates, and
sign-off's remain the figures of record.

The block's budget uses the whole 3% and leaves no share to the chip.
Against the drop measured in R61, the chip's own network up to the block's
TopMetal2 pins may take what is left, 2.73% on VSS and 2.77% on VDD,
provided that it feeds every strap as sign-off assumed.

Clocks
------

=========== ========= ===================================== =========================
Clock       Period ns Pin                                   Source
=========== ========= ===================================== =========================
clk_core    7.692     east edge, Metal3, mid-height         chip PLL
pclk        20.0      north edge, Metal2                    asynchronous to the others
clk_half    15.384    none                                  divide-by-2 in ``crg``
clk_quarter 30.768    none                                  divide-by-4 in ``crg``
=========== ========= ===================================== =========================

Every tree of the block, the divided ones included, starts at the clk_core or
pclk pin. The timing views carry the insertion delay as clock tree paths of
the two pins, un-derated and against the input slew. The clock report gives
the flat arrivals with the late derate of 5%. Both are in ns, from the
hand-off of R33.

=============================================== ================= ================ =================
Figure                                          Slow              Typ              Fast
=============================================== ================= ================ =================
clk_core tree path in the view, latest sink     3.092             1.940            1.301
clk_core tree path in the view, earliest sink   0.082             0.053            0.038
pclk tree path in the view, latest sink         0.873             0.557            0.377
clk_core minimum period in the view             7.614             4.816            3.233
clk_core registers, latest                      3.285                              1.379
divided-clock registers, latest                 3.267                              1.365
memory clock pins, latest                       3.306                              1.388
partition clock pins, latest                    1.648                              0.687
skew within a domain, worst (clk_core)          0.487                              0.212
skew on ratio paths, worst                      0.207                              0.079
=============================================== ================= ================ =================

The tree paths are read at zero input slew. At 0.33 ns the latest clk_core sink
moves to 3.241 ns at the slow corner. The view's clk_core tree path covers the
clk_core sinks only. The latest divided-clock sink (the clk_half write clock
of ``u_bins0`` in ``u_remote2``, 3.306 ns) lies 0.011 ns beyond the latest
clk_core sink at the slow corner. The limits are 5.1 ns of insertion delay
and 0.7 ns of skew. The skew on ratio paths leaves out the enables of the
clock gates in each partition's bin writer and occasion summary, whose clock
pins stand above their registers in the tree (up to 1.024 ns and 0.827 ns
early at the slow corner). These enable paths are timed as usual.

Both slow views meet the 7.692 ns period in R61. The top's slow view, timed
with the hand-off's slow parasitics (the typical extraction with its
capacitance and resistance scaled by the kit's maximum set), gives a minimum
period of clk_core of 7.598 ns, and the partition's own slow view, which
the top's layout read, 7.560 ns (7.638 and 7.638 ns in R57). Flat timing
through both levels (``make flat-timing``) gives these slacks in R61:

================================ ============== =============
Parasitics of both levels        Setup, slow    Hold, fast
================================ ============== =============
hand-off's (C and R scaled)      +0.094         +0.072
sign-off's own (C alone scaled)  +0.160         +0.069
================================ ============== =============

Sign-off scales the capacitance alone (0.88 and 1.12). The worst flat setup
path under both sets of parasitics runs in the top's combiner, from
``bin_sum[3][1]`` into ``total_real[26]``. The worst flat hold path under
sign-off's parasitics is a clk_core path of ``u_remote1`` from its FFT
stage 3 into ``u_bins0.read_data_q[15]``, and under the hand-off's the
combiner's ``valid[0]`` into ``bin_real[3][11]``. Both sets of parasitics are
estimates from one typical extraction, and the two figures bracket what a
chip's own extraction may find. Sign-off's timing of each level found 0.375
ns of setup slack in the partition and 0.463 ns in the top at the slow
corner, and 0.083 ns and 0.102 ns of hold at the fast corner.

The dividers restart on a rising edge of ``div_sync``, which is timed on
clk_core and must reach the block within 3.85 ns of the clk_core edge that
launches it. It must be low on the edge before, and may stay high for one
cycle or more. Both divided clocks rise together on the fourth clk_core edge
after the edge that samples ``div_sync``, and from then on clk_half rises on
every second and clk_quarter on every fourth clk_core edge. A ``div_sync``
that finds the dividers in phase changes nothing, and one that does not
stretches the low phase of the divided clocks and never shortens a cycle.

The chip's own divide-by-2 clock (west deframers, east link) and divide-by-4
clock (remote-management unit) must rise on exactly these clk_core edges. The
chip therefore sends one ``div_sync`` pulse to its own dividers and to all
four blocks, sampled on the same clk_core edge, and its dividers must follow
the same rule. A port on a divided clock is then sampled and driven on the
clk_core edges where the chip's clock of that ratio rises.

Note that the dividers and their restart counter have no reset, so a
four-state gate-level simulation that starts from unknown values must send one
``div_sync`` while ``rst_n`` is low, at least five clk_core cycles before its
release. Otherwise the divided clocks and resets are unknown for a few cycles
after the first ``div_sync``, and the outputs can stay unknown until the next
``rst_n``.

Reset and start-up
------------------

``rst_n`` and ``presetn`` are active low and asserted asynchronously. Each
release is synchronized in every domain that the reset clears.

1. Start clk_core and pclk with ``rst_n`` and ``presetn`` low, and
   ``test_mode`` and ``scan_en`` low. Hold ``rst_n`` low for at least three
   rising pclk edges, because the synchronizer of the datapath's reset view
   has no reset and takes its value from the view.
2. Release ``presetn``, then ``rst_n``.
3. Send ``div_sync`` at least one clk_core cycle after ``rst_n`` rises. A
   ``div_sync`` during the reset does not count. The divided domains leave
   reset together on the eighth clk_core edge after the edge that samples it,
   a common rising edge of both divided clocks.
4. Write the configuration registers, then ``COMMIT`` with the number of the
   first occasion that uses them, and wait until ``STATUS`` bit 0 reads 0.
5. Start traffic on the west ports. A port opens once a configuration is
   loaded (``STATUS`` bit 2), and its first block is accepted only if its
   first bin follows a cycle with the valid low (specification, section
   Resets).

A commit must be loaded before the first bin of the occasion that it names
reaches any remote, within the further limit that the specification gives
under Configuration. All four partitions and the top then change settings at
that occasion. A partition without a block in it changes at its next block,
however long its remote has sent nothing, and the top, when every block of it
is dropped, at the next occasion that it opens.

============ ====================================================================
Reset alone  Effect
============ ====================================================================
``rst_n``    Resets the clk_core, clk_half and clk_quarter domains of the
             partitions and the top. Blocks and occasions in flight and waiting
             reports are lost, the counters are cleared, and ``east_valid`` and
             ``rpt_valid`` are low. The dividers keep their phase, and the APB
             registers and the held commit are kept. After the release the block
             reloads the held commit, and the divided domains stay in reset
             until the chip sends ``div_sync`` again.
``presetn``  Returns the APB registers to their defaults and holds APB accesses
             with ``apb_pready`` low until the pclk domain leaves reset. The
             datapath runs on with its copy of the configuration until the next
             commit.
``div_sync`` Aligns the dividers and resets nothing.
============ ====================================================================

Port timing
-----------

Each group is timed at the block's boundary on the clock given below, with the
budget that the chip may use outside the block. An input may arrive up to its
budget after the launching edge, and an output leaves the block so that its
budget remains before the capturing edge.

The budgets count from the clock arrival at a reference register of each
clock, not from the clock pin. The constraints choose it each time they are
read, as the register whose clock arrival lies closest to the mean arrival of
all sinks of that clock in the timing that is loaded. Another corner, set of
parasitics or tool can therefore choose another register at about the same
arrival. In R29 the flat timing of the check of the views chose these
registers, with their late arrivals in ns. The check of R33 does not list
its choice.

=========== ========================================================================== ===== ========================================================= =====
Clock       Slow corner                                                                Late  Fast corner                                               Late
=========== ========================================================================== ===== ========================================================= =====
clk_core    ``u_remote2/u_pipe0.u_fft_sdf.g_stage[7].u_stage.mem_wr_data[29]$_DFF_P_`` 3.115 ``u_remote2/u_pipe0.u_peak_search.power[10]$_DFF_P_``     1.303
clk_half    ``u_remote3/u_bin_writer.done_first1[12]$_DFF_P_``                         3.133 ``u_remote3/u_bin_writer.energy1[24]$_DFF_P_``            1.302
clk_quarter ``u_remote1/u_peaks.read_data_q[24]$_DFF_P_``                              3.112 ``u_remote2/u_report_reader.g_entry[1].entry[4]$_DFF_P_`` 1.304
pclk        ``u_apb_regs.roots_lo[5]$_DFFE_PN0P_``                                     0.913 ``u_apb_regs.roots_lo[28]$_DFFE_PN0P_``                   0.384
=========== ========================================================================== ===== ========================================================= =====

============== ============ ============ =========== ==================================
Group          Clock        Budget (ns)  View arcs   Chip multicycle, setup and hold
============== ============ ============ =========== ==================================
west inputs    clk_half     6.9          clk_core    2 and 1
east outputs   clk_half     7.7          clk_core    2 and 1
report port    clk_quarter  12.3         clk_core    4 and 3
APB            pclk         8.0          pclk        none
``div_sync``   clk_core     3.85         clk_core    none
============== ============ ============ =========== ==================================

``rst_n`` and ``presetn`` are asynchronous. ``test_mode`` and ``scan_en`` are
static and low in the functional mode.

The views relate every arc of the west, east and report ports to clk_core,
because the divided clocks are made inside the block. The chip defines its
divided clocks as clocks generated from clk_core and gives every crossing
between them and the view 2 (clk_half) or 4 (clk_quarter) clk_core cycles for
setup, with hold checked on the launch edge. These multicycle paths are valid
because the block's registers on those ports change and sample only on the
clk_core edges where the divided clock rises, and ``div_sync`` puts the
chip's divided clocks on the same edges. The budgets hold when the chip's
registers on the ports are clocked at about the block's own latency, the
arrival of these registers, 3.11 to 3.13 ns after clk_core and 0.91 ns after
pclk in R29 (late arrival at the slow corner). A chip with an earlier tree
must meet the view's hold arcs, read at zero slew in R33 up to 2.13 ns after
the clk_core edge at the west inputs at the slow corner and 0.91 ns at the
fast corner (``west2_bin1[9]``, falling input).

The views were checked against flat timing through both levels, with each view
in a wrapper at the budgets above, the chip's clocks at the block's latency
and the multicycle paths above. A difference is the view's slack minus the
flat slack, and a positive one is optimism. The figures are those of R33.

======== ===== ================= ================ ======================== =======================
Group    Ports View setup, slow  View hold, fast  View minus flat, setup   View minus flat, hold
======== ===== ================= ================ ======================== =======================
west     220   4.981             0.255            +0.001                   -0.001 to 0.000
east     55    5.006             0.324            -0.105 to -0.104         -0.044
reports  50    13.642            0.538            -0.329 to -0.001         -0.110 to 0.000
APB      85    7.368             0.184            -0.116 to +0.001         -0.049 to +0.001
div_sync 1     1.474             0.438            +0.001                   0.000
======== ===== ================= ================ ======================== =======================

On outputs the views are pessimistic by the clock reconvergence credit that
flat timing takes between the launching register and the register that a
budget counts from. They are never optimistic by more than 0.001 ns.

Scan
----

In the shift mode ``test_mode`` and ``scan_en`` are high, ``rst_n`` and
``presetn`` are held high, and clk_core and pclk run at 25 MHz (40 ns). Both
divided clocks are then clk_core through their test muxes, and the reset
synchronizers are bypassed. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``, shifts on the rising edge, holds one clock only and is not
inverted. The constraints of the shift mode give the tester 10.0 ns at every
port. The divider flip-flops and the synchronizers are on no chain, and the
memories' BIST ports are tied off. The functional views have no arcs of the
shift mode. The chip times the shift with the block's shift constraints on its
netlists and parasitics. The table gives the chains of R61.

======= ============ =================== ====================== ====================
Chains  Clock        Flip-flops a chain  In each partition      In the top
======= ============ =================== ====================== ====================
0 to 10 clk_core     1150                251                    146
11      clk_core     1139                250                    139
12, 13  clk_half     2528                623                    36
14      clk_half     2520                621                    36
15      clk_quarter  3552                413                    1900
16      pclk         135                 none                   135
17      pclk         134                 none                   134
======= ============ =================== ====================== ====================

Chains 0 to 15 run through partitions 0, 1, 2 and 3 in order and then through
the top's own flip-flops of the same clock. The longest chain needs 3552
shift cycles.

Antennas
--------

The top places a diode (``sg13g2_antennanp``) beside every partition input
that has a gate, 160 at each partition, because a long top wire into a
partition pin can be discharged only on the top's side of the pin. The
partitions' clock pins have none, so that their trunks stay balanced.

The partition's route places the first cell behind each signal input, a
buffer or a delay cell, beside the pin. The top's check counts the partition
pin's gate area on every layer and adds the partition's wire up to that cell
to the top's net, so this wire is kept short. The largest ratio that the
partition's abstract gives (``ANTENNAMAXAREACAR``) is then 64, on
``cfg_srs_len[0]``. In R33 the top's route ended with no antenna violation,
after the router's repair had added 18 diodes of its own, and the antenna
checks of sign-off passed at both levels.

The block has no diode at its own input pins. A chip wire into an input pin
ends on the gates behind it, which for every signal input except the test
controls belong to one port buffer of the top. The abstract gives the gate
area (``ANTENNAGATEAREA``) of every input and the ratio that the block's own
wire already uses (``ANTENNAMAXAREACAR``), up to 184 on ``apb_pwdata[24]``
in the abstract of R33, whose figures the table gives.

=============================== ========================
Inputs                          Gate area (um²)
=============================== ========================
signal inputs                   0.109 to 0.315
``test_mode``                   0.967
``scan_en``                     0.181
``clk_core``, ``pclk``          1.451
=============================== ========================

The outputs give their diffusion area, 0.677 to 0.709 um². The chip's
router must read these and place its own diodes or layer jumpers on long wires
into the block's inputs. The three ``apb_pprot`` inputs drive no gate.
