#!/bin/sh
# BENCH_BUILD moves the build folder, RUNS picks runs by name (RUNS="test=latency test=errors")

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period_ns=0.8
mkdir -p "$build"

# behavioural model of the kit's clock gate, which the kit's Verilog models leave out
cat > "$build/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS

cd "$root" || exit 1
sources="rtl/cbr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/cbr_pkg.sv$') $(ls tb/models/*.v) $build/kit_cells.sv"
sources="$sources tb/cbr_ref_pkg.sv tb/cbr_home_pkg.sv tb/cbr_board_pkg.sv tb/cbr_tb.sv"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module cbr_tb \
     -Mdir "$build/obj" -o cbr_tb $sources > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "bench build FAIL"
  exit 1
fi

failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "$RUNS" ] && ! echo " $RUNS " | grep -q " $name "; then
    continue
  fi
  log="$build/$(echo "$name" | tr '=,' '_-').log"
  start=$(date +%s.%N)
  "$build/obj/cbr_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator reports $finish and its statistics after the bench's own last line
  last=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-22s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$verdict" = FAIL ] && grep -m 1 "BENCH FAIL" "$log"
done < tb/runs.txt
exit $failed
