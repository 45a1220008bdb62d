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
slot, is dropped and counted. Bins of a dropped block are never read.

The occasion's reference edge T of a block is the clk_half edge that samples
its last bin in the west input register. An occasion is the set of blocks of
one tag that the top matches (see "Occasion matching").

Each block takes the settings that apply at its first bin (length, roots,
window length, threshold scale) and keeps them to the end of its readout.

Partition
---------

Units
~~~~~

============== ============== ==================================================
Unit           Clock          Job
============== ============== ==================================================
``bin_writer`` clk_half       west input register, framing, bin writes, head
                              bins, energies, slots, completion
``bin_reader`` clk_core       read ports of both bin memories, shared by the
                              correlator and the top's combine read
``corr_sched`` clk_core       queue of completed PRACH blocks, frame sequence
``corr_pipe``  clk_core       ``zc_gen``, complex multiplier, ``fft_sdf``,
                              ``peak_search``; one per pipeline
``peak_store`` clk_core,      window records in the peak memory, two occasions
               clk_quarter
``report_reader`` clk_quarter reports of windows over threshold
``occ_summary`` clk_quarter   occasion summary to the top
============== ============== ==================================================

``CORR_PIPES`` is 2 (one pipeline for each antenna, roots 0 to 7) or 1 (one
pipeline for both antennas, roots 0 to 3 of antenna 0 and then of antenna 1).
Each frame takes 256 clk_core cycles, and frames of a pipeline follow each
other with no gap, so an occasion takes 2,048 cycles either way.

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
detected when its peak power is greater than thr.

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
frames. With ``rpt_ready`` low the reader waits.

Occasion summary
~~~~~~~~~~~~~~~~

Each completed block gives one summary with its tag and slot, sent as a
one-cycle ``occ_valid`` on clk_quarter: for a PRACH block after its last frame,
for an SRS block after its completion. For PRACH, ``occ_detect[a]`` is set if
any window of antenna a was detected, ``occ_level_a = min(P >> 15, 65535)`` of
the strongest peak and ``occ_chan_a`` is that peak's y (I in bits 31 to 16).
For SRS, ``occ_detect`` is 0, ``occ_level_a = min(E_a >> 15, 65535)``, and
``occ_chan_a`` is bin 0 of the antenna, each part sign-extended to 16 bits.
Bin 0 of an SRS block is its phase reference.

Top
---

Occasion matching
~~~~~~~~~~~~~~~~~

Blocks are matched by their full tag. The first completion of a tag that is
not open opens a matching window of 64 clk_half cycles: a block of that tag
whose T lies at most 64 clk_half cycles after the first block's T is included,
and the occasion's T is the latest included block's T. A block of the tag that
comes later is left out and counted in ``LATE_BLOCKS``, as is an included
block whose length differs from that of the block that set T. The readout
length is that block's length.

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

A remote that is not kept, or whose summary has not arrived when its readout
starts, has weights of zero. The weights are conjugate, so remotes add in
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
+3    first multiply stage
+4    second multiply stage
+5    first sum stage
+6    second sum stage
+7    round and saturate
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
clk_core behind a synchronized request. The core loads the whole commit on
one edge, then raises ``cfg_seq`` (a toggle) and keeps ``cfg_valid`` high.

A partition adopts a loaded commit at the first bin of its first block whose
occasion number equals ``cfg_first_tag``, so all remotes change settings at
the same occasion, whatever the time of the commit. The top does the same for
``SRS_KEEP`` when such an occasion opens. A commit must be loaded before the
first bin of the occasion that it names. A commit that is replaced before its
occasion comes is never used.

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
was none since ``presetn``) and raises ``cfg_valid``. Until then the west ports
are closed: bins are discarded without counting. A partition opens its port
on the first clk_half edge with ``cfg_valid`` high, adopting the commit at
once, and accepts a block only if its first bin follows a cycle with the valid
low.

The divided domains leave reset together, on a clk_core edge on which both
divided clocks rise, and only once a ``div_sync`` has taken effect since the
last ``rst_n``. A ``div_sync`` that finds the dividers in phase changes
nothing, and one that does not stretches the low phase of the divided clocks
and never shortens a cycle. The divided clocks rise together on the fourth
clk_core edge after the edge that samples ``div_sync``, and every fourth edge
after that.

``presetn`` alone returns the APB registers to their defaults and holds APB
accesses until the pclk domain leaves reset. The datapath keeps running on its
copy of the configuration until the next commit.

In the shift mode the synchronizers are bypassed and each reset follows
``rst_n`` or ``presetn``.
