# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# $(call synthesize,LEVEL,OUT_DIR,SDC,SOURCES)
synthesize = mkdir -p $(2) && $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }; grep -E '^(cells|registers|area|worst slack)|FLOW-04[0-2]' $(2)/synth.log

# $(call synthesize_units,LEVEL,OUT_DIR,SDC,SOURCES): the same with the
# hierarchy kept, for the cells of each unit
synthesize_units = mkdir -p $(2) && SYNTH_BY_UNIT=1 $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }

# place and route, in OpenROAD's Tcl
PNR := laypnr -no_init -exit

# simulation, with the kit's cell and memory models as libraries and their
# timing checks off, since the RTL has no delays
SIM := poppy
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# $(call simulate,BENCH_TOP,FILES,PLUSARGS)
simulate = $(SIM) sim --top $(1) --timescale 1ns/1ps --seed 1 -nospecify $(addprefix -v ,$(KIT_MODELS)) $(2) $(3)

# equivalence
EQUIV := eqcheck
# $(call prove_equal,LEVEL,SYNTH_DIR,WORK_DIR,SOURCES)
prove_equal = SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tools/eqcheck/prove.sh $(1) $(2) $(3) $(4)
# $(call simulate_cells,BENCH_TOP,FILES,PLUSARGS), for netlists whose cell
# models are among the files
simulate_cells = $(SIM) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 4 $(2) $(3)

# $(call simulate_activity,BENCH_TOP,WORK_DIR,FILES,PLUSARGS): a two-state
# build of a netlist bench, run once, whose $dumpfile is written as SAIF. The
# netlist's own nets start with an underscore and are traced too.
simulate_activity = $(SIM) verilate --binary --timing --timescale 1ns/1ps --top-module $(1) --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --Mdir $(2) -j 2 -o bench $(3) > $(2).build.log 2>&1 \
  && $(2)/bench $(4)

# $(call prove_register_diff,GOLDEN,CANDIDATE,REGISTERS,WORK_DIR): two flat
# netlists of the partition equal register by register, but for the data
# inputs of the registers that the file REGISTERS names
prove_register_diff = EQUIV='$(EQUIV)' tools/eqcheck/register_diff.sh $(1) $(2) $(3) $(4)

# $(call synthesize_cone,TOP,SOURCE,SDC,NETLIST): a small block of logic for
# a layout ECO, at the slow corner, with the cells that the levels' synthesis
# may use, against the virtual clock of its constraints
CONE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CONE_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
synthesize_cone = $(SYNTH) --top $(1) --lib $(CONE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lef $(CONE_KIT)/lef/sg13g2_tech.lef --lef $(CONE_KIT)/lef/sg13g2_stdcell.lef --sdc $(3) --threads 4 \
  $(foreach cell,$(CONE_DONT_USE),--dont-use '$(cell)') -o $(4) $(2) > $(4).log 2>&1 \
  || { tail -20 $(4).log; exit 1; }; grep -h 'FLOW-040' $(4).log
