# Top clock tree setup

source $::env(FLOW_COMMON)/cts_setup.tcl

# Take the SRAM clock gates off their net. The tree builder would put the
# SRAMs on one macro tree with the tiles, and clock them well before the
# registers that they exchange data with. Each SRAM has a clock gate of its
# own, which alone drives its clock pin.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "SRAM [$inst getName] has no clock net."
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    utl::error FLW 963 "SRAM [$inst getName] clock net [$net getName] is not driven by a clock gate of its own."
  }
  set pin [$gate findITerm CLK]
  lappend ::sram_clock_pins [list [$inst getName] [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock gates off the clock net"
