set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The SDC is read again with its messages captured, so that an object that matches nothing fails the run.
utl::redirectStringBegin
read_sdc $::env(PROJECT)/constraints/$::env(DESIGN_NAME)_func.sdc
check_setup -verbose
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {^\[?(Warning|WARNING|Error|ERROR)} $line] } {
    lappend failures "constraints: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isPlaced] } {
    lappend failures "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set o [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$o xMax] && [$box xMax] > [$o xMin]
         && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Buffers from placement are joined to the supplies here, as the later stages would do, so that only a real gap fails.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# VERDICT
set report [open $::env(REPORTS_DIR)/3_3_place_checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "\nread_sdc and check_setup said:\n$messages"
close $report
if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 19] {
    puts $failure
  }
  utl::error FLW 940 "[llength $failures] placement checks failed, see 3_3_place_checks.rpt"
}
utl::info FLW 941 "Constraints, macros and supplies pass"
