#!/bin/sh
# Build and run the top-level smoke test in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
[ -n "$FLOW_HOME" ] || { echo "top_tb: FLOW_HOME is not set, so the kit's cell models are missing"; exit 1; }
build="${TEST_BUILD:-$root/build}/top_tb"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
seed=${1:-1}

mkdir -p "$build"
cd "$build"

echo "top_tb: building in $build"
verilator --binary --timing -j 4 --top-module tb_top -Mdir obj_dir \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-DECLFILENAME -Wno-INITIALDLY \
  --assert \
  "$root"/rtl/common/sync_2ff.sv \
  "$root"/rtl/common/clock_gate.sv \
  "$root"/rtl/common/sram_64x256.sv \
  "$root"/rtl/common/sram_64x28.sv \
  "$root"/sim/fakeram7_64x256.sv \
  "$root"/sim/fakeram7_64x28.sv \
  "$root"/rtl/top/reset_sync.sv \
  "$root"/rtl/top/slice_clock.sv \
  "$root"/rtl/top/iso_clamps.sv \
  "$root"/rtl/top/csr.sv \
  "$root"/rtl/top/request_dist.sv \
  "$root"/rtl/top/response_bank.sv \
  "$root"/rtl/top/response_merge.sv \
  "$root"/rtl/top/mds_top.sv \
  "$root"/tests/top/tb_control.sv \
  "$root"/tests/top/mds_slice_stub.sv \
  "$root"/tests/top/mem_model.sv \
  "$root"/tests/top/tb_top.sv \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > build.log 2>&1 || { tail -40 build.log; echo "top_tb: build failed"; exit 1; }

echo "top_tb: running with seed $seed"
./obj_dir/Vtb_top +verilator+seed+"$seed" | tee run.log
if grep -q "^PASS top smoke test" run.log; then
  echo "top_tb: passed"
else
  echo "top_tb: failed"
  exit 1
fi
