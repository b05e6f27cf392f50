#!/usr/bin/env bash
set -u
# build folder
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/u_chan/unit}
mkdir -p "$out"
cd "$root"

# kit cells and sources
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
common="rtl/common/cre_clkgate.sv rtl/common/cre_rst_sync.sv rtl/common/cre_sync.sv rtl/common/ring_hs.sv rtl/common/ring_node.sv rtl/common/xfifo.sv"
chan="rtl/chan/rpack_stream.sv rtl/chan/rpack.sv rtl/chan/shr_rx.sv rtl/chan/idelta.sv rtl/chan/snap_ctl.sv rtl/chan/chan_regs.sv rtl/chan/chan_reset.sv rtl/chan/cre_chan.sv"
failed=0

# one simulation and verdict
run() {
  local name=$1
  shift
  if vvp -n "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
    grep "^PASS" "$out/$name.log"
  else
    grep "^FAIL" "$out/$name.log" || echo "FAIL $name (no verdict, see $out/$name.log)"
    failed=1
  fi
}

# lint, kit cells as shells
cat > "$out/kit_cells_lint.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
endmodule
CELLS
if verilator --lint-only -Wall --top-module cre_chan tests/unit/chan/lint.vlt $common $chan "$out/kit_cells_lint.v" > "$out/lint.log" 2>&1; then
  echo "PASS lint cre_chan"
else
  echo "FAIL lint cre_chan (see $out/lint.log)"
  failed=1
fi

# bench builds
if ! iverilog -g2012 -o "$out/tb_crc" -I tests/unit/chan tests/unit/chan/tb_crc.sv \
     rtl/chan/rpack_stream.sv rtl/common/cre_clkgate.sv "$cells" > "$out/tb_crc.build.log" 2>&1; then
  echo "FAIL tb_crc does not build (see $out/tb_crc.build.log)"
  failed=1
fi
if ! iverilog -g2012 -o "$out/tb_chan" -I tests/unit/chan tests/unit/chan/tb_chan.sv \
     $common $chan "$cells" > "$out/tb_chan.build.log" 2>&1; then
  echo "FAIL tb_chan does not build (see $out/tb_chan.build.log)"
  failed=1
fi
if ! iverilog -g2012 -o "$out/tb_chan_d12" -P tb_chan.FIFO_DEPTH=12 -I tests/unit/chan tests/unit/chan/tb_chan.sv \
     $common $chan "$cells" > "$out/tb_chan_d12.build.log" 2>&1; then
  echo "FAIL tb_chan at depth 12 does not build (see $out/tb_chan_d12.build.log)"
  failed=1
fi

# unit runs
run crc "$out/tb_crc"
for length in 64 128 192 256; do
  run "snap_$length" "$out/tb_chan" +test=snap +len=$length
done
run snap_stall "$out/tb_chan" +test=snap +len=256 +stall
run close "$out/tb_chan" +test=close
run drop "$out/tb_chan" +test=drop
run drop_busy "$out/tb_chan" +test=drop_busy
run abort "$out/tb_chan" +test=abort
run framing "$out/tb_chan" +test=framing
for close in idle flush; do
  run "epoch_close_$close" "$out/tb_chan" +test=epoch_close +close=$close
  run "epoch_close_${close}_d12" "$out/tb_chan_d12" +test=epoch_close +close=$close
done

exit $failed
