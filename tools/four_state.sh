#!/bin/bash
# Four-state simulation of reset with the simulator: each named bench run starts from
# unknown state, and the benches fail on any unknown control output once the reset has acted.
# Usage: tools/four_state.sh OUT_DIR BENCH:RUN...
# SOURCE_ROOT names another copy of rtl/ and tb/ (the ECO's patched copy); runs start in the project root.
# EXTRA_FILES (under SOURCE_ROOT) are compiled with the bench, such as checkers bound into the design.
set -euo pipefail
out=$1
shift
mkdir -p "$out"
root=${SOURCE_ROOT:-.}

# Same sources as the sign-off command's bench: packages first, then the RTL, then the bench
files="$out/files.f"
{
  ls "$root"/rtl/*_pkg.sv
  ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$'
  echo "$root/tb/dmc_bench_pkg.sv"
  echo "$root/tb/fakeram_256x128.v"
  for extra in ${EXTRA_FILES:-}; do
    echo "$root/$extra"
  done
  echo "$out/icg_model.v"
} > "$files"

# The kit's clock-gate model switches only through its timing checks, so a functional one stands in.
cat > "$out/icg_model.v" <<'MODEL'
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

failed=0
for item in "$@"; do
  bench=${item%%:*}
  run=${item#*:}
  log="$out/$bench.$run.log"
  if poppy sim -f "$files" "$root/tb/$bench.sv" --top "$bench" --seed 1 +test="$run" +period_ns=0.868 > "$log" 2>&1 \
      && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "four-state $bench $run: pass"
  else
    echo "four-state $bench $run: FAIL (see $log)"
    failed=1
  fi
done
exit $failed
