source flow/common/open.tcl

read_db $build_dir/3_1_global_place.odb
read_constraints
set block [ord::get_db_block]
set failures {}

# constraints
utl::teeStringBegin
set clean [check_setup -verbose]
set messages [utl::teeStringEnd]
if {!$clean} {
  lappend failures "check_setup: [lindex [split [string trim $messages] \n] 0]"
}
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
if {[llength $unconstrained]} {
  lappend failures "unconstrained endpoints: [llength [lrange [lindex $unconstrained 0] 1 end]]"
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# legal placement
# Cells reach their rails only once legalized, so the check legalizes a copy
# in memory and writes nothing.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "ci checks: [llength $failures] failures on $design"
}
puts "ci checks: $design clean"
