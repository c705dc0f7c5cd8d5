# Faulty copies of a placed database and of the flow settings, which the floorplan check must reject.
# Run: FAULT_DB=placed.odb FAULT_DIR=/tmp/faults openroad -exit tests/cases/floorplan_faults.tcl

file mkdir $::env(FAULT_DIR)

# settings: top routing layer on M8 and a 1 um pin channel
set source [open flow/config.mk]
set target [open $::env(FAULT_DIR)/config.mk w]
while {[gets $source line] >= 0} {
  regsub {^export MAX_ROUTING_LAYER = .*$} $line {export MAX_ROUTING_LAYER = M8} line
  regsub {^export MACRO_ROWS_HALO_X = .*$} $line {export MACRO_ROWS_HALO_X = 1} line
  puts $target $line
}
close $source
close $target

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# layout: set A bank 0 turned to face the ingress band, sample_data[0] moved to the north edge,
# and one chain cut between two flops
set bank [$block findInst u_fft_bank_a_0.u_macro]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm "sample_data\[0\]"] getBPins] 0]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create [$block findBTerm "sample_data\[0\]"]]
set x [expr {[$die xMin] + [ord::microns_to_dbu 1.0]}]
odb::dbBox_create $moved [[[ord::get_db] getTech] findLayer M5] \
  $x [expr {[$die yMax] - [ord::microns_to_dbu 0.24]}] [expr {$x + [ord::microns_to_dbu 0.024]}] [$die yMax]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set driver ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [string match SDFH* [$driver getName]]} {
    $si disconnect
    break
  }
}

# scan: one scan flop rebuilt as the plain flop of its drive, and one reset synchronizer flop set from
# scan_enable instead of its reset pin
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster "DFFHQNx${drive}_ASAP7_75t_${vt}"] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set setn [$inst findITerm SETN]
    $setn disconnect
    $setn connect [[$block findBTerm scan_enable] getNet]
    break
  }
}

# outline: the die 2 um wider than the fixed figure
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 2.0]}] [$die yMax]]

write_db $::env(FAULT_DIR)/placed.odb
