R03: top RTL reworked for placed timing
=======================================

The first top layout (R02) missed at placement by up to 1.6 ns on three
groups of paths. The RTL was changed (commit 8c4deb7 and the one before it)
and the top was synthesized and placed again at the slow corner with 5% OCV,
with the same partition timing view before and after.

Causes and fixes:

* The combiner multiplied a 12-bit bin by a 16-bit weight and added the
  products in one cycle. Each multiply now takes the weight's low byte at +3
  and its high byte at +4, with registers at both ends, and the two halves
  are recombined in the pair sum at +5. The stage table is unchanged.
  Parallel multipliers were tried too: 47,691 cells and +0.018 ns placed, so
  they were dropped.
* The hand-over of an occasion from clk_core into the weight unit on
  clk_quarter fed logic straight from the crossing. The flag and its data are
  now registered on clk_quarter first, at the cost of one clk_quarter cycle.
* The divider flip-flops fed 192 counter-bank flip-flops as data. Because the
  dividers are clocked early, those paths took 164 hold buffers and then
  missed setup. Two clk_core copies of the divider state, driven by the same
  restart logic, now give the phase, and the divider flip-flops drive only the
  clock muxes.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Cells (logic cells)         30,039       34,046
                            (29,059)     (32,960)
Registers                   4,378        4,653
Placed WNS                  −0.421       +0.111
After clock tree WNS / hold +0.072 /     +0.638 /
                            −0.027       −0.035
Multiply stages, slack      0.317        0.642
Hand-over, slack            1.283        5.597
Counter bank, slack         0.072        1.314
=========================== ============ ============

The equivalence proof of the top against its RTL passed (exit 0). Routing
and sign-off timing were not run on this netlist. The occasion matching in
``combine_seq`` is now the nearest group, at +0.3 to +0.7 ns after the tree.
