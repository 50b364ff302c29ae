# placement regions
# Each group of registers is held in a box of the strip, and the logic
# between them follows freely.
proc strip_box {name x_from x_to} {
  global block strip_bottom strip_top
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_from * $units)}] $strip_bottom [expr {round($x_to * $units)}] $strip_top
  return [odb::dbGroup_create $region $name]
}

proc add_registers {group patterns} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no register of [$group getName] matches $patterns"
  }
  puts "region [$group getName]: $count registers"
}

# The strip lies between the north and the south banks.
set units [$block getDbUnitsPerMicron]
set die_center [expr {[[$block getDieArea] yMax] / 2}]
set strip_bottom [[$block getDieArea] yMin]
set strip_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    corsica_alloc {
      set alloc_box $box
    }
    corsica_bank {
      if {[$box yMin] > $die_center} {
        set strip_top [expr {min($strip_top, [$box yMin])}]
      } else {
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
      }
    }
  }
}
set alloc_west [expr {double([$alloc_box xMin]) / $units}]

# west end: handle registers at the edge, cell slots behind them
# The slot box leaves the strip's east part of the west end free, where the
# west banks' read data is combined at their pins and the loop logic stands.
set handles [strip_box handles 0 $handle_width]
add_registers $handles {gen_ingress*handle_*}
# Each lane's slot select copies stand with the slots, beside the muxes that
# they drive: left free, lane 0's copies followed their common input to the
# strip's middle, 100 to 150 um from their muxes, and the select took
# 326 ps to reach its mux on the worst placed path (run budget-views).
set slots [strip_box slots $handle_width [expr {$alloc_west - $west_free_width}]]
add_registers $slots {gen_ingress*gen_slot* gen_ingress*gen_select*}

# allocation loop against the allocator's west side
# The ingress lane control, the egress holding buffers and the arbiter meet
# the allocator's request, read_set and available pins there. The egress
# handles cross the die from the east edge into the holding buffers, which
# is a registered path with the full cycle for its wire.
set loop [strip_box loop [expr {$alloc_west - $loop_width}] $alloc_west]
add_registers $loop {gen_ingress*waiting_q* gen_ingress*head_slot_q* gen_ingress*write_slot_q*
  gen_ingress*ready_q* gen_egress* free_handle* bank_read_*}
