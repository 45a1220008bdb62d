R02: first layout of both levels
================================

The partition's synthesized netlist (44,425 cells, one pipeline, RTL of
commit 9948017) went through the flow of commit 55d6dbf to GDS. The top went
to GDS from a scratch synthesis and a scratch constraint file, so its figures
only showed where it stood.

.. csv-table::
   :header-rows: 1

   Level,Outline,Place WNS,Final WNS / hold,Router markers,IR drop (default activity)
   ulc_remote,"2620.8 x 865.6 um, 61.8%",−0.508,+0.286 / +0.051,0,1.63% VDD
   "huambo_ulc, scratch",3644.6 x 4373.5 um,−1.608,−1.021 / −0.091,0,0.83%

Partition clocks at the slow corner: mean register arrival 1.713, 1.754 and
1.896 ns for clk_core, clk_half and clk_quarter. The bin read clocks arrived
at 1.364 and 1.411 ns, a lead of 0.35 and 0.30 ns. Over all clk_core sinks,
the 11 memory clock pins included, the spread was 0.457 ns.

Failing paths and causes:

* Partition at placement: recovery of ``rst_core_n`` into the window
  registers of the peak search (−0.508 ns), because the reset fans out to
  thousands of data registers. Fix: data-only registers lose their reset.
* Top: clock insertion of 6.1 to 7.6 ns against the 5.1 ns limit, made of the
  partition's own tree (about 2 ns), the divider and test mux (about 1.5 ns)
  and the trunks up the column (about 2.3 ns).
* Top: the combiner's multiply stage (−1.0 to −1.6 ns), the crossing of the
  occasion hand-over into the weight unit (−0.5 to −1.0 ns), and the divider
  flip-flops read as data by the counter bank, which needed about 5 ns of hold
  padding and then missed setup. Fixes: real multiply pipeline stages,
  registered crossing data, and clk_core copies of the divider phase.

Not run: sign-off, IR at the workload's activity, DRC and LVS of the GDS.
