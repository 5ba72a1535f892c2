# Placement checks shared by the stages

# Stop on a macro outside the core, off the grid, unfixed, or overlapping another's halo
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend faults "$name has no halo"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength $macros] legal"
}

# Stop on a port whose net meets logic without a buffer
# A flop, a buffer or a hardened block may stand at the pin, and clocks are left to the tree. An
# inverter counts as logic, as it does for the sign-off command.
proc require_port_buffers {skipped} {
  set block [ord::get_db_block]
  set faults {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $skipped} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [regexp {^BUF} [$master getName]]} continue
      lappend faults "[$bterm getName] meets [[$iterm getInst] getName] ([$master getName])"
      break
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] ports meet logic without a buffer"
  }
  puts "ports: every port meets a buffer, a flop or a block"
}
