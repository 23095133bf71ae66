#!/bin/sh
# Hand-off views of one revision

# EXTRACTED is the folder of sign-off's extraction (signoff run --only
# parasitics --out EXTRACTED): its copy of the database, layout/final.odb,
# and one SPEF a corner, parasitics/CORNER.spef. Each corner's Liberty is
# written from that copy and that corner's SPEF, so that the views carry the
# parasitics that sign-off timed (minimum, nominal or maximum RC rules),
# against the flow's single nominal extraction, 6_final.spef.
if [ $# -ne 4 ]; then
  echo "usage: scripts/handoff.sh RESULTS SDC OUT EXTRACTED"
  exit 2
fi
results=$(realpath -m "$1")
sdc=$(realpath -m "$2")
out=$(realpath -m "$3")
extracted=$(realpath -m "$4")
parasitics=$extracted/parasitics
cd "$(dirname "$0")/.."
export BGS_VIEWS=$(realpath "${BGS_VIEWS:-build/views}")
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

# Check the routed database, its files and each corner's parasitics
for file in $results/6_final.odb $results/6_final.spef $results/6_final.gds $sdc $extracted/layout/final.odb \
  $(for corner in $corners; do echo $parasitics/$corner.spef; done); do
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
rm -f $out/bgs.* $out/bgs_*.lib $out/bgs_*.spef $logs/*
echo "handoff: writing the views of $results to $out"
cp $results/6_final.odb $out/bgs.odb
cp $results/6_final.gds $out/bgs.gds
cp $results/6_final.spef $out/bgs.spef
for corner in $corners; do
  cp $parasitics/$corner.spef $out/bgs_$corner.spef
done

# Write the LEF, netlist and SDC from the routed database, then each
# corner's Liberty from sign-off's copy and that corner's SPEF
export BGS_SDC=$sdc BGS_HANDOFF=$out
failed=0
log=$logs/views.log
BGS_CORNER= BGS_ODB=$results/6_final.odb openroad -exit -no_init scripts/handoff.tcl > $log 2>&1 || failed=$((failed + 1))
grep '^handoff:' $log
for corner in $corners; do
  log=$logs/views_$corner.log
  BGS_CORNER=$corner BGS_ODB=$extracted/layout/final.odb BGS_SPEF=$out/bgs_$corner.spef \
    openroad -exit -no_init scripts/handoff.tcl > $log 2>&1 || failed=$((failed + 1))
  grep '^handoff:' $log
  # Every net of the SPEF must be found in the database
  if grep -q 'STA-1650' $log; then
    echo "handoff: $log: $(grep -c 'STA-1650' $log) SPEF nets not found in the database (STA-1650)"
    failed=$((failed + 1))
  fi
done

# Read the LEF and every Liberty back
openroad -exit -no_init scripts/handoff_check.tcl > $logs/check.log 2>&1 || failed=$((failed + 1))
grep '^handoff:' $logs/check.log

# Require every view
missing=0
for view in bgs.odb bgs.gds bgs.spef bgs.lef bgs.v bgs.sdc $(for corner in $corners; do echo bgs_$corner.spef bgs_$corner.lib; done); do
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
