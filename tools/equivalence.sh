#!/bin/bash
# usage: equivalence.sh TOP RESULTS "RTL FILES" "LIBERTY FILES" THREADS
set -euo pipefail
top=$1
results=$(realpath "$2")
rtl=$3
libs=$4
threads=$5
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}

# eqcheck refuses paths through links and inputs in its own folder
work=$results/equivalence
rm -rf "$work"
mkdir -p "$work/in"
root=$PWD

# reference without the scan outputs
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
$gatesyn ref --top "$top" "${lib_args[@]}" -I "$root/rtl" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# placed netlist with the scan outputs made internal
python3 - "$results/detail_place.v" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(p for p in ports if p != "scan_out")
rest = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
END
cp -r "$results/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['dpd_clk']"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*']"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
status=0
$eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence failed with exit $status (see $work/run.log)"
    exit 1
fi
