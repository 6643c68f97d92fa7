#!/usr/bin/env bash
# DR-1 and DR-9 runs at 2 and 4 strength lanes: bench_lanes.sh BUILD_DIR
set -euo pipefail
out=${1:-build/lanes}
mkdir -p "$out"

# The sign-off bench builds the clock gate from Liberty. Here it gets a
# behavioural model of its own, and the tie cells take the project's model.
cat > "$out/clock_gate_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
# The bench runs at the speed grade's core period (CLK_PERIOD_PS, in ps).
if [ -z "${CLK_PERIOD_PS:-}" ]; then
  echo "bench_lanes.sh: CLK_PERIOD_PS (the core clock period in ps) is not set"; exit 1
fi
period_ns=$(python3 -c "import sys; print(round(float(sys.argv[1]) / 1000, 6))" "$CLK_PERIOD_PS")
status=0
for lanes in 2 4; do
  build="$out/bs$lanes"
  verilator --binary --timing -Wno-fatal -j 4 -Irtl -DPDEC_BS_LANES=$lanes \
    --top-module pdec_tb -Mdir "$build" -o pdec_tb \
    $rtl rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x256.sv \
    rtl/models/pdec_tie_cells.sv "$out/clock_gate_cell.sv" $bench \
    > "$build.log" 2>&1 || { tail -20 "$build.log"; exit 1; }
  for test in context backpressure; do
    log="$out/bs${lanes}_$test.log"
    timeout 120 "$build/pdec_tb" +test=$test +seed=1 +period_ns=$period_ns > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$last" = "BENCH PASS" ]; then
      echo "PASS  BS_LANES=$lanes $test"
    else
      echo "FAIL  BS_LANES=$lanes $test: $last"
      status=1
    fi
  done
done
exit $status
