#!/bin/sh
# unit testbenches, run from the repository root
set -e

# The clock gate cell model is not part of the repository, so ICG_MODEL names a behavioural one.
ICG_MODEL=${ICG_MODEL:-build/ctrl_rtl/icg_model.sv}
# SIM=icarus for four-state runs
SIM=${SIM:-verilator}
OUT=${OUT:-build/ctrl_rtl/$SIM}
BENCHES=${*:-"tb_fac_tap tb_fac_regs tb_fac_mode_ctrl tb_fac_lane_bist tb_fac_spine_bist"}

if [ ! -f "$ICG_MODEL" ]; then
  echo "FAIL missing clock gate model $ICG_MODEL"
  exit 1
fi

COMMON="rtl/fac_pkg.sv rtl/fac_sync.sv rtl/fac_clock_gate.sv $ICG_MODEL"
BIST="rtl/fac_bist_sequencer.sv rtl/fac_bist_slice.sv rtl/fac_lane_bist.sv"

status=0
for bench in $BENCHES; do
  case $bench in
    tb_fac_tap)        files="rtl/fac_tap.sv" ;;
    tb_fac_regs)       files="rtl/fac_regs.sv" ;;
    tb_fac_mode_ctrl)  files="rtl/fac_mode_ctrl.sv" ;;
    tb_fac_lane_bist)  files="$BIST rtl/fac_sram_256x64.sv tb/models/fakeram_256x64.v" ;;
    tb_fac_spine_bist) files="$BIST rtl/fac_spine_bist.sv rtl/fac_sram_256x64.sv rtl/fac_sram_256x256.sv
                              tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v" ;;
    *) echo "FAIL unknown bench $bench"; status=1; continue ;;
  esac
  mkdir -p "$OUT/$bench"
  if [ "$SIM" = icarus ]; then
    iverilog -g2012 -o "$OUT/$bench/$bench.vvp" -s "$bench" $COMMON $files "tb/unit/$bench.sv" \
      > "$OUT/$bench/build.log" 2>&1 \
      || { echo "FAIL $bench does not build (see $OUT/$bench/build.log)"; status=1; continue; }
    vvp -n "$OUT/$bench/$bench.vvp" > "$OUT/$bench/run.log" 2>&1 || true
  else
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --Mdir "$OUT/$bench" --top-module "$bench" $COMMON $files "tb/unit/$bench.sv" \
      > "$OUT/$bench/build.log" 2>&1 \
      || { echo "FAIL $bench does not build (see $OUT/$bench/build.log)"; status=1; continue; }
    "$OUT/$bench/V$bench" +verilator+rand+reset+2 > "$OUT/$bench/run.log" 2>&1 || true
  fi
  if grep -q "^PASS $bench" "$OUT/$bench/run.log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench (see $OUT/$bench/run.log)"
    status=1
  fi
done
exit $status
