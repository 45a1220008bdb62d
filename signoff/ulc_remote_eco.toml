include = "signoff/ulc_remote.limits.toml"
design = "build/eco/ulc_remote.json"

# The top drives all three clock ports from clk_core's tree, the divided ones
# through its dividers, so the partition's clocks keep a fixed phase.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

# the patched partition's synthesis and the layout ECO on the routed
# partition of release 1.2
[files]
synth = "build/eco/ulc_remote/synth/ulc_remote.v"
def = "build/eco/ulc_remote/finish.def"
gds = "build/eco/ulc_remote/final.gds"

[frozen]
start = "build/ulc_remote/finish.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_32052_", "_53027_", "_55724_", "_58192_", "_58194_", "_58195_", "_58196_", "_58197_",
  "_58198_", "_58199_", "_58200_", "_58201_", "_58202_", "_58203_", "_58204_", "_58205_",
  "_58206_", "_58207_", "_58208_", "_58209_", "_58210_", "_58211_", "_58212_", "_58213_",
  "_58214_", "_58215_", "_58216_", "_58217_", "_58218_", "_58219_", "_58220_", "_58221_",
  "_58222_", "_58223_", "_58224_", "_58225_", "_58226_", "_58228_", "_58229_", "_58230_",
  "_58231_", "_58232_", "_58233_", "_58234_", "_61630_", "_61631_", "_61632_", "_61633_",
  "_61634_", "_61635_", "_61636_", "_61637_", "_61638_", "_61639_", "_61640_", "_61641_",
  "_61642_", "_61643_", "_61644_", "rebuffer2775", "rebuffer3669", "rebuffer8034",
]
reason = "the gates that fed only the old inputs of the nine detect registers are removed as dead logic"

# Bounds from the cone and the edit before routing. Synthesized again on its
# own, the cone of the nine inputs has 162 cells. Its synthesis bounds no
# fanout, and the edit puts one buffer on each net that the cone takes over
# the fanout limit of 8 (9 nets, among them detect, which loads the eight
# window registers). Up to 9 antenna diodes may join them. Only cells of the
# old cone can fall dead, and that cone holds 219 cells in the routed
# partition of release 1.2. The edit resizes and moves no cell of the start
# layout.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 219

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The new cells bring 162 nets, and their 144 leaves and the nets that lose
# a load to the sweep change pins. The router may reroute up to about 80
# neighbours to clear its own violations.
[[goal]]
figure = "nets_rerouted"
max = 450

# The layout reads the kit's own technology and cell LEF files, whose via
# rules the flow's platform copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/ulc_remote.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_remote.shift.sdc"]

# port budgets, as derived in the partition's constraints
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "cmb_rd_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cmb_bin*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "blk_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_half_n"
modes = ["func"]
input_ns = [0.0, 10.692]

[[timing.port]]
name = "sts_blk_drop"
modes = ["func"]
output_ns = [0.0, 10.692]

[[timing.port]]
name = "rst_quarter_n"
modes = ["func"]
input_ns = [0.0, 26.076]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 26.076]
output_ns = [0.0, 26.076]

[[timing.port]]
name = "occ_*"
modes = ["func"]
output_ns = [0.0, 26.076]

[[timing.port]]
name = "sts_rpt_drop"
modes = ["func"]
output_ns = [0.0, 26.076]

# the core chains' budget, which the divided chains exceed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode", "cfg_roots[32]", "cfg_roots[33]", "cfg_roots[34]", "cfg_roots[35]", "cfg_roots[36]", "cfg_roots[37]", "cfg_roots[38]", "cfg_roots[39]", "cfg_roots[40]", "cfg_roots[41]", "cfg_roots[42]", "cfg_roots[43]", "cfg_roots[44]", "cfg_roots[45]", "cfg_roots[46]", "cfg_roots[47]", "cfg_roots[48]", "cfg_roots[49]", "cfg_roots[50]", "cfg_roots[51]", "cfg_roots[52]", "cfg_roots[53]", "cfg_roots[54]", "cfg_roots[55]", "cfg_roots[56]", "cfg_roots[57]", "cfg_roots[58]", "cfg_roots[59]", "cfg_roots[60]", "cfg_roots[61]", "cfg_roots[62]", "cfg_roots[63]"]
reason = "with one correlator pipeline only roots 0 to 3 are searched, so the bytes of roots 4 to 7 are not read, and test mode switches clocks and resets in the top alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after placement"
