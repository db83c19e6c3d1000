# Scan flop swap, sourced at the end of floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

# DFFHQN to SDFH of the same drive and Vt
# We rebuild each flop under its own name on its own nets, because dbInst
# swapMaster refuses a master with other pins (ODB-0045). SI takes the flop's
# own QN until stitching, so that no net of 8,000 pins pulls the placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "scan swap: no SDFH${drive}_ASAP7_75t_$vt in the libraries"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  $flop setLocation {*}$location
  $flop setOrient $orient
  $flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]

  dict incr swapped "$old_master -> [$new_master getName]"
}

dict for {pair count} $swapped {
  puts "scan swap: $count $pair"
}

# Plain storage left over
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      lappend plain "[$inst getName] (SE not on scan_en)"
    }
  } elseif {[string match ICG* $master_name] || [$master isBlock]} {
    continue
  } elseif {[$master isSequential] || [regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
puts "scan swap: $scan_flops scan flops"
if {[llength $plain]} {
  puts "scan swap: [llength $plain] storage cells are not scan flops:"
  foreach item [lrange $plain 0 19] {
    puts "  $item"
  }
  error "scan swap: [llength $plain] storage cells are not scan flops"
}
