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
set alloc_east [expr {double([$alloc_box xMax]) / $units}]
set die_width [expr {double([[$block getDieArea] xMax]) / $units}]

# west end: ingress lanes, overflow slots and handle registers
# The box leaves the strip's east part of the west end free, where the west
# banks' read data is combined at their pins.
set west_end [strip_box west_end 0 [expr {$alloc_west - $west_free_width}]]
add_registers $west_end {gen_ingress*}

# egress holding buffers and read commands against the allocator
# The arbiter between the head registers and the allocator's read set pins
# is the start of the allocation loop.
set egress [strip_box egress $alloc_east [expr {$alloc_east + $egress_width}]]
add_registers $egress {gen_egress* free_handle* bank_read_*}
