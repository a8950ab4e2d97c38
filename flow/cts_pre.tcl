# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers,
# which costs hold buffers on every SRAM input. Their clock pins leave the clock net here and, once the
# tree is built, get a buffer of their own beside its nearest register leaf.
source $::env(LDC_ROOT)/flow/scan_trace.tcl

# A clock gate that serves SRAMs alone keeps them, and the tree builder balances that branch.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set ::ldc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [clock_source $iterm] ne "clk"} continue
    incr clock_pins
    if {![drives_registers [$iterm getNet]]} continue
    lappend ::ldc_sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  if {!$clock_pins} {
    error "macro [$inst getName] has no pin on clk"
  }
}
puts "Took [llength $::ldc_sram_clocks] SRAM clock pins off register clock nets until the tree is built"

# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated with M5's resistance rather than the
# platform's default.
set_wire_rc -clock -layer M5
