#!/bin/bash
set -u

# paths and kit files
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=$repo/rtl/common
out=${BUILD_DIR:-$repo/build/u_common}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

mkdir -p "$out"
failed=()
passed=0

# pass and fail tally
report() {
  local name=$1 status=$2
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed+=("$name")
    echo "FAIL  $name (log: $out/$name.log)"
  fi
}

# lint and parse
for module in cre_rst_sync cre_sync cre_clkgate xfifo ring_node ring_hs; do
  depths=8
  [ "$module" = xfifo ] && depths="6 7 8 9 10 11 12"
  for depth in $depths; do
    name=lint_${module}
    params=()
    if [ "$module" = xfifo ]; then
      name=lint_xfifo_d$depth
      params=(-GDEPTH=$depth)
    fi
    printf '`verilator_config\nlint_off -file "%s"\n' "$cells" > "$out/kit.vlt"
    if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module "$module" "${params[@]}" \
        "$out/kit.vlt" "$rtl"/*.sv -v "$cells" > "$out/$name.log" 2>&1; then
      report "$name" pass
    else
      report "$name" fail
    fi
  done
  # slang parse
  name=slang_$module
  if yosys -q -p "read_liberty -lib $seq_lib; read_slang $rtl/*.sv --top $module; hierarchy -check -top $module" \
      > "$out/$name.log" 2>&1; then
    report "$name" pass
  else
    report "$name" fail
  fi
done

# simulation runner
simulate() {
  local name=$1 top=$2 params=$3
  shift 3
  local args=()
  for param in $params; do
    args+=(-P "$top.$param")
  done
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$top" "${args[@]}" "$@" "$cells" > "$out/$name.build.log" 2>&1; then
    report "$name" fail
    return
  fi
  timeout 600 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^PASS" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
    report "$name" pass
  else
    report "$name" fail
  fi
}

# fifo sources
fifo=("$rtl/xfifo.sv" "$rtl/cre_sync.sv" "$rtl/cre_clkgate.sv")

# synchronisers and clock gate
simulate cre_rst_sync tb_cre_rst_sync "" "$here/tb_cre_rst_sync.sv" \
  "$rtl/cre_rst_sync.sv" "$rtl/cre_sync.sv" "$rtl/cre_clkgate.sv"

# pointer walks per depth
for depth in 6 7 8 12; do
  simulate xfifo_ptr_d$depth tb_xfifo_ptr "DEPTH=$depth" "$here/tb_xfifo_ptr.sv" "${fifo[@]}"
done

# clock ratios and depths
seed=1
for run in "8 1250 1000" "8 1000 1250" "6 1250 1000" "6 1000 1250" "7 1250 970" "9 970 1250" "12 1250 1000" "12 1000 1250"; do
  set -- $run
  simulate "xfifo_d$1_wr$2_rd$3" tb_xfifo "DEPTH=$1 WR_PERIOD=$2 RD_PERIOD=$3 SEED=$seed" \
    "$here/tb_xfifo.sv" "${fifo[@]}" "$rtl/cre_rst_sync.sv"
  seed=$((seed + 1))
done

# ring stop
simulate ring_node tb_ring_node "" "$here/tb_ring_node.sv" "$rtl/ring_node.sv" "$rtl/cre_clkgate.sv"

# handshake per target clock
for period in 1250 1000; do
  simulate ring_hs_dom$period tb_ring_hs "DOM_PERIOD=$period" "$here/tb_ring_hs.sv" \
    "$rtl/ring_hs.sv" "$rtl/cre_sync.sv" "$rtl/cre_clkgate.sv"
done

# stale request after a time-out
for period in 1250 1000; do
  simulate ring_hs_stale_dom$period tb_ring_hs_stale "DOM_PERIOD=$period" "$here/tb_ring_hs_stale.sv" \
    "$rtl/ring_hs.sv" "$rtl/cre_sync.sv" "$rtl/cre_clkgate.sv"
done

# ring reset under a request held in a stopped target
for period in 1250 1000; do
  simulate ring_hs_ring_rst_dom$period tb_ring_hs_ring_rst "DOM_PERIOD=$period" "$here/tb_ring_hs_ring_rst.sv" \
    "$rtl/ring_hs.sv" "$rtl/cre_sync.sv" "$rtl/cre_clkgate.sv"
done

# summary and status
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
