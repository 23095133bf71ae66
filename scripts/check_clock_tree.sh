#!/bin/sh
# Clock tree check and its planted faults

faults=0
if [ "$1" = "--faults" ]; then
  faults=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: scripts/check_clock_tree.sh [--faults] ODB"
  exit 2
fi
odb=$(realpath "$1")
cd "$(dirname "$0")/.."
export BGS_VIEWS=$(realpath "${BGS_VIEWS:-build/views}")
logs=build/clocktree
mkdir -p $logs

# Take a routed database's parasitics from beside it
spef=${BGS_SPEF:-}
if [ -z "$spef" ] && [ -f "${odb%.odb}.spef" ]; then
  spef=${odb%.odb}.spef
fi
unset BGS_SPEF

# Check the database
echo "check_clock_tree: checking $odb"
env BGS_ODB="$odb" ${spef:+BGS_SPEF=$spef} openroad -exit -no_init -threads 2 scripts/clock_tree.tcl > $logs/check.log 2>&1
grep '^clock_tree:\|^  [0-9]' $logs/check.log
verdict=$(grep '^CLOCK TREE ' $logs/check.log | tail -n 1)
echo "${verdict:-CLOCK TREE FAIL: no verdict, see $logs/check.log}"
status=0
if [ "$verdict" != "CLOCK TREE PASS" ]; then
  status=1
fi
if [ $faults -eq 0 ]; then
  exit $status
fi

# Run one planted fault and require the named failure
expect_failure() {
  name=$1
  reason=$2
  shift 2
  env "$@" openroad -exit -no_init -threads 2 scripts/clock_tree.tcl > $logs/fault_$name.log 2>&1
  code=$?
  verdict=$(grep '^CLOCK TREE ' $logs/fault_$name.log | tail -n 1)
  case "$verdict" in
    "CLOCK TREE FAIL:"*"$reason"*)
      if [ $code -ne 0 ]; then
        echo "check_clock_tree: fault $name caught: $verdict"
        return
      fi
      echo "check_clock_tree: fault $name failed but exited with 0" ;;
    *)
      echo "check_clock_tree: fault $name not caught: ${verdict:-no verdict}, see $logs/fault_$name.log" ;;
  esac
  status=1
}

# Plant a database from before the tree
placed=${BGS_PLACED_ODB:-$(dirname "$odb")/3_5_place_dp.odb}
expect_failure placed "tree not built" BGS_ODB="$placed"

# Plant two clock gates in series
expect_failure two_gates "R9" BGS_NETLIST=scripts/faults/two_gates.v BGS_TOP=two_gates \
  BGS_SDC=scripts/faults/two_gates.sdc

# Write a faulty copy of the database with a script of scripts/faults, and
# require the named failure on it
expect_planted() {
  name=$1
  reason=$2
  BGS_ODB=$odb BGS_FAULT_ODB=$logs/$name.odb \
    openroad -exit -no_init -threads 2 scripts/faults/$name.tcl > $logs/${name}_write.log 2>&1
  if [ $? -ne 0 ]; then
    echo "check_clock_tree: could not write the $name fault, see $logs/${name}_write.log"
    status=1
    return
  fi
  expect_failure $name "$reason" BGS_ODB=$logs/$name.odb ${spef:+BGS_SPEF=$spef}
  rm -f $logs/$name.odb
}

# Plant an SRAM clock pin off the tree
expect_planted open_macro_clock "unconnected clock pins"

# Plant an inverter before one register
expect_planted odd_inversion "odd number of inversions"

exit $status
