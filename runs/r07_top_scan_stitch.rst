R07: top scan chains stitched whole
===================================

The first whole sign-off of the top stopped at its structure check with 16
nets whose drivers could fight (``scan_out[0]`` to ``scan_out[15]``), and the
scan shift simulation found chain 15 forked at ``scan_in[15]`` in an earlier
build.

Causes: when the stitch took the port off the net that ``u_remote3`` drives,
that net kept the port's name, and the DEF written for sign-off put it back
on the port beside the new output buffer. And the stitch recognised the
partition's chain output only when it drove the port net directly, so a pair
of inverters from synthesis made it start the top's flip-flops at
``scan_in[15]``.

Fix (commit 957351d): the cut net is renamed, the chain head is traced
back from the port through buffers, delay cells and inverters to the
partition's pin, and a chain check at the end of the top's placement stops
the flow on a fork, an open end, a missing scan flip-flop or a net named
after a port that it is not on. The check failed on the old database with 16
faults and on a copy with two inserted inverters (chain 15 forked), and
passes on the rebuilt one.

=========================== ============= ==========
Figure                      Before        After
=========================== ============= ==========
Sign-off structure          16 drivers    7 of 7
Chains 0 to 10 / 11         1181 / 1151   same
Chains 12, 13 / 14          2199 / 2189   same
Chain 15 / 16, 17           3552 / 134    same
Setup, slow / hold, fast    +0.742/+0.088 same
Router markers              0             0
=========================== ============= ==========

The top's own share of chain 15 is 1,900 flip-flops. Not run on this build:
equivalence of the new netlist and the partition's scan shift.
