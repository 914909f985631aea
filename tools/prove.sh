#!/usr/bin/env bash
# tools/prove.sh LEVEL DATABASE STAGES FOLDER
# Proves the netlist of a placed or routed database equal to the RTL of designs/LEVEL.json, or of the
# design file in PROVE_DESIGN. Hardened blocks (PROVE_BLACKBOXES) come as Liberty views in PROVE_BLOCK_LIBS.
# Scan is compared in functional mode: scan_en held at 0 and the scan outputs taken off both sides.
set -euo pipefail
level=$1
database=$2
stages=$3
folder=$(realpath -m "$4")
root=$(pwd)
design=${PROVE_DESIGN:-designs/$level.json}
kit=$FLOW_HOME/platforms/asap7
rm -rf "$folder"
mkdir -p "$folder/work/net" "$folder/work/ref"

# liberty of every flavour that a repair may use, macros last
libraries=()
for flavour in R L SL; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib* | head -1)")
    done
done
macros=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['macros']))")
for macro in $macros; do
    if [ -f "$kit/lib/NLDM/$macro.lib" ]; then libraries+=("$kit/lib/NLDM/$macro.lib"); fi
done
hardened=${PROVE_BLOCK_LIBS:-}
for view in $hardened; do
    libraries+=("$view")
done

# netlist of the database, physical-only cells left out
cat > "$folder/export.tcl" <<TCL
read_db $(realpath -m "$database")
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $folder/work/net/full.v
TCL
laypnr -exit "$folder/export.tcl" > "$folder/export.log" 2>&1
python3 - "$folder/work/net/full.v" "$folder/work/net/$level.v" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module %s \((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != "scan_out"]
text = text[:head.start()] + "module %s (%s);" % (sys.argv[3], ",\n    ".join(ports)) + text[head.end():]
text, count = re.subn(r"^ output (\[\d+:0\] )?scan_out;", r" wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("prove.sh: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PY

# reference from the RTL
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
blackboxes=$(python3 -c "import json; d=json.load(open('$design')); print(' '.join('--blackbox ' + b for b in d.get('blocks', [])))")
for block in ${PROVE_BLACKBOXES:-}; do
    blackboxes="$blackboxes --blackbox $block"
done
gatesyn ref --top "$level" $(printf -- "--lib %s " "${libraries[@]}") $blackboxes --remove-port scan_out \
    -o "$folder/work/ref/ref.v" --findings "$folder/work/ref/findings.txt" $files > "$folder/ref.log" 2>&1
cp -r "$stages" "$folder/work/st"

# job
{
    echo "input_paths:"
    echo "  - ['work/ref/ref.v', 'work/ref/ref.v.boxes']"
    echo "  - ['work/net/$level.v', 'work/ref/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${PROVE_CLOCKS:-'core_clk'}]"
    echo "constants: {scan_en: 0}"
    [ -n "${PROVE_CONTROL_RULE:-}" ] && echo "control_rule: $PROVE_CONTROL_RULE"
    echo "hints: ['work/st']"
    echo "budget_wall_s: ${PROVE_WALL_S:-1800}"
    echo "threads: ${TOOL_THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'prove.log'"
} > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 run.log
