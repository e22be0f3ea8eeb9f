#!/bin/bash
# scripts/power_breakdown.py must fail when its sum is more than 2% from the sign-off figure
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

printf 'instance\tcell\tclock\tinternal\tswitching\tleakage\n' > $work/instances.tsv
printf 'u_core.u_reg_file.strobe\tsg13g2_sdfrbpq_1\t0\t1e-3\t1e-4\t0\n' >> $work/instances.tsv
printf 'u_core.u_reg_file.strobe:clock_pin\tsg13g2_sdfrbpq_1\t1\t8e-4\t0\t0\n' >> $work/instances.tsv
printf '_1_\tsg13g2_nand2_1\t0\t1e-4\t1e-4\t0\n' >> $work/instances.tsv
printf '_1_\tu_core.u_reg_file.strobe\n' > $work/instances.tsv.nets
echo 'set "::so::activity(u_core.u_reg_file.strobe.Q)" {1e5 0.5}' > $work/activity.tcl

python3 scripts/power_breakdown.py $work/instances.tsv $work/activity.tcl 1.3 > $work/good.log ||
  { cat $work/good.log; echo "power_breakdown_bad_total: the right total failed"; exit 1; }
if python3 scripts/power_breakdown.py $work/instances.tsv $work/activity.tcl 1.5 > $work/bad.log; then
  echo "power_breakdown_bad_total: a total 13% off passed"
  exit 1
fi
grep -q '^POWER-BREAKDOWN FAIL' $work/bad.log || { echo "power_breakdown_bad_total: no FAIL line"; exit 1; }
echo "power_breakdown_bad_total: fails as it should"
