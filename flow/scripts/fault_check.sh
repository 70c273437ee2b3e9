#!/bin/sh
# Runs one check on one spoilt database and says whether the check caught it: fault_check.sh CHECK:NAME
set -u
check=${1%%:*}
name=${1#*:}
faults=${FLOW_BUILD:-build/flow}/faults
mode=func
case $check in
    floorplan) script=scripts/check_floorplan.tcl ;;
    flow) script=flow/scripts/check_flow.tcl ;;
    flow_shift) script=flow/scripts/check_flow.tcl; mode=shift ;;
    *) echo "NOT CAUGHT: unknown check $check"; exit 1 ;;
esac
if CHECK_DB=$faults/$name.odb CHECK_SDC_EXTRA=$faults/$name.sdc CHECK_MODE=$mode \
    openroad -no_init -no_splash -exit $script > $faults/$name.log 2>&1; then
    echo "NOT CAUGHT: $check check passed on $name"
    exit 1
fi
if ! grep -q '^FAIL' $faults/$name.log; then
    echo "NOT CAUGHT: $check check stopped on $name without a finding"
    exit 1
fi
echo "caught: $name by the $check check: $(grep -m1 '^FAIL' $faults/$name.log | cut -c1-200)"
