source $::env(CRE_SCRIPTS)/gate_split.tcl

# SRAM clock pins leave the net until the register tree is built, because the builder
# would give them a macro tree clocked well ahead of their registers
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
utl::report "[llength $::sram_clock_pins] SRAM clock pins held out of the tree"

# partition clock pins leave the tree too, since the builder would delay the whole
# register tree to match the partitions (partition_feed.tcl feeds them later)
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

# clock gates in SLVT like the tree buffers, since the ungated registers wait for the
# slowest gated branch (510 ps of insertion against 350, run 11)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $name -> size]} continue
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  incr swapped
}
utl::report "$swapped clock gates swapped to SLVT"

# core_clk on the hand-built trunk, ring_clk on the tree builder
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
