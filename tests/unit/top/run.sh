#!/bin/bash
set -u

# paths, kit and sources
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$repo/build/u_top}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
common=("$repo"/rtl/common/cre_clkgate.sv "$repo"/rtl/common/cre_rst_sync.sv "$repo"/rtl/common/cre_sync.sv
        "$repo"/rtl/common/ring_node.sv "$repo"/rtl/common/ring_hs.sv)
top=("$repo"/rtl/top/*.sv)
models=("$repo"/tb/models/fakeram_256x64.sv "$repo"/tb/models/fakeram7_128x64.sv)

mkdir -p "$out"
failed=()
passed=0

# pass and fail tally
report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed+=("$1")
    echo "FAIL  $1 (log: $out/$1.log)"
  fi
}

# port-exact stand-in for the partition, with the ring through one register and its core
# side from the bench
cat > "$out/cre_chan_standin.sv" <<'SV'
`timescale 1ps/1ps
module cre_chan #(parameter int FIFO_DEPTH = 8) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ech_clk,
  input  logic         ech_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  q_chain,
  input  logic         q_chain_vld,
  input  logic         q_chain_first,
  input  logic [15:0]  q_beat,
  input  logic         q_beat_vld,
  input  logic         q_beat_first,
  input  logic         q_beat_snap,
  output logic         q_snap_req,
  output logic [127:0] c_data,
  output logic [1:0]   c_kind,
  output logic [1:0]   c_epoch,
  output logic         c_eos,
  output logic         c_vld,
  input  logic         c_rdy,
  input  logic [8:0]   c_snap_rptr,
  input  logic [6:0]   c_log_rptr,
  input  logic [7:0]   ring_i_dat,
  input  logic         ring_i_vld,
  input  logic         ring_i_sop,
  output logic [7:0]   ring_o_dat,
  output logic         ring_o_vld,
  output logic         ring_o_sop,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  int id = 0;
  string path;
  initial begin
    path = $sformatf("%m");
    id = path[path.len() - 1] - "0";
  end
  assign c_data = tb_top.src_data[id];
  assign c_kind = tb_top.src_kind[id];
  assign c_epoch = tb_top.src_epoch[id];
  assign c_eos = tb_top.src_eos[id];
  assign c_vld = tb_top.src_vld[id];
  assign q_snap_req = 1'b0;
  assign scan_out = 8'd0;
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_o_vld <= 1'b0;
      ring_o_sop <= 1'b0;
      ring_o_dat <= 8'd0;
    end else begin
      ring_o_vld <= ring_i_vld;
      ring_o_sop <= ring_i_sop;
      ring_o_dat <= ring_i_dat;
    end
  end
endmodule
SV

# lint, partition as a black box
cat > "$out/chan_blackbox.sv" <<'SV'
(* blackbox *)
module cre_chan #(parameter int FIFO_DEPTH = 8) (
  input  logic core_clk, input logic core_rst_n, input logic ech_clk, input logic ech_rst_n,
  input  logic ring_clk, input logic ring_rst_n,
  input  logic [15:0] q_chain, input logic q_chain_vld, input logic q_chain_first,
  input  logic [15:0] q_beat, input logic q_beat_vld, input logic q_beat_first, input logic q_beat_snap,
  output logic q_snap_req,
  output logic [127:0] c_data, output logic [1:0] c_kind, output logic [1:0] c_epoch, output logic c_eos,
  output logic c_vld, input logic c_rdy, input logic [8:0] c_snap_rptr, input logic [6:0] c_log_rptr,
  input  logic [7:0] ring_i_dat, input logic ring_i_vld, input logic ring_i_sop,
  output logic [7:0] ring_o_dat, output logic ring_o_vld, output logic ring_o_sop,
  input  logic scan_en, input logic [7:0] scan_in, output logic [7:0] scan_out
);
endmodule
SV
printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' "$cells" "$out/chan_blackbox.sv" > "$out/lint.vlt"
if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module cre_top "$out/lint.vlt" \
    "${common[@]}" "${top[@]}" "${models[@]}" "$out/chan_blackbox.sv" -v "$cells" > "$out/lint_cre_top.log" 2>&1; then
  report lint_cre_top pass
else
  report lint_cre_top fail
fi

# slang parse
if yosys -q -p "read_liberty -lib $seq_lib; read_slang ${common[*]} ${top[*]} ${models[*]} $out/chan_blackbox.sv --top cre_top; hierarchy -check -top cre_top" \
    > "$out/slang_cre_top.log" 2>&1; then
  report slang_cre_top pass
else
  report slang_cre_top fail
fi

# scheduler alone, directed
if iverilog -g2012 -o "$out/tb_bank_sched.vvp" -s tb_bank_sched "$here/tb_bank_sched.sv" "$repo/rtl/top/bank_sched.sv" \
      > "$out/tb_bank_sched.build.log" 2>&1 \
    && timeout 60 vvp -n "$out/tb_bank_sched.vvp" > "$out/bank_sched.log" 2>&1 \
    && grep -q "^PASS" "$out/bank_sched.log" && ! grep -q "FAIL" "$out/bank_sched.log"; then
  report bank_sched pass
else
  report bank_sched fail
fi

# bench build
if ! iverilog -g2012 -o "$out/tb_top.vvp" -s tb_top "$here/tb_top.sv" "$out/cre_chan_standin.sv" \
    "${common[@]}" "${top[@]}" "${models[@]}" "$cells" > "$out/tb_top.build.log" 2>&1; then
  report tb_top_build fail
  echo "$passed passed, ${#failed[@]} failed"
  exit 1
fi

# one bench run
simulate() {
  local name=$1
  shift
  timeout 900 vvp -n "$out/tb_top.vvp" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
    report "$name" pass
  else
    report "$name" fail
  fi
}

# bench runs
simulate contention_s1 +test=contention +seed=1
simulate contention_s2 +test=contention +seed=2
simulate throughput +test=throughput +seed=3
simulate protocol_s4 +test=protocol +seed=4
simulate protocol_s5 +test=protocol +seed=5
simulate epoch_jump +test=epoch_jump +seed=6
simulate epoch_jump_stall +test=epoch_jump +seed=7 +stall
simulate eos_window +test=eos_window +seed=11
simulate chan_reset_s8 +test=chan_reset +seed=8
simulate chan_reset_s9 +test=chan_reset +seed=9
simulate ring +test=ring +seed=10

# summary and status
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
