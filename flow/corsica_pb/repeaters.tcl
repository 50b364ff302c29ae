# repeaters on the east banks' write data
# The write data run from the lanes' muxes at the strip's west end to the
# east banks' pins, 300 to 410 um away. Electrical repair spaces repeaters
# for slew alone, and on the routed top of run budget-views the east banks'
# worst write data paths crossed the allocator's span in single stages of
# 151 and 173 um (147.7 and 212.1 ps at SS, a BUFx6f or BUFx24 driving the
# whole span), with the channel rows beside the allocator at 8 to 20% of
# their area. Each net between a lane's mux and an east bank's write data
# pin, and each net of a write command (below), gets strong repeaters
# wherever a driver and its farthest loads lie more than the span
# apart, at even steps toward those loads. A point over a partition moves
# to the nearest edge of the partition, into the strip or a channel row.
# The span is set by the banks' 100 ps slew limit at their pins, on the
# routed top of run write-repeaters (120 um): a BUFx6f over 126 um of M7
# gave 167.6 ps at an east bank's pin, nearly all of it in the wire, whose
# share grows with the square of its length; at 80 um that share is about
# 40% of it. At 70 um the rule took 4,252 repeaters on run budget-views'
# placement, at 120 um 1,454 on run write-repeaters'.
# The write enables take the same repeaters: they run from the allocator's
# write commands through the top's sub-bank decode to every bank, and at
# the clock tree stage of the first placement with the write data
# repeaters, a decoded enable crossed 150 um to an east bank in one stage
# (111.9 ps at SS), the worst path against the budgets (-109.7 ps).
# The write enables keep 120 um: they carry the allocator's write commands
# through the top's sub-bank decode, which leaves them the least time. At
# 80 um their paths read -55.0 ps at the global route (run
# repeater-chains) and -40.6 ps with the first repeater at the decode (run
# first-repeater); at 120 um with that repeater they read -32.7 ps there,
# and routed, flat timing holds the east banks' late budgets (+5.2 and
# +8.7 ps, run enable-span). No enable pin was among the worst routed
# slews of run write-repeaters (120 um).
# banks, pins, span (um)
set repeated_pins {
  {u_bank1 u_bank3} write_data* 80.0
  {u_bank1 u_bank3} write_address* 80.0
  {u_bank0 u_bank1 u_bank2 u_bank3} write_enable* 120.0
}
set repeater_cell BUFx12f_ASAP7_75t_$primary_suffix

proc partition_boxes {} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# the point moved off any partition, along y to the nearer edge
proc off_partitions {x y boxes} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set below [expr {$y - [$box yMin]}]
      set above [expr {[$box yMax] - $y}]
      set y [expr {$below < $above ? [$box yMin] - [dbu 1.0] : [$box yMax] + [dbu 1.0]}]
    }
  }
  return [list $x $y]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets from the banks' pins that match pattern, back through the cells
# whose master matches through to the first other driver, and those cells.
proc walk_back {banks pattern through} {
  global block
  set nets [dict create]
  set cells [dict create]
  foreach bank $banks {
    set inst [$block findInst $bank]
    if {$inst eq "NULL"} {
      error "repeaters: no instance $bank"
    }
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} {
          break
        }
        set driver_inst [$driver getInst]
        if {![regexp $through [[$driver_inst getMaster] getName]]} {
          break
        }
        dict set cells [$driver_inst getName] 1
        set net [[$driver_inst findITerm A] getNet]
      }
    }
  }
  return [list [dict values $nets] [dict keys $cells]]
}

# nets from the banks' pins that match pattern back through buffers and
# inverters to the first other driver
proc bank_input_nets {banks pattern} {
  return [lindex [walk_back $banks $pattern {^(BUF|INV|HB)}] 0]
}

# buffers on the nets from the banks' pins that match pattern, back to the
# first driver that is not a buffer
# Placement's electrical repair buffers these nets before the repeaters go
# in, and the repeaters then split the stages between its buffers: on the
# global route of run repeater-span (80 um spans), lane 0's write data took
# eight BUFx12f from its mux to an east bank (358.8 ps from the mux's
# inverter to the pin), a repeater between each pair of repair buffers. The
# chains are taken back to their drivers first, so that the repeaters alone
# space them.
proc chain_buffers {banks pattern} {
  set instances {}
  foreach name [lindex [walk_back $banks $pattern {^BUF}] 1] {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || $instance eq ""} {
      error "repeaters: no instance $name"
    }
    lappend instances $instance
  }
  return $instances
}

proc split_long_wires {nets span master} {
  global block
  set boxes [partition_boxes]
  set limit [dbu $span]
  set inserted 0
  set work $nets
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    lassign [iterm_center $driver] dx dy
    set far {}
    set far_x 0.0
    set far_y 0.0
    foreach load $loads {
      lassign [iterm_center $load] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $limit} {
        lappend far $load
        set far_x [expr {$far_x + $lx}]
        set far_y [expr {$far_y + $ly}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    set distance [expr {abs($far_x - $dx) + abs($far_y - $dy)}]
    set steps [expr {int(ceil($distance / double($limit)))}]
    set fraction [expr {1.0 / $steps}]
    # A chain that starts at a logic gate takes its first repeater at the
    # gate: on the global route of run repeater-chains, the sub-bank decode's
    # AND3x4 could not drive the first span, and the electrical repair put
    # two buffers on it (47.8 ps) ahead of the first repeater; routed, the
    # muxes' inverters that drove the first span had the worst slews.
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set fraction 0.0
    }
    lassign [off_partitions [expr {$dx + ($far_x - $dx) * $fraction}] [expr {$dy + ($far_y - $dy) * $fraction}] $boxes] x y
    # exact names: the registers' names hold brackets and dollar signs
    set pins {}
    foreach load $far {
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "repeaters: no pin [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend pins $pin
    }
    set name write_repeater_$inserted
    # insert_buffer appends a number to the name that it is given
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL"} {
      error "repeaters: the buffer inserted as $name is not in the database"
    }
    incr inserted
    # the new net carries the far loads on: split it again if it is long
    lappend work [[$buffer findITerm Y] getNet]
  }
  return $inserted
}
