# Before the clock tree: SRAM clock gates off the clock net

# The tree builder would give the SRAMs and their gates a tree of their own, balanced
# apart from the registers. Each SRAM's clock comes from a clock gate of its own, whose
# clock input is taken off here and joined to the register tree after it is built
# (post_cts.tcl), so that the SRAM pin shares the registers' insertion delay.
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
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]: its clock pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "[$inst getName]: its clock gate [[$driver getInst] getName] drives other pins too"
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    lappend ::sram_clock_pins [list $clock [[$clock getNet] getName] $iterm]
    $clock disconnect
  }
}
puts "SRAM clock gates taken off for the tree: [llength $::sram_clock_pins]"
