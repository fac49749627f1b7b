#!/bin/sh
# Compare the base and the patched netlist register by register with eqcheck, and list the
# registers whose next state differs and the registers that only the patched netlist has.
# Usage: eco_compare.sh WORK_DIR BASE_NETLIST PATCHED_NETLIST POINTS_FILE
# POINTS_FILE gets one 'differs NAME' or 'new NAME' line for each register.
set -eu

work=$1
base=$(realpath "$2")
patched=$(realpath "$3")
points=$(realpath -m "$4")

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in RVT LVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeregfile_128x64.lib"
lib_list=$(printf "'%s', " $libs)

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
work=$(pwd -P)
cd "$work"
cp "$base" in/base.v
cp "$patched" in/patched.v

write_job() {
  cat > "$1" <<YAML
input_paths: ['in/base.v', '$2']
verilog_design1_top: 'weaver_dmvr'
verilog_design2_top: 'weaver_dmvr'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: '$3'
log_file: '$4'
YAML
}

# Register by register. The new registers have no partner, so the verdict is 2 (no answer), and
# the report's diagnosis names the points that differ and the registers without a partner.
write_job job.yaml in/patched.v report.json eqcheck.log
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
  1|2) ;;
  0) echo "eco_compare: eqcheck finds the netlists equal, so the patch changed nothing"; exit 1 ;;
  *) tail -20 eqcheck.out; echo "eco_compare: eqcheck exit $status"; exit 1 ;;
esac

python3 - report.json "$points" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis")
if not diagnosis or "failing" not in diagnosis or "unmatched" not in diagnosis:
    sys.exit("eco_compare: the report has no diagnosis of failing and unmatched points")
if diagnosis.get("undecided"):
    sys.exit(f"eco_compare: {diagnosis['undecided']} points are undecided")
lines = []
for point in diagnosis["failing"]:
    name, _, pin = point["candidate"].rpartition(":")
    if pin != "data" or not name:
        sys.exit(f"eco_compare: failing point {point['candidate']} is not a register's data pin")
    lines.append(f"differs {name}")
for register in diagnosis["unmatched"]:
    if register["design"] != "candidate":
        sys.exit(f"eco_compare: the base's register {register['register']} has no partner")
    lines.append(f"new {register['register']}")
for note in diagnosis.get("notes", []):
    print(f"eco_compare: {note}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"eco_compare: {sum(l.startswith('differs') for l in lines)} registers differ, "
      f"{sum(l.startswith('new') for l in lines)} new")
PY

# The points that rest on the new registers are not compared above. A second job holds every new
# register at 0 (its output tied, its instance removed), which is the reset value of the freeze
# bit, and must find exactly the differing registers again and nothing else.
python3 - in/patched.v in/held.v "$points" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
new = [line.split(None, 1)[1] for line in open(sys.argv[3]).read().splitlines() if line.startswith("new ")]
ties = []
for name in new:
    escaped = re.escape("\\" + name) + r"\s+\((.*?)\);"
    match = re.search(r"^\s*\w+\s+" + escaped, text, flags=re.M | re.S)
    if not match:
        sys.exit(f"eco_compare: new register {name} not found in the patched netlist")
    output = re.search(r"\.QN\(([^()]+)\)", match.group(1))
    if not output:
        sys.exit(f"eco_compare: new register {name} has no QN connection")
    ties.append(f"  assign {output.group(1).strip()} = 1'b1;\n")
    text = text[:match.start()] + text[match.end():]
head, tail = text.rsplit("endmodule", 1)
text = head + "".join(ties) + "endmodule" + tail
open(sys.argv[2], "w").write(text)
PY
write_job held.yaml in/held.v held.json held.log
status=0
eqcheck --config held.yaml > held.out 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
  tail -20 held.out
  echo "eco_compare: with the new registers held at 0, eqcheck exit $status, where 1 (the differing registers) is expected"
  exit 1
fi
python3 - held.json "$points" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
expected = sorted(line.split(None, 1)[1] for line in open(sys.argv[2]).read().splitlines() if line.startswith("differs "))
found = set()
for source in (report.get("comparison", {}).get("differences", []), report.get("diagnosis", {}).get("failing", [])):
    for point in source:
        name = point.get("candidate") or point.get("point") or ""
        found.add(name.rpartition(":")[0] or name)
found = sorted(found)
comparison = report.get("comparison", {})
if comparison.get("differences_truncated"):
    sys.exit("eco_compare: the held job's differences are truncated")
if not comparison.get("compare_points_compared") or comparison["compare_points_compared"] != comparison.get("compare_points_comparable"):
    sys.exit(f"eco_compare: the held job compared {comparison.get('compare_points_compared')} of "
             f"{comparison.get('compare_points_comparable')} points")
if comparison.get("differences_found") != len(expected):
    sys.exit(f"eco_compare: the held job found {comparison.get('differences_found')} differences, expected {len(expected)}")
if found != expected:
    sys.exit(f"eco_compare: with the new registers held at 0 the differing points are {found}, expected {expected}")
print(f"eco_compare: with the new registers held at 0, {comparison['compare_points_compared']} points "
      f"compared, and only {', '.join(found)} differ")
PY
