#!/usr/bin/env bash
# eqcheck of a layout netlist against the RTL
set -euo pipefail

# Lay out the working folder: the checker refuses symbolic links and inputs
# in its own folder, so it runs in the real folder with its inputs one level down
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/reference" "$EQUIV_DIR/netlist"
work=$(realpath "$EQUIV_DIR")
cp -r "$SYNTH_DIR/stages" "$work/hints"

# Take the scan outputs, which the RTL ties low, off a copy of the netlist
python3 - "$EQUIV_NETLIST" "$work/netlist/$DESIGN.v" "$DESIGN" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+%s\s*\((.*?)\);' % re.escape(top), text, re.S)
ports = [port.strip() for port in head.group(1).split(',') if port.strip() != 'scan_out']
text = text[:head.start(1)] + ',\n    '.join(ports) + text[head.end(1):]
text = re.sub(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
open(target, 'w').write(text)
EOF

# Write the reference from the RTL, without the scan outputs
echo "eqcheck: reference from the RTL"
libs=()
for lib in $SLOW_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out \
  --findings "$work/reference/findings.txt" -o "$work/reference/$DESIGN.v" $RTL_FILES \
  > "$work/reference.log" 2>&1

# Let an unknown of the RTL take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/reference/findings.txt"; then
  golden_x=dont_care
fi

# Write the job: every clock, scan held off, clock-domain rules left to sign-off
boxes="reference/$DESIGN.v.boxes"
{
  echo "input_paths:"
  echo "  - ['reference/$DESIGN.v', '$boxes']"
  echo "  - ['netlist/$DESIGN.v', '$boxes']"
  echo "verilog_design1_top: $DESIGN"
  echo "verilog_design2_top: $DESIGN"
  echo "liberty_files: [$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk_isp, clk_mem, clk_ring]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"
  echo "hints: ['hints']"
  echo "threads: $NUM_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "report_json: report.json"
} > "$work/job.yaml"

# Run the check; only exit 0 is a pass
echo "eqcheck: $EQUIV_NETLIST against the RTL, up to $EQUIV_BUDGET_S s"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status), see $EQUIV_DIR/eqcheck.log"
  exit 1
fi
echo "eqcheck: PASS"
