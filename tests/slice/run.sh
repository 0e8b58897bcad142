#!/bin/bash
# Slice smoke test in Verilator
set -euo pipefail

cd "$(dirname "$0")/../.."
build=${TEST_BUILD:-build}/slice_tb
seed=${SEED:-1}
positions=${CHIEN_POSITIONS:-10}
mkdir -p "$build"

sources=(
  rtl/slice/gf_pkg.sv
  $(ls rtl/slice/*.sv | grep -v gf_pkg.sv)
  rtl/common/sram_64x256.sv
  rtl/common/sram_64x21.sv
  sim/fakeram7_64x256.sv
  sim/fakeram7_64x21.sv
  tests/slice/tb_slice.sv
)

echo "Building the slice testbench in $build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_slice -GCHIEN_POSITIONS="$positions" -Mdir "$build/obj_$positions" -o tb_slice "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL: build"; exit 1; }

echo "Running with seed $seed"
"$build/obj_$positions/tb_slice" +verilator+seed+"$seed" | tee "$build/run_$positions.log"
grep -q '^PASS' "$build/run_$positions.log"
