#!/bin/bash
# Builds and runs the divided-clock phase and bin path bench on the RTL, from the project's root.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/tb/phase
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# The kit's cell models time their inputs through specify blocks, which Verilator does not run,
# so the cells that the RTL instantiates get plain models here.
cells=$(grep -ho 'sg13g2_[a-z0-9_]*' rtl/*.sv | sort -u)
if [ "$cells" != "$(printf 'sg13g2_mux2_1\nsg13g2_mux2_2\nsg13g2_slgcp_1')" ]; then
  echo "FAIL the RTL instantiates kit cells without a model here: $cells"
  exit 1
fi
cat > "$build/kit_cells.sv" <<'CELLS'
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELLS

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 \
  --Mdir "$build/obj" --top-module phase_tb -o phase \
  rtl/ulc_tables_pkg.sv $(ls rtl/*.sv | grep -v ulc_tables_pkg.sv) \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$build/kit_cells.sv" \
  tests/phase/phase_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL the phase bench does not build"; exit 1; }

"$build/obj/phase" | tee "$build/run.log"
[ "$(grep -v '^- ' "$build/run.log" | tail -1)" = "PHASE PASS" ]
