R20: surviving mutants of release 1.0
=====================================

Release 1.0 left 9 partition and 8 top mutants alive (R18). Each was read
against the RTL and the specification to find a stimulus, legal at the
top's ports, whose outcome the specification fixes and the mutant changes.
The mutant runs were ``signoff run --only mutants`` at each level, before
and after the new cases, on the RTL of commit 56dea89, which the mutants
draw from.

================ ======================= ======================= =====================
Level            Before (all, control)   After caacf74           Caught by
================ ======================= ======================= =====================
``ulc_remote``   27 of 30, 14 of 20      27 of 30, 15 of 20      103 in ``presetn_mid``
``huambo_ulc``   26 of 30, 16 of 20      26 of 30, 17 of 20      99 in ``commits``
================ ======================= ======================= =====================

Partition mutant 103 (``summary_load`` inverted in ``peak_store``) sends a
summary left over from before a reset with its old tag and slot, but only
when the release of ``rst_n`` comes an odd number of clk_core edges before
the ``div_sync``. Every run used an even offset. ``presetn_mid`` now releases
its first ``rst_n`` one edge later and reuses the last tag and slot after it,
with remote 0 last, and the mutant gives remote 0 zero weights there. Top
mutant 99 (``load`` held in ``cfg_cdc``) passes a COMMIT's roots to the core
before the commit is loaded. ``commits`` now ends a COMMIT for a later
occasion one or two clk_core edges before the first bins of the occasion
that the loaded commit names, and the report's root field shows which roots
were used. A write to a configuration register without a COMMIT cannot show
it, since the held registers change only on a COMMIT.

The other survivors change nothing that such a stimulus can show.

* Partition 94, 104 and 106 change only whether a first bin sampled on the
  edge next to a commit's load adopts it, and the specification leaves that
  load time open (3 to 150 cycles). A case that compared the four remotes on
  such a commit caught nothing, since the run mutates all four partitions
  alike, and was removed.
* Partition 109 holds ``frame_occasion`` at the value it has for the whole
  occasion, since the spacing rule keeps the next occasion out of a running
  frame. Partition 19 lets the stage 3 counter wrap in idle clocks, and the
  lead it gains is cancelled by stage 6, before the peak search.
* Partition 23 and top 3 and 111 only keep a pipeline's clock running while
  idle or stop it during a reset; an idle pipeline holds its state, the
  register resets still act and each frame starts its data anew. Top 0
  changes ``next_position``, which is read only while ``running``, and the
  frame start that sets ``running`` also clears it. Top 103 lets a memory
  write during reset reach delay-line words that a frame reads only as the
  previous frame's tail.
* Partition 30 (``occ_tag``, read only with ``occ_valid``), partition 97
  (R16) and top 105 (the level of a PRACH summary, which the top ignores)
  change no port.
* Top 16 and 27 act only with ``test_mode`` high, where the specification
  fixes no functional behaviour at the ports.

The twelve testbench runs, the four-state runs of the synthesized netlists,
the model's own tests and the check of the case files pass with the new
cases. Coverage was not rerun for this record.
