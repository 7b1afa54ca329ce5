# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. They are taken off the clock here and joined to
# the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 161 "[llength $::sram_clock_pins] SRAM clock pins off the clock for the tree"
