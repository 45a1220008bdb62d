Huambo-ULC specification
========================

Huambo-ULC is the uplink PRACH and SRS combiner of a distributed-antenna
head-end chip, in IHP SG13G2 at 130 MHz. Four blocks serve the chip's 16
remotes. A block holds four identical remote partitions (``ulc_remote``,
instances ``u_remote0`` to ``u_remote3``), each serving the two antennas of
one remote, and a top (``huambo_ulc``) that combines the four remotes into
two antenna-port streams. Ports and registers are in the Huambo-ULC interface
manual. This document is the plan of record: function, timing, clocking,
resets, memories, floorplan and power.

Data formats
------------

A bin is a complex sample with 12-bit in-phase and quadrature parts, I in bits
23 to 12 and Q in bits 11 to 0. ``>>`` is an arithmetic shift right, which
rounds toward minus infinity, and ``sat(x, n)`` limits x to the n-bit two's
complement range. ``round(x)`` is ``floor(x + 0.5)``. Products and sums are
exact integers unless a width is stated.

Blocks and occasions
--------------------

A block is the run of valid bins that carry one tag on a west port. Tag bit 5
marks SRS, and bits 4 to 0 number the occasion. A PRACH block has 139 bins
and an SRS block the length ``SRS_LENGTH`` that applies to it (1 to 170).
Blocks of a port must end at least 1,024 clk_half cycles apart and span at
most 768 clk_half cycles from first to last bin. A block that breaks either
rule, whose tag changes before its last bin, or whose first bin finds no free
slot, is dropped and counted once. The spacing rule is judged at the block's
last bin and the span rule as soon as the span passes 768 cycles, and a block
that breaks either still ends at its length. Bins of a dropped block are never
read.

The occasion's reference edge T of a block is the clk_half edge that samples
its last bin in the west input register. An occasion is the set of blocks of
one tag that the top matches (see "Occasion matching").

Each block takes the settings that apply at its first bin (length, roots,
window length, threshold scale) and keeps them to the end of its readout.

Partition
---------

Units
~~~~~

================= ============== ==================================================
Unit              Clock          Job
================= ============== ==================================================
``bin_writer``    clk_half       west input register, framing, bin writes, head
                                 bins, energies, slots, completion
``bin_reader``    clk_core       read ports of both bin memories, shared by the
                                 correlator and the top's combine read
``corr_sched``    clk_core       queue of completed PRACH blocks, frame sequence
``corr_pipe``     clk_core       ``zc_gen``, complex multiplier, ``fft_sdf``,
                                 ``peak_search``; one per pipeline
``peak_store``    clk_core,      window records in the peak memory, two occasions
                  clk_quarter
``report_reader`` clk_quarter    reports of windows over threshold
``occ_summary``   clk_quarter    occasion summary to the top
================= ============== ==================================================

``CORR_PIPES`` is 2 (one pipeline for each antenna, roots 0 to 7) or 1 (one
pipeline for both antennas, roots 0 to 3 of antenna 0 and then of antenna 1).
Each frame takes 256 clk_core cycles, and frames of a pipeline follow each
other with no gap, so an occasion takes 2,048 cycles either way. The partition
is built with one pipeline, because two pipelines synthesized to 79,080 cells
against the 29,000 of the estimate (run R01). With one pipeline the records
of roots 4 to 7 are not written and never reported.

Size
~~~~

The plan estimated 29,000 cells for a partition and 22,000 for the top, at
22 um² a cell. Synthesis of the RTL frozen for release 1.0 gave 45,525 cells
in a partition and 34,427 in the top, because the kit has no full or half
adder, no three-input XOR or majority cell and no flip-flop with an enable,
so arithmetic maps to many small gates and every register written under a
condition gets a multiplexer. In the clean build of run R22 (commit 798b633)
sign-off counts 45,249 synthesized cells in the partition and 34,438 in the
top.

Release 1.1 keeps the function bit for bit and takes area out of the RTL
(run record R24):

* Registers that load together take their clock through one clock gate in
  place of an enable multiplexer each (see Test).
* Every twiddle after IFFT stages 4 to 8 is formed from three real products,
  ``re = i (c + s) − s (i + q)`` and ``im = q (c − s) + s (i + q)``, which
  are exact because the shift follows the sums. Its weights come from
  first-octant tables of 33 entries. The root tables hold phases 0 to 69.
* The bin writer forms each threshold with a 31 by 8 bit multiplier, a byte
  of the scale at a time.
* The combiner takes the two antennas of a bin pair in turn, one core cycle
  each, with three real products for each complex product, so that 12 real
  multipliers of full width replace 32 of half width.
* The occasion tracker scales with a 17 by 17 bit multiplier, two steps a
  weight, and divides two quotient bits a step, so that a formation still
  takes 80 clk_quarter cycles.

The tables give the synthesis of each unit with the hierarchy kept
(``make sizes``), for the RTL of release 1.0 (commit a94c277, that of R22) and of
release 1.1 (commit d1ca8e8). A level's count in such a run differs by a few
hundred cells from the flat synthesis that sign-off counts, which is given
in the last row, for release 1.0 from run R22 and for release 1.1 from the
clean build R33 (commit b5d0ff3). The RTL has not changed since its freeze
(see RTL freeze), and the partition's count is the same in R26, R29 and R33.
The top's count went from 26,145 in R26 and R29 to 26,279 in R33, because
the top's synthesis reads the partition's slow timing view, which R33 writes
from the parasitics scaled to the kit's maximum set. The synthesis of R33
gives 26,283 cells, the four partitions included. The rows of the twiddles,
``peak_search``, ``cmul_root`` and ``zc_gen`` are parts of ``corr_pipe``.

===================================== ====== ====== ======= ======= ===== =====
Partition unit                        Cells  Cells  Area    Area    Regs  Regs
                                      1.0    1.1    1.0     1.1     1.0   1.1
===================================== ====== ====== ======= ======= ===== =====
``corr_pipe`` (one pipeline)          32,864 28,447 399,789 365,715 2,285 2,389
twiddles after stages 4 to 8          18,108 15,918 182,631 166,206 286   361
``peak_search``                       4,066  2,369  65,833  52,569  714   742
``cmul_root``                         2,447  2,456  24,260  24,478  26    26
``zc_gen``                            1,798  1,340  18,967  15,135  71    72
``bin_writer``                        9,265  5,188  153,984 118,315 1,703 1,736
``report_reader``                     988    527    19,552  15,771  270   270
``peak_store``                        964    510    19,389  15,443  272   272
``corr_sched``                        463    461    8,887   8,924   118   118
``occ_summary``                       433    327    8,136   7,171   109   109
memory wrappers and the rest          536    515    11,838  11,731  190   190
Partition, hierarchy kept             45,513 35,975 621,575 543,070 4,947 5,084
Partition, flat (sign-off count)      45,249 35,702
===================================== ====== ====== ======= ======= ===== =====

===================================== ====== ====== ======= ======= ===== =====
Top unit                              Cells  Cells  Area    Area    Regs  Regs
                                      1.0    1.1    1.0     1.1     1.0   1.1
===================================== ====== ====== ======= ======= ===== =====
``combiner``                          20,811 14,956 253,869 174,503 1,413 705
``occ_tracker``                       6,424  5,922  132,644 127,687 1,800 1,800
``combine_seq``                       3,746  2,877  62,259  55,025  695   695
``counter_bank``                      877    862    14,866  14,745  179   179
``apb_regs``                          804    801    13,173  13,102  152   152
``cfg_cdc``                           795    386    16,621  13,111  241   241
``rpt_arb``                           560    389    9,065   7,530   100   100
``egress``, ``crg`` and the rest      270    298    5,247   5,444   73    73
Top, hierarchy kept                   34,287 26,491 507,744 411,147 4,653 3,945
Top, flat (sign-off count)            34,438 26,279
===================================== ====== ====== ======= ======= ===== =====

Areas are in um². Most of a pipeline is still multipliers: the twiddles, the
root multiplier and the squares of ``peak_search``. A second pipeline would
add about 28,000 cells, which is why the partition has one. The combiner's
12 multipliers make most of the top.

Bin slots
~~~~~~~~~

Each antenna's bin memory (512 words of 32 bits) holds three slots of 170
words. Bin n of a block in slot s is written at address 170 s + n, in bits 23
to 0. A slot is taken at the block's first bin, and is free again 2,304
clk_half cycles after the block's last bin, or at once when the block is
dropped. The free slot with the lowest number is taken.

A slot is held until after the latest possible readout. The readout of a
block's bins ends at most 64 + 2,048 + 170 clk_half cycles after its last bin
(the matching window, the fixed latency and the longest block), which is 2,282
cycles, so 2,304 leaves 22 cycles. Blocks of a port end at least 1,024 cycles
apart and span at most 768, so at a first bin at most two earlier blocks can
hold slots, and three slots suffice.

Energy and head bins
~~~~~~~~~~~~~~~~~~~~

For each antenna, the block energy E is the sum over its bins of I² + Q²,
unsigned and 31 bits wide (170 bins at full scale fit). The first 11 bins of
each PRACH block (bins 0 to 10) are also kept in a double buffer of registers
on clk_half, since every frame of the occasion uses them. A PRACH block writes
the buffer that the last completed PRACH block did not use.

Completion
~~~~~~~~~~

``blk_done`` is high for one clk_core cycle, the one that begins at edge
T + 6 (counted in clk_core cycles from T), with the block's slot, tag and
length. SRS blocks complete the same way and skip the correlator.

Correlation
~~~~~~~~~~~

The correlator of a PRACH block with root u computes, for every frame, a
256-point inverse DFT of the products of the block's bins with the conjugate
Zadoff-Chu root.

Root. For bin n (0 to 138), ``q(n) = (u · n(n+1)/2) mod 139`` and the
conjugate root is ``c(n) = (C[q], S[q])`` with ``C[q] = round(2047 cos(2πq/139))``
and ``S[q] = round(2047 sin(2πq/139))``.

Products. For bin ``b(n) = (bi, bq)``::

    pi = (bi·C − bq·S) >> 11
    pq = (bi·S + bq·C) >> 11

Frame input. Bin n goes to IFFT input ``k = (n − 11) mod 256``, so inputs 0
to 127 hold bins 11 to 138, inputs 245 to 255 hold bins 0 to 10, and inputs
128 to 244 are zero. The frame enters the IFFT in bit-reversed order: in
cycle i (0 to 255) of the frame the input is ``x[i] = p(bitrev8(i))``. Every
even i therefore carries one of bins 11 to 138, read from the bin memory, and
every odd i carries a head bin or a zero.

IFFT. ``fft_sdf`` is a radix-2 single-path delay feedback pipeline,
decimation in time, with eight stages of delays 1, 2, 4, ..., 128 (stage s
has delay ``D = 2^(s−1)``). Values are 16-bit complex. Twiddles are
``W(m) = (round(16384 cos(2πm/256)), round(16384 sin(2πm/256)))``. Stage s
takes its input in pairs ``a = x[B + j]``, ``b = x[B + j + D]`` for every block
base B (a multiple of 2D) and j from 0 to D − 1, and computes::

    ti = (bi·Wi − bq·Wq) >> 14            with W = W(j · 128 / D)
    tq = (bi·Wq + bq·Wi) >> 14
    x'[B + j]     = wrap16((a + t) >> h)
    x'[B + j + D] = wrap16((a − t) >> h)

where h is 1 in stages 1 to 5 and 0 in stages 6 to 8, and wrap16 keeps the
low 16 bits of each part. The output after stage 8 is in natural order,
``y[t]`` for t from 0 to 255. With 13-bit products and five halvings the
largest possible output part is 23,168, so wrap16 never acts on valid bins.
The delay lines of 128 and 64 words stand in memories; the others are
registers. With one pipeline the memories hold the delays of 128, 64, 32 and
16.

Peak search. The power of an output is ``P[t] = yi² + yq²`` (31 bits unsigned).
With the window length L (``WINDOW`` plus one, 1 to 32), window w (0 to 7)
covers t from w·L to w·L + L − 1. Its peak is the largest P in it, the first on
ties, with its offset t − w·L and its value y. The threshold of the antenna is
``thr = (E · scale) >> 16`` with the block's threshold scale, and the window is
detected when its peak power is at least thr and not 0
(``P >= max(thr, 1)``). A window whose peak power equals a threshold of 1 or
more is therefore detected and reported, and sets ``occ_detect`` for its
antenna, and a window of peak power 0 is not.

Note that a block of zero energy, as from a muted or unconnected antenna, has
a threshold of 0 and a peak power of 0 in every window, so none of its windows
is detected. A faint block whose threshold rounds down to 0 has only its
windows of peak power 1 or more detected.

Releases 1.2 and 1.2.1 compared differently. Release 1.2 and earlier detected
a window only when its peak power was greater than thr, and missed a window
whose peak power equalled it. Release 1.2.1 detected a window when its peak
power was at least thr (``P >= thr``), so every window of a block of zero
energy or of a faint block was detected, and a remote with no uplink signal
was kept by the top. Release 1.2.2 brought in the present rule.

Records. Each frame gives eight window records. The record of antenna a,
root index j and window w has index ``64a + 8j + w`` and holds the detect bit,
the offset and ``min(P >> 5, 2^26 − 1)``.

Strongest peak. For each antenna the strongest window peak of the occasion
is kept with its y: the largest P over all its roots and windows, the first in
the order of frames and windows on ties.

Peak memory and reports
~~~~~~~~~~~~~~~~~~~~~~~

The peak memory (256 words) has two halves of 128 records, one occasion in
each. An occasion takes a free half at its first frame, and its half is free
again when the report reader has read all its 128 records. An occasion that
finds no free half writes no records, sends no reports and pulses
``sts_rpt_drop``; its summary is still sent.

The report reader reads an occasion's records once its last frame has
written them, in index order, and sends a report for each detected one
(format in the interface manual). Occasions are read in the order of their
frames. The reader runs up to five reports ahead of the ``rpt_data``
handshake (a queue of four and the output register), and the top's arbiter
holds two more. With ``rpt_ready`` low the reader then waits.

Occasion summary
~~~~~~~~~~~~~~~~

Each completed block gives one summary with its tag and slot, sent as a
one-cycle ``occ_valid`` on clk_quarter: for a PRACH block after its last frame,
for an SRS block after its completion. For PRACH, ``occ_detect[a]`` is set if
any window of antenna a was detected, ``occ_chan_a`` is the y of antenna a's
strongest peak (I in bits 31 to 16) and ``occ_level_a`` is 0. For SRS,
``occ_detect`` is 0, ``occ_level_a = min(E_a >> 15, 65535)``, and
``occ_chan_a`` is bin 0 of the antenna, each part sign-extended to 16 bits.
Bin 0 of an SRS block is its phase reference.

The top reads the levels only to decide which remotes of an SRS occasion are
kept, and keeps a PRACH remote by its detection, so a PRACH summary carries no
level.

Top
---

Occasion matching
~~~~~~~~~~~~~~~~~

Blocks are matched by their full tag. The first completion of a tag that is
not open opens a matching window of 64 clk_half cycles: a block of that tag
whose T lies at most 64 clk_half cycles after the first block's T is included,
and the occasion's T is the latest included block's T. On equal T the
lowest-numbered remote sets T. The readout length ``len`` is that block's
length, and an included block of another length is left out and counted in
``LATE_BLOCKS``.

A tag stays open until the combine read of its occasion's last bin, and the
tag of a dropped occasion is free again when its window closes. A block of the
tag that comes after the window is counted in ``LATE_BLOCKS`` while the tag is
open, and opens a new occasion once the tag is free. A block of an accepted
occasion's tag that comes after the window is late if its own T lies at most
4,072 + 2·len clk_core cycles after the occasion's T, and opens a new occasion
if it lies 4,078 + 2·len or more after. A block that comes after the window
but before the window closes is held until it closes, and is then judged as
any later block. At 4,074 + 2·len and 4,076 + 2·len the outcome depends on
the remote's turn, since the top takes the completions of the remotes in
turn, one a clk_core cycle.

An occasion whose T lies less than 960 clk_half cycles after the T of the
previous accepted occasion is dropped and counted in ``DROP_OCCASIONS``. It
gets no readout. Legal traffic, with blocks of a port 1,024 cycles apart and
the remotes of an occasion within the window, is never dropped by this rule,
and it keeps the east stream of one occasion from meeting another's.

Weights
~~~~~~~

When the summaries of all included remotes of an occasion have arrived, the
top forms its weights. Remote r is kept if, for PRACH, ``occ_detect`` is not
zero, and for SRS, ``max(occ_level0, occ_level1) >= SRS_KEEP``. For the kept
remotes' channel estimates h (both antennas)::

    m  = isqrt(max over kept r and a of (hi² + hq²))
    R  = floor(2147418112 / m), or 0 if m is 0
    wi = (hi · R) >> 16
    wq = (−hq · R) >> 16

A remote that is not kept has weights of zero. If the summary of an included
remote has not arrived when the readout starts, every weight of the occasion is
zero. A summary that matches no occasion is discarded after 1,024 to 2,048
clk_quarter cycles. The weights are conjugate, so remotes add in
phase, and the largest has a magnitude just below 1.0 (Q1.15). The top keeps
three weight sets, used in turn by accepted occasions. Three are needed
because an occasion's weights can be ready while the two previous occasions
are still waiting for or in their readouts.

Combine
~~~~~~~

For antenna a and bin n of the occasion::

    ri = Σr (bi·wi − bq·wq)          over the four remotes
    rq = Σr (bi·wq + bq·wi)
    out = (sat((ri + 2^14) >> 15, 12), sat((rq + 2^14) >> 15, 12))

Readout timing
~~~~~~~~~~~~~~

``combine_seq`` issues the read of bin n in the clk_core cycle registered at
edge T + 4,086 + 2n, the memories read at T + 4,087 + 2n, and bin n leaves the
east register at the clk_half edge T + 4,096 + 2n. The path from the memory
read to the east register has nine edges:

===== ============================================
Edge  Stage
===== ============================================
+0    bin memory read (partition)
+1    capture register at the memory (partition)
+2    hop register (top)
+3    operands of antenna 0 (bins, bin sums, weight sums)
+4    operands of antenna 1, sums of antenna 0
+5    sums of antenna 1, antenna 0 rounded and saturated
+6    antenna 1 rounded and saturated
+7    antenna 0 held
+8    core-side output register
+9    east register, on the next clk_half edge
===== ============================================

The requirement allows at most 11. Readouts use odd core edges counted from
T and the correlator uses even ones, so the read port needs no arbitration.
Since T is always a clk_half edge, this holds for every occasion and every
spacing.

Occasion timeline
~~~~~~~~~~~~~~~~~

=================== =================================================
clk_core after T    Event
=================== =================================================
6                   ``blk_done`` at the partition
8 to 2,056          16 frames of 256 cycles, when the pipeline is free
about 2,400         last record written, summary sent
about 2,600         weights formed in the top
4,087               first combine read
4,096               first combined bin leaves the east register
=================== =================================================

Configuration
-------------

The APB registers are staged on pclk. A write to ``COMMIT`` copies them, with
the first occasion number, into the commit, which is held and crosses to
clk_core behind a synchronized request. The core loads the whole commit and
toggles ``cfg_seq`` on one clk_core edge, and keeps ``cfg_valid`` high.

Occasion numbers are compared counting forward modulo 32, from the latest
number that a partition knows. That is the number of its previous block or
the number of the occasion that the top opened last, which the top sends to
every partition (``cmb_opened``, ``cmb_open_tag``), whichever came later.
Each new number from the top moves the count on by 1 to 31, as the top counts
from the previous occasion that it opened, so every level counts alike
whatever occasions no remote sent in between. A reopened tag (section
Occasion matching) whose number lies behind the count therefore counts as up
to 31 ahead at every level, and a commit that waits when it opens is adopted
there by the top and falls due in every partition. A partition that knows
no number since the release of ``rst_n`` counts from 16 before
``cfg_first_tag``.

A partition adopts a waiting commit at the first bin of its first block whose
number lies at or past ``cfg_first_tag``. Once the top's number reaches
``cfg_first_tag`` the commit is due, and a partition that has adopted neither
it nor a later commit does so at once. A block keeps the settings of its first
bin, so a commit that falls due while a block is open is used from the next
block on, whatever that block's number. A block takes a commit loaded on or
before the clk_core edge that samples its first bin. All remotes therefore
change settings at the same occasion, and a remote that has no block in it
changes at its next block, however long it has sent nothing. The top takes
``SRS_KEEP`` of a commit when it falls due, that is when the top opens an
occasion whose number lies at or past the named one, counted from the
previous occasion that it opened since the release of ``rst_n``. The new
value holds from the clk_half edge on which the partitions see that number,
and every occasion that the top opened since the previous clk_half edge takes
it. The top changes even when every block of the named occasion is dropped in
the partitions, and takes the reloaded ``SRS_KEEP`` at once after an ``rst_n``
release.

A commit must be loaded before the first bin of the occasion that it names,
or, if no remote sends that occasion, before the first bin of the next one
sent. A commit loaded before the first occasion after the release of
``rst_n`` must also name an occasion at most 16 past that occasion's number,
or it is adopted at it. The count moves on only with occasions that some
remote sends, so after 32 or more occasions in which no remote sent, the top
and every partition count a waiting commit's occasion from the last occasion
that was sent, and adopt it together, at the same occasion.

Up to three commits wait at once. A commit waits from its load until a later
load replaces it or the top's number reaches its occasion, also in a partition
that has already adopted it at a first bin. The top and every partition hold
the same waiting commits, because each takes a load, and each new number of
the top, on the clk_half edge after the clk_core edge where clk_half does not
rise that samples it, and takes a load first when both are sampled on the
same edge. A commit loaded while others wait replaces each of them that names
the same or a later occasion, with every commit loaded after that one. The
others keep waiting and each is adopted at its own occasion, so the earlier
one is in use from its occasion up to the later one's. A port whose next block
already lies at or past a later occasion adopts the later commit and never
uses the earlier. Once a later commit is due, the earlier ones are dropped.
The core discards a commit that it takes from the APB side while three wait:
it completes like any other commit and waits for no occasion, though an
``rst_n`` reload loads it again if it was the last one written. A replaced
commit is never used, and each partition and the top adopt a commit at most
once.

A commit cut by ``presetn`` is either loaded with its own values or lost: the
held commit is never reset, and the core acts only on the rising request.

Resets
------

``rst_n`` alone resets the clk_core, clk_half and clk_quarter domains in the
partitions and the top. Blocks in flight, slots, queued and running
correlations, records, summaries, open occasions, weights and readouts are
lost, ``east_valid`` and ``rpt_valid`` are low, and the counters are cleared.
The dividers keep running, so the divided clocks keep their phase with the
neighbors. The APB registers and the held commit are kept.

After its release the core loads the held commit again (the defaults if there
was none since ``presetn``) and raises ``cfg_valid``. While ``presetn`` holds the
pclk domain in reset, the reload, and so the opening of the west ports, waits
for its release. Until then the west ports
are closed: bins are discarded without counting. A partition samples
``cfg_valid`` on the clk_core edges where clk_half does not rise, and opens
its port on the clk_half edge before the first of these that finds it high,
adopting the commit at once. It accepts a block only if its first bin follows
a cycle with the valid low. That cycle may come before the port opens, but is
sampled after the divided domains leave reset, so the earliest first bin is
sampled at the second clk_half edge after their release.

The APB controller and the commit logic see ``rst_n`` only through the
synchronizer described under Clocking. The loaded flag (``STATUS`` bit 2) is
held until the synchronized view shows the reset. A commit or counter read
during ``rst_n`` therefore either completes normally before the reset takes
effect, or completes with ``apb_pslverr`` and no effect, and the core then
loads one whole commit. The interface manual gives the pclk edges of both
changes (section Accesses during and after resets).

The divided domains leave reset together, through one stage each that the
synchronized core reset clears, on a clk_core edge on which both divided
clocks rise, and only once a ``div_sync`` sampled after the release of
``rst_n`` has taken effect. A ``div_sync`` during the reset does not count. A ``div_sync`` that finds the dividers in phase changes
nothing, and one that does not stretches the low phase of the divided clocks
and never shortens a cycle. The divided clocks rise together on the fourth
clk_core edge after the edge that samples ``div_sync``, and every fourth edge
after that.

``presetn`` alone returns the APB registers to their defaults and holds APB
accesses until the pclk domain leaves reset. The datapath keeps running on its
copy of the configuration until the next commit.

In the shift mode the synchronizers are bypassed and each reset follows
``rst_n`` or ``presetn``.

Clocking
--------

=========== ========= ============ ========================= ====================
Clock       Period ns Setup        Source                    Sinks
                      uncertainty
=========== ========= ============ ========================= ====================
clk_core    7.692     0.23         pin, east edge of the top bin reads, correlators,
                                                             peak writes, combiner
clk_half    15.384    0.46         divide-by-2 flip-flop and west and east ports,
                                   test mux in ``crg``       bin writes
clk_quarter 30.768    0.92         divide-by-4 flip-flop and peak reads, reports,
                                   test mux in ``crg``       summaries, weights
pclk        20.0      0.60         pin                       APB registers
=========== ========= ============ ========================= ====================

Hold uncertainty is 0.05 ns on every clock, and the timing is read at the slow
corner (1.08 V, 125 C) with 5% on-chip variation, and for hold also at the fast
corner. Inside a partition, a register that captures from another of the three
clocks keeps at least 0.15 ns of hold slack in the partition's own timing,
because the top's separate clock branches take up to 0.1 ns of it, which
only flat timing through both levels shows. In the shift mode (``test_mode`` and ``scan_en`` high) each divided
clock is clk_core through its test mux, and the scan clocks clk_core and pclk
run at 40 ns.

Ratio crossings (bins and completions from clk_half to clk_core, records and
summaries from clk_core to clk_quarter, weights from clk_quarter to clk_core,
combined bins from clk_core to clk_half) are timed paths captured on the next
edge of the receiving clock, with no multicycle path. A clk_core register that
a divided clock reads changes only on clk_core edges where that clock does not
rise (odd edges counted from T, or edges found by a phase flip-flop). A
zero-delay simulation then captures the same value as the layout, in which
the divided clock's flip-flop sees the old value. The bin writer therefore
keeps its copy of the configuration on clk_core and takes a commit only on an
edge where clk_half does not rise. The only asynchronous
crossings are between pclk and clk_core and from the two reset pins, each
bounded by a maximum delay of 7.5 ns. In the pclk domain ``rst_n`` clears a
view of the datapath's reset at any time, so that a short pulse is never
missed, and the view reaches the APB controller and the commit logic only
through a two-stage synchronizer (``u_datapath_sync`` in ``crg``), which
``presetn`` does not reset.

Every sink lies within 5.1 ns of its clock pin through both levels, and skew
is within 0.7 ns in each domain and between clk_core and the divided clocks on
ratio paths. Skew counts every sink, the memories' clock pins included. The
28 memories have 56 functional clock pins, 11 on clk_core, 2 on clk_half and
1 on clk_quarter in each partition. Their BIST clocks are tied off.

The divided trunks start behind the divider flip-flop and the test mux, about
0.7 ns after clk_core at the same point, so the clk_core trunk to the
partitions carries matching delay. Each partition balances its three clock
ports internally.

Bin memory read budget
~~~~~~~~~~~~~~~~~~~~~~

The 512x32 memory's read data leaves 6.56 ns after its clock at the slow
corner, 6.62 ns at a clock slew of 0.19 ns. With the late derate (6.95 ns),
0.23 ns of setup uncertainty and the 0.30 ns setup of a scan flip-flop, the
capture register keeps 0.21 ns of the 7.692 ns cycle before any wire delay.
The read clock ``B_CLK`` of both bin memories is therefore clocked 0.3 ns
ahead of the register tree. Their address and data inputs have several
nanoseconds of slack to give, and their enables have at most 1 ns of setup.
Because skew counts the memories' clock pins, the registers of clk_core keep
0.4 ns of the 0.7 ns skew target.

Floorplan
---------

Utilization is the area of standard cells and memories over the core area.
A partition is sized for 62% at the start of placement, and both outlines are
fixed with the RTL, so that a later netlist moves nothing that the chip plans
around. The outlines of release 1.3 are derived by ``scripts/outline.py``
(``make outline``) from the partition's row count, the synthesized cell area
of the RTL of release 1.3 and the area of its spare cells. Release 1.3.2
keeps them, and its netlist fills the partition's core to 62.13% at the start
of placement (62.47% with the spare cells' 7,316 um²). The outlines of releases 1.1 to 1.2.2 are those of their tags.

Rows are whole, so the partition's height is fixed by its row count: 229
core rows of 3.78 um and a margin of one row at each end make it 873.18 um
tall. The partition holds 542,028 um² of synthesized cells, 7,316 um² of
spare cells (32 clusters, see Spare cells) and 782,633 um² of memory. At 62%
they need a core of 2,148,350 um², which is 2482.08 um wide on whole sites
(0.48 um), and a margin of eight sites gives the die of 2489.76 by
873.18 um (2,174,009 um², against the goal of 2,300,000 um²). The three
macros of a memory row need 2,131 um with their channels, so both rows fit.

The floorplan check holds the starting utilization to 62% within one point
and the core to 229 rows. A point is 21,484 um² of cells, about 1,400 cells
of the netlist's mean size. A netlist that moves further is an RTL change of
a size that reopens the floorplan, and the check fails to call for that
review.

Inside a partition the data flows from west to east. The memories stand in
two rows along the north and south edges, with their pin edges turned to the
logic between them (R0 in the north row, MX in the south). Each row holds an
antenna's bin memory at its west end and its pipeline's two delay-line
memories east of it. The peak memory stands in the lower half of the middle
band, 40 um from the east edge. Channels are at most 40 um. The west ports are
on the west edge, level with the band between the bin memories, and all other
signal ports on the east edge, clear of the stretch level with the peak
memory and with the clock ports at mid-height.

The top places the four partitions in a column along its west edge with
channels of at most 40 um, and its own logic in a column on the east. Four
partitions with three channels of at most 40 um and margins of 10 um are
3,632.72 um tall at most, and a die 1.2 times as tall as wide on whole sites
and tracks is 3,026.88 by 3,632.16 um (10,994,112 um², against the goal of
11,000,000 um²). A 230th row would take it to 3,039.84 by 3,647.70 um
(11,088,424 um²), over the goal, and the outline script fails on it. Across,
the die holds a margin of 10.08 um, a strip of rows of 10.08 um for the west
ports' buffers, a partition, a channel of 40 um and the column, which takes
the remaining 466.88 um. Spare cells and any later growth of the partition
widen it and narrow the column, never the die. The core's rows leave
22.68 um between the partitions and at the column's ends. ``crg`` and
``egress`` stand at mid-height by the east pins, the combiner in a block
between the bin ports of the middle partitions, and ``apb_regs``,
``occ_tracker`` and ``rpt_arb`` toward the north pins.

The die of release 1.3 is that of release 1.0 again (10,994,112 um²).
Release 1.1 recovered area and made the die 10,452,631 um², and release 1.3
spends that area on the wider column, whose routing margin was +0.00 in
release 1.2, and on the spare cells.

Spare cells
~~~~~~~~~~~

Both levels hold clusters of spare cells, so that a small late fix can be
taken in metal alone. A cluster holds four two-input NAND and four NOR gates,
two inverters, two buffers, an XOR, a multiplexer, an AND-OR-invert and a
scan flip-flop with reset, whose 33 inputs are tied low through five tie
cells of at most eight loads. Outputs are open. Every spare cell is named
``spare_NN_``, gates and tie cells are dont_touch, and the flip-flops are
left free and on no scan chain. The partition holds 32 clusters, six of them
among the peak search's registers, and the top 24 in its column, six of them
among the occasion tracker's registers, which form the weights. The counts
are derived in the Huambo-ULC floorplan and clocks manual (section Spare
cells).

Power
-----

A partition routes signals on Metal1 to Metal5 and has its grid on Metal5 and
TopMetal1, with its supply pins on TopMetal1. Metal5 straps cross the
memories' Metal4 supply pins. The top routes signals up to TopMetal1 and
carries power on TopMetal2, which joins the partitions' TopMetal1 pins. The
static drop of 3% is shared as 1.5% in a partition and 1.5% in the top, since
the drops of the two levels add.

Test
----

Scan flip-flops replace every functional flip-flop except the divider
flip-flops and the synchronizers. Chains do not mix clocks, so no lockup latch
is needed, and hold at most 1,000 flip-flops in a partition.

=========== ============ ======================================
Chains      Clock        Partition contents
=========== ============ ======================================
0 to 11     clk_core     clk_core flip-flops
12 to 14    clk_half     clk_half flip-flops
15          clk_quarter  clk_quarter flip-flops
=========== ============ ======================================

At the top, chain i of the 16 runs through partitions 0 to 3 and then through
the top's own flip-flops of the same clock, and chains 16 and 17 hold the
top's pclk flip-flops. Clock gates (``sg13g2_slgcp_1`` behind a wrapper) stop
each correlator pipeline between occasions, the bin writer's write data and
energy registers without valid bins, and the combiner outside readouts.
Gates also clock every group of registers that loads together on an event,
in place of an enable multiplexer for each flip-flop, since the kit has no
flip-flop with an enable: in the partition the bin writer's configuration
copy, adopted settings, head-bin words, completion record and thresholds,
the peak search's settings, window stores and record, the pipeline's
mid-frame settings, the report queue, the peak trackers and the summary; in
the top the held and loaded commit, the records of ``combine_seq``, the
occasion tracker's entries and summaries and the report arbiter's output
registers. A clk_core register that a divided clock reads opens its gate on
exactly the edges on which it loaded before. Their test enable is
``scan_en``. Framing, the spacing and slot counters and every
completion flag stay on free-running clocks, because a gated spacing counter
would count only valid cycles and drop legal blocks.

Verification
------------

A bit-exact reference model of this specification generates the test cases:
the stimulus of each run and every expected east bin, report and register
read. The self-checking testbench replays them at the ports and compares
every output. It measures two figures. ``egress_latency_cycles`` is the
number of clk_core cycles from an occasion's T to the edge that registers its
first east bin, which must be exactly 4,096 for every occasion.
``occasion_cycles`` is, for the workload at the minimum spacing, the largest
over the remotes of ``round(2048 (t_last − t_first) / (T_last − T_first))``,
where t is the time of an occasion's first report and T its reference edge,
taken for the first and last PRACH occasion of the remote that have reports.
It is 2,048 when a partition keeps pace with occasions at the minimum spacing,
and more when it falls behind.

=============== ========= =====================================================
Run             Sign-off  Purpose
=============== ========= =====================================================
workload        yes       at least 40 occasions at the minimum spacing, with
                          170-bin SRS blocks among them
rst_n_mid       yes       ``rst_n`` alone in mid-traffic, an access right after
                          it
presetn_mid     yes       ``presetn`` alone in mid-traffic, an access right
                          after it
late_remote     yes       a remote's block late three times in a row, then on
                          time
slots           yes       a block spread over more than 768 cycles, and one
                          that finds no free slot
summary_order   yes       a remote holding its PRACH and SRS summaries at once,
                          and formations that read the older of the two
framing         yes       tag changes, early ends, SRS lengths, refused APB
                          writes
spacing         yes       different tags on different ports, closer than the
                          spacing rule
threshold_zero  yes       antennas of zero energy, an idle antenna and faint
                          blocks whose threshold is 0, beside window peaks at
                          the threshold less one, at it and above it
reset_open      yes       blocks right after an ``rst_n`` release, divided clock
                          phase
commit_reach    yes       first bins of even-numbered occasions against every
                          place of the waiting commits, and blocks 20 ahead of
                          a port's count
commit_skipped  yes       a remote that sits out a commit's occasion, a commit
                          whose occasion every remote drops, a commit named 20
                          ahead
commits         no        commits at random times during traffic
commit_jump     no        two waiting commits that the top's number makes due
                          at once in a remote that sends nothing
reports         no        report backpressure and dropped reports
presetn_commit  no        ``presetn`` at each step of a commit
weights         no        channel phases that cancel with real weights, three
                          weight sets
threshold_equal no        window peaks at the threshold less one, at it and
                          above it
tb_apb          no        register accesses, byte lanes, refused writes and
                          counter reads with wait states
tb_zero         no        occasions of zero data, in which no remote is kept
=============== ========= =====================================================

In the three pairs of a PRACH and an SRS occasion of ``summary_order``,
2,196 to 2,430 clk_core cycles apart on each port, a remote holds both of its
summaries at once, and each weight formation then reads the older of the
two. No other run makes that state. Its case file comes from the same model
by a generator of its own (``tests/extra/summary_order.py``). The model does
not track the summary latencies that make the state, so ``make
summary-state`` runs the same case with a monitor inside the occasion tracker
and fails unless 8 formations of a remote read its older summary.

Sign-off takes twelve runs at most, those marked above, which both design
descriptions list. ``make bench`` runs them and then every other case file,
and CI runs the others beside sign-off's. Without ``presetn_commit`` the
other runs reach the same line and branch coverage and catch the same
mutants at both levels as with it (run record R33). ``threshold_zero`` took
the place of ``weights`` among the twelve in release 1.2.2, and the same
mutants were caught at both levels as in release 1.2 (run record R39).

The bin path depth, from the memory read of a combine read to the east
register, and the phase of the divided clocks in every partition after
``div_sync`` are measured by a bench of the project's own that observes the
memories' read ports and the partitions' clock ports.

RTL freeze
----------

The RTL of release 1.1 is frozen at commit 533f7bf. The area recovery of
that release (see Size) ends at commit d1ca8e8, once it passed the
testbench and the coverage run of sign-off, the partition's mutant run and
the lockstep benches that compare each changed unit with its earlier RTL
(run record R24). The top's mutant run caught 25 of 30 mutants against 85%,
and the run ``summary_order`` (see Verification), added after the freeze
without a change of the RTL, catches the sixth, 26 of 30 (run record R29).
It is one of the twelve sign-off runs since run record R33.
Commit 533f7bf writes the registers of
the gated groups as variables of their own generate blocks, which sign-off's
rtl check could not read otherwise (run record R25), and leaves the logic
and the synthesized cells as they were. The outlines of release 1.1 were
derived from the netlists of d1ca8e8, and those of release 1.3 from the
netlist of its own RTL (see Floorplan). A later change of the RTL names,
in its commit, the report, review finding or failing test that calls for it.

The RTL of release 1.0 was frozen at commit 88aed35, after the first full
pass of both levels to GDS and the coverage and mutant runs (run records R05
and R06). The changes since are listed below, the latest last.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The partition computes no level for a PRACH summary, and
       ``occ_level0`` and ``occ_level1`` are 0 on a PRACH summary.
     - The PRACH summary level served no function at the top. Mutants of its
       logic in the partition and the top survived, because no port shows it.
   * - Area recovery of release 1.1, commits 74e05df, a442d9a, ee488ea and
       d1ca8e8 (see Size).
     - The block synthesized to far more cells than planned (45,249 in a
       partition against 29,000, 34,438 in the top against 22,000), and the
       next release was to give the same function in less area.
   * - Registers of the gated groups written as variables of their own
       generate blocks, commit 533f7bf.
     - Sign-off's rtl check of the clean build R25 could not read arrays
       written under several gated clocks.
   * - Release 1.2.1: a window is detected when its peak power is at least
       the threshold, in place of greater than it (``detect`` in
       ``peak_search``). The change was a patch in ``eco/``, applied as an
       ECO to the routed database of release 1.2, whose RTL stayed as it was
       (see the Huambo-ULC ECO manual).
     - A window whose peak power equalled the threshold was missed, and so
       were its report, the antenna's ``occ_detect`` bit and the top's
       choice of that remote. The run ``threshold_equal`` fails on release
       1.2 and passes on 1.2.1.
   * - Release 1.2.2: a window of peak power 0 is not detected, so a window
       is detected when its peak power is at least the threshold and not 0
       (``detect`` in ``peak_search``). The change was a second patch in
       ``eco/``, applied after that of release 1.2.1 to the same copy of the
       frozen sources.
     - Under release 1.2.1 a block of zero energy had every window detected,
       so a muted or unconnected antenna, or a remote with no uplink signal,
       reported a detection in every window, set ``occ_detect`` and had its
       remote kept by the top. The runs ``threshold_zero`` and ``tb_zero``
       fail on release 1.2.1 and pass on 1.2.2.
   * - Release 1.3: both patches are merged into the sources, so the RTL,
       the model, the case files and the twelve sign-off runs are those of
       release 1.2.2, file for file.
     - Release 1.3 is laid out again from synthesis on another outline, so
       the two late fixes no longer need a patched copy of frozen sources.
