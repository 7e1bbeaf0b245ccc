# ==========================================================================
# reset_trunk.tcl
# Repeated reset wires to the stream handshake gates
# ==========================================================================

# Sourced by the place stage after global placement. The gates that drop
# the stream handshakes with the core reset sit at the west and east pins,
# some 740 um of wire from the reset pin, and the partner must see the drop
# within one core period. Each side gets its own string of inverting
# repeaters from the pin, along the north strip and down the die's edge,
# evenly spaced and kept from repair, and its gates stand at their pins with
# the ports' buffers.

set trunk_block [ord::get_db_block]
set trunk_net   [[$trunk_block findBTerm $reset_trunk_port] getNet]
set trunk_dbu   [$trunk_block getDbUnitsPerMicron]

proc trunk_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The gate behind an end port, and the port's buffers between them, which
# sign-off wants at every port
proc trunk_end_gate {port_name} {
  set net [[$::trunk_block findBTerm $port_name] getNet]
  set buffers {}
  while 1 {
    set inst [trunk_driver $net]
    if {$inst eq "NULL"} {
      error "reset_trunk: $port_name has no driving gate"
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# The gate's input that carries the reset, whether it sees it inverted,
# and the inverters and buffers between
proc trunk_reset_input {gate} {
  foreach term [$gate getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    set parity 0
    set between {}
    while {$net ne $::trunk_net} {
      set inst [trunk_driver $net]
      if {$inst eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set parity [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]
      lappend between [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq $::trunk_net} {
      return [list $term $parity $between]
    }
  }
  error "reset_trunk: no input of [$gate getName] carries $::reset_trunk_port"
}

# Inverters and buffers of the old reset paths that now drive nothing
proc trunk_sweep {cells} {
  set swept 0
  foreach name $cells {
    set inst [$::trunk_block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr swept
    }
  }
  return $swept
}

# ----------------------------------------------------------------- ends --
set pin_x [lindex [trunk_centre [[$trunk_block findBTerm $reset_trunk_port] getBBox]] 0]
set pin_y [lindex [trunk_centre [[$trunk_block findBTerm $reset_trunk_port] getBBox]] 1]
set inset [expr {round($reset_trunk_inset * $trunk_dbu)}]
set sides [dict create]
set old_cells {}
foreach port_name $reset_trunk_ends {
  lassign [trunk_centre [[$trunk_block findBTerm $port_name] getBBox]] x y
  set side [expr {$x < $pin_x ? "west" : "east"}]
  lassign [trunk_end_gate $port_name] gate port_buffers
  lassign [trunk_reset_input $gate] term parity between
  lappend old_cells {*}$between
  dict lappend sides $side [list $gate $term $parity $x $y $port_buffers]
}

# ---------------------------------------------------------------- trunks --
set repeater_master [[ord::get_db] findMaster $reset_trunk_repeater]
set kept_cells {}
set kept_nets {}
set repeaters 0
dict for {side ends} $sides {
  set parities [lsort -unique [lmap end $ends { lindex $end 2 }]]
  if {[llength $parities] != 1} {
    error "reset_trunk: the $side gates see the reset with both polarities"
  }
  set parity [lindex $parities 0]

  # The gates stand inside the core beside their pins, at the pins' mean
  set x_sum 0
  set y_sum 0
  foreach end $ends {
    incr x_sum [lindex $end 3]
    incr y_sum [lindex $end 4]
  }
  set end_x [expr {$x_sum / [llength $ends]}]
  set end_y [expr {$y_sum / [llength $ends]}]
  set end_x [expr {$side eq "west" ? $end_x + $inset : $end_x - $inset}]
  set start_y [expr {$pin_y - $inset}]

  # Along the north strip to the edge, then down it, an odd or even count
  # of inverters as the gates need
  set across [expr {abs($end_x - $pin_x)}]
  set length [expr {$across + abs($start_y - $end_y)}]
  set count [expr {max(1, int(ceil(double($length) / ($reset_trunk_pitch * $trunk_dbu))))}]
  if {$count % 2 != $parity} {
    incr count
  }
  set step [expr {$end_x > $pin_x ? 1 : -1}]
  set input_net $trunk_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {double($length) * $index / $count}]
    if {$distance <= $across} {
      set x [expr {round($pin_x + $step * $distance)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {round($start_y - ($distance - $across))}]
    }
    set name "reset_trunk_${side}_$index"
    set inst [odb::dbInst_create $trunk_block $repeater_master $name]
    set net  [odb::dbNet_create $trunk_block ${name}_net]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    trunk_place $inst $x $y
    lappend kept_cells $name
    lappend kept_nets ${name}_net
    set input_net $net
    incr repeaters
  }

  foreach end $ends {
    lassign $end gate term parity x y port_buffers
    $term disconnect
    $term connect $input_net
    regsub {x\d+f?_ASAP7_75t_[LRS]+$} [[$gate getMaster] getName] {} function
    set master [[ord::get_db] findMaster [dict get $reset_trunk_gates $function]]
    $gate swapMaster $master
    trunk_place $gate $end_x $end_y
    foreach buffer $port_buffers {
      trunk_place $buffer $end_x $end_y
    }
    lappend kept_cells [$gate getName]
  }
}
set swept [trunk_sweep $old_cells]

# The pin's own net feeds the two strings and the port buffer that takes
# the reset's other loads, and is kept as it is, so that no repair buffer
# stands ahead of the strings.
lappend kept_nets [$trunk_net getName]
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts "reset_trunk: $repeaters repeaters on [dict size $sides] sides, $swept old cells taken out"
