#!/bin/sh
# Compare two weaver_dmvr netlists from reset with Yosys and ABC (review row E4).
# Usage: eco_equiv_abc.sh WORK_DIR GOLDEN CANDIDATE ADDRESS_BIT
# Exit 0 is a proof, 1 a counterexample that replays on the full miter, 2 no answer.
set -eu

work=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
address_bit=$4
scripts=$(dirname "$(realpath "$0")")
budget=${ECO_EQUIV_BUDGET_S:-2400}
pdr_budget=${ECO_EQUIV_PDR_S:-1200}
reset_cycles=${ECO_EQUIV_RESET_CYCLES:-12}

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# miter
start=$(date +%s)
if ! ECO_EQUIV_GOLDEN=$golden ECO_EQUIV_CANDIDATE=$candidate ECO_EQUIV_ADDRESS_BIT=$address_bit \
    ECO_EQUIV_RESET_CYCLES=$reset_cycles ECO_EQUIV_OUT=. TMPDIR=/tmp \
    timeout "$budget" yosys -Q -y "$scripts/eco_equiv_miter.py" > miter.log 2>&1; then
  tail -5 miter.log
  echo "eco_equiv_abc: no miter (exit 2)"
  exit 2
fi
cat miter_summary.txt
echo "miter built in $(( $(date +%s) - start )) s"

# A bounded search first, on the full miter: the reset takes 2 * reset_cycles + 1 steps and a
# register read about 30 more.
frames=${ECO_EQUIV_BMC_FRAMES:-90}
bmc_budget=${ECO_EQUIV_BMC_S:-900}
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "read_aiger miter.aig; print_stats; bmc3 -F $frames -T $bmc_budget; \
  write_cex -a counterexample.aiw; &r miter.aig; testcex" > bmc.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "asserted in frame|cex is|No output|Reached" bmc.log | tail -3
if [ $status -eq 0 ] && grep -q "asserted in frame" bmc.log; then
  if grep -q "The cex is correct" bmc.log; then
    echo "eco_equiv_abc: counterexample on the full miter after $seconds s (exit 1)"
    exit 1
  fi
  echo "eco_equiv_abc: counterexample that does not replay, $seconds s (exit 2)"
  exit 2
fi
echo "bounded search: no difference in $frames steps or its time, $seconds s"

# Signal correspondence, then PDR on what is left. Plain one-step induction kept almost no
# register pairs here, even between the two hand-off netlists, and two steps with a larger
# conflict limit keep about one copy of each. A counterexample of the reduced miter only
# counts once it replays on the full miter.
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "&r miter.aig; &ps; &scorr -F 2 -C 1000; &scl; &ps; &w reduced.aig; &put; \
  pdr -v -T $pdr_budget; write_cex -a counterexample.aiw; &r miter.aig; testcex" > prove.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "i/o =|Property|asserted in frame|cex is|UNDECIDED" prove.log | sed 's/\x1b\[[0-9;]*m//g' | tail -6

if [ $status -ne 0 ]; then
  echo "eco_equiv_abc: ABC ended with status $status after $seconds s (exit 2)"
  exit 2
fi
if grep -q "^Property proved" prove.log; then
  echo "eco_equiv_abc: proved in $seconds s (exit 0)"
  exit 0
fi
if grep -q "asserted in frame" prove.log && grep -q "The cex is correct" prove.log; then
  echo "eco_equiv_abc: counterexample replays on the full miter, $seconds s (exit 1)"
  exit 1
fi
echo "eco_equiv_abc: no answer after $seconds s (exit 2)"
exit 2
