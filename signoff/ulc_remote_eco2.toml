include = "signoff/ulc_remote.limits.toml"
design = "build/eco2/ulc_remote.json"

# The top drives all three clock ports from clk_core's tree, the divided ones
# through its dividers, so the partition's clocks keep a fixed phase.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

# the partition's synthesis with both patches, and the layout ECO on the
# routed partition of release 1.2.1
[files]
synth = "build/eco2/ulc_remote/synth/ulc_remote.v"
def = "build/eco2/ulc_remote/finish.def"
gds = "build/eco2/ulc_remote/final.gds"

[frozen]
start = "build/eco/ulc_remote/finish.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "eco_161", "eco_162", "eco_163", "eco_164", "eco_165", "eco_166", "eco_167", "eco_168",
  "eco_169", "eco_170", "eco_171", "eco_172", "eco_173", "eco_174", "eco_175", "eco_176",
  "eco_177", "eco_178", "eco_179", "eco_180", "eco_181", "eco_182", "eco_183", "eco_184",
  "eco_185", "eco_186", "eco_187", "eco_188", "eco_189", "eco_190", "eco_191", "eco_192",
  "eco_193", "eco_194", "eco_195", "eco_196", "eco_197", "eco_198", "eco_199", "eco_200",
  "eco_201", "eco_202", "eco_203", "eco_204", "eco_205", "eco_206", "eco_207", "eco_208",
  "eco_209", "eco_210", "eco_211", "eco_212", "eco_213", "eco_214", "eco_215", "eco_216",
  "eco_217", "eco_218", "eco_219", "eco_220", "eco_221", "eco_222", "eco_223", "eco_224",
  "eco_225", "eco_226", "eco_227", "eco_228", "eco_229", "eco_230", "eco_231", "eco_232",
  "eco_233", "eco_234", "eco_235", "eco_236", "eco_237", "eco_238", "eco_239", "eco_240",
  "eco_241", "eco_242", "eco_243", "eco_244", "eco_245", "eco_246", "eco_247", "eco_248",
  "eco_249", "eco_250", "eco_251", "eco_252", "eco_253", "eco_254", "eco_255", "eco_256",
  "eco_257", "eco_258", "eco_259", "eco_260", "eco_261", "eco_262", "eco_263", "eco_264",
  "eco_265", "eco_266", "eco_267", "eco_268", "eco_269", "eco_270", "eco_271", "eco_272",
  "eco_273", "eco_274", "eco_275", "eco_276", "eco_277", "eco_278", "eco_279", "eco_280",
  "eco_281", "eco_282", "eco_283", "eco_284", "eco_285", "eco_286", "eco_287", "eco_288",
  "eco_289", "eco_290", "eco_291", "eco_292", "eco_293", "eco_294", "eco_295", "eco_296",
  "eco_297", "eco_298", "eco_299", "eco_300", "eco_301", "eco_302", "eco_303", "eco_304",
  "eco_305", "eco_306", "eco_307", "eco_308", "eco_309", "eco_310", "eco_311", "eco_312",
  "eco_313", "eco_314", "eco_315", "eco_316", "eco_317", "eco_318", "eco_319", "eco_320",
  "eco_321", "eco_322",
  "eco_fanout_1", "eco_fanout_2", "eco_fanout_3", "eco_fanout_4", "eco_fanout_5", "eco_fanout_6", "eco_fanout_7", "eco_fanout_9",
]
reason = "the cone of release 1.2.1 (eco_161 to eco_322) and eight of its nine fanout buffers fed only the old inputs of the nine detect registers, which the cone of release 1.2.2 takes over, so they are removed as dead logic"

# Bounds from the cone and the edit before routing. Synthesized again on its
# own, the cone of the nine inputs has 184 cells, 22 more than release
# 1.2.1's for the test of a power of zero. Its synthesis bounds no fanout,
# and the edit puts one buffer on each net that the cone takes over the
# fanout limit of 8 (9 nets). Up to 9 antenna diodes may join them. Only the
# cells that release 1.2.1 added can fall dead, its cone's 162 cells and its
# 9 fanout buffers, since the cells of release 1.2 that its cone reused keep
# their other loads. The edit resizes and moves no cell of the start layout.
[[goal]]
figure = "cells_added"
max = 202

[[goal]]
figure = "cells_removed"
max = 171

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The new cells bring 193 nets, their leaves and the nets that lose a load
# to the sweep change pins (150 nets), and the command counts the 170 nets
# of the removed cells as rerouted too. The router may reroute up to about
# 100 neighbours to clear its own violations. A first bound of 500 left the
# removed nets out, and a trial run counted 564.
[[goal]]
figure = "nets_rerouted"
max = 620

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
