Huambo-ULC floorplan and clocks
===============================

The block is a column of four identical partitions (``ulc_remote``) along the
west edge of the die, with the top's own logic (``huambo_ulc``) in a column
on the east. Bins enter each partition from the west, flow east
through its memories and correlator, and leave on its east edge, where the
top's column collects them. The layout scripts are in ``flow/`` and find
every object by query. Every figure below names the run that gave it, and
most come from the clean builds R52 of release 1.3.2 (commit 5e6e228), R57 of release 1.3.3 (commit 25fddf0) and R61 of release 1.3.4 (commit ccdd78f). Timing
is at the slow corner with 5% on-chip variation unless stated.

Partition
---------

Outline
~~~~~~~

The partition's core holds its synthesized cells, its spare cells and its
seven memories at a starting utilization of 62%, as the Huambo-ULC
specification requires (section Floorplan). Rows are whole, so the
partition's height is set by its row count and its width follows from the
area. The top's die is four partition heights with the channels and margins,
1.2 times as tall as it is wide, and the top's column takes what is left
beside the partitions. With the core area A, r core rows of 3.78 um, the
partition margin m, the channel limit c between partitions, the top's margin
t, the port strip s and the channel k east of the partitions:

    partition core = A / (3.78 r) by 3.78 r
    top die height = 4 (3.78 r + 2m) + 3c + 2t, width = height / 1.2
    column = width − 2t − s − partition width − k

``scripts/outline.py`` (``make outline``) evaluates these on whole sites
(0.48 um) and tracks (0.42 um) from the synthesis report and the spare
cluster of ``flow/flow.mk``, and fails when the top's die exceeds
11,000,000 um² or the partition's 2,300,000 um². At 229 rows the top's die
is 10,994,112 um²; a 230th row makes it 11,088,424 um² and the script
stops. Spare cells and any later growth widen the partition and narrow the
column, never the die.

The table derives the outline from the synthesized netlist of release 1.3,
on which it was frozen. Release 1.3.2 keeps it, and the two utilizations are
those measured in the clean build R52.

====================================== ==================================
Quantity                               Value
====================================== ==================================
Standard cells as synthesized          542,028 um²
Spare cells (32 clusters)              7,316 um²
Memories (two 512x32, five 256x32)     782,633 um²
Core area at 62%                       2,148,350 um²
m, c, t, s, k                          3.78, 40, 10, 10.08, 40 um
Core (229 rows)                        2,482.08 x 865.62 um
Partition die                          2,489.76 x 873.18 um
Measured starting utilization          62.13% (synthesized cells, before
                                       the spare cells are placed)
Utilization after routing              69.4%
====================================== ==================================

The die of release 1.3 is that of release 1.0 again. Release 1.1 recovered
area and made the top's die 10,452,631 um² (2,951.52 x 3,541.44 um, with a
partition of 2,550.72 x 850.50 um and a column of 330.56 um). Release 1.3
spends that area on a column of 466.88 um, which gives the top's routing the
margin that it lacked (see Routing in the column), and on the spare cells.

Memories
~~~~~~~~

The memories stand in two rows along the north and south core edges, with
their pin edges turned to the logic between them. Each row holds one
antenna's bin memory at the west end, where the bins arrive, and the two
delay-line memories of the pipeline east of it. The peak memory stands at
the east end of the middle band, next to the report and summary ports. The
positions are those of the floorplan of R52. The rows hold the same three
macros in the same order and orientation as in release 1.2, and the
narrower partition still leaves 351 um of logic east of them.

=========== ================ ====== =========== ===========================
Instance    Macro            Row    Orientation Position
=========== ================ ====== =========== ===========================
``u_bins0`` 512x32 two-port  north  R0          west core edge
``u_fft0``  256x32 two-port  north  R0          east of ``u_bins0``
``u_fft1``  256x32 two-port  north  R0          east of ``u_fft0``
``u_bins1`` 512x32 two-port  south  MX          west core edge
``u_fft2``  256x32 two-port  south  MX          east of ``u_bins1``
``u_fft3``  256x32 two-port  south  MX          east of ``u_fft2``
``u_peaks`` 256x32 two-port  middle R0          39.73 um from the east edge
=========== ================ ====== =========== ===========================

The channels between neighbours in a row are 20 um (20.11 and 20.05 um as
placed in R52), within the 40 um limit. The peak memory spans y = 234.36 to
371.33 um. Rows are cut 10 um to each side of a memory and 7.56 um above and
below it, so that no cell sits against a memory's pins.

The channel east of the peak memory carries the wires between the east pins
above it and the logic below. A soft blockage over it and its halo keeps it
free while the cells are spread, and only legalization and repair place
cells there. Without it, the build of the mended bin writer of release 1.3.3
put 237 cells into the channel, and global routing left three cells at its
north mouth one track over (run record R55).

The commit queue of release 1.3.4 keeps two more copies of the settings, and
its logic stands north of the peak memory while most settings pins stand
south of it, so more wires pass through the channel. Global routing left its
upright edges one track over with Metal2 reserved at 0.2, and the gcell at
the memory's south-east corner one level track over with Metal3 at 0.3. The
partition now reserves 0.1 of Metal2 and 0.25 of Metal3, which leaves no
gcell over before detailed routing (run record R60).

A memory moves off its core edge, by less than a routing cell, where its
pin edge would lie in the far half of a global-routing cell (7.2 um). Such a
cell is almost wholly under the memory, and the wires to the pins then
crowd the cell beside it, which overflowed at the north bin memory's clock
pin on the outline of release 1.1 (run record R24). On the outline of
release 1.3 ``u_bins0`` stands 3.43 um below the north core edge, ``u_fft2``
and ``u_fft3`` 5.05 um above the south core edge, and the other memories on
their edges.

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
the layer, edge, order, centre and size of every signal pin, and the
floorplan stage places every pin from it, so that a new netlist or new
partition views move no pin. A port without an entry, an entry without a
port or a pin off its layer's tracks stops the floorplan, and so does a
partition pin in a stretch of edge that the memories close (the west edge
level with the bin memories and the east edge level with the peaks memory).
The floorplan check compares every placed pin with its file.

The files of release 1.3 were written from those of release 1.2.2 by
``flow/scripts/pin_outline.py`` (``make pin-outline``), before the first
floorplan on the new outline. Every pin keeps its layer, edge and order. The
partition's east pins move onto its new east edge, 61 um further west, and
keep their heights, since the south memory row and the peaks memory keep
theirs and the north row moves up with the north edge. Its west pins stay.
The top's west pins move onto the lines of their partition pins in the new
stack of partitions, its north pins keep their distance from the east edge
(75.36 um further east) and its east pins their distance from the middle of
the edge (45.36 um further north), where ``clk_core`` enters. Given the old
outlines, the script writes the files of release 1.2.2 again unchanged.
``make pin-files`` writes both files from a build's floorplans, and
Huambo-ULC pin positions lists every pin of both levels.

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

The die is the outline of release 1.3 (``huambo_ulc.DIE_SIZE`` in
``flow/flow.mk``). The other figures of the table are those of the top's
floorplan and floorplan check in R52.

=============================== ======================================
Quantity                        Value
=============================== ======================================
Die                             3,026.88 x 3,632.16 um
Height over width               1.200
Core                            x = 10.08 to 3,016.80 um,
                                y = 11.34 to 3,617.46 um (954 rows)
Port strip west of partitions   10.08 um (partitions at x = 20.16 um)
Channels between partitions     22.68 um, and 22.68 um at the column's
                                north and south ends
Channel east of the partitions  40 um (x = 2,509.92 to 2,549.92 um)
Top's column                    466.88 um wide, full core height
Partition orientation           R0 (all four)
Starting utilization            83.98% (partitions counted whole)
=============================== ======================================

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

Routing in the column
~~~~~~~~~~~~~~~~~~~~~

A partition blocks every layer over its area, so every net between a
partition and the top's logic, and every net between two of the top's cells
at different heights, runs north or south in the 40 um channel east of the
partitions or in the column. ``make column-bands`` counts the nets whose
pins lie on both sides of the middle of each 30 um band of the column, and
``make column-margin`` raises the reserve of the upright layers (Metal2,
Metal4 and TopMetal1) in steps of 0.02 and repeats the global route until a
gcell congests.

In release 1.2 (R33 and R39) the combiner's twelve products and their sum
were spread over about 1,150 um of the 330.56 um column, 450 to 560 of its
own nets crossed each band there, and the 115 to 200 nets that join
partition pins kept to the channel. The margin was +0.00: at +0.02 a gcell
in the channel congested.

Since release 1.3 the place stage holds the combiner's logic to a block
while the placer spreads the cells. Since release 1.3.3 the block holds the
registers of the combiner and of the occasion tracker, which forms the
weights, with their fan-in back to other registers and the partitions'
pins: 20,641 cells of 336,016 um², 357 x 2,354 um at y = 641 to 2,995 um
at a density of 40% in the build of R56. It stands at the mean height of
the partitions' bin pins (``cmb_bin0`` and ``cmb_bin1``), between those of
``u_remote1`` and ``u_remote2``, and spans the column from a lane of 50 um
beside the channel to 60 um short of the east core edge, where the clock
sources and ``egress`` stand. A soft blockage keeps the lane free while the cells are spread. Both
hold only during global placement, so that repair buffers and the legalizer
are free afterwards.

The block cannot be as wide as it is tall. At the placement density of 60%
the combiner alone needs about 303,000 um², a square of 550 um, and the
column is 466.88 um wide. The trials below were judged by ``make
column-margin`` on the global route of each (run records R42 and R55), and
the last is the layout of record.

============================================ ======== =======================
Combiner placement                           Margin   First congested gcells
============================================ ======== =======================
Spread, column of 330.56 um (R39)            +0.00    channel, at +0.02
Block against the channel, 60% (407 x        under 0  2 in the channel before
744 um)                                               detailed routing
Block beside a 40 um lane, 60% (367 x        +0.00    channel and lane beside
825 um)                                               the block, at +0.02
The same with the lane kept free while       +0.00    block's south-west
placing                                               corner, at +0.02
The same at 50% (367 x 990 um)               +0.08    inside the block, under
                                                      a TopMetal1 strap, at
                                                      +0.10
Block against the channel at 50% (407 x      +0.00    channel, at +0.02
893 um)
The lane kept free at 45% (367 x 1,100 um)   +0.10    inside the block, at
                                                      +0.12
The same, build of record R52 (367 x 1,097   +0.10    two gcells inside the
um)                                                   block, at +0.12
The same on the netlists of release 1.3.3    +0.08    block's south edge and
(367 x 1,102 um)                                      the lane, at +0.10
The tracker's weight sets in the block at    +0.10    at +0.12
42% (367 x 1,581 um)
The whole tracker in the block at 45% (367   +0.08    inside the block, at
x 2,034 um)                                           +0.10
The whole tracker in the block at 42% (367   +0.14    at +0.16
x 2,180 um)
The same on the netlists of the mended       +0.00    one gcell in the
commit rule, with a buffer behind each                block, at +0.02
input port again
The same at 40% (367 x 2,277 um)             +0.12    at +0.14
The same on the final netlists (367 x        +0.08    lane and block's west
2,290 um)                                             edge, at +0.10
The same beside a lane of 50 um (357 x       +0.14    channel and lane, at
2,354 um), the layout of record R56                   +0.16
The same on the netlists of release 1.3.4,   +0.08    two gcells in the
first layout (R60)                                    block, at +0.10
The same with the partition's settings of    +0.10    at +0.12
release 1.3.4, the layout of record R61
============================================ ======== =======================

The lane gives the nets between partitions (configuration roots, scan links
and test controls, 81 to 286 a band in R56) upright tracks beside the channel, and
the lower density lets the block's own upright wires stay inside it. With
the combiner alone, the occasion tracker stood wholly north or south of the
block or on both sides, as the netlist changed from one release to the
next, and its weights crowded the edge that they crossed: on the netlists
of release 1.3.3 the band at the block's south edge carried 1,292 nets. In
the block at 40% the tracker's wires stay inside it, and the block is 2,354
um tall, six and a half times its width. On the layout of release 1.3.4
(R61) the bands across the block carry up to 1,061 nets (y = 1,661 to 1,691
um). The margin as the script defines it, the last clean step before the
first congested one, is +0.10, the value aimed at (+0.14 in R56). At +0.12
one gcell congests. On the first layout of the commit queue's final RTL the
margin was +0.08, with two gcells inside the block's west part at y = 1,346
to 1,361 um congesting at +0.10, and the layout of record came from the
partition's settings that followed (run record R60). The router's result is not monotonic in the
reserve and moves with the placement of the block's cells from one
synthesis to the next. The top starts detailed routing with no congested
gcell.

Power grid
----------

Both levels use Metal1 rails of 0.44 um along every row. The static drop is
shared as 1.5% in a partition and 1.5% in the top, as the specification
gives (section Power).

========= ============================================ ====================
Level     Grid                                         Worst static drop
========= ============================================ ====================
partition TopMetal1 straps of 2.2 um at a 25.2 um      0.51 mV (0.047%) VDD,
          pitch, which are the supply pins, joined to  0.75 mV (0.069%) VSS,
          the rails by via stacks of five cuts on      workload activity,
          each of Via1 to Via4 and two on TopVia1.     slow corner (R61)
          Metal5 straps of 2.0 um at a 12 um pitch
          cross the memories' Metal4 supply pins and
          join TopMetal1.
top       TopMetal1 straps of 2.2 um and TopMetal2     2.57 mV (0.238%) VDD,
          straps of 4.0 um, both at a 75.6 um pitch.   3.30 mV (0.306%) VSS,
          TopMetal2 carries the supply over the whole  workload activity,
          die and joins the partitions' TopMetal1      slow corner (R61)
          pins where it crosses them. The via stacks
          from TopMetal1 to the rails are two cuts
          wide, so that each leaves the upright
          routing tracks beside it free.
========= ============================================ ====================

Both levels keep the layers, widths and pitches of release 1.2, and the
straps are placed again from the core's origin on the new outlines. The
partition's figure is that of ``make ir`` on a build of commit 3658d76 whose
stage summaries equal those of the clean build R61, and the
R33 figures of release 1.2 below are kept where this manual compares with
them. ``make activity`` runs the testbench's ``workload`` run with the routed netlist of the partition as
``u_remote0`` (the other three partitions keep their RTL) and writes the
switching activity of that instance as SAIF. The place-and-route tool's
``analyze_power_grid`` (``tools/README.rst`` names the tool) then reads it
into the finished database with its extracted parasitics, at the slow corner
(1.08 V), with the kit's sheet and via resistances and the sources on the
TopMetal1 straps. The activity covers all 155,590 pins of the partition, and
puts 44.2 mW on it. The worst point on VSS is an input buffer by the east
edge at (2,484, 405 um), east of the last strap, which the rails reach from
one side only, and that on VDD a clock tree buffer at (1,727, 370 um). In
R33 the worst points lay at the clock port's buffers, 0.76 mV on VDD and
0.49 mV on VSS. The check fails when less than 95% of the pins are annotated or either rail
exceeds 1.5%.

The top's figure is that of ``make ir-top`` on the same build.
``make activity-top`` runs the same workload with the routed top netlist and
the four partitions as RTL, and the analysis reads its activity (all 118,033
pins) into the finished top, with the kit's resistances and the sources on
the TopMetal2 straps. The partition's timing views carry no power, so each
partition instance draws the 44.2 mW of ``make ir``, spread over its supply
pins, and the block draws 184.0 mW in all. Both worst points lie at
``clk_core`` trunk and root buffers by the east edge, beside the ``clk_core``
pin (at 2,999 and 1,822 um on VDD, 3,011 and 1,818 um on VSS). On the top of
release 1.3 (R45) they lay at the first buffer of the ``clk_core`` tree at
the column's west edge, 1.65 mV on VDD and 2.45 mV on VSS, and in R33 they
were 1.90 and 2.66 mV at the ``clk_core`` root buffers and at that first
buffer, so the figure follows where a few strong clock buffers stand.
Sign-off's figures for both levels, with the workload's activity at the
typical corner, are in the integration notes.

The finish stage of each level still reports the drop with the default
activity as a second figure. In R29 and again in R33 it gave the partition
2.82% on VDD and 3.03% on VSS. That figure rested on two things, as changing
one input at a time on the routed partition of R29 shows. The first and the
last row are also those of the R33 build, and the other rows were not
repeated on it.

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

Sign-off gives the partition 0.044% at the typical corner in R29 and R33,
with 58.5 mW from the activity of its own simulation. With sign-off's
per-instance powers of R29 and the kit's resistances at the typical corner,
the flow's analysis reads 0.073% on VDD and 0.046% on VSS. The rest is the
solver's. Given sign-off's own database, powers, sources and resistances,
the place-and-route tool's ``analyze_power_grid`` reads 0.871 mV (0.073%) on
VDD and 0.549 mV (0.046%) on VSS, where sign-off reads 0.532 and 0.516 mV.
Its model of the grid is coarser (31,523 resistors on the top's VSS against
sign-off's 205,879), and it reads the top 1.6 to 2 times higher in the same
way (integration notes, section Power).

The partition's straps were first at a 37.8 um pitch, which gave 1.7% on
VDD and 1.9% on VSS with the default activity, most of it along the Metal1
rails between two straps. That reading rested on the estimates' Metal1
resistance, ten times the kit's. The 25.2 um pitch stays, since the grid
meets the share by a wide margin with the workload's activity, and the grid
of R33 is that of R29.

Spare cells
-----------

Both levels hold clusters of spare cells, so that a small late fix can be
taken in metal alone. The place stage builds them after the scan chains are
stitched and the design is placed again around them
(``flow/common/spares.tcl``), and the legalizer then places them with the
other cells. A cluster holds the kit's common gates and a scan flip-flop
with reset:

==================== ===== =========================================
Cell                 Count Use in a fix
==================== ===== =========================================
``sg13g2_nand2_1``   4     two-input logic, reduction trees
``sg13g2_nor2_1``    4     two-input logic, reduction trees
``sg13g2_inv_1``     2     polarity
``sg13g2_buf_2``     2     loads beyond a gate's reach, delay
``sg13g2_xor2_1``    1     compare, parity
``sg13g2_mux2_1``    1     select, or AND and OR with a tied input
``sg13g2_a21oi_1``   1     AND-OR-invert
``sg13g2_sdfrbpq_1`` 1     a register, with scan and reset
``sg13g2_tielo``     5     the 33 inputs above, at most 8 on each
==================== ===== =========================================

A cluster takes 228.6 um². Its inputs are tied low, its outputs are open,
and every cell is named ``spare_NN_`` with NN the cluster. Gates and tie
cells are dont_touch, so that no repair uses or removes them. The flip-flop
is left free, since a dont_touch flip-flop stops the clock tree builder, and
it stays off the scan chains: present at placement it would be swapped and
stitched with a tied clock. ``make spare-list`` writes each level's list
(``LEVEL_spares.csv``, with name, master, kind, cluster, place and
dont_touch) into the hand-off and checks that every spare input is on a tie
cell of at most eight loads, that no spare output drives a net and that the
gates are dont_touch.

Clusters are placed among the cells. Those of ``SPARE_NEAR`` go among the
registers that its pattern names, and the rest are spread over the placed
cells, each starting on the cell farthest from every cluster so far and then
moving to the middle of the cells nearest it. The top's clusters keep to its
column.

The count starts from the smallest late fix that the block has needed. The
zero test of release 1.2.2 taken in metal needs at least 29 cells within
reach of ``peak_search``: 27 two-input gates to reduce the 28-bit peak power
to one signal, one gate to join it to the compare, and one buffer for the
nine registers that load ``detect``. A cluster holds eight two-input NAND
and NOR gates, so four clusters cover the tree, and six are placed among the
peak search's registers, which gives about half again as many as the fix
needs and room for its wires to reach both antennas' pipelines. A fix of
the size of release 1.2.1's (a 31-bit compare changed, a cone of 162 cells)
needs more gates than every cluster near the peak search holds together, so
it still needs a placement ECO. The other 26 clusters of the partition cover
the rest of its logic. The top has 24, six of them among the occasion
tracker's registers, which form the weights, and 18 spread over its column.

The table gives what ``make spare-list`` found on the routed databases of the
clean build R57. Distances run from the centre of a cell to the middle of
its nearest cluster, over every eighth standard cell, and the top's are
taken over its column, since its port buffers stand west of the partitions.

=================================================== ============ ============
Figure                                              Partition    Top
=================================================== ============ ============
Clusters (among named registers, spread)            32 (6, 26)   24 (6, 18)
Spare cells (gates, flip-flops, ties)               672 (480,    504 (360,
                                                    32, 160)     24, 120)
Spare cell area                                     7,316 um²    5,487 um²
Gates within 100 um of the named registers          120          165
Farthest cell from its nearest cluster              248.9 um     270.3 um
=================================================== ============ ============

The spare cells count into the partition's area at 62% (specification,
section Floorplan), which made it 13.44 um wider, and out of the top's
column.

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
another net avoids that. Besides the nets whose estimated arrival is nearest
the target, the four that the estimate takes for the earliest are tried,
since on the narrower partition of release 1.3 no later net brought the
south bin memory's read clock in time (run record R42).

Paths between two of the three clocks need more hold here than the
partition's own timing shows. The top reaches the three ports by separate
branches about 0.6 ns long at the fast corner, and the on-chip variation of
those branches, with the spread of the ports' arrivals, takes up to 0.1 ns
from such a check. The finish stage therefore times the routed partition at
the fast corner on the minimum-set parasitics, the same that its fast view
and the hand-off use, puts a delay cell (``sg13g2_dlygate4sd1_1``) in front
of each register that captures from another clock with under 0.20 ns of hold
slack, and routes the new nets alone. The build of R26 without them had
-0.004 ns of flat hold on the clk_half to clk_core path into
``u_bin_writer.half_seen`` of ``u_remote1``. In R29 six registers got a
delay cell. In R33 the finish stage placed 35, and flat timing through both
levels gave +0.027 ns of hold at the fast corner with sign-off's parasitics
and +0.061 ns with the hand-off's. The worst path under sign-off's
parasitics is a clk_half to clk_core path of ``u_remote1``
(``u_bin_writer.done_head`` into ``u_corr_sched.head_select``) that has no
delay cell, so the 0.15 ns margin covered the top's branches with little to
spare. On the outline of release 1.3 a clk_core to clk_half path of
``u_remote3`` kept +0.023 ns with that margin (run record R42). With
0.20 ns the finish stage of R52 placed 219 delay cells, and flat hold is
+0.028 ns with sign-off's parasitics and +0.070 ns with the hand-off's. The
worst path under sign-off's parasitics is a clk_half to clk_core path of
``u_remote1`` (``u_bin_writer.done_thr1[19]`` into
``u_corr_sched.g_one_pipe.thr_q[19]``, two gates), whose capture clock
arrives 0.254 ns after its launch clock when both levels are timed together,
and which the partition's own timing put above 0.20 ns. The worst path of
the clk_half group is the write data of the bin memory ``u_bins1`` of
``u_remote3`` (+0.061 ns), whose library hold is 0.37 ns.

The top brings the mean register arrival of the partition's three clocks to
one target, where the partition alone times its three ports from one edge,
and it pads each port with whole delay cells. A path between two clocks
therefore loses, in the chip, the difference of the two clocks' mean
arrivals inside the partition plus the error of the padding. In the first
layout of release 1.3.4 that came to 0.16 ns for clk_half to clk_core in
``u_remote2``, whose path ``u_bin_writer.done_thr1[17]`` into
``u_corr_sched.g_one_pipe.thr_q[17]`` had 0.20 ns of hold alone, no delay
cell, and +0.016 ns timed flat. Since release 1.3.4 the partition's hold
repairs after the tree and after global routing ask every path between two
of its clocks for 0.2 ns of uncertainty in place of 0.05 ns
(``RATIO_HOLD_UNCERTAINTY``), which gives those paths at least 0.25 ns of
hold alone. On that layout flat hold rose to +0.069 ns with sign-off's
parasitics (run record R60).

Measured insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's clock report (``make clock-report``) times both routed
netlists together, with the hand-off's slow and fast parasitics, in one
session for each corner, and lists the arrival at every register clock pin
and at all 56 memory clock pins. Arrivals are late arrivals from the clock
pin, with the late derate. The 152 spare flip-flops, whose clocks are tied
until a fix uses them, are counted apart and are no sinks. The figures are
those of R52.

============ ======== ======== =================== ===================
Clock        Register Memory   Slow: earliest to   Fast: earliest to
             pins     pins     latest (spread)     latest (spread)
============ ======== ======== =================== ===================
clk_core     13,780   44       3.082 to 3.643      1.278 to 1.538
                               (0.561)             (0.260)
clk_half     7,044    8        3.406 to 3.612      1.412 to 1.503
                               (0.206)             (0.091)
clk_quarter  3,553    4        3.433 to 3.541      1.414 to 1.470
                               (0.108)             (0.056)
pclk         281      0        1.036 to 1.057      0.435 to 0.453
                               (0.021)             (0.017)
============ ======== ======== =================== ===================

The three datapath clocks together span 3.082 to 3.643 ns at the slow
corner. Over the register pairs that timed ratio paths join, the report
finds at most 0.196 ns at the slow corner. The latest sink is 3.643 ns from
its pin, against 5.1 ns allowed. The ``clk_core`` spread includes the bin
read clocks, which lead by design, and is wider than the 0.487 ns of R39,
because the registers of ``u_remote1`` and ``u_remote2``
are clocked 0.12 to 0.15 ns after those of ``u_remote0`` and ``u_remote3``.
The two divider flip-flops are not sinks of any tree.

Timed flat, the top's outputs and the partitions' west inputs are held
against the mean clock of all registers of the block, with no credit for a
shared clock path, so the 5% derate acts on the whole 3 ns of clock. Neither
level sees that alone, since each times the other by its views. Before the
fix the flat timing of run R06 found the east outputs 0.044 ns short of hold
at the fast corner and the west inputs of ``u_remote2`` 0.020 ns short, with
each level's own timing met. Each output on a divided clock and each west
input of a partition therefore gets a delay cell (``sg13g2_dlygate4sd2_1``)
beside its pin, on top of the margin of the hold repair. In R52 flat timing
with sign-off's parasitics gives +0.028 ns of hold at the fast corner, on
the ratio path named above, and +0.180 ns at the slow one.

Scan
----

Scan flip-flops are swapped in after the floorplan and stitched by location
after a first global placement, and the design is then placed again around
the new nets. The divider flip-flops, every synchronizer and the spare
flip-flops, which are placed after stitching, stay off the chains. Chains
keep to one clock, so no lockup latch is needed. The table gives the chains
as the place stage of R52 stitched them.

========= ======= =========== ========================= =================
Level     Chains  Clock       Flip-flops on chains      Longest chain
========= ======= =========== ========================= =================
partition 0-11    clk_core    5,171 in 16 chains        583 (limit 1,000)
          12-14   clk_half
          15      clk_quarter
top       0-15    as above    3,954 of the top's own    1,900 of the top's
          16-17   pclk        in 18 chains              own (limit 2,000)
========= ======= =========== ========================= =================

At the top, chain i of the first 16 enters ``u_remote0``, runs through the
four partitions in order and ends in the top's own flip-flops of its clock.
Chain 15 carries 1,900 of the top's ``clk_quarter`` flip-flops behind the
partitions' own, which makes it the longest chain of the block at 3,552
flip-flops. The scan shift simulation of R52 shifted a pattern through
every chain of both levels.

What was checked
----------------

In the clean build R52 (``make signoff`` from a fresh clone of commit
5e6e228), the floorplan check (``make check-floorplan-ulc_remote`` and
``check-floorplan-huambo_ulc``) passed at both levels: outline, row count,
starting utilization, memory rows, orientations and channels, partition
column and channels, the 1.2 ratio, pin sides and positions against the pin
files, routing layers and the scan chains. The router left no markers at
either level, and neither level had a congested gcell before detailed
routing. Sign-off gave SIGNOFF PASS for the partition (29 checks passed) and
for the top (30 checks passed), DRC and LVS among them, with the memories
and, at the top, the partition as black boxes, and without the density
rules. The clock report, the check of the timing views, the spare lists,
flat timing under both sets of parasitics, the scan shift of both levels,
the four-state reset simulation, the check of the reset view and the divider
phase bench passed too. ``make column-bands``, ``make column-margin``,
``make ir`` and ``make ir-top`` ran on a build of commit c53e5ee whose stage
summaries and finished DEF files are byte for byte those of R52. ``make
ratio-hold`` was not run on release 1.3.2.
