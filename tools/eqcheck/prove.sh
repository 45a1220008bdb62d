#!/bin/sh
# prove.sh LEVEL SYNTH_DIR WORK_DIR SOURCES..
# NETLIST names a later netlist of the level in place of the synthesized one,
# GOLDEN_NETLIST a netlist that takes the RTL's place as the reference, and
# EQUIV_BUDGET_S bounds the run's wall time.
set -eu
synthesis=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}
level=$1
synth=$2
work=$3
shift 3
netlist=${NETLIST:-$synth/$level.v}
budget=${EQUIV_BUDGET_S:-3600}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
boxes=""
clocks="clk_core, clk_half, clk_quarter"
reset=""
if [ "$level" = huambo_ulc ]; then
    boxes="--blackbox ulc_remote"
    clocks="clk_core, pclk"
    reset="reset: {rst_n: 0, presetn: 0}
reset_cycles: 8"
fi

# eqcheck refuses links in its paths and inputs in its own folder, so it runs
# in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# reference and netlist, both without the scan outputs
$synthesis ref --top "$level" $lib_words $boxes --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
# The port list is rebuilt without scan_out, since synthesis writes it on
# one line and the layout one port a line.
strip_scan_out='
    /^module / { header = 1; text = "" }
    header {
        text = text $0 "\n"
        if (index($0, ");") == 0) next
        header = 0
        open = index(text, "(")
        match(text, /\);[ \t]*\n$/)
        count = split(substr(text, open + 1, RSTART - open - 1), ports, ",")
        list = ""
        for (port = 1; port <= count; port++) {
            name = ports[port]
            gsub(/[ \t\n]/, "", name)
            if (name != "scan_out") list = list (list == "" ? "" : ",\n    ") name
        }
        print substr(text, 1, open) list ");"
        next
    }
    /^ *output .*scan_out;/ { sub(/output/, "wire") }
    { print }
'
awk "$strip_scan_out" "$netlist" > "$work/in/net.v"
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    awk "$strip_scan_out" "$GOLDEN_NETLIST" > "$work/in/ref.v"
fi
if sed -n '1,/);/p' "$work/in/net.v" | grep -qw scan_out; then
    echo "scan_out is still a port of $work/in/net.v"
    exit 1
fi
if grep -q '^ *output .*scan_out;' "$work/in/net.v"; then
    echo "scan_out is still an output of $work/in/net.v"
    exit 1
fi
cp -r "$synth/stages" "$work/in/stages"

# The stages name the black boxes but do not declare them, so each copy
# gets the reference's declarations, or the checker reads no stage.
if [ -n "$boxes" ]; then
    for stage in "$work"/in/stages/*.v; do
        cat "$work/in/ref.v.boxes" >> "$stage"
    done
fi

# An x of the reference may take any value where the findings name one,
# which the RTL's reads past the end of three-entry arrays do at the top.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

lib_list=$(printf '%s\n' $libs | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
$reset
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
$checker --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "equivalence of $level: exit $status"
exit $status
