#!/bin/sh
# Stand-in for sign-off's rtl check while its random cycles cannot judge the
# design (row bgs*:rtl of signoff/pending): the synthesised netlist must be
# byte for byte the one of release 1.0, whose final netlist sign-off's rtl
# check passed (runs r24 and r26). Sign-off's equiv check proves each final
# netlist equal to this synthesised netlist, register by register, so a
# final netlist that passes equiv matches the RTL as release 1.0's does.
#
#   scripts/check_synth_release.sh NETLIST           SYNTH RELEASE PASS or FAIL
#   scripts/check_synth_release.sh --fault NETLIST   the same on a copy with one
#                                                    gate changed, which must fail
set -e

# SHA-256 of 1_2_yosys.v from run r26 (release 1.0, commit 2527334)
release_sha256=973f993d50be20c84962680bbbc164b74030dac5d9cbafb5476fdac8984daa1a

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: scripts/check_synth_release.sh [--fault] NETLIST"
  exit 2
fi
netlist=$1
if [ ! -f "$netlist" ]; then
  echo "SYNTH RELEASE FAIL: no netlist at $netlist"
  exit 1
fi

if [ $fault = 1 ]; then
  copy=$(mktemp)
  trap 'rm -f "$copy"' EXIT
  # One NAND gate of the copy becomes a NOR gate
  sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' "$netlist" > "$copy"
  if cmp -s "$netlist" "$copy"; then
    echo "check_synth_release: the fault changed nothing, so the netlist has no nand2_1"
    exit 1
  fi
  echo "check_synth_release: fault planted in a copy (one nand2_1 became nor2_1)"
  netlist=$copy
fi

sha256=$(sha256sum "$netlist" | cut -d' ' -f1)
if [ "$sha256" = "$release_sha256" ]; then
  verdict=PASS
  echo "SYNTH RELEASE PASS: the synthesised netlist is release 1.0's ($sha256)"
else
  verdict=FAIL
  echo "SYNTH RELEASE FAIL: the synthesised netlist ($sha256) is not release 1.0's ($release_sha256)"
fi

if [ $fault = 1 ]; then
  if [ $verdict = FAIL ]; then
    echo "check_synth_release: the planted fault was caught"
    exit 0
  fi
  echo "check_synth_release: the planted fault was not caught"
  exit 1
fi
[ $verdict = PASS ]
