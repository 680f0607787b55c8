#!/usr/bin/env bash
#------------------------------------------------------------------------------
# kit_models.sh  Kit cell models that the RTL needs
#------------------------------------------------------------------------------
# Usage: tb/kit_models.sh RTL_FOLDER
# Prints the kit's Verilog files that define the ASAP7 cells instantiated in the
# RTL and missing from tb/models. They must be compiled after the bench, since
# they set a coarser timescale.
set -u

rtl=${1:-rtl}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for cell in $(grep -h -o -E '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "$rtl"/*.sv | sort -u); do
  if ! grep -q -E "^\s*module\s+$cell\b" tb/models/*.sv 2>/dev/null; then
    grep -l -E "^\s*module\s+$cell\b" "$kit_cells"/*.v | head -n 1
  fi
done | sort -u
