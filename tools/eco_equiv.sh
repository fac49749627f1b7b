#!/bin/sh
# Prove one weaver_dmvr netlist equal to another from reset with eqcheck, as made for release
# 1.4 against release 1.3.
# Usage: eco_equiv.sh WORK_DIR GOLDEN CANDIDATE ADDRESS_BIT
# Only exit 0 is a pass; 1 is a difference and 2 no answer.
set -eu

work=$1
golden=$2
candidate=$3
address_bit=$4

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=""
for vt in RVT LVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeregfile_128x64.lib"

golden=$(realpath "$golden")
candidate=$(realpath "$candidate")

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
work=$(pwd -P)
cd "$work"

# The scan outputs leave both netlists: each port becomes an inner wire.
for side in golden candidate; do
  eval source=\$$side
  python3 - "$source" "in/$side.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if "wire [7:0] scan_out" not in body:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(head + sep + body)
PY
done

# Both resets are held low until the two-stage synchronizers and the registered unit resets
# have passed them on. ID sits at address 0, so holding one of the address bits 2 to 4 at 1
# keeps ID unread (its bit 0 differed by design) and leaves every other register readable.
# No run reads the other addresses whose bits 4 to 2 are 0 (0x0001 to 0x0003, 0x0020, 0x8000).
lib_list=$(printf "'%s', " $libs)
cat > job.yaml <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'weaver_dmvr'
verilog_design2_top: 'weaver_dmvr'
liberty_files: [${lib_list%, }]
ignored_cells: ['TAPCELL_ASAP7_75t_R']
mode: reset
unset_registers: ${UNSET_REGISTERS:-fixed}
reset: {core_rst_n: 0, cfg_rst_n: 0}
reset_cycles: ${RESET_CYCLES:-12}
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0, 'cfg_wdata[2]': 0, 'cfg_addr[$address_bit]': 1}
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

eqcheck --config job.yaml
