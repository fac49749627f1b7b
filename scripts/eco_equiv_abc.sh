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
lemma_budget=${ECO_EQUIV_LEMMA_S:-600}
pdr_budget=${ECO_EQUIV_PDR_S:-1200}
dprove_budget=${ECO_EQUIV_DPROVE_S:-1800}
reset_cycles=${ECO_EQUIV_RESET_CYCLES:-12}

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# ABC colours some lines
clean() {
  sed 's/\x1b\[[0-9;]*m//g' "$1"
}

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

# output order as the writer chose it
difference_po=$(awk '$1 == "output" && $4 == "difference" {print $2}' miter.aim)
lemma_po=$(awk '$1 == "output" && $4 == "lemma_broken" {print $2}' miter.aim)
if [ -z "$difference_po" ] || [ -z "$lemma_po" ] || [ $(grep -c "^output" miter.aim) -ne 2 ]; then
  grep "^output" miter.aim
  echo "eco_equiv_abc: miter outputs are not the difference and the lemma (exit 2)"
  exit 2
fi
# ABC takes the last output as the constraint.
last_lemma=""
if [ "$lemma_po" -eq 0 ]; then
  last_lemma="swappos -N 1;"
fi

# The register port lemma, by PDR on its own cone.
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "&r miter.aig; &cone -O $lemma_po; &scl; &ps; &put; pdr -T $lemma_budget" > lemma.log 2>&1 \
  || status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || ! clean lemma.log | grep -q "^Property proved"; then
  clean lemma.log | grep -E "asserted in frame|UNDECIDED" | tail -2
  echo "eco_equiv_abc: register port lemma not proved after $seconds s (exit 2)"
  exit 2
fi
echo "lemma proved in $seconds s"

# Signal correspondence without the constraint keeps about one copy of each register of the
# hand-off pair. A bounded search on what is left finds a difference, and a counterexample
# only counts once it replays on the full miter.
frames=${ECO_EQUIV_BMC_FRAMES:-120}
bmc_budget=${ECO_EQUIV_BMC_S:-900}
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "&r miter.aig; &ps; &scorr -F 2 -C 1000; &scl; &ps; &w reduced.aig; &put; \
  bmc3 -F $frames -T $bmc_budget; write_cex -a counterexample.aiw; &r miter.aig; testcex" > bmc.log 2>&1 \
  || status=$?
seconds=$(( $(date +%s) - start ))
clean bmc.log | grep -E "i/o =|asserted in frame|cex is|No output|Reached" | tail -4
if [ $status -ne 0 ]; then
  echo "eco_equiv_abc: ABC ended with status $status in the bounded search after $seconds s (exit 2)"
  exit 2
fi
if clean bmc.log | grep -q "asserted in frame"; then
  if clean bmc.log | grep -q "^Output $difference_po of miter" && clean bmc.log | grep -q "The cex is correct"; then
    echo "eco_equiv_abc: counterexample on the full miter after $seconds s (exit 1)"
    exit 1
  fi
  echo "eco_equiv_abc: counterexample that does not replay, $seconds s (exit 2)"
  exit 2
fi
echo "bounded search: no difference in $frames steps or its time, $seconds s"

# Signal correspondence again, with the proved lemma as a constraint, then PDR on the
# folded miter.
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "read_aiger reduced.aig; $last_lemma constr -N 1; print_stats; scorr -c -F 2 -C 1000; \
  print_stats; fold; write_aiger folded.aig; pdr -T $pdr_budget" > prove.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
clean prove.log | grep -E "lat =|Property|asserted in frame|UNDECIDED" | tail -4

if [ $status -ne 0 ]; then
  echo "eco_equiv_abc: ABC ended with status $status after $seconds s (exit 2)"
  exit 2
fi
if clean prove.log | grep -q "^Property proved"; then
  echo "eco_equiv_abc: proved in $seconds s (exit 0)"
  exit 0
fi
if clean prove.log | grep -q "asserted in frame"; then
  echo "eco_equiv_abc: PDR found a difference under the constraint that the bounded search did not, $seconds s (exit 2)"
  exit 2
fi
echo "PDR: no answer in $seconds s"

# Where PDR alone runs out of time, the sequential equivalence script simplifies the folded
# miter first (fraiging, retiming, induction) and ends in PDR on what is left. Interpolation
# is left out, since it gave no answer here after 700 s.
start=$(date +%s)
status=0
timeout "$budget" yosys-abc -c "read_aiger folded.aig; dprove -v -j -T $dprove_budget" > dprove.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
clean dprove.log | grep -E "Latches =|equivalent|EQUIVALENT|asserted in frame|UNDECIDED" | tail -4
if [ $status -ne 0 ]; then
  echo "eco_equiv_abc: ABC ended with status $status in the second proof after $seconds s (exit 2)"
  exit 2
fi
if clean dprove.log | grep -q "^Networks are equivalent"; then
  echo "eco_equiv_abc: proved in $seconds s by the second proof (exit 0)"
  exit 0
fi
echo "eco_equiv_abc: no answer after $seconds s (exit 2)"
exit 2
