# Retry of the ECO stage's detailed route for the router's pin access,
# for a level that keeps the wires of unchanged nets (settings.tcl:
# eco_reroute_all 0): the top's stage and the allocator's settings read it.
#
# In run budget-closure the top's router stopped in its first pass with
# DRT-1231 on the scan-enable pin of an unchanged register, with no changed
# cell within 6 um of it: a kept wire beside the pin leaves it no access
# point. The allocator's ECO stage stopped on the same error in run
# alloc-closure2, on a pointer register's D pin. When the router stops so,
# the wires of every signal net on the cells within 1 um of that pin's cell
# are removed too, and the router runs again on the same global routes, at
# most eight times. Any other router error stops the stage as before.

rename detailed_route eco_detailed_route_once

proc eco_clear_around {pin_name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    error "eco: cannot split the pin name $pin_name"
  }
  # The database keeps the netlist's escapes in the name; the router's
  # message may or may not.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} [string map {\\ {}} $inst_name] {\\\1}]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for the router's pin $pin_name"
  }
  set margin [dbu 1.0]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared 0
  set cells 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
      continue
    }
    incr cells
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "eco: no access point on $pin_name; wires of $cleared nets on $cells cells around it removed"
}

proc detailed_route {args} {
  set seen {}
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    # The error's text reaches the stage's log only later, so the router's
    # messages are caught as it runs.
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "eco: DRT-1231 without a pin in the router's messages"
    }
    set pin [lindex $pins end]
    if {$pin in $seen} {
      error "eco: no access point on $pin again after its neighbours' wires were removed"
    }
    lappend seen $pin
    eco_clear_around $pin
  }
  error "eco: the router stopped on DRT-1231 eight times"
}
