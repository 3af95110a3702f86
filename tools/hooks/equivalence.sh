#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck, scan held off, from a reset of two clocks.
# The kit's clock gates stand for the enables of their flops.
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the run takes
# the real path of the build folder and keeps its inputs one folder below.
set -e
# EQUIV_LIBS lists the cells' Liberty first, then the macros'.
top=$1; out=$2; netlist=$3; clocks=$4; reset=$5; shift 5
run=$(realpath "$out")/equivalence
rm -rf "$run"
mkdir -p "$run/in"

libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs \
    --remove-port scan_out --findings "$run/in/findings.txt" -o "$run/in/ref.v" "$@" > "$run/ref.log" 2>&1 \
    || { tail -20 "$run/ref.log"; exit 1; }

# The chains' outputs exist only in the layout, so they leave the copy as they left the reference.
python3 - "$netlist" "$run/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'output (\[\d+:\d+\] )?scan_out;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY
cp -r "$(dirname "$netlist")/synth/stages" "$run/in/stages"

liberty=$(echo $EQUIV_LIBS | sed "s/[^ ]*/'&'/g; s/ /, /g")
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clocks | sed "s/[^ ]*/'&'/g; s/ /, /g")]
reset: {$reset: 0}
reset_cycles: 2
clock_gates: as_enables
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$run"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
[ "$status" -eq 0 ] || { echo "equivalence: eqcheck exit $status"; exit 1; }
echo "equivalence: proved"
