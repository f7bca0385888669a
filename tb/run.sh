#!/bin/sh
# Builds both benches with Verilator and runs each of their runs from the project root.
# Usage: tb/run.sh [top|slice] [RUN...]
set -eu
cd "$(dirname "$0")/.."

build=build/tb
period=0.868
threads=${THREADS:-4}

top_runs="workload fracslot backpressure stalls cfg_midrun extreme core_reset apb_reset reset_cdc_sweep random_start reserved_replay lastbeat"
slice_runs="workload lastbeat rec_hold out_hold both_hold late_grant reset_midcell extreme fracslot reserved zero ties"

# Extra plusargs of a run
extra() {
  case "$1" in
    random_start) echo "+verilator+rand+reset+2" ;;
    *) echo "" ;;
  esac
}

# The kit's clock-gate model drives its internal clock only from its timing
# checks, which Verilator ignores, so the benches get this functional one.
mkdir -p "$build"
cat > "$build/icg_models.v" <<'EOF'
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# RTL_FILES replaces the RTL, for a netlist or a stand-in
rtl_files() {
  if [ -n "${RTL_FILES:-}" ]; then echo $RTL_FILES; return; fi
  ls rtl/*_pkg.sv
  ls rtl/*.sv | grep -v '_pkg\.sv$'
}

build_bench() {
  bench=$1
  folder="$build/$bench"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" \
    --top-module "$bench" --Mdir "$folder/obj" -o bench \
    tb/dmc_bench_pkg.sv tb/fakeram_256x128.v "$build/icg_models.v" $(rtl_files) "tb/$bench.sv" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
}

run_bench() {
  bench=$1
  shift
  failed=0
  for run in "$@"; do
    log="$build/$bench/$run.log"
    begin=$(date +%s.%N)
    "$build/$bench/obj/bench" +test="$run" $(extra "$run") +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log" || { verdict="BENCH FAIL"; failed=1; }
    printf '%-12s %-16s %-10s %6.1f s  %s\n' "$bench" "$run" "$verdict" \
      "$(awk "BEGIN { print $end - $begin }")" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  done
  return $failed
}

which=${1:-all}
[ $# -gt 0 ] && shift
status=0
if [ "$which" = all ] || [ "$which" = slice ]; then
  build_bench dmc_slice_tb
  run_bench dmc_slice_tb ${*:-$slice_runs} || status=1
fi
if [ "$which" = all ] || [ "$which" = top ]; then
  build_bench dmc_top_tb
  run_bench dmc_top_tb ${*:-$top_runs} || status=1
fi
exit $status
