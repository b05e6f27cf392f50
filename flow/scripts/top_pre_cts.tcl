source $::env(CRE_SCRIPTS)/gate_split.tcl

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of their slice registers. Their clock pins leave the net here
# and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
utl::report "[llength $::sram_clock_pins] SRAM clock pins held out of the tree"

# The partitions' core_clk and ring_clk pins leave the tree as well: the tree
# builder would otherwise delay the whole register tree to match the latency
# inside the partitions. partition_feed.tcl feeds them after the tree.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cre_chan"} continue
  foreach clock {core_clk ring_clk} {
    set iterm [$inst findITerm $clock]
    dict lappend ::partition_clock_pins $clock $iterm
    $iterm disconnect
  }
}
utl::report "[llength [dict get $::partition_clock_pins core_clk]] partition core_clk pins held out of the tree"

# Clock gates in SLVT, like the tree's buffers. Every gated branch passes one,
# and the ungated registers wait for the slowest of them (run 11: 510 ps of
# insertion against 350).
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $name -> size]} continue
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  incr swapped
}
utl::report "$swapped clock gates swapped to SLVT"

# The hand-built trunk takes core_clk, and the tree builder keeps ring_clk.
if {[info exists ::env(CORE_CLOCK_TREE)] && $::env(CORE_CLOCK_TREE) eq "trunk"} {
  source $::env(CRE_SCRIPTS)/top_trunk.tcl
  set ring_nets [list ring_clk]
  foreach iterm [[[ord::get_db_block] findNet ring_clk] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ring_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $ring_nets]
}
