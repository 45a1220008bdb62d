R15: unknown east bins in four-state runs of the synthesized top
================================================================

Four-state runs of the synthesized top showed unknown east bins in the
stimulus of ``rst_n_mid`` and ``commits``. ``make xreset`` ran only the RTL,
with idle ports, so no check judged them. Commit 0db19a3 adds runs of the
synthesized netlists of both levels on the stimulus of ``rst_n_mid``,
``commits`` and ``presetn_mid``, and asserts known control outputs from the
first release of both resets on, and known ``east_tag`` and east bins on
every cycle with ``east_valid`` high.

Cause
-----

The bins were never unknown with ``east_valid`` high. They were unknown while
``east_valid`` itself was unknown, and that came from the registers of
``crg`` that have no reset: the divider restart counter and the dividers.
From unknown values the counter stays unknown until a ``div_sync`` restarts
it, the release registers then load unknown values when the core reset ends,
and the first restart from an unknown divider phase gives clk_half an
unknown pulse, after which the bin writers' clk_half toggle, and with it
``east_valid``, stays unknown to the next ``rst_n``. The RTL does not show
it, since an unknown condition takes the else branch there.

Fix
---

The case bench sends one ``div_sync`` while ``rst_n`` is still low, in phase
with the first ``SYNC`` line of the case file, as the specification allows.
In silicon the dividers always hold some phase, so no RTL change follows. The
interface manual states what the east port shows before the first
``div_sync`` in such a run (East port).

============================================ ======================== ====================
Run of the synthesized top                   Before 0db19a3           0db19a3
============================================ ======================== ====================
``rst_n_mid``, ``commits``                   unknown bins, unjudged   pass, bins known
                                                                      with ``east_valid``
``presetn_mid``                              not run                  pass
Netlist with ``u_combiner.out_bin0[5]`` held not run                  all three fail
unknown (``tests/xreset/mutate.tcl``)
============================================ ======================== ====================

Not covered: a start from an unknown divider phase without an early
``div_sync``. The runs of the final netlists are part of the clean sign-off
build's record.
