#!/usr/bin/env bash
# the checks run at every landing; each step runs even when an earlier one failed
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
: > build/ci/summary

scripts/ci_step.sh function signoff run signoff/g2d_chip.toml --only lock,design,bench,coverage,mutants --out build/ci/function
scripts/ci_step.sh place make place
scripts/ci_step.sh equivalence make equivalence
scripts/ci_step.sh early signoff run signoff/g2d_chip.toml --early build/flow/place.def --out build/ci/early
scripts/ci_step.sh floorplan make check-floorplan
scripts/ci_step.sh placed_cells python3 scripts/check_cells.py build/flow/place_summary.rpt
scripts/ci_step.sh chains make check-chains
scripts/ci_step.sh scan-shift make scan-sim
scripts/ci_step.sh mbist make mbist-sim
scripts/ci_step.sh bench-macros make bench-macros
scripts/ci_step.sh xcheck make xcheck

# revision 1.1: the patched sources, their bench, coverage and mutants, and the four-state check
scripts/ci_step.sh eco-src make eco-src
scripts/ci_step.sh function-r11 signoff run signoff/g2d_chip_r11.toml --only lock,design,bench,coverage,mutants --out build/ci/function-r11
scripts/ci_step.sh eco-xcheck make eco-xcheck

# revision 1.2: its sources, their bench, coverage and mutants, and the four-state check
scripts/ci_step.sh r12-src make r12-src
scripts/ci_step.sh function-r12 signoff run signoff/g2d_chip_r12.toml --only lock,design,bench,coverage,mutants --out build/ci/function-r12
scripts/ci_step.sh r12-xcheck make r12-xcheck

passed=$(grep -c '^pass ' build/ci/summary)
failed=$(grep -c '^fail ' build/ci/summary)
listed=$(grep -c '^listed ' build/ci/summary)
echo "listed misses: $listed (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
