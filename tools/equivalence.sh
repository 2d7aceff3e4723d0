#!/bin/sh
# Netlist equivalence with eqcheck
set -eu

if [ $# -lt 4 ]; then
    echo "usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR RTL_FILE..." >&2
    exit 5
fi
netlist=$1
stages=$2
out=$3
shift 3

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

for input in "$netlist" "$stages/hints.lec" "$stages/ladder.txt"; do
    if [ ! -s "$input" ]; then
        echo "equivalence: FAIL, $input is missing"
        exit 5
    fi
done

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/eqcheck.work."*
mkdir -p "$out/in"

# Write the reference without the scan outputs, which only the layout drives
echo "equivalence: reference from $# RTL files"
gatesyn ref --top galibier_wis --lib "$cells_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/reference.v" "$@" > "$out/reference.log" 2>&1 \
    || { tail -20 "$out/reference.log"; echo "equivalence: FAIL, no reference"; exit 5; }

# Let an x of the RTL take any value while the RTL reads past the end of a vector.
# The netlist picks some value there, which no single value of the x matches.
golden_x=free
if grep -q 'can pass the end' "$out/in/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: reads past an end leave x in the RTL, so the netlist may hold any value there:"
    grep 'can pass the end' "$out/in/findings.txt" | sed 's/^warning /  /; s/: this read of \([a-z_]*\).*/ (\1)/'
fi

# Take the scan outputs off a copy of the netlist
echo "equivalence: candidate $netlist"
python3 - "$netlist" "$out/in/candidate.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head, ports = re.subn(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$)", "", head)
body, outputs = re.subn(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", body, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: the netlist has no scan_out port to take off")
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$stages" "$out/in/stages"

# Job: every clock, scan held off, crossings and glitches left to other checks
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: galibier_wis
verilog_design2_top: galibier_wis
liberty_files: ['$cells_lib', '$sram_lib']
coarse_cells: true
mode: replace
golden_x: $golden_x
clock: [tx_clk, rx_clk, pcs_clk, hclk, scan_clk]
constants: {scan_en: 0, test_mode: 0}
reset: {tx_rst_n: 0, rx_rst_n: 0, pcs_rst_n: 0, hresetn: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 600
JOB

echo "equivalence: proving, mode replace, golden_x $golden_x"
cd "$out"
start=$(date +%s)
{ eqcheck --config job.yaml; echo $? > status; } 2>&1 | tee run.log | grep --line-buffered 'at work' || true
status=$(cat status)
grep -h -E 'diagnosis|Verdict' run.log eqcheck.log 2>/dev/null | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' \
    | awk '!seen[$0]++' | head -20
echo "equivalence: eqcheck exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL"
    exit "$status"
fi
echo "equivalence: PASS"
