#!/usr/bin/env bash
# tools/prove_fold.sh RELEASE REVISION FOLDER [FAULT]
# Proves the top RTL of the work tree equal to that of release commit RELEASE with its eco/start_phase/rtl.patch
# applied and its revision set to 16'hREVISION. FAULT names a patch in RELEASE that is planted in a copy of
# the work tree's RTL first, and such a run must end without a proof.
#
# The checker takes only a netlist as its candidate (a reference written from RTL is refused there as
# unparsable, exit 3), so the work tree's RTL is synthesized and that netlist is proved twice: against the
# release's RTL (job release) and against the RTL it came from (job source). Each job, in mode replace, shows
# that every run of the netlist is a run of that RTL, so the two RTL designs agree on all runs of the netlist,
# and fold RTL = release RTL follows by transitivity. As in prove.sh the tile is compared at its pins, scan_en
# is held at 0 and scan_out is left out. Only exit 0 of both jobs is a pass.
set -euo pipefail
release=$1
revision=$2
folder=$(realpath -m "$3")
fault=${4:-}
if ! [[ $revision =~ ^[0-9a-fA-F]{4}$ ]]; then
    echo "prove_fold.sh: revision $revision is not four hex digits" >&2
    exit 1
fi
root=$(pwd)
kit=$FLOW_HOME/platforms/asap7
threads=${TOOL_THREADS:-4}
wall=${PROVE_WALL_S:-1800}
tile_lib=$(realpath -e "${PROVE_BLOCK_LIBS:?PROVE_BLOCK_LIBS must name the tile slow Liberty view}")

if ! git -C "$root" cat-file -e "$release^{commit}" 2>/dev/null; then
    echo "prove_fold.sh: commit $release is not in the clone at $root" >&2
    exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"

# release RTL, patched, at the new revision
release_root=$folder/src/release
mkdir -p "$release_root"
git -C "$root" archive "$release" rtl designs eco/start_phase/rtl.patch | tar -x -C "$release_root"
patch -d "$release_root" -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < "$release_root/eco/start_phase/rtl.patch"
package=$release_root/rtl/bfp_revision_pkg.sv
count=$(grep -cE "REVISION = 16'h[0-9a-fA-F]{4};" "$package" || true)
if [ "$count" != 1 ]; then
    echo "prove_fold.sh: $count revision lines in the release's bfp_revision_pkg.sv, expected 1" >&2
    exit 1
fi
sed -i -E "s/(REVISION = 16'h)[0-9a-fA-F]{4};/\1$revision;/" "$package"
grep -q "REVISION = 16'h$revision;" "$package" || { echo "prove_fold.sh: revision not set in $package" >&2; exit 1; }

# work tree RTL, or a copy of it with the fault planted
design_files() { python3 -c "import json; print(' '.join(json.load(open('$1/designs/bfp_top.json'))['files']))"; }
source_root=$root
if [ -n "$fault" ]; then
    source_root=$folder/src/fault
    mkdir -p "$source_root"
    cp -r rtl designs "$source_root/"
    git -C "$root" show "$release:$fault" > "$folder/fault.patch"
    patch -d "$source_root" -p1 --forward --fuzz=0 --no-backup-if-mismatch < "$folder/fault.patch"
    if diff -rq rtl "$source_root/rtl" > /dev/null; then
        echo "prove_fold.sh: $fault changed nothing" >&2
        exit 1
    fi
fi
for file in $(design_files "$source_root"); do echo "$source_root/$file"; done > "$folder/source.f"

# synthesis of the work tree RTL, with stages for the checker
mkdir -p "$folder/synth"
SYNTH_THREADS=$threads SYNTH_BLOCK_LIBS=$tile_lib \
    gatesyn --run-record "$folder/synth/synth.run.json" tools/synth.tcl bfp_top "$folder/synth" "$folder/source.f" \
    > "$folder/synth/synth.log" 2>&1 || { tail -20 "$folder/synth/synth.log"; exit 1; }

# liberty of the kit, the macros and the tile
libraries=()
for flavour in R L SL; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib* | head -1)")
    done
done
libraries+=("$kit/lib/NLDM/fakeram_256x64.lib" "$kit/lib/NLDM/fakeregfile_64x64.lib" "$tile_lib")

# $1 job, $2 folder whose RTL is the reference
prove_job() {
    local job=$1 reference_root=$2 status=0
    local work=$folder/$job/work files
    files=$(design_files "$reference_root") || return 1
    mkdir -p "$work/net" "$work/ref"
    (cd "$reference_root" && gatesyn ref --top bfp_top $(printf -- "--lib %s " "${libraries[@]}") --blackbox bfp_tile \
        --remove-port scan_out -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" $files) \
        > "$folder/$job/ref.log" 2>&1 || { tail -5 "$folder/$job/ref.log"; echo "$job: no reference" >> "$folder/verdicts.txt"; return 1; }
    python3 - "$folder/synth/bfp_top.v" "$work/net/bfp_top.v" <<'PY' || { echo "$job: no netlist" >> "$folder/verdicts.txt"; return 1; }
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module bfp_top\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != "scan_out"]
text = text[:head.start()] + "module bfp_top (%s);" % ",\n    ".join(ports) + text[head.end():]
text, count = re.subn(r"^\s*output (\[\d+:0\] )?scan_out;", r"  wire \1scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("prove_fold.sh: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PY
    cp -r "$folder/synth/stages" "$work/st"
    {
        echo "input_paths:"
        echo "  - ['work/ref/ref.v', 'work/ref/ref.v.boxes']"
        echo "  - ['work/net/bfp_top.v', 'work/ref/ref.v.boxes']"
        echo "verilog_design1_top: 'bfp_top'"
        echo "verilog_design2_top: 'bfp_top'"
        echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['core_clk', 'fabric_clk']"
        echo "constants: {scan_en: 0}"
        echo "control_rule: off"
        echo "hints: ['work/st']"
        echo "budget_wall_s: $wall"
        echo "threads: $threads"
        echo "report_json: 'report.json'"
        echo "log_file: 'prove.log'"
    } > "$folder/$job/job.yaml"

    # the budget is the checker's own; the time-out only stops a run that overstays it
    (cd "$folder/$job" && timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
    local verdict
    verdict=$(grep -h "Verdict:" "$folder/$job/run.log" | tail -1 | sed 's/.*\] Verdict:/Verdict:/' || true)
    echo "$job exit $status: ${verdict:-no verdict line}" | tee -a "$folder/verdicts.txt"
    return $status
}

release_status=0
source_status=0
prove_job release "$release_root" || release_status=$?
prove_job source "$source_root" || source_status=$?
if [ $release_status -ne 0 ] || [ $source_status -ne 0 ]; then
    echo "prove_fold.sh: no proof (release exit $release_status, source exit $source_status)"
    exit 1
fi
echo "prove_fold.sh: the folded RTL is proved equal to release $release at revision $revision"
