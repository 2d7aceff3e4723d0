#!/bin/sh
# Prove the saturation properties of both test pattern units.
# Usage: prove_units.sh RTL_DIR WORK_DIR
set -u
here=$(dirname "$0")
rtl=$1
work=$2
status=0
"$here/prove.sh" wis_pattern_regs "$work" "$rtl/wis_pattern_regs.sv" "$here/pattern_regs_saturation.sv" || status=1
"$here/prove.sh" rx_pattern_checker "$work" "$rtl/wis_sync.sv" "$rtl/rx_pattern_checker.sv" \
    "$here/pattern_checker_saturation.sv" || status=1
exit $status
