#!/usr/bin/env bash
# the checks run at every landing; each step runs even when an earlier one failed
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
: > build/ci/summary

# sources of the revisions, which the streams below share
scripts/ci_step.sh eco-src make eco-src
scripts/ci_step.sh r12-src make r12-src
scripts/ci_step.sh r13-src make r13-src
scripts/ci_step.sh r14-src make r14-src
scripts/ci_step.sh r15-src make r15-src

# Five streams side by side: the bench, coverage and mutants of release 1.0, the same of revisions
# 1.2 and 1.4, release 1.0's layout checks, the four-state checks and placement of revisions 1.2
# and 1.4, and revision 1.5's function checks and placement.
(
  scripts/ci_step.sh function signoff run signoff/g2d_chip.toml --only lock,design,bench,coverage,mutants --out build/ci/function
) > build/ci/stream_release.log 2>&1 &
(
  scripts/ci_step.sh function-r12 signoff run signoff/g2d_chip_r12.toml --only lock,design,bench,coverage,mutants --out build/ci/function-r12
  scripts/ci_step.sh function-r14 signoff run signoff/g2d_chip_r14.toml --only lock,design,bench,coverage,mutants --out build/ci/function-r14
) > build/ci/stream_derivatives.log 2>&1 &
(
  scripts/ci_step.sh place make place
  scripts/ci_step.sh equivalence make equivalence
  scripts/ci_step.sh floorplan make check-floorplan
  scripts/ci_step.sh placed_cells python3 scripts/check_cells.py build/flow/place_summary.rpt
  scripts/ci_step.sh chains make check-chains
  scripts/ci_step.sh scan-shift make scan-sim
  scripts/ci_step.sh mbist make mbist-sim
  scripts/ci_step.sh bench-macros make bench-macros
  scripts/ci_step.sh xcheck make xcheck
) > build/ci/stream_layout.log 2>&1 &
(
  scripts/ci_step.sh r12-xcheck make r12-xcheck
  scripts/ci_step.sh r12-placed-cells make r12-cells
  scripts/ci_step.sh r14-xcheck make r14-xcheck
  scripts/ci_step.sh r14-place make r14-place
) > build/ci/stream_derivative_layout.log 2>&1 &
(
  scripts/ci_step.sh function-r15 signoff run signoff/g2d_chip_r15.toml --only lock,design,bench,coverage,mutants --out build/ci/function-r15
  scripts/ci_step.sh r15-xcheck make r15-xcheck
  scripts/ci_step.sh r15-place make r15-place
) > build/ci/stream_revision.log 2>&1 &
wait
cat build/ci/stream_release.log build/ci/stream_derivatives.log build/ci/stream_layout.log \
  build/ci/stream_derivative_layout.log build/ci/stream_revision.log

# early sign-off of every level, on the layouts built above
levels=$(make -s early-levels)
[ -n "$levels" ] || echo "fail early-levels" >> build/ci/summary
for level in $levels; do
  scripts/ci_step.sh early-$level make early-$level > build/ci/early-$level.step.log 2>&1 &
done
wait
cat build/ci/early-*.step.log

passed=$(grep -c '^pass ' build/ci/summary)
failed=$(grep -c '^fail ' build/ci/summary)
listed=$(grep -c '^listed ' build/ci/summary)
echo "listed misses: $listed (signoff/pending)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
