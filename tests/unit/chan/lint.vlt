`verilator_config
// scan is stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/cre_chan.sv" -match "*scan_in*"
// only the low bits of a configuration write are kept
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/chan_regs.sv" -match "*ech_wdata*"
// the core-domain handshake only reads the word count, and writes are refused on the ring side
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/chan_regs.sv" -match "*core_vld*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/chan_regs.sv" -match "*core_write*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/chan_regs.sv" -match "*core_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/chan/chan_regs.sv" -match "*core_wdata*"
// kit cells are empty shells for linting only
lint_off -file "*kit_cells_lint.v"
