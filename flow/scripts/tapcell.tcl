# Taps and end caps for bme, rows cut around the SRAMs

source $::env(BME_PLAN_TCL)

# The platform's tap, at its 25 um spacing. Rows stop one halo short of every
# SRAM, which keeps standard cells off the SRAM pins.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $bme_plan(halo) \
  -halo_width_y $bme_plan(halo)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
puts "tapcell: $taps taps and end caps"
