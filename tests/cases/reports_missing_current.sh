#!/bin/bash
# bad input of make reports: a sign-off run without ir/VDD.current.csv. The target must fail on the
# missing file before any timing session starts, and leave no summary. This script fails if it does not.
# usage: tests/cases/reports_missing_current.sh BUILD SIGNOFF_RUN
set -u
cd "$(dirname "$0")/../.."

[ $# -eq 2 ] || { echo "usage: tests/cases/reports_missing_current.sh BUILD SIGNOFF_RUN" >&2; exit 1; }
build=${1%/}
run=${2%/}
scratch=build/reports_cases/missing_current
broken=$scratch/signoff
reports=$scratch/reports
[ -f "$run/ir/VDD.current.csv" ] || { echo "$run/ir/VDD.current.csv does not exist"; exit 1; }

# broken copy
# only the files that the reports read are linked, and the current file of VDD is left out
rm -rf "$scratch"
mkdir -p "$broken/layout" "$broken/ir" "$broken/parasitics"
ln "$run/report.json" "$broken/" && ln "$run/layout/final.def" "$broken/layout/" \
  && ln "$run"/ir/*.csv "$broken/ir/" && ln "$run"/parasitics/*.spef "$broken/parasitics/" \
  || { echo "$run could not be linked into $broken"; exit 1; }
rm "$broken/ir/VDD.current.csv"

output=$(${MAKE:-make} --no-print-directory reports BUILD="$build" SIGNOFF_RUN="$broken" REPORTS="$reports" 2>&1)
status=$?
echo "$output"

problems=()
[ "$status" -ne 0 ] || problems+=("exit code 0")
echo "$output" | grep -q "^REPORTS FAIL: missing input: $broken/ir/VDD.current.csv$" || problems+=("no missing-input message")
[ ! -e "$reports/SUMMARY.txt" ] || problems+=("a summary was written")
! ls "$reports"/logs/timing_*.log > /dev/null 2>&1 || problems+=("a timing session started")

if [ ${#problems[@]} -gt 0 ]; then
  echo "bad input not caught: ${problems[*]}"
  exit 1
fi
echo "bad input caught"
