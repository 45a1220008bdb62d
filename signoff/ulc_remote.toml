include = "signoff/ulc_remote.limits.toml"
design = "designs/ulc_remote.json"

# The top drives all three clock ports from clk_core's tree, the divided ones
# through its dividers, so the partition's clocks keep a fixed phase.
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

[files]
synth = "build/ulc_remote/synth/ulc_remote.v"
def = "build/ulc_remote/finish.def"
gds = "build/ulc_remote/final.gds"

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
name = "cmb_open*"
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
