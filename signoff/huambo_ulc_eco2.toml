include = "signoff/huambo_ulc.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/huambo_ulc/synth/huambo_ulc.v"
def = "build/eco2/huambo_ulc/finish.def"
gds = "build/eco2/huambo_ulc/final.gds"

# The layout reads the kit's own technology and cell LEF files, whose via
# rules the flow's platform copies lack.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/huambo_ulc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huambo_ulc.shift.sdc"]

# the tester's budgets, which the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ulc_remote"
lef = "build/eco2/ulc_remote/ulc_remote.lef"
gds = "build/eco2/ulc_remote/final.gds"
lib = { slow = "build/eco2/ulc_remote/ulc_remote_slow.lib", typical = "build/eco2/ulc_remote/ulc_remote_typ.lib", fast = "build/eco2/ulc_remote/ulc_remote_fast.lib" }
report = "build/signoff/ulc_remote_eco2/report.json"

# asynchronous crossings, as the Huambo-ULC specification (sections
# Configuration and Resets) describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.ack", "u_cfg_cdc.cfg_valid", "u_apb_regs.count_request", "u_counter_bank.count_ack"]
reason = "request and acknowledge toggles of the commit and of counter reads, and the loaded flag, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_*", "u_apb_regs.count_select"]
reason = "the held commit and the counter select stand still while their request crosses, and are loaded on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_counter_bank.count_value"]
reason = "the counter value stands still until the acknowledge crosses back, and is read on its synchronized edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_crg.u_core_sync.stage", "u_crg.u_datapath_view.stage"]
reason = "rst_n is asserted asynchronously and released through two flip-flops in clk_core and in pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_crg.u_pclk_sync.stage"]
reason = "presetn is asserted asynchronously and released through two flip-flops in pclk"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the interface manual lists the APB protection bits as ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after placement"

# Release 1.2.2, like 1.2.1, changes only the partition's contents, whose
# abstract and views keep their pins, so the top is release 1.2's. Its frozen
# check starts from release 1.2's routed top written as a netlist with every
# cell, and compares the kinds that a netlist holds. Placement, pins, outline
# and wiring are not in a netlist: make eco2-top-layout holds the top's DEF
# and netlist to release 1.2's.
[frozen]
start = "build/huambo_ulc/frozen_start.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the top of release 1.2 stands unchanged around the partition of the ECO"
