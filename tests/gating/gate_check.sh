#!/bin/bash
# gate_check.sh DESIGN_JSON CHECK_DIR TEST...
if [ $# -lt 3 ]; then
    echo "usage: gate_check.sh DESIGN_JSON CHECK_DIR TEST..."
    exit 1
fi
exec "$(dirname "$0")/run_with_checker.sh" "$1" "$2" tests/gating/window_fill_gate.sv "gate check" "${@:3}"
