source flow/common/open.tcl

read_db $build_dir/3_1_global_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# registers at their pins
# Global placement leaves some output registers far inside the level, next to
# the logic that feeds them. The registers of the matched ports, the cells
# between them and their pins, and every register under the same clock gate
# with the gate are moved to the pins, so that the port's budget pays only for
# the pin's wire and the feeding logic gets the rest of the cycle.
if {[info exists pinned_registers]} {
  set core_box [$block getCoreArea]
  set targets [dict create]
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $pinned_registers {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core_box xMin], min([$core_box xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core_box yMin], min([$core_box yMax] - [dbu 0.27], ([$box yMin] + [$box yMax]) / 2))}]
    set net [$bterm getNet]
    set chain {}
    while {1} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || [llength $chain] > 4} {
        set chain {}
        break
      }
      lappend chain $source
      if {[[$source getMaster] isSequential]} {
        break
      }
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        set chain {}
        break
      }
      set net [[$source findITerm A] getNet]
    }
    foreach inst $chain {
      dict set targets $inst [list $x $y]
    }
  }
  foreach register [dict keys $targets] {
    if {![[$register getMaster] isSequential] || [string match ICG* [[$register getMaster] getName]]} {
      continue
    }
    set clock_net [[$register findITerm CLK] getNet]
    set gate ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      continue
    }
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $targets [$iterm getInst]]} {
        dict set targets [$iterm getInst] [dict get $targets $register]
      }
    }
    dict set targets $gate [dict get $targets $register]
  }
  dict for {inst location} $targets {
    $inst setLocation {*}$location
  }
  puts "pinned registers: [dict size $targets] cells moved to their pins"
  detailed_placement
}

# port buffers
# A buffer at each pin takes the long wire off the modelled driver and load,
# where a level's paths cross it from edge to edge.
if {$buffer_ports} {
  buffer_ports -inputs -outputs
}

# electrical repair
# A level may cap its wires' length (settings.tcl: max_wire_length), which
# the slew limit alone leaves long where a net crosses the level.
set wire_limit [expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
estimate_parasitics -placement
repair_design {*}$wire_limit
detailed_placement

# buffers at the remaining ports
# Where a level's ports mostly meet registers, which repair then buffers,
# only the ports whose nets still reach other logic (clock gate enables, a
# scan-out flop's functional load) get a buffer at the pin.
if {!$buffer_ports} {
  set port_buffer_cell [lindex $min_buffer 0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic || [$bterm getName] in $clock_ports} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer_$buffered
    } else {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] -location $location \
        -buffer_name port_buffer_$buffered
    }
    incr buffered
  }
  puts "port buffers: $buffered ports met logic"
  detailed_placement
}
estimate_parasitics -placement
report_worst_slack -max -digits 1

# setup repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of new cells
global_connect

estimate_parasitics -placement

write_db $build_dir/3_place.odb
source flow/common/report.tcl
finish_stage place
