#!/usr/bin/env bash
# Equivalence of the SDRAM controller with its version at a reference commit, by induction over matched registers
#   REFERENCE=<commit>  controller to compare against (default d3d20fca, the last one without the _dq copies)
#   GATE=<file>         controller to check (default rtl/sdram/cx_sdram_ctrl.sv)
#   BUILD=<dir>         work folder (default build/sdram/equiv)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
reference=${REFERENCE:-d3d20fca}
gate=${GATE:-$root/rtl/sdram/cx_sdram_ctrl.sv}
build=${BUILD:-$root/build/sdram/equiv}
mkdir -p "$build"

# Each _dq signal of the gate is matched with a reference alias of its original, so the proof also shows that
# every copy equals its original on every cycle.
copies=$(grep -oE '\b[a-z_]+_dq\b' "$gate" | sort -u)
{
  git -C "$root" show "$reference:rtl/sdram/cx_sdram_ctrl.sv" | tac | sed '0,/^endmodule/{/^endmodule/d}' | tac |
    sed 's/^module cx_sdram_ctrl #/module cx_sdram_ctrl_reference #/'
  for copy in $copies; do
    echo "  wire [\$bits(${copy%_dq})-1:0] $copy = ${copy%_dq};"
  done
  echo "endmodule"
} > "$build/reference.sv"

yosys -q -l "$build/equiv.log" -p "
  read_slang -DSYNTHESIS $root/rtl/core/cx_secded72.sv $root/rtl/sdram/cx_sdram_map.sv $build/reference.sv $gate \
    --top cx_sdram_ctrl_reference --top cx_sdram_ctrl
  proc
  memory -nomap
  memory_map
  opt_clean
  async2sync
  equiv_make cx_sdram_ctrl_reference cx_sdram_ctrl equiv
  hierarchy -top equiv
  equiv_simple -seq 2
  equiv_induct -seq 2
  tee -o $build/status.txt equiv_status -assert" > /dev/null || {
  grep -E "ERROR|unproven" "$build/equiv.log" | tail -20
  exit 1
}
cat "$build/status.txt"
