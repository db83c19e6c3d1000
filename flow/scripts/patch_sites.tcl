# Places on the base database that a metal-only patch can use: free spares,
# the nets that the patch reuses, the clock tree's leaves and the changed ports

read_db $::env(PATCH_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set patch_dir $::env(PATCH_DIR)
set sites [open $patch_dir/sites.tsv w]

proc bme_center {inst} {
  set box [$inst getBBox]
  list [expr {($::dbu == 0) ? 0 : ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc bme_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc bme_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Spares
# A spare is free while no pin drives a net and each input is on a tie net.
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set free 1
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_c*_high [$net getName]] && ![string match spare_c*_low [$net getName]]} {
        set free 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_c\d+_(low|high)$} [$net getName]])} {
        set free 0
      }
    }
  }
  lassign [bme_center $inst] x y
  puts $sites "spare\t[$inst getName]\t[[$inst getMaster] getName]\t$cluster\t[format %.3f $x]\t[format %.3f $y]\t$free\t[join $ties ,]"
}

# Reused nets, with their driver and loads
set boundary [open $patch_dir/boundary.tsv]
gets $boundary
while {[gets $boundary line] >= 0} {
  foreach name [lindex [split $line \t] 2] {
    set net [bme_find_net $block $name]
    if {$net eq "NULL"} {
      error "patch_sites: no net $name in the base database"
    }
    set driver [bme_driver $net]
    if {$driver eq "NULL"} {
      error "patch_sites: net $name has no driving cell"
    }
    lassign [bme_center [$driver getInst]] x y
    set loads [expr {[$net getITermCount] - 1}]
    puts $sites "net\t$name\t[$net getName]\t[format %.3f $x]\t[format %.3f $y]\t$loads"
  }
}
close $boundary

# Clock leaves
# A leaf is a net that reaches register clock pins. Its root is the clock gate
# above it, or the clock port when buffers alone lie between.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend leaves [$net getName] [$inst getName]
      }
    }
  }
}
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  set root ?
  set walk $net
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$walk getBTerms]]} {
      set root [[lindex [$walk getBTerms] 0] getName]
      break
    }
    set driver [bme_driver $walk]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set root [[$driver getInst] getName]
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set walk [[lindex $inputs 0] getNet]
  }
  set driver [bme_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [bme_center [$driver getInst]] x y
  puts $sites "leaf\t$name\t$root\t[format %.3f $x]\t[format %.3f $y]\t[llength $sinks]"
}

# Changed ports and what drives them now
set outputs [open $patch_dir/outputs.tsv]
gets $outputs
while {[gets $outputs line] >= 0} {
  lassign [split $line \t] output kind name
  if {$kind ne "port"} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "patch_sites: no port $name"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  puts $sites "port\t$name\t[$net getName]\t[format %.3f $x]\t[format %.3f $y]\t[join $drivers { }]"
}
close $outputs
close $sites
puts "patch_sites: wrote $patch_dir/sites.tsv"
