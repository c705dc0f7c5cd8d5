# Before the clock tree: clock wire model and the macro clock pins off the tree

# The platform's clock wire estimate (51 ohm/um) is far above the M5 and M6 that the trunk uses, and the
# tree builder then inserts stages that the routed tree doesn't need.
set_wire_rc -clock -layer M5

# Clock gates go to ICGx2 in SLVT, which takes about 15 ps off every gated branch at SS.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# The macro clock pins (25 fF, 50 fF on a two-port bank) would hang on leaf buffers and balance the
# macros with the flops. They are disconnected here and driven by their own branch after the tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "Macro clock pin [$inst getName]/[[$iterm getMTerm] getName] has no net."
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"

source $::env(MINYAR_FLOW)/clock_trunk.tcl
detailed_placement
