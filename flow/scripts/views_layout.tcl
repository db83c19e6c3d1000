# LEF abstract and netlist of bme, run from the project root

foreach name {VIEWS_ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_layout: $name is not set"
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Supply pins
# The chip joins its own M8 and M9 grid to the block's M9 pins, so every
# supply port must have them.
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    error "views_layout: no $net port"
  }
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    error "views_layout: $net has pins on [lsort -unique $layers], M9 expected"
  }
  puts "views_layout: $net has [llength $layers] pin shapes on M9"
}

# Signal pins
set layers [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    error "views_layout: [$term getName] has no pin shape"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
dict for {layer count} $layers {
  puts "views_layout: $count signal pin shapes on $layer"
}

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bme.lef
write_verilog $::env(VIEWS_DIR)/bme.v
puts "views_layout: wrote $::env(VIEWS_DIR)/bme.lef and $::env(VIEWS_DIR)/bme.v"
