Huambo-ULC integration notes
============================

These notes are for the chip that places four Huambo-ULC blocks. Ports and
registers are defined in the Huambo-ULC interface manual, and the function in
the Huambo-ULC specification.

Hand-off views
--------------

``make handoff`` builds every level and collects the views of the top in
``build/handoff/``.

================================== ==================================================
View                               Contents
================================== ==================================================
``huambo_ulc.gds``                 the merged layout, partitions and memories included
``huambo_ulc.lef``                 the abstract, with pins, obstructions and the
                                   TopMetal2 supply straps
``huambo_ulc_{slow,typ,fast}.lib`` timing views, one corner each
``huambo_ulc.v``                   the final netlist of the top
``ulc_remote.v``                   the final netlist of the partition
``huambo_ulc.spef``,               extracted parasitics of the top and of the
``ulc_remote.spef``                partition (read the latter with ``-path`` for each
                                   instance)
``huambo_ulc.func.sdc``,           the constraints of the functional and the shift
``huambo_ulc.shift.sdc``           mode
================================== ==================================================

Clocks
------

``clk_core`` (130 MHz) enters at the middle of the east edge, and ``pclk``
(50 MHz, asynchronous) at the north edge. The block divides ``clk_core`` by 2
and by 4 itself. The chip's west deframers and east link run on its own
divide-by-2 clock and the remote-management unit on its divide-by-4 clock,
and these must stay in phase with the block's. The chip gives every block the
same ``div_sync`` pulse, timed on ``clk_core`` (3.85 ns after the edge), after
each release of ``rst_n`` and before traffic. A block whose dividers are
already in phase does not move them.

The west inputs are sampled on the block's clk_half edges and must arrive
within 6.9 ns of the edge. The east outputs are valid 7.7 ns after the edge,
and the report port works within 12.3 ns on clk_quarter. The APB port works
within 8.0 ns on pclk.

Reset and start-up
------------------

1. Assert ``rst_n`` and ``presetn``.
2. Release ``presetn``, then ``rst_n``.
3. Send ``div_sync`` once ``rst_n`` is high. The divided domains leave reset
   only after it.
4. Write the configuration registers and ``COMMIT``. The west ports open when
   the configuration has been loaded (``STATUS`` bit 2).
5. Start traffic.

``rst_n`` alone, at any time, discards the occasions in flight and keeps the
APB registers. The block reloads the last commit by itself, and the chip must
send ``div_sync`` again. ``presetn`` alone returns the APB registers to their
defaults and leaves the datapath running.

Configuration changes
---------------------

A commit names the first occasion number that uses it. It must be loaded
before the first bin of that occasion reaches any remote (a commit takes well
under 1 us). All four remotes and the top then change settings at the same
occasion.

Power
-----

The block's supply straps are on TopMetal2. The static drop is budgeted as
1.5% in the top and 1.5% in each partition, which leaves nothing of the 3%
limit to the chip's grid above TopMetal2.

Test
----

Eighteen scan chains run from ``scan_in`` to ``scan_out`` in the shift mode
(``test_mode`` and ``scan_en`` high, scan clocks ``clk_core`` and ``pclk`` at
25 MHz). Chains 0 to 15 pass through the four partitions in order and then
through the top. Chains 0 to 11 are on ``clk_core``, 12 to 14 on the
divide-by-2 clock, 15 on the divide-by-4 clock, and 16 and 17 on ``pclk``.
The memories' BIST ports are tied off.
