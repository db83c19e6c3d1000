# Bad input for scripts/check_floorplan.py: the placed bme with u_pix_r0_odd turned to MX
# Run by 'make -f flow/flow.mk check-floorplan-bad', which passes only if the check fails.

read_db $::env(PLACED_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*u_pix_r0_odd?u_macro" [$inst getName]]} {
    # The macro is locked by the flow, so unlock it before turning it
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    puts "bad input: [$inst getName] turned to MX"
  }
}
write_db $::env(BAD_ODB)
