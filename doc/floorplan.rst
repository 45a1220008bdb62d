Huambo-ULC floorplan and clocks
===============================

The block is a column of four identical partitions (``ulc_remote``) along the
west edge of the die, with the top's own logic (``huambo_ulc``) in a narrow
column on the east. Bins enter each partition from the west, flow east
through its memories and correlator, and leave on its east edge, where the
top's column collects them. The layout scripts are in ``flow/`` and find
every object by query. The figures below are from run R05 of the run table,
at the slow corner with 5% on-chip variation unless stated.

Partition
---------

Outline
~~~~~~~

The partition's core holds its synthesized cells and its seven memories at a
starting utilization of 62%, as the Huambo-ULC specification requires (section
Floorplan). Its aspect follows from the top, because four partitions stacked
with their channels, beside the top's column, must give a die 1.2 times as
tall as it is wide. With the core area A, the core height h and width A/h, the
partition margin m, the channel c between partitions, the top's margin t and
the column width w, the die height is 4h + 8m + 3c + 2t and the die width is
A/h + 2m + c + w + 2t. Setting the height to 1.2 times the width gives

    4h² + (8m + 3c + 2t − 1.2 (2m + c + w + 2t)) h − 1.2 A = 0

which the floorplan script solves before it snaps the core to whole sites
and rows.

The table gives the outline of release 1.1, derived from the netlists of
commit d1ca8e8 by ``scripts/outline.py``, with the utilization measured in
the clean build R26 (commit c405f97).

====================================== ==================
Quantity                               Value
====================================== ==================
Standard cells as synthesized          541,088 um²
Memories (two 512x32, five 256x32)     782,633 um²
Core area at 62%                       2,135,035 um²
m, c, t, w                             3.78, 20, 10, 300 um
Core (223 rows)                        2,543.04 x 842.94 um
Partition die                          2,550.72 x 850.50 um
Measured starting utilization          61.76%
Utilization after routing              68.7%
====================================== ==================

Memories
~~~~~~~~

The memories stand in two rows along the north and south core edges, with
their pin edges turned to the logic between them. Each row holds one
antenna's bin memory at the west end, where the bins arrive, and the two
delay-line memories of the pipeline east of it. The peak memory stands at
the east end of the middle band, next to the report and summary ports.

=========== ================ ====== =========== ==========================
Instance    Macro            Row    Orientation Position
=========== ================ ====== =========== ==========================
``u_bins0`` 512x32 two-port  north  R0          west core edge
``u_fft0``  256x32 two-port  north  R0          east of ``u_bins0``
``u_fft1``  256x32 two-port  north  R0          east of ``u_fft0``
``u_bins1`` 512x32 two-port  south  MX          west core edge
``u_fft2``  256x32 two-port  south  MX          east of ``u_bins1``
``u_fft3``  256x32 two-port  south  MX          east of ``u_fft2``
``u_peaks`` 256x32 two-port  middle R0          20 um from the east edge
=========== ================ ====== =========== ==========================

The channels between neighbours in a row are 20 um (20.11 and 20.05 um as
placed), within the 40 um limit. Rows are cut 10 um to each side of a
memory and 7.56 um above and below it, so that no cell sits against a
memory's pins.

A memory moves off its core edge, by less than a routing cell, where its
pin edge would lie in the far half of a global-routing cell (7.2 um). Such a
cell is almost wholly under the memory, and the wires to the pins then
crowd the cell beside it, which overflowed at the north bin memory's clock
pin on the outline of release 1.1 (run record R24). On that outline ``u_bins0`` stands
2.35 um below the north core edge, ``u_fft2`` and ``u_fft3`` 5.05 um above
the south core edge, and the other memories on their edges.

Pins
~~~~

The west ports (``west_bin0``, ``west_bin1``, ``west_valid``, ``west_tag``)
are on the west edge and every other signal port on the east edge, all on
Metal3. The three clock ports stand at the middle of the east edge, 6.72 um
apart, where the top's clock trunks end. Every other port meets a buffer
before any logic, except the test controls, which are constant in each
mode.

Pin positions are frozen with the outline. Each level has a pin file
(``flow/ulc_remote/pins.csv`` and ``flow/huambo_ulc/pins.csv``) that holds
the layer, edge, order, centre and size of every signal pin as the
floorplans of run R29 (commit 76597ce) placed them, and the floorplan stage
places every pin from it, so that a new netlist or new partition views move
no pin. A port without an entry, an entry without a port or a pin off its
layer's tracks stops the floorplan, and so does a partition pin in a stretch
of edge that the memories close (the west edge level with the bin memories
and the east edge level with the peaks memory). The floorplan check compares every
placed pin with its file. ``make pin-files`` writes both files from a build,
and Huambo-ULC pin positions lists every pin of both levels.

Top
---

Outline and partition column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads the partition's abstract and places the four copies in one
column along the west core edge, behind a strip of rows for the west ports'
buffers, with the remaining height shared out as equal channels. The column
of the top's own logic lies east of them. The channels beside and between
the partitions have no rows, so that no top cell stands where it could only
be reached through a partition, and no rail or supply via stack takes the
channels' tracks, which the wires between the partitions' pins and the
column need (run record R21).

============================== ===============================
Quantity                       Value
============================== ===============================
Die                            3,026.88 x 3,632.16 um
Height over width              1.200
Top core margin                10.08 um
Port strip west of partitions  10.08 um
Channels between partitions    22.68 um
Top's column                   323 um wide, full core height
Partition orientation          R0 (all four)
============================== ===============================

``u_remote0`` stands at the north end, nearest the report and APB pins on
the north edge, and ``u_remote1`` to ``u_remote3`` follow southwards in
order. A scan chain then runs once down the column, through partitions 0 to
3, and ends in the top's own flip-flops near mid-height.

Pins
~~~~

Each west pin stands level with the partition pin that it feeds, on the same
layer, so that the pin, its buffer in the strip and the partition pin lie on
one line. The partition blocks every layer over its area, so the strip cannot
carry a bus along the edge. The report and APB pins (``rpt_*``, ``apb_*``,
``pclk``, ``presetn``) are on the north edge above the column. ``clk_core`` is
at the middle of the east edge, beside the clock and reset unit, and every
other pin is on the east edge. As in the partition, every signal port except
the test controls meets a buffer first. The top's pin file holds these
positions, and the floorplan stops if a west pin in it is not level with its
partition's pin or not on the same layer.

The clock dividers and test muxes of ``crg`` are fixed 40 um inside the
east core edge, in the rows nearest the ``clk_core`` pin, before placement,
and the rest of ``crg`` is placed around them.

Power grid
----------

Both levels use Metal1 rails of 0.44 um along every row. The static drop is
shared as 1.5% in a partition and 1.5% in the top, as the specification
gives (section Power).

========= ============================================ ====================
Level     Grid                                         Worst static drop
========= ============================================ ====================
partition TopMetal1 straps of 2.2 um at a 25.2 um      0.76 mV (0.070%) VDD,
          pitch, which are the supply pins, joined to  0.49 mV (0.045%) VSS,
          the rails by via stacks of five cuts on      workload activity,
          each of Via1 to Via4 and two on TopVia1.     slow corner (R33)
          Metal5 straps of 2.0 um at a 12 um pitch
          cross the memories' Metal4 supply pins and
          join TopMetal1.
top       TopMetal1 straps of 2.2 um and TopMetal2     4.6 mV (0.43%) VDD,
          straps of 4.0 um, both at a 75.6 um pitch.   11.6 mV (1.08%) VSS,
          TopMetal2 carries the supply over the whole  default activity,
          die and joins the partitions' TopMetal1      slow corner (R29)
          pins where it crosses them. The via stacks
          from TopMetal1 to the rails are two cuts
          wide, so that each leaves the upright
          routing tracks beside it free.
========= ============================================ ====================

The partition's figure is that of ``make ir`` on the routed partition of
the clean build R29 (commit 76597ce), in run R33. ``make activity`` runs
the testbench's ``workload`` run with the routed netlist of the partition as
``u_remote0`` (the other three partitions keep their RTL) and writes the
switching activity of that instance as SAIF. The place-and-route tool's
``analyze_power_grid`` (``tools/README.rst`` names the tool) then reads it
into the finished database with its extracted parasitics, at the slow corner
(1.08 V), with the kit's sheet and via resistances and the sources on the
TopMetal1 straps. The activity covers all 152,346 pins of the partition, and
puts 44.1 mW on it. The worst points lie where ``clk_core`` enters at the
east edge (about 2520 to 2546, 400 um on VDD and 2521, 314 um on VSS), at
the clock port's buffers and the first buffers of its tree, partly east of
the last strap, which the rails reach from one side only. The check fails
when less than 95% of the pins are annotated or either rail exceeds 1.5%.

The top's figure is still the finish stage's, with the timer's default
activity and the estimates' layer resistances, and counts the top's own
cells only, since the partition's timing views carry no power (run record
R14). It rests on the same resistances as the partition's second figure
below, and was not analysed again in R33. Sign-off's figures for both
levels, with the workload's activity at the typical corner, are in the
integration notes.

The finish stage of each level still reports the drop with the default
activity as a second figure. In R29 it gave the partition 2.82% on VDD and
3.03% on VSS, which rested on two things, as changing one input at a time
on the same database shows (run R33):

============================================== ======= ======== ========
Analysis of the routed partition of R29        Power   VDD      VSS
============================================== ======= ======== ========
finish stage: slow, default activity,          398 mW  2.82%    3.03%
estimates' resistances, sources on the straps
the same, fed over the whole straps            398 mW  2.82%    3.03%
the same, kit resistances                      398 mW  2.79%    2.86%
the same, kit metals with the estimates' vias  398 mW  0.62%    0.61%
the same, kit vias with the estimates' metals  398 mW  5.64%    5.54%
the same, typical corner (1.2 V)               429 mW  2.01%    1.99%
the same, workload activity                    44.1 mW 0.241%   0.106%
workload activity and kit resistances (record) 44.1 mW 0.070%   0.045%
the record at the typical corner               53.4 mW 0.072%   0.046%
============================================== ======= ======== ========

Activity is the larger factor. The default activity puts 398 mW on the
partition, nine times the workload's 44.1 mW at the same corner, and 270 mW
of it in combinational cells, where the workload has 8.6 mW. It also moves
the worst drop into the twiddle multipliers of FFT stages 4 to 6 between
the memory rows (x = 300 to 1020 um), where 1,456 cells see more than 10 mV
on VDD and 1,518 on VSS. With the workload's activity the drop there is at
most 0.22 mV.

The resistances are the other. The database carries the per-length values
that the platform's ``setRC.tcl`` sets for the estimates, and the analysis
takes them: Metal1 at 1.37 ohm a square against the kit's 0.135, Metal2 to
Metal5 at 0.13 to 0.51 against 0.103, and the vias at 2 ohm a cut against
20. The two errors nearly cancel under the default activity, but they put
the drop in the wrong place: with the kit's values most of it lies in the
via stacks from the rails to TopMetal1 (about 18 ohm each), and little along
the rails. ``make ir`` therefore sets every layer to the kit's technology
LEF.

Where the supply enters makes no difference. Sources at the tool's spacing
along the TopMetal1 straps and sources over the whole straps give the same
drop, because the drop lies below the straps. The partition has no pads.
Its supply comes from the top's TopMetal2 straps where they cross its pins,
and the drop in the top's grid is the top's share. Run record R14 put the
difference between the flow and sign-off down to the feed model, but it
comes from the activity and the resistances.

Sign-off gives the partition 0.044% at the typical corner, with 58.5 mW
from the activity of its own simulation. With sign-off's per-instance
powers of R29 and the kit's resistances at the typical corner, the flow's
analysis reads 0.073% on VDD and 0.046% on VSS. The rest of the difference
on VDD was not traced.

The partition's straps were first at a 37.8 um pitch, which gave 1.7% on
VDD and 1.9% on VSS with the default activity, most of it along the Metal1
rails between two straps. That reading rested on the estimates' Metal1
resistance, ten times the kit's. The 25.2 um pitch stays, since the grid
meets the share by a wide margin with the workload's activity, and no grid
change was made in R33.

Clocks
------

Top
~~~

``clk_core`` enters at the middle of the east edge. A strong buffer
(``sg13g2_buf_16``) right at the pin drives everything, so the port's own
net stays a few microns long. The two divider flip-flops are clocked from
that buffer directly. Each divider output drives its test mux alone, a
small buffer beside the flip-flop takes the divider logic's loads, and a
strong buffer at each mux output starts the divided clock, because the mux
is a weak cell.

The divided clocks therefore start about 0.8 ns after ``clk_core`` at the
same point. ``clk_core``'s trunks and the top's ``clk_core`` tree get that
delay once, at the root, as a chain of small buffers ending in a strong
one, all at one place so that routing barely moves it.

Each of the twelve partition clock pins has a trunk of its own, made of strong
buffers at most 900 um apart, the first beside its domain's root and the last
beside the pin, and routed on TopMetal1 along the column and Metal5 across it.
The top's own registers get trees from the tree builder, with clusters of
eight sinks and buffers up to 1,000 um apart, on Metal4 to TopMetal1.

The trees are then put in step at the slow corner. The target is the latest
of the top's register means and of each partition's registers as reached
through their trunk (the partition pin's arrival plus the mean latency of
the partition's registers behind it). The top's trees are delayed at their
root, and each trunk at its head, so that the last repeater still drives the
partition pin.

Partition
~~~~~~~~~

Each clock port gets a strong buffer beside it, so the partition loads the
top's trunk with one input and its latency hardly moves with the incoming
edge. The three trees are built by the tree builder on Metal4 and Metal5,
with clusters of eight and strong buffers at the root. The ``clk_core``
tree is the deepest, since the pipeline's clock gate drives over four
fifths of its registers across the whole width. ``clk_half`` and
``clk_quarter`` are delayed at their root to its mean, because the top
delivers all three ports in phase.

The memory clock pins are taken off before the trees are built and joined
afterwards by a short branch of repeaters from a tree net that brings them
to their registers' mean, or 0.3 ns before it for the bin memories' read
clocks (``B_CLK`` of ``u_bins0`` and ``u_bins1``), whose read path needs
that lead (specification, section Bin memory read budget). A branch is kept
off nets whose other loads it would delay by more than 10 ps, wherever
another net avoids that.

Paths between two of the three clocks need more hold here than the
partition's own timing shows. The top reaches the three ports by separate
branches about 0.6 ns long at the fast corner, and the on-chip variation of
those branches, with the spread of the ports' arrivals, takes up to 0.1 ns
from such a check. The finish stage therefore times the routed partition
with its own extraction, puts a delay cell (``sg13g2_dlygate4sd1_1``) in
front of each register that captures from another clock with under 0.15 ns
of hold slack, and routes the new nets alone. In run R29 that was six
registers, and flat timing through both levels then gave +0.059 ns of hold
at the fast corner, where the build of R26 without them had -0.004 ns on
the clk_half to clk_core path into ``u_bin_writer.half_seen`` of
``u_remote1``.

Measured insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-clocks`` times both routed netlists together, with their
extracted parasitics, in one session for each corner, and lists the arrival
at every register clock pin and at all 56 memory clock pins. Arrivals are
late arrivals from the clock pin, with the late derate.

============ ======== ======== =================== ===================
Clock        Register Memory   Slow: earliest to   Fast: earliest to
             pins     pins     latest (spread)     latest (spread)
============ ======== ======== =================== ===================
clk_core     14,192   44       2.661 to 3.123      1.157 to 1.382
                               (0.462)             (0.226)
clk_half     6,596    8        2.899 to 3.168      1.254 to 1.400
                               (0.269)             (0.146)
clk_quarter  3,557    4        2.875 to 3.178      1.228 to 1.367
                               (0.303)             (0.138)
pclk         278      0        0.562 to 0.571      0.245 to 0.250
============ ======== ======== =================== ===================

The three datapath clocks together span 2.661 to 3.178 ns at the slow
corner, so no ratio path sees more than 0.517 ns of skew, and the latest
sink is 3.178 ns from its pin, against 5.1 ns allowed. The ``clk_core``
spread includes the bin read clocks, which lead by design. The two divider
flip-flops are clocked at 0.144 ns and are not sinks of any tree.

============================== ============ ===============================
Part of the latest path        Slow (ns)    Notes
============================== ============ ===============================
Pin to partition clock pin     1.39 to 1.63 root, divider and mux for the
                                            divided clocks, matching delay
                                            for clk_core, trunk, padding
Partition pin to its registers 1.46 to 1.51 mean, by clock, including the
                                            port buffer
Top's own registers            2.97 to 3.01 mean, by clock
============================== ============ ===============================

Timed flat, the top's outputs and the partitions' west inputs are held
against the mean clock of all registers of the block, with no credit for a
shared clock path, so the 5% derate acts on the whole 3 ns of clock. Neither
level sees that alone, since each times the other by its views. Before the
fix the flat timing found the east outputs 0.044 ns short of hold at the
fast corner and the west inputs of ``u_remote2`` 0.020 ns short, with each
level's own timing met. Each output on a divided clock and each west input
of a partition therefore gets a delay cell (``sg13g2_dlygate4sd2_1``) beside
its pin, on top of the margin of the hold repair. The flat hold slack is
then +0.043 ns at the fast corner and +0.186 ns at the slow one.

Scan
----

Scan flip-flops are swapped in after the floorplan and stitched by location
after a first global placement, and the design is then placed again around
the new nets. The divider flip-flops and every synchronizer stay off the
chains. Chains keep to one clock, so no lockup latch is needed.

========= ======= =========== ========================= =================
Level     Chains  Clock       Flip-flops on chains      Longest chain
========= ======= =========== ========================= =================
partition 0-11    clk_core    4,979 in 16 chains        545 (limit 1,000)
          12-14   clk_half
          15      clk_quarter
top       0-15    as above    4,633 of the top's own    1,900 of the top's
          16-17   pclk        in 18 chains              own flip-flops
========= ======= =========== ========================= =================

At the top, chain i of the first 16 enters ``u_remote0``, runs through the
four partitions in order and ends in the top's own flip-flops of its clock.
Chain 15 carries 1,900 of the top's ``clk_quarter`` flip-flops behind the
partitions' own, which makes it the longest chain of the block.

What was checked
----------------

The floorplan check (``make check-floorplan-ulc_remote`` and
``check-floorplan-huambo_ulc``) passed at both levels on run R05: starting
utilization, memory rows, orientations and channels, partition column and
channels, the 1.2 ratio, pin sides, routing layers and the scan chains. The
router left no markers at either level. The sign-off command was run with its
slack, clocks and electrical checks alone, and all three passed at both
levels, the partition with +0.214 ns of setup and +0.051 ns of hold slack,
and the top, which times the partition by its views, with +0.847 ns and
+0.093 ns. The drop figures come from the layout tool's own analysis with
default activity. The other sign-off checks, DRC and LVS among them, were not
run on this layout.
