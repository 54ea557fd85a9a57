# Before the clock tree: SRAM clock pins off their net

# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off here and joined to the register tree after it
# is built (post_cts.tcl), so that they share the registers' insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off for the tree: [llength $::sram_clock_pins]"
