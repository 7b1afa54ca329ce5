# SRAM CLOCK GATES
# Each SRAM's clock comes from a clock gate of its own. The tree builder
# would give these gates a macro tree of their own, clocked well before the
# flops, so each gate's clock pin is taken off the clock here and joined to
# the register tree once it is built. The gate keeps driving its SRAM.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 162 "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  lappend ::sram_clock_gates [list $gate_clock [$gate_clock getNet] $pin]
  $gate_clock disconnect
}
utl::info FLW 161 "[llength $::sram_clock_gates] SRAM clock gates off the clock for the tree"
