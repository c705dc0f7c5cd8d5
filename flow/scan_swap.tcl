# Scan flops: every DFFHQN becomes the SDFH of equal drive, its SE on scan_enable

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 920 "scan_enable has no net."
}

set swapped 0
set synchronizers 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    # The reset synchronizers have an asynchronous set and the kit has no scan twin for them.
    if {[string match DFFASRHQN* $name]} {
      incr synchronizers
    } elseif {[string match DFF* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "No scan twin for $name."
  }

  # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# A flop that has no scan twin, such as DFFHQx4 or a negative-edge flop, would be left out of every chain.
if {[llength $kept] > 0} {
  utl::error FLW 923 "Flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
utl::report "Scan: $swapped flops swapped to SDFH, SE on scan_enable, $synchronizers reset synchronizer flops kept"
