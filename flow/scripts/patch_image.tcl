# Boxes for the patch picture: the layout's cells, the used spares and the
# wires of every net that the patch rerouted

read_db $::env(PATCH_ODB)
set block [ord::get_db_block]
set patch_dir $::env(BME_PATCH_DIR)
set channel [open $::env(PATCH_BOXES) w]
puts $channel "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"

set used [dict create]
set rows [open $patch_dir/used_spares.tsv]
gets $rows
while {[gets $rows line] >= 0} {
  dict set used [lindex [split $line \t] 0] 1
}
close $rows

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[dict exists $used [$inst getName]]} {
    set kind used
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
    continue
  } else {
    set kind logic
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Each routed segment as a bar 0.3 um wide, so that it shows at the
# picture's scale; a used spare as a frame 2 um outside its cell
set half 150
set rows [open $patch_dir/nets_rerouted.tsv]
gets $rows
set decoder [odb::dbWireDecoder]
while {[gets $rows line] >= 0} {
  set net [$block findNet [lindex [split $line \t] 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        puts $channel "wire [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]"
      }
      set previous [lrange $point 0 1]
    }
  }
}
close $rows
dict for {name flag} $used {
  set box [[$block findInst $name] getBBox]
  puts $channel "mark [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]"
}
close $channel
puts "patch_image: wrote $::env(PATCH_BOXES)"
