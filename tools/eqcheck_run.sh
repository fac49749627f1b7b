#!/bin/sh
# Prove a netlist of weaver_dmvr equal to the RTL with eqcheck, scan held off.
# Mode settled compares the two from the fourth tick on. From an arbitrary power-up state the
# RTL and the netlist can differ for a few ticks in states that no reset reaches (such as the
# configuration port's request counter at 3), which mode replace reports as a difference.
# Usage: eqcheck_run.sh WORK_DIR NETLIST STAGES_DIR|- LANES RTL_FILES..
# Only exit 0 is a pass; eqcheck's 2 (no answer) fails like a difference.
set -eu

work=$1
netlist=$2
stages=$3
lanes=$4
shift 4

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in RVT LVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeregfile_128x64.lib"

rtl=""
for file in "$@"; do rtl="$rtl $(realpath "$file")"; done
netlist=$(realpath "$netlist")
if [ "$stages" != "-" ]; then stages=$(realpath "$stages"); fi

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
work=$(pwd -P)
cd "$work"

lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top weaver_dmvr -G LANES="$lanes" $lib_args --ignore-assertions \
  --remove-port scan_out --findings in/ref.findings -o in/ref.v $rtl

# The scan outputs leave the netlist too: the port becomes an inner wire.
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if "wire [7:0] scan_out" not in body:
    sys.exit("scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(head + sep + body)
PY

hints=""
if [ "$stages" != "-" ]; then
  cp -r "$stages" in/st
  hints="hints: ['in/st']"
fi

# An x in the RTL lets synthesis pick either value, which only dont_care accepts.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then golden_x=dont_care; fi

lib_list=$(printf "'%s', " $libs)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'weaver_dmvr'
verilog_design2_top: 'weaver_dmvr'
liberty_files: [${lib_list%, }]
mode: settled
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
$hints
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

eqcheck --config job.yaml
