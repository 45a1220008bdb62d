Huambo-ULC release notes
========================

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``. It hands off the hard block ``huambo_ulc``
with its four ``ulc_remote`` partitions, built and signed off from a clean
checkout of commit 4664df8 (run R18) and run again with the release bars of
the sign-off command (run R19). Later commits up to the tag change only
documents, run records and pictures.

Versions
~~~~~~~~

========================= =====================================================
Part                      Version
========================= =====================================================
RTL                       commit 56dea89 (frozen at 88aed35, one change since,
                          listed in the specification's RTL freeze section)
Constraints               commit ff99a2f
Layout flow and settings  commit 4664df8
Locked limits             as copied at commit fca4ef2, with the outline goals
Sign-off command          ``signoff`` 1.6d
Design tools              the versions in ``tools/README.rst``
Process kit               IHP SG13G2, as installed under ``$PDK_ROOT``
========================= =====================================================

Views
~~~~~

``make handoff`` builds the views into ``build/handoff/`` from one routed
build, and ``MANIFEST.txt`` there gives the commit, the databases and a
checksum of each view. The integration notes describe each view with its
corner and mode.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - View
     - Corner or mode
     - Estimate
   * - ``huambo_ulc.gds``
     - merged layout
     - no
   * - ``huambo_ulc.lef``, ``ulc_remote.lef``
     - abstracts
     - no
   * - ``huambo_ulc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, functional mode, one corner a session
     - slow and fast (scaled RC)
   * - ``huambo_ulc.v``, ``ulc_remote.v``
     - final netlists
     - no
   * - ``huambo_ulc_*.spef``, ``ulc_remote_*.spef``
     - maximum, typical and minimum RC
     - slow and fast (scaled RC)
   * - ``*.func.sdc``, ``*.shift.sdc``
     - both levels, by mode
     - no
   * - ``huambo_ulc.clocks.rpt``
     - clock report, slow and fast
     - yes (scaled RC)
   * - ``huambo_ulc.liberty_check.txt``
     - views against flat timing
     - yes (scaled RC)

Measured figures
~~~~~~~~~~~~~~~~

All figures are of run R18 (commit 4664df8). The README's table of targets
gives each with its limit.

==================================== ==================== ====================
Figure                               ``ulc_remote``       ``huambo_ulc``
==================================== ==================== ====================
Sign-off verdict, R18 and R19        PASS                 PASS
Setup slack, slow corner             +0.246 ns            +0.558 ns
Hold slack, fast corner              +0.077 ns            +0.106 ns
Die                                  2633.76 x 873.18 um  3026.88 x 3632.16 um
Synthesized / placed cells           45,249 / 53,133      34,438 / 40,702
Power, workload, typical corner      67.3 mW              284.2 mW
Static IR drop, worst rail           0.060%               0.135%
Latest clock sink, flat, slow        n/a                  3.364 ns
Skew, domain / ratio paths, flat     n/a                  0.516 / 0.237 ns
Egress latency, bench                4,096 cycles         4,096 cycles
Bin path, memory read to east        n/a                  9 cycles
Global-route overflow                0                    2 congested gcells
==================================== ==================== ====================

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The items below are open, each with the run
record that holds its figures.

* The top starts detailed routing with 2 congested gcells (R12, R18).
* Surviving mutants: 9 in the partition and 8 in the top, listed in the
  README. Mutant 97 cannot be reached from the top's ports (R16).
* The partition's own timing views and the slow and fast parasitics are
  estimates from the typical extraction.
* The clock report leaves the clock-gate enable pairs out of the ratio-path
  skew.
* The four-state runs do not start from an unknown divider phase (R15).
* Part of the final netlists' equivalence with the RTL rests on random
  cycles.

After release 1.0
-----------------

No release has been made since 1.0. Commit 798b633 changes the top's layout
so that both levels start detailed routing with no congested gcell (run
record R21), and its clean build R22 passed sign-off at both levels with
every own script. Its release runs passed too (run record R23), but no
release was tagged on it. The README and the integration notes give the
figures of R22.
