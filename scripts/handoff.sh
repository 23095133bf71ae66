#!/bin/sh
# Hand-off views of one revision

if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff.sh RESULTS SDC OUT"
  exit 2
fi
results=$(realpath -m "$1")
sdc=$(realpath -m "$2")
out=$(realpath -m "$3")
cd "$(dirname "$0")/.."
export BGS_VIEWS=$(realpath "${BGS_VIEWS:-build/views}")
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

# Check the routed database and its files
for file in $results/6_final.odb $results/6_final.spef $results/6_final.gds $sdc; do
  if [ ! -s "$file" ]; then
    echo "handoff: $file is missing"
    echo "HANDOFF FAIL: no views written"
    exit 1
  fi
done

# Clear the views of an earlier run, then copy the database, layout and
# parasitics
logs=$out/logs
mkdir -p $logs
rm -f $out/bgs.* $out/bgs_*.lib $logs/*
echo "handoff: writing the views of $results to $out"
cp $results/6_final.odb $out/bgs.odb
cp $results/6_final.gds $out/bgs.gds
cp $results/6_final.spef $out/bgs.spef

# Write the LEF, netlist and SDC, then each corner's Liberty
export BGS_ODB=$results/6_final.odb BGS_SPEF=$results/6_final.spef BGS_SDC=$sdc BGS_HANDOFF=$out
failed=0
for corner in "" $corners; do
  log=$logs/views${corner:+_$corner}.log
  BGS_CORNER=$corner openroad -exit -no_init scripts/handoff.tcl > $log 2>&1 || failed=$((failed + 1))
  grep '^handoff:' $log
done

# Read the LEF and every Liberty back
openroad -exit -no_init scripts/handoff_check.tcl > $logs/check.log 2>&1 || failed=$((failed + 1))
grep '^handoff:' $logs/check.log

# Require every view
missing=0
for view in bgs.odb bgs.gds bgs.spef bgs.lef bgs.v bgs.sdc bgs_ss_100C_1v60.lib bgs_tt_025C_1v80.lib bgs_ff_n40C_1v95.lib; do
  if [ ! -s $out/$view ]; then
    echo "handoff: $out/$view is missing"
    missing=$((missing + 1))
  fi
done
if [ $missing -ne 0 ] || [ $failed -ne 0 ]; then
  echo "HANDOFF FAIL: $missing views missing, $failed sessions failed, see $logs"
  exit 1
fi
echo "HANDOFF PASS: $out"
