# ==========================================================================
# cts.tcl
# Clock tree, SRAM clock lead and repair
# ==========================================================================

source flow/lib.tcl

load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --------------------------------------------------------------- tracing --
# The cell that drives a pin's net, seen through buffers and inverters.
proc data_source {term} {
  set net [$term getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The cell that drives a pin's net, seen through buffers only.
proc clock_source {term} {
  set net [$term getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc pin_of {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

# The input pins on a net
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads $term
    }
  }
  return $loads
}

# Cut a list of {x y object} into count clusters of nearly equal size,
# each cut across the wider side of its box.
proc split_by_location {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $first_count] \
                 [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# ------------------------------------------------------------- branches --
# Whether a cell of the given width at (x, y) lies inside the area of a
# group (NULL: none). The legalizer keeps cells that are not members out of
# a group's area, so a balance buffer that stands in its multiplexer's area
# joins the multiplexer's group.
proc in_group_area {group x y width} {
  if {$group eq "NULL"} {
    return 0
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The origins of the rows that run unbroken through the multiplexer's row
# at x, from the lowest up: the channel that the balance rows may use.
proc channel_rows {x y} {
  set origins {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x < [$box xMax]} {
      lappend origins [$box yMin]
    }
  }
  set origins [lsort -integer -unique $origins]
  set box [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set here 0
  for {set index 0} {$index < [llength $origins]} {incr index} {
    if {[lindex $origins $index] <= $y} {
      set here $index
    }
  }
  set first $here
  while {$first > 0 && [lindex $origins $first] - [lindex $origins $first-1] == $height} {
    incr first -1
  }
  set last $here
  while {$last < [llength $origins] - 1 && [lindex $origins $last+1] - [lindex $origins $last] == $height} {
    incr last
  }
  return [lrange $origins $first $last]
}

# Puts count clock buffers in a row between a multiplexer and its loads,
# each balance_buffer_pitch um beyond the one before, so that the
# branches' rows do not pile up their supply current at the clock
# controller. A row runs along the channel toward its loads; where they
# stand nearer than the row is long, it turns back halfway, so that no
# stage drives a wire longer than the pitch. The rows of the branches
# start offset by a share of the pitch (offset, 0 to 1), so that their
# stages do not stand side by side. Each branch takes lane (0 to lanes - 1)
# of the channel's rows, the way out and the way back one row each, and
# the lanes are spread evenly across the channel, so that no two branches'
# buffers share a supply rail.
proc buffers_behind {mux count branch {offset 0.0} {lane 0} {lanes 1}} {
  if {$count < 1} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffers]
  set pitch 0
  if {[info exists ::balance_buffer_pitch]} {
    set pitch [expr {$::balance_buffer_pitch * [$block getDbUnitsPerMicron]}]
  }
  lassign [$mux getLocation] x y
  set loads [[$mux findITerm Y] getNet]
  set group [$mux getGroup]

  # Direction and distance of the loads along the channel
  set sum 0.0
  set number 0
  foreach iterm [$loads getITerms] {
    if {[$iterm getInst] ne $mux} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set sum [expr {$sum + $load_x}]
      incr number
    }
  }
  set side 1
  set distance 0.0
  if {$number} {
    set distance [expr {$sum / $number - $x}]
    set side [expr {$distance < 0 ? -1 : 1}]
    set distance [expr {abs($distance)}]
  }
  set turn $count
  if {$count * $pitch > $distance} {
    set turn [expr {($count + 1) / 2}]
  }

  # The rows of the way out and the way back
  set rows [channel_rows $x $y]
  set slots [expr {2 * $lanes}]
  set lane_y {}
  foreach slot [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
    set index [expr {min([llength $rows] - 1, int(($slot + 0.5) * [llength $rows] / $slots))}]
    lappend lane_y [lindex $rows $index]
  }

  [$mux findITerm Y] disconnect
  set net [odb::dbNet_create $block clknet_balance_${branch}_0]
  $net setSigType CLOCK
  [$mux findITerm Y] connect $net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set step [expr {$stage <= $turn ? $stage : 2 * $turn + 1 - $stage}]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_${branch}_$stage]
    set buffer_x [expr {round($x + $side * ($step - 1 + $offset) * $pitch)}]
    set buffer_y [lindex $lane_y [expr {$stage <= $turn ? 0 : 1}]]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    if {[in_group_area $group $buffer_x $buffer_y [$master getWidth]]} {
      $group addInst $buffer
    }
    [$buffer findITerm A] connect $net
    if {$stage < $count} {
      set net [odb::dbNet_create $block clknet_balance_${branch}_$stage]
      $net setSigType CLOCK
    } else {
      set net $loads
    }
    [$buffer findITerm Y] connect $net
  }
}

# Mean clock arrival at the slow corner of the registers that a clock
# reaches, macros left out
proc register_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ------------------------------------------------------------------ tree --
# Clock wires are priced as M5, where the trunks will run. The skew bound
# (clock_max_skew) keeps the tree builder from trading skew for slack.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}[tool_cts_options]

# -------------------------------------------------------- branch balance --
# The tree builder balances the branches of the clock multiplexers by
# delay buffers on clk ahead of each multiplexer, which the scan clocks
# bypass. In capture the top's registers then clocked some 200 ps ahead of
# the tiles. Each branch's buffers past the trunk that all branches share
# are rebuilt behind its multiplexer, so that every mode passes them.
if {[info exists balanced_muxes]} {
  set muxes {}
  foreach inst [$block getInsts] {
    if {[regexp -- $balanced_muxes [string map {\\ {}} [$inst getName]] -> branch]} {
      dict set muxes $branch $inst
    }
  }

  # Buffers ahead of each multiplexer's clk input, from the root down
  set chains {}
  dict for {branch mux} $muxes {
    set chain {}
    set net [[$mux findITerm A1] getNet]
    while {[set output [$net getFirstOutput]] ne "NULL" &&
           [regexp {^BUF} [[[$output getInst] getMaster] getName]]} {
      set chain [linsert $chain 0 [$output getInst]]
      set net [[[$output getInst] findITerm A] getNet]
    }
    dict set chains $branch $chain
  }

  # The trunk ends where the branches' buffers first differ.
  set names [lmap chain [dict values $chains] { lmap buffer $chain { $buffer getName } }]
  set shared 0
  while {1} {
    set here [lsort -unique [lmap list $names { lindex $list $shared }]]
    if {[llength $here] != 1 || [lindex $here 0] eq ""} {
      break
    }
    incr shared
  }
  set root [lindex [dict values $chains] 0]
  if {$shared > 0} {
    set trunk [[[lindex $root [expr {$shared - 1}]] findITerm Y] getNet]
  } elseif {[llength $root]} {
    set trunk [[[lindex $root 0] findITerm A] getNet]
  } else {
    set trunk [[[lindex [dict values $muxes] 0] findITerm A1] getNet]
  }
  puts "clock trunk: $shared shared buffers, ending on [$trunk getName]"

  # A direct trunk keeps its root and its last buffer only.
  if {[info exists direct_clock_trunk] && $direct_clock_trunk && $shared >= 3} {
    set inner [lrange $root 1 [expr {$shared - 2}]]
    set alone 1
    foreach buffer $inner {
      if {[llength [[[$buffer findITerm Y] getNet] getITerms]] != 2} {
        set alone 0
      }
    }
    if {$alone} {
      set last [lindex $root [expr {$shared - 1}]]
      [$last findITerm A] disconnect
      [$last findITerm A] connect [[[lindex $root 0] findITerm Y] getNet]
      foreach buffer $inner {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      puts "clock trunk: [llength $inner] buffers taken out"
    }
  }

  # One lane of the channel for each branch, the register port's too
  set lanes [expr {[dict size $muxes] + [info exists test_balanced_mux]}]
  set retired {}
  set moved {}
  set index 0
  dict for {branch mux} $muxes {
    set chain [lrange [dict get $chains $branch] $shared end]
    lappend retired {*}[lmap buffer $chain { $buffer getName }]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $trunk
    buffers_behind $mux [llength $chain] $branch [expr {double($index) / [dict size $muxes]}] $index $lanes
    incr index
    dict set moved $branch [llength $chain]
    puts "clock branch $branch: [llength $chain] buffers moved behind its multiplexer"
  }

  # The old buffers, once they drive nothing
  set retired [lsort -unique $retired]
  set removed 1
  while {$removed} {
    set removed 0
    foreach name $retired {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} {
        continue
      }
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      }
    }
  }
}

# -------------------------------------------------------- test balance --
# In test mode the register port's branch also takes scan_clk_top, so it
# gets buffers behind its multiplexer until its registers clock with the
# top's own, which hold checks between the two domains need in shift and
# capture. On reg_clk, in functional mode, they only add latency.
if {[info exists test_balanced_mux]} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp -- $test_balanced_mux $name -> branch]} {
      set follower $inst
    }
  }
  set leader [dict get $muxes top]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set pin_of_leader   [get_pins [$leader getName]/Y]
  set pin_of_follower [get_pins [$follower getName]/Y]
  set leader_delay   [expr {[register_arrival clk] - [get_property $pin_of_leader arrival_max_rise]}]
  set follower_delay [expr {[register_arrival reg_clk] - [get_property $pin_of_follower arrival_max_rise]}]
  set top_count [dict get $moved top]
  set stage_delay [expr {([get_property [get_pins clkbuf_balance_top_$top_count/Y] arrival_max_rise] -
                          [get_property $pin_of_leader arrival_max_rise]) / $top_count}]
  set count [expr {max(0, round(($leader_delay - $follower_delay) / $stage_delay))}]
  buffers_behind $follower $count $branch [expr {double($lanes - 1) / $lanes}] [expr {$lanes - 1}] $lanes
  puts [format "clock branch %s: %d buffers behind its multiplexer, %.1f ps short of the top's %.1f ps" \
    $branch $count [expr {$leader_delay - $follower_delay}] $leader_delay]
}

# ------------------------------------------------------------ scan clocks --
# The scan clocks reach the clock controller from their pins through the
# port buffer and a row of repair buffers, some 340 ps at SS, which the
# derates charge on every scan port path in test mode. Each row keeps its
# port buffer and its last buffer only, both sized as clock buffers, over a
# wire routed as a clock.
if {[info exists scan_clock_ports]} {
  foreach port [$block getBTerms] {
    if {![regexp -- $scan_clock_ports [$port getName]]} {
      continue
    }
    set row {}
    set net [$port getNet]
    while {[llength [set loads [net_loads $net]]] == 1} {
      set load [lindex $loads 0]
      set buffer [$load getInst]
      if {![regexp {^BUF} [[$buffer getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
        break
      }
      lappend row $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    if {[llength $row] < 3} {
      continue
    }
    set first [lindex $row 0]
    set last  [lindex $row end]
    [$last findITerm A] disconnect
    [$last findITerm A] connect [[$first findITerm Y] getNet]
    foreach buffer [lrange $row 1 end-1] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    $first swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    $last swapMaster [[ord::get_db] findMaster $clock_buffers]
    [[$first findITerm Y] getNet] setSigType CLOCK
    [[$last findITerm Y] getNet] setSigType CLOCK

    # Functional timing sees no clock on these nets, so repair is kept off them.
    foreach buffer [list $first $last] {
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
    }
    set_dont_touch [get_nets [[$port getNet] getName]]
    puts "scan clock [$port getName]: [expr {[llength $row] - 2}] buffers taken out"
  }
}

# ------------------------------------------------------------ SRAM clocks --
# The tree builder balances each SRAM's clock gate like a register, about
# two buffers above the leaves. The gate is then hung on the net above the
# buffer that drives it, so the macro's clock leads the registers at its
# pins and SRAM input hold is met without delay cells.
set sram_gates {}
foreach macro [macros_of fakeram*] {
  set gate [clock_source [$macro findITerm clk]]
  if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    error "[$macro getName] is not clocked by its own clock gate"
  }
  set register [data_source [$macro findITerm {addr_in[0]}]]
  if {$register eq "NULL" || ![regexp {^SDF} [[$register getMaster] getName]]} {
    error "no address register found for [$macro getName]"
  }
  for {set lift 0} {$lift < $sram_clock_lift} {incr lift} {
    set net [[$gate findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $above
  }
  lappend sram_gates [list $macro $register]
}
puts "SRAM clock gates lifted: [llength $sram_gates]"

# ------------------------------------------------------------ clock lead --
# The stream inputs' capture registers (lead_registers) are clocked
# input_clock_lead ps ahead of where the tree put them, at the slow
# corner, in place of the hold buffers that their port paths would need at
# the fast corner: a clock lead costs setup at about 1.6 times its fast
# value, a hold buffer 2.5 to 3 times. Each register's clock pin moves to
# a leaf buffer of its own, driven from the lowest net above its old leaf
# that is early enough; the old leaves that then drive nothing go.
if {[info exists input_clock_lead] && $input_clock_lead > 0} {
  if {![info exists register_clock_leads]} {
    set register_clock_leads {}
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaf_master [[ord::get_db] findMaster $clock_buffers]
  set groups {}
  set targets {}
  set old_leaves {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp -- $lead_registers $name]} {
      continue
    }
    set lead $input_clock_lead
    foreach {pattern value} $register_clock_leads {
      if {[regexp -- $pattern $name]} {
        set lead $value
        break
      }
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$clk getNet] getFirstOutput] getInst]
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
      error "clock lead: [$inst getName] has no leaf buffer"
    }
    set arrival [get_property [pin_of $inst CLK] arrival_max_rise]
    set leaf_delay [expr {[get_property [pin_of $leaf Y] arrival_max_rise] -
                          [get_property [pin_of $leaf A] arrival_max_rise]}]
    set want [expr {$arrival - $lead - $leaf_delay}]
    lassign [$inst getLocation] x y
    set net [[$leaf findITerm A] getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      set time [get_property [pin_of $driver Y] arrival_max_rise]
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$distance > $input_clock_lead_reach} {
        set time [expr {$time + $distance * $input_clock_lead_delay}]
      }
      if {$time <= $want || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups [$net getName] [list $x $y $clk]
    dict set targets [$inst getName] [expr {$arrival - $lead}]
    lappend old_leaves [$leaf getName]
  }
  set count 0
  set groups_buffers {}
  dict for {net_name loads} $groups {
    set above [$block findNet $net_name]
    set chunks [expr {int(ceil(double([llength $loads]) / $input_clock_leaf_fanout))}]
    foreach cluster [split_by_location $loads $chunks] {
      set name "clkbuf_lead_$count"
      dict lappend groups_buffers $net_name $name
      set buffer [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block "clknet_lead_$count"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $above
      [$buffer findITerm Y] connect $net
      set x_sum 0
      set y_sum 0
      foreach point $cluster {
        lassign $point x y clk
        $clk disconnect
        $clk connect $net
        incr x_sum $x
        incr y_sum $y
      }
      set master_w [$leaf_master getWidth]
      set master_h [$leaf_master getHeight]
      $buffer setLocation [expr {$x_sum / [llength $cluster] - $master_w / 2}] \
                          [expr {$y_sum / [llength $cluster] - $master_h / 2}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  # The net above is chosen by its driver's arrival, but that driver can
  # stand far from the registers. A bare wire to the new leaf buffers then
  # takes back much of the lead, at FF hardly less than at SS, and the port
  # paths need hold buffers that cost SS setup twice over. A leaf group
  # farther than input_clock_lead_reach from its driver is fed by a string
  # of buffers input_clock_lead_pitch apart, whose delay the choice of the
  # net above counts at input_clock_lead_delay ps/um. Where a group's
  # registers still come out later than their aim by more than
  # input_clock_lead_shortfall ps, it takes the net above, up to three
  # times.
  proc lead_feed {above_name buffers index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set above [$block findNet $above_name]
    lassign [[[$above getFirstOutput] getInst] getLocation] from_x from_y
    set x_sum 0
    set y_sum 0
    foreach name $buffers {
      lassign [[$block findInst $name] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set to_x [expr {$x_sum / [llength $buffers]}]
    set to_y [expr {$y_sum / [llength $buffers]}]
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set input $above
    set feed {}
    if {$distance > $::input_clock_lead_reach * $dbu} {
      set count [expr {int(ceil(double($distance) / ($::input_clock_lead_pitch * $dbu)))}]
      set master [[ord::get_db] findMaster $::clock_buffers]
      for {set step 1} {$step <= $count} {incr step} {
        set name "clkbuf_lead_feed_${index}_$step"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "clknet_lead_feed_${index}_$step"]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {$from_x + ($to_x - $from_x) * $step / $count - [$master getWidth] / 2}] \
                          [expr {$from_y + ($to_y - $from_y) * $step / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend feed $name
        set input $net
      }
    }
    foreach name $buffers {
      set term [[$block findInst $name] findITerm A]
      $term disconnect
      $term connect $input
    }
    return $feed
  }

  proc drop_feed {feed} {
    set block [ord::get_db_block]
    foreach name [lreverse $feed] {
      set inst [$block findInst $name]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }

  set index 0
  set feeds {}
  dict for {net_name buffers} $groups_buffers {
    dict set feeds $index [list $net_name $buffers [lead_feed $net_name $buffers $index]]
    incr index
  }
  set repeaters 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set moves 0
    dict for {key entry} $feeds {
      lassign $entry net_name buffers feed
      set shortfall -1e9
      foreach name $buffers {
        foreach term [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
          set register [$term getInst]
          if {[dict exists $targets [$register getName]]} {
            set late [expr {[get_property [pin_of $register CLK] arrival_max_rise] -
                            [dict get $targets [$register getName]]}]
            set shortfall [expr {max($shortfall, $late)}]
          }
        }
      }
      set driver [[[$block findNet $net_name] getFirstOutput] getInst]
      if {$shortfall <= $input_clock_lead_shortfall || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
      }
      set higher [[[$driver findITerm A] getNet] getName]
      foreach name $buffers {
        [[$block findInst $name] findITerm A] disconnect
      }
      drop_feed $feed
      dict set feeds $key [list $higher $buffers [lead_feed $higher $buffers $key]]
      puts [format "clock lead: round %d, leaves on %s %.1f ps late, moved to %s" $round $net_name $shortfall $higher]
      incr moves
    }
    if {!$moves} {
      break
    }
  }
  dict for {key entry} $feeds {
    incr repeaters [llength [lindex $entry 2]]
  }
  puts "clock lead: $repeaters feed buffers"

  set removed 0
  foreach name [lsort -unique $old_leaves] {
    set leaf [$block findInst $name]
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "clock lead: [dict size $groups] nets above the old leaves, $count new leaf buffers, $removed old leaves removed"
}

# ------------------------------------------------------------- clock lag --
# Registers that lag_registers names are clocked later than the tree by the
# delay of one lag_buffer between their leaf and their clock pin.
if {[info exists lag_registers]} {
  set lag_master [[ord::get_db] findMaster $lag_buffer]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp -- $lag_registers [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set clk [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $lag_master clkbuf_lag_$count]
    set net [odb::dbNet_create $block clknet_lag_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clk getNet]
    [$buffer findITerm Y] connect $net
    $clk disconnect
    $clk connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "clock lag: $count registers behind a $lag_buffer each"
}

# ---------------------------------------------------------------- repair --
# Port budgets move with the tree, so the constraints are read again once
# the tree's wires are estimated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_clock_skew > [report_file cts_skew.rpt]

# Lead of each macro's clock over its address register at the fast corner
set out [open [report_file cts_sram_lead.rpt] w]
puts $out [format "%-40s %10s %10s %8s" macro macro_ps register_ps lead_ps]
foreach entry $sram_gates {
  lassign $entry macro register
  set macro_time    [get_property [pin_of $macro clk] arrival_min_rise]
  set register_time [get_property [pin_of $register CLK] arrival_min_rise]
  puts $out [format "%-40s %10.1f %10.1f %8.1f" [string map {\\ {}} [$macro getName]] \
    $macro_time $register_time [expr {$register_time - $macro_time}]]
}
close $out
report_cts -out_file [report_file cts_tree.rpt]

free_repair_cells
repair_timing -setup
if {$tree_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
bar_repair_cells

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports --
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file cts_hold.rpt]
report_clock_skew >> [report_file cts_skew.rpt]
report_utilization [report_file cts_utilization.rpt]
write_summary cts

save_stage cts
