Huambo-ULC interface
====================

This manual gives what is seen at the ports and registers of the block
``huambo_ulc`` and of its partition ``ulc_remote``. Numbers are decimal unless
written with ``0x``. A complex sample is 24 bits wide, with the in-phase part
in bits 23 to 12 and the quadrature part in bits 11 to 0, each a two's
complement integer. The function behind the ports is defined in the Huambo-ULC
specification.

Clocks and resets
-----------------

=========== =========== =========== ==========================================
Clock       Period (ns) Source      Phase
=========== =========== =========== ==========================================
clk_core    7.692       pin         reference
clk_half    15.384      ``crg``     rises with every second clk_core edge
clk_quarter 30.768      ``crg``     rises with every fourth clk_core edge
pclk        20.0        pin         asynchronous to the others
=========== =========== =========== ==========================================

After ``div_sync`` the divided clocks rise together on a clk_core edge, and
every later rising edge of clk_quarter is also a rising edge of clk_half.
In the shift mode (``test_mode`` and ``scan_en`` high) both divided clocks are
clk_core.

``rst_n`` and ``presetn`` are active low and asserted asynchronously.
``rst_n`` resets the datapath of all three datapath domains and leaves the
dividers and the APB registers as they are. ``presetn`` resets the APB
registers. The release of each reset is synchronized in each domain that it
resets. The reset of one domain alone is described in the specification under
"Resets".

Top level ``huambo_ulc``
------------------------

========================== ==== ===== =========== ==================================
Port                       Dir  Width Clock       Use
========================== ==== ===== =========== ==================================
clk_core                   in   1                 core clock
pclk                       in   1                 APB clock
rst_n                      in   1     async       block reset
presetn                    in   1     async       APB reset
div_sync                   in   1     clk_core    divider restart, one cycle or more
west0_bin0 .. west3_bin0   in   24    clk_half    remote r, antenna 0 bin
west0_bin1 .. west3_bin1   in   24    clk_half    remote r, antenna 1 bin
west0_valid .. west3_valid in   1     clk_half    bin pair valid
west0_tag .. west3_tag     in   6     clk_half    occasion tag of the bins
east_bin0, east_bin1       out  24    clk_half    combined antenna-port streams
east_valid                 out  1     clk_half    combined bin pair valid
east_tag                   out  6     clk_half    tag of the occasion being sent
rpt_data                   out  48    clk_quarter detection report
rpt_valid                  out  1     clk_quarter report valid
rpt_ready                  in   1     clk_quarter report accepted
apb_paddr                  in   12    pclk        byte address
apb_psel, apb_penable      in   1     pclk        APB4 control
apb_pwrite                 in   1     pclk
apb_pwdata                 in   32    pclk
apb_pstrb                  in   4     pclk        byte lanes of a write
apb_pprot                  in   3     pclk        ignored
apb_prdata                 out  32    pclk
apb_pready                 out  1     pclk
apb_pslverr                out  1     pclk
test_mode                  in   1     static      0 in the functional mode
scan_en                    in   1     static      0 in the functional mode
scan_in                    in   18    scan clock  chain inputs
scan_out                   out  18    scan clock  chain outputs
========================== ==== ===== =========== ==================================

West port
~~~~~~~~~

A block is the run of valid bins that carry one tag on a west port. Bit 5 of
the tag marks an SRS block and bits 4 to 0 number the occasion. A PRACH block
has 139 bins and an SRS block the length in ``SRS_LENGTH`` that applies to it.
Bins are numbered from 0 in the order of arrival. ``west*_valid`` can be low
inside a block. While it is low, ``west*_bin0``, ``west*_bin1`` and
``west*_tag`` are ignored and may carry any value. There is no backpressure.

A block is accepted only if all of the following hold, otherwise it is dropped
and counted in ``DROP_BLOCKS``:

* its last bin arrives at least 1,024 clk_half cycles after the last bin of the
  previous accepted or dropped block of the port that reached its length;
* its last bin arrives at most 768 clk_half cycles after its first bin;
* the tag does not change before its last bin (a changed tag starts a new block
  with that bin);
* a bin slot is free at its first bin.

A block that breaks several rules is counted once. Bins that arrive while the
port is closed after a reset are discarded and not counted (see "Resets" in
the specification).

East port
~~~~~~~~~

Each accepted occasion is sent once, as ``len`` consecutive clk_half cycles
with ``east_valid`` high and ``east_tag`` equal to the occasion's tag. The
first combined bin leaves the east register exactly 4,096 clk_core cycles after
the occasion's reference edge T, the clk_half edge at which the last bin of the
latest included block was sampled at its west port. The stream is sent with
zero bins when no remote is kept. ``east_bin*`` and ``east_tag`` are zero while
``east_valid`` is low. The dividers of clk_half and clk_quarter have no reset,
so a four-state simulation that starts from unknown register contents shows
``east_valid`` and the east bins unknown until a ``div_sync`` has restarted
the dividers. A ``div_sync`` while ``rst_n`` is low avoids that, and in
silicon the dividers always hold some phase.

Report port
~~~~~~~~~~~

``rpt_data`` and ``rpt_valid`` hold while ``rpt_valid`` is high and
``rpt_ready`` is low. A report is taken on a clk_quarter edge with both high.
Reports that wait for ``rpt_ready`` when ``rst_n`` falls are lost, and none of
them is sent after the release.

A report is sent for every window of a PRACH occasion whose peak power is at
least its antenna's threshold and not 0, as the specification defines both
under Peak search. A window whose peak power equals a threshold of 1 or more
is reported, and an antenna of zero energy sends no report and leaves its
``occ_detect`` bit clear.

========== ======= ===========================================================
Bits       Field   Meaning
========== ======= ===========================================================
47:46      remote  remote partition, 0 to 3
45:40      tag     occasion tag
39         antenna antenna, 0 or 1
38:36      root    root index, 0 to 7
35:33      window  window index, 0 to 7
32:28      offset  position of the peak in its window
27:2       power   window peak power, the squared magnitude shifted right by 5
1:0        zero
========== ======= ===========================================================

The four remotes' report streams are merged round robin. The arbiter holds up
to two reports, the output register and one spare. It takes a report from a
remote on every clk_quarter edge at which it holds fewer than two, and after
taking one of remote r gives remote r+1 the highest priority. The reports of
one remote keep their order.

Releases 1.2 and 1.2.1 reported differently. Release 1.2 reported a window
only when its peak power was greater than the threshold, so an equal window
gave no report, left ``occ_detect`` of its antenna clear and could leave its
remote out of the combined streams. Release 1.2.1 reported a window when its
peak power was at least the threshold, so every window of an antenna of zero
energy was reported, set ``occ_detect`` and had its remote kept by the top.

Shared resources
~~~~~~~~~~~~~~~~

Where two requests can meet on one resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Read port of a bin memory
     - The correlator reads on even clk_core edges counted from the block's T
       and the combine reads on odd ones, so they never meet. An assertion in
       ``bin_reader`` stops simulation if they do.
   * - Bin slots of a remote
     - A block takes the free slot with the lowest number at its first bin. A
       block that finds none is dropped and counted in ``DROP_BLOCKS``. A slot
       is free again 2,304 clk_half cycles after its block's last bin, or at
       once when the block is dropped.
   * - Peak memory of a remote
     - An occasion takes a free half at its first frame. One that finds none
       sends no reports and is counted once in ``DROP_REPORTS``; its summary
       and its combine are not affected.
   * - Report port
     - Round robin over the four remotes, as above. The order of reports
       between remotes is otherwise free.
   * - East port
     - An occasion whose T is less than 960 clk_half cycles after the previous
       accepted occasion's T is dropped and counted in ``DROP_OCCASIONS``, so
       two readouts never meet.
   * - Weight sets
     - Three sets, used in turn by accepted occasions.
   * - Commit path
     - One commit crosses at a time: a ``COMMIT`` write while one is pending
       waits with ``apb_pready`` low. Up to three commits wait for their
       occasions. A commit loaded while others wait replaces those that name
       the same or a later occasion, and otherwise each is used from its own
       occasion. A commit that reaches the core while three wait is discarded
       (specification, section Configuration).

Partition ``ulc_remote``
------------------------

The west ports stand on the west edge and all other signal ports on the east
edge.

====================== ==== ===== =========== =====================================
Port                   Dir  Width Clock       Use
====================== ==== ===== =========== =====================================
clk_core               in   1                 core clock
clk_half               in   1                 divided clock, phase as at the top
clk_quarter            in   1                 divided clock, phase as at the top
rst_core_n             in   1     clk_core    synchronized reset
rst_half_n             in   1     clk_half    synchronized reset
rst_quarter_n          in   1     clk_quarter synchronized reset
west_bin0, west_bin1   in   24    clk_half    as at the top
west_valid             in   1     clk_half
west_tag               in   6     clk_half
cmb_rd_valid           in   1     clk_core    combine read of both bin memories
cmb_rd_addr            in   9     clk_core    bin memory address
cmb_opened             in   1     clk_core    the top has opened an occasion since ``rst_n``
cmb_open_tag           in   5     clk_core    number of the occasion that the top opened last
cmb_bin0, cmb_bin1     out  24    clk_core    read data, two edges after the read
blk_done               out  1     clk_core    one-cycle completion of a block
blk_slot               out  2     clk_core    its bin slot
blk_tag                out  6     clk_core    its tag
blk_len                out  8     clk_core    its length
occ_valid              out  1     clk_quarter one-cycle occasion summary
occ_tag                out  6     clk_quarter
occ_slot               out  2     clk_quarter
occ_detect             out  2     clk_quarter per antenna, a window with peak power at least the threshold and not 0 (PRACH)
occ_level0, occ_level1 out  16    clk_quarter SRS energy level per antenna, 0 for PRACH
occ_chan0, occ_chan1   out  32    clk_quarter channel estimate per antenna
rpt_data               out  46    clk_quarter report, bits 45 to 0 of the top's
rpt_valid              out  1     clk_quarter
rpt_ready              in   1     clk_quarter
cfg_valid              in   1     clk_core    a configuration is loaded
cfg_seq                in   1     clk_core    toggles with each loaded commit
cfg_first_tag          in   5     clk_core    first occasion of the commit
cfg_roots              in   64    clk_core    root u of index i in bits 8i+7 to 8i
cfg_win_len            in   5     clk_core    window length minus one
cfg_thr_scale          in   16    clk_core    threshold scale
cfg_srs_len            in   8     clk_core    SRS block length
sts_blk_drop           out  1     clk_half    one-cycle pulse for a dropped block
sts_rpt_drop           out  1     clk_quarter one-cycle pulse for an occasion whose reports are dropped
test_mode              in   1     static
scan_en                in   1     static
scan_in                in   16    scan clock  chain inputs
scan_out               out  16    scan clock  chain outputs
====================== ==== ===== =========== =====================================

Every output on clk_core is driven straight from a register, as are
``cmb_opened`` and ``cmb_open_tag`` in the top. ``blk_done``
rises a fixed number of clk_core cycles after the block's T, given in the
specification.

A combine read issued with ``cmb_rd_valid`` and ``cmb_rd_addr`` registered at
clk_core edge e is performed by the memory at edge e+1, and its data stands on
``cmb_bin0`` and ``cmb_bin1`` from edge e+2 to edge e+3. Bin n of slot s lies
at address 170 s + n.

Scan chains
~~~~~~~~~~~

=========== ================= =========================================
Chains      Clock             Contents
=========== ================= =========================================
0 to 11     clk_core          partition's clk_core flip-flops
12 to 14    clk_half          partition's clk_half flip-flops
15          clk_quarter       partition's clk_quarter flip-flops
=========== ================= =========================================

At the top, chain i (0 to 15) runs from ``scan_in[i]`` through partitions 0,
1, 2 and 3 and then through the top's own flip-flops of the same clock.
Chains 16 and 17 hold the top's pclk flip-flops. The divider flip-flops and
the synchronizers are not on a chain.

APB registers
-------------

Accesses complete without wait states unless stated. A write, and a commit,
take effect on the clock edge that completes the access (``apb_psel``,
``apb_penable`` and ``apb_pready`` high); read data is taken at the end of the
setup phase. A write to a read-only
register, an access to an address that is not listed, and a write of a
value that the register refuses complete with ``apb_pslverr`` and have no
effect. Read-write registers take the byte lanes given by ``apb_pstrb``.

====== ============== ==== =========== ==============================================
Offset Name           Kind Reset       Contents
====== ============== ==== =========== ==============================================
0x000  ID             RO   0x554C4301  identification
0x004  STATUS         RO   see below   bit 0 commit or reload pending, bit 1
                                       datapath in reset, bit 2 configuration
                                       loaded (see below)
0x010  ROOTS_LO       RW   0x04030201  roots 0 to 3, one byte each
0x014  ROOTS_HI       RW   0x08070605  roots 4 to 7, one byte each
0x018  WINDOW         RW   0x0000001F  bits 4 to 0: window length minus one
0x01C  THRESHOLD      RW   0x00001000  bits 15 to 0: threshold scale
0x020  SRS_LENGTH     RW   0x000000AA  bits 7 to 0: SRS block length, 1 to 170
0x024  SRS_KEEP       RW   0x00000100  bits 15 to 0: SRS keep level
0x028  COMMIT         WO   0           bits 4 to 0: first occasion number; reads
                                       as 0 and ignores ``apb_pstrb``
0x040  DROP_BLOCKS0   RO   0           blocks dropped by remote 0 (to 0x04C for 3)
0x050  DROP_REPORTS0  RO   0           occasions whose reports remote 0 dropped
                                       (to 0x05C for 3)
0x060  LATE_BLOCKS    RO   0           blocks left out of an occasion
0x064  DROP_OCCASIONS RO   0           occasions dropped by the spacing rule
====== ============== ==== =========== ==============================================

Root bytes of 0 and above 138 are refused, and so are ``SRS_LENGTH`` values of
0 and above 170. A refused write changes no byte of the register. Bits above
a register's field are ignored on a write and read as 0, and a refusal looks
only at the written bytes of the field, so a write of 0x1AA to ``SRS_LENGTH``
sets 170 and one without byte lane 0 changes nothing.

``STATUS`` bit 1 reads 1 while commits and counter reads are refused after
``rst_n`` (see Accesses during and after resets). Bit 2 reads 0 from then
until the reload after the reset has been loaded.

The counters are 16 bits wide, saturate at 0xFFFF and are cleared by
``rst_n``. A counter read is taken from the clk_core domain through a
handshake and holds ``apb_pready`` low for up to 12 pclk cycles.

A write to ``COMMIT`` copies the six configuration registers into the commit
and loads it into the core's copy. While an earlier commit is still pending the
write is held with ``apb_pready`` low until that one has been loaded. The core
loads the commit no earlier than three clk_core cycles after the first
clk_core edge that follows the end of the write, so a block whose first bin is
sampled before then cannot adopt it. A commit that reaches the core while
three commits wait for their occasions is discarded. ``STATUS`` bit 0 falls
as for a loaded commit, so software that needs the commit must count its
waiting commits.

Accesses during and after resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ====================================================
Case                       Outcome
========================== ====================================================
any access while the pclk  held with ``apb_pready`` low until the pclk domain
domain is in reset         leaves reset on the second rising pclk edge after
                           ``presetn`` rises, then completed as below (a held
                           access completes on the fourth)
commit or counter read     refused, completing with ``apb_pslverr`` and no
after ``rst_n`` falls      effect, if its setup phase ends on the third rising
                           pclk edge after the fall or later, or if it is still
                           held with ``apb_pready`` low on that edge; otherwise
                           completes normally
commit or counter read     refused if its setup phase ends on the fourth
after ``rst_n`` rises      rising pclk edge after the rise or earlier, and
                           completes normally from the fifth on
first access after         completes normally
``presetn`` ends
register write during a    the commit keeps the values that it copied
pending commit
``presetn`` during a       the core loads the commit's own values or keeps its
pending commit             old copy, never a mix with defaults
========================== ====================================================

The counts hold when the pin changes outside the setup and recovery time of
the first synchronizer stage, and are otherwise one edge longer.
