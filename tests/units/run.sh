#!/usr/bin/env bash
# Build and run the slice unit testbenches with Verilator
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${TEST_BUILD:-$root/build}/units"
rtl="$root/rtl/slice"
jobs=4
passed=0
failed=0
failures=()

cd "$root"
mkdir -p "$build"

# build one testbench and run it: name, top, extra Verilator options, sources
run_bench() {
  local name=$1
  local top=$2
  local options=$3
  shift 3
  local dir="$build/$name"
  echo "== $name: building"
  rm -rf "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
      -j "$jobs" --top-module "$top" $options -Mdir "$dir" -o "$name" \
      "$rtl/gf_pkg.sv" "$@" > "$dir.build.log" 2>&1; then
    echo "== $name: BUILD FAILED (see $dir.build.log)"
    tail -20 "$dir.build.log"
    failed=$((failed + 1))
    failures+=("$name")
    return
  fi
  echo "== $name: running"
  if "$dir/$name" +cases="$root/tests/cases" 2>&1 | tee "$dir.run.log" && grep -q "^PASS $top" "$dir.run.log"; then
    passed=$((passed + 1))
  else
    echo "== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# run a built testbench that must stop on an assertion: name, plusarg, message
expect_assertion() {
  local name=$1
  local plusarg=$2
  local message=$3
  local dir="$build/$name"
  echo "== $name +$plusarg: running, the assertion $message must fire"
  if [ -x "$dir/$name" ] && ! "$dir/$name" +cases="$root/tests/cases" "+$plusarg" > "$dir.$plusarg.log" 2>&1 \
      && grep -q "$message" "$dir.$plusarg.log"; then
    grep "$message" "$dir.$plusarg.log" | head -1
    passed=$((passed + 1))
  else
    echo "== $name +$plusarg: FAILED, the assertion did not fire"
    failed=$((failed + 1))
    failures+=("$name+$plusarg")
  fi
}

units="$root/tests/units"
run_bench tb_encoder tb_encoder "" "$rtl/matrix_part.sv" "$rtl/encoder.sv" "$units/tb_encoder.sv"
run_bench tb_syndrome tb_syndrome "" "$rtl/matrix_part.sv" "$rtl/encoder.sv" "$rtl/syndrome.sv" "$units/tb_syndrome.sv"
run_bench tb_kes tb_kes "" "$rtl/kes.sv" "$units/tb_kes.sv"
expect_assertion tb_kes overflow queue_overflow
for positions in 10 8 20; do
  run_bench "tb_chien_forney_p$positions" tb_chien_forney "-GCHIEN_POSITIONS=$positions" \
    "$rtl/matrix_part.sv" "$rtl/encoder.sv" "$rtl/syndrome.sv" "$rtl/kes.sv" "$rtl/chien_forney.sv" "$units/tb_chien_forney.sv"
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
