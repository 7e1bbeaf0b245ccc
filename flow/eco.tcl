# ==========================================================================
# eco.tcl
# Repair on extracted wires and incremental routing
# ==========================================================================

source flow/lib.tcl

set ::clock_tree_built 1
load_stage route

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------ snapshots --
# What each net connects to, and where, so that the nets whose pins the
# repair changed or moved can be found afterwards.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Setup repair keeps hold buffers, so a port path that hold repair padded
# on global routes beyond what its extracted wires need stays short of
# setup. On each path under the setup margin, hold buffers are taken out
# from the endpoint back while the endpoint keeps its hold margin.
proc trim_hold_padding {setup_margin hold_margin} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
        lappend cells $cell
      }
    }
    lappend candidates [get_full_name [get_property $path endpoint]] $cells
  }
  set removed 0
  foreach {endpoint cells} $candidates {
    foreach cell $cells {
      if {![llength [get_cells -quiet $cell]]} {
        continue
      }
      set output [get_pins $cell/Y]
      set input  [get_pins $cell/A]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      if {[get_property [get_pins $endpoint] slack_min] - $delay < $hold_margin} {
        break
      }
      remove_buffers $cell
      incr removed
    }
  }
  puts "eco: $removed hold buffers taken off paths short of setup"
}

# Where a path under the setup margin keeps its hold buffers because its
# end would miss the hold margin without them, each buffer of RVT is tried
# as its LVT twin and kept so where the end still meets the hold margin.
proc speed_hold_padding {setup_margin hold_margin} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      if {![regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> cell]} {
        continue
      }
      set master [get_property [get_cells $cell] ref_name]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
        continue
      }
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$faster] 0]
      if {[get_property [get_pins $endpoint] slack_min] < $hold_margin} {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
      } else {
        incr swapped
      }
    }
  }
  puts "eco: $swapped hold buffers on paths short of setup swapped to LVT"
}

# Hold repair on global routes pads some paths far beyond what their
# extracted wires need. Each hold buffer whose worst hold path keeps the
# margin at both corners without it is taken out, its own delay at each
# corner counted from the path itself.
proc trim_hold_surplus {hold_margin} {
  set removed 0
  set names [lsort -dictionary [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]]
  foreach name $names {
    if {![llength [get_cells -quiet $name]]} {
      continue
    }
    set output [get_pins $name/Y]
    set keep 0
    foreach corner {slow fast} {
      set paths [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        continue
      }
      set path [lindex $paths 0]
      set delay 0.0
      set previous {}
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/Y" && $previous ne ""} {
          set delay [expr {[get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
      }
      if {[get_property $path slack] - $delay < $hold_margin + 2.0} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      remove_buffers $name
      incr removed
    }
  }
  puts "eco: $removed hold buffers taken out whose paths keep the hold margin without them"
}

# The stages before time the functional mode alone, so hold between
# registers that only the test modes clock together (the register port and
# the top's own registers, on one scan clock) is not repaired there. Each
# test mode becomes a mode of its own with a scene at each corner, beside
# the functional one, so that hold repair sees every mode at once and keeps
# what it mends in one from breaking another. A scene gets its mode's
# constraints only once it exists, since the port budgets count from the
# clock arrivals that it times.
proc time_test_modes {modes spef} {
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -name routed $spef
  foreach {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIBERTY) -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY) -spef routed
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
  foreach scene [concat slow fast {*}[lmap {mode sdc} $modes {list ${mode}_slow ${mode}_fast}]] {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1]
    set worst [expr {[llength $paths] ? [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] : "none"}]
    puts "eco: hold in scene $scene before test-mode repair: $worst"
  }
}

# Register-to-register ends that the test modes leave under the allowance
# get a delay buffer before their data pin, round by round. Sign-off's own
# extraction reads some of them slower at FF than the route stage's does.
# Ends fed from the ports are left to the repair above, since the stream
# inputs have no setup slack to give, and an end that has less setup slack
# than the guard keeps its wires as they are.
proc pad_test_hold {scenes allowance buffer setup_guard} {
  for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach scene $scenes {
      set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 -slack_max $allowance]
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] < 0 || [string first / $end] < 0} {
          continue
        }
        if {[get_property [get_pins $end] slack_max] < $setup_guard} {
          continue
        }
        dict set ends $end 1
      }
    }
    puts "eco: test-mode hold round $round: [dict size $ends] ends under $allowance"
    if {![dict size $ends]} {
      break
    }
    foreach end [dict keys $ends] {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $end] \
        -buffer_name hold -net_name test_hold_net
    }
  }
}

# Ends under the hold margin after the last setup repair (the lagged ready
# registers) take their setup and hold paths through cells that hold
# buffers would slow on both. They are balanced together, move by move.
# The end registers and each cell on their worst setup paths (one from
# each start) and worst hold path try their twins of every drive and
# threshold, to widen their windows. Then each lag buffer of theirs tries
# the masters of lag_buffers, each end a delay buffer of window_pads
# before its data pin, and the same cells their twins again, to centre
# them. A window is measured as setup slack plus window_ratio times hold
# slack, the SS setup that a lag or a hold buffer trades for each ps of FF
# hold. A move is kept where it widens the windows' sum, or in centring
# where it raises the ends' slacks above their margins (the setup and hold
# margins of this stage), the worst first.
proc window_ends {hold_margin} {
  set ends [lmap path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
    get_full_name [get_property $path endpoint]
  }]
  # Register ends that setup repair left short of the balance's setup
  # margin: their hold buffers and lags are traded here too
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $::setup_guard] {
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $end] >= 0} {
      lappend ends $end
    }
  }
  return [lsort -unique $ends]
}

# In centring, the ends' slacks above their margins (the lesser of setup
# and hold), those above zero counted as zero, in rising order; in
# widening, the sum of their windows
proc window_score {ends aim} {
  set shorts {}
  set width 0.0
  foreach end $ends {
    set setup [get_property [get_pins $end] slack_max]
    set hold  [get_property [get_pins $end] slack_min]
    lappend shorts [expr {min(0.0, $setup - $::setup_guard, $hold - $::hold_guard)}]
    set width [expr {$width + $setup + $::window_ratio * $hold}]
  }
  return [expr {$aim eq "centre" ? [lsort -real $shorts] : $width}]
}

# A score is better than another where it is wider by more than 0.1 ps
# (widen), or where, end by end from the worst, the first that differs by
# more than 0.1 ps is the greater (centre). The second rule lets one end
# be centred while another, worse, end cannot move.
proc score_better {score best} {
  if {[llength $score] == 1} {
    return [expr {$score > $best + 0.1}]
  }
  foreach value $score other $best {
    if {$value > $other + 0.1} {
      return 1
    }
    if {$value < $other - 0.1} {
      return 0
    }
  }
  return 0
}

# The worst slack of the ends outside the balanced set
proc other_slack {ends side} {
  foreach path [find_timing_paths -path_delay $side -group_path_count [expr {[llength $ends] + 1}] -sort_by_slack] {
    if {[get_full_name [get_property $path endpoint]] ni $ends} {
      return [get_property $path slack]
    }
  }
  return 1e9
}

# A move may take the other ends' worst setup or hold slack down only while
# it stays above its margin.
proc try_masters {cell masters ends aim} {
  set original [get_property $cell ref_name]
  set best $original
  set scored [reached_ends [get_full_name $cell] $ends]
  set best_score [window_score $scored $aim]
  set setup_floor [expr {min([other_slack $ends max], $::setup_guard) - 0.05}]
  set hold_floor  [expr {min([other_slack $ends min], $::hold_guard) - 0.05}]
  foreach master $masters {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$master eq $original || $lib_cell eq ""} {
      continue
    }
    replace_cell $cell $lib_cell
    set score [window_score $scored $aim]
    if {[score_better $score $best_score] && [other_slack $ends max] >= $setup_floor &&
        [other_slack $ends min] >= $hold_floor} {
      set best $master
      set best_score $score
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  return [expr {$best ne $original}]
}

# A delay buffer before one end's data pin, of the master among masters that
# raises the least slack of the ends the most, or none. A buffer that an
# earlier pass put there is chosen again.
proc try_pad {end masters ends} {
  set original ""
  set net [get_nets -of_objects [get_pins $end]]
  if {[string match hold_window_net* [get_full_name $net]]} {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set original [get_property $driver ref_name]
    remove_buffers [get_full_name $driver]
  }
  set best ""
  set best_score [window_score [list $end] centre]
  set setup_floor [expr {min([other_slack $ends max], $::setup_guard) - 0.05}]
  set hold_floor  [expr {min([other_slack $ends min], $::hold_guard) - 0.05}]
  foreach master $masters {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $end] \
      -buffer_name hold -net_name hold_window_net
    # The new buffer drives the end's data pin
    set added [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins $end]] -filter "direction == output"]]]
    set score [window_score [list $end] centre]
    if {[score_better $score $best_score] && [other_slack $ends max] >= $setup_floor &&
        [other_slack $ends min] >= $hold_floor} {
      set best $master
      set best_score $score
    }
    remove_buffers {*}$added
  }
  if {$best ne ""} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */$best] 0] -load_pins [get_pins $end] \
      -buffer_name hold -net_name hold_window_net
  }
  return [expr {$best ne $original}]
}

# The ends whose window a cell's twin can move. A cell found on the paths
# of one end alone, such as a stream bit's own gates, is scored by that end
# alone, which leaves the others' slacks as they were; any other by all.
proc reached_ends {cell ends} {
  if {[dict exists $::window_reach $cell] && [llength [dict get $::window_reach $cell]] == 1} {
    return [dict get $::window_reach $cell]
  }
  return $ends
}

proc window_cells {ends} {
  set cells {}
  set ::window_reach {}
  foreach end $ends {
    set register [get_cells -of_objects [get_pins $end]]
    if {![[sta::sta_to_db_inst $register] isDoNotTouch]} {
      lappend cells [get_full_name $register]
      dict lappend ::window_reach [get_full_name $register] $end
    }
    set paths [concat \
      [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 4 -endpoint_path_count 4 -unique_paths_to_endpoint] \
      [find_timing_paths -path_delay min -to [get_pins $end]]]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output" && [llength $cell] &&
            ![[sta::sta_to_db_inst $cell] isDoNotTouch] &&
            [regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
          lappend cells [get_full_name $cell]
          if {[dict exists $::window_reach [get_full_name $cell]] &&
              $end in [dict get $::window_reach [get_full_name $cell]]} {
            continue
          }
          dict lappend ::window_reach [get_full_name $cell] $end
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# The masters of the same function at every drive and threshold, less
# those that the flow leaves unused
proc cell_twins {master} {
  if {![regexp {^(\w+?x)\d+\w*_ASAP7_75t_(L|R|SL)$} $master -> stem]} {
    return {}
  }
  set twins {}
  foreach cell [get_lib_cells -quiet */${stem}*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}\\d+f?_ASAP7_75t_(L|R|SL)\$" $name] && ![regexp {x1p|xp} $name]} {
      lappend twins $name
    }
  }
  return [lsort -unique $twins]
}

proc lag_buffers_of {ends} {
  set buffers {}
  foreach end $ends {
    set register [get_full_name [get_cells -of_objects [get_pins $end]]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $register/CLK]] -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {[string match clkbuf_lag_* $cell]} {
        lappend buffers $cell
      }
    }
  }
  return [lsort -unique $buffers]
}

# The ends whose setup or hold slack is under its margin
proc short_ends {ends} {
  set short {}
  foreach end $ends {
    if {[get_property [get_pins $end] slack_max] < $::setup_guard ||
        [get_property [get_pins $end] slack_min] < $::hold_guard} {
      lappend short $end
    }
  }
  return $short
}

proc balance_windows {hold_margin lag_masters pad_masters} {
  set ::window_reach {}
  set ends [window_ends $hold_margin]
  if {![llength $ends]} {
    puts "eco: no end under the hold margin"
    return
  }
  puts [format "eco: %d ends under the hold margin, least slack above the margins %.1f ps, windows %.1f ps" \
    [llength $ends] [lindex [window_score $ends centre] 0] [window_score $ends widen]]
  set moves 0
  foreach aim {widen centre} {
    for {set pass 1} {$pass <= 4} {incr pass} {
      # Each pass takes only the ends still short of a margin; the others
      # are held above their margins by the moves' floors.
      set all_ends $ends
      set ends [short_ends $all_ends]
      if {![llength $ends]} {
        set ends $all_ends
        break
      }
      set changed 0
      if {$aim eq "centre"} {
        foreach buffer [lag_buffers_of $ends] {
          incr changed [try_masters [get_cells $buffer] $lag_masters $ends $aim]
        }
        foreach end $ends {
          incr changed [try_pad $end $pad_masters $ends]
        }
        foreach name [window_cells $ends] {
          incr changed [try_masters [get_cells $name] [cell_twins [get_property [get_cells $name] ref_name]] $ends $aim]
        }
      } else {
        foreach name [window_cells $ends] {
          incr changed [try_masters [get_cells $name] [cell_twins [get_property [get_cells $name] ref_name]] $ends $aim]
        }
      }
      incr moves $changed
      set ends $all_ends
      if {!$changed} {
        break
      }
    }
    puts [format "eco: after %s, least slack above the margins %.1f ps, windows %.1f ps" $aim \
      [lindex [window_score $ends centre] 0] [window_score $ends widen]]
  }
  foreach end $ends {
    puts [format "eco: %s setup %.1f hold %.1f" $end [get_property [get_pins $end] slack_max] [get_property [get_pins $end] slack_min]]
  }
  puts "eco: $moves moves to balance [llength $ends] ends"
}

# The same cell at the other thresholds. They share its footprint and
# pins, so a swap leaves every routed wire as it is.
proc threshold_twins {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> stem]} {
    return {}
  }
  set twins {}
  foreach flavour {R L SL} {
    set name ${stem}_ASAP7_75t_$flavour
    if {$name ne $master && [llength [get_lib_cells -quiet */$name]]} {
      lappend twins $name
    }
  }
  return $twins
}

# On the extracted parasitics of the routed ECO, the register ends under
# setup_margin ps of setup or hold_margin ps of hold try the other
# thresholds of the cells on their paths, the worst end first, as the
# window balance does, and are scored against hold_guard ps of hold.
# Nothing is placed or routed again, so the extraction stays true of the
# layout. Returns the number of ends still short.
proc touch_up_thresholds {setup_margin hold_margin hold_guard} {
  set ::setup_guard $setup_margin
  set ::hold_guard  $hold_guard
  set ::window_reach {}
  set ends {}
  foreach {side margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100 -slack_max $margin] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $end] >= 0} {
        lappend ends $end
      }
    }
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} {
    puts "eco: touch-up: no end under its margin"
    return 0
  }
  puts [format "eco: touch-up: %d ends under their margins, least slack above them %.1f ps" \
    [llength $ends] [lindex [window_score $ends centre] 0]]
  set moves 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set short [short_ends $ends]
    if {![llength $short]} {
      break
    }
    set changed 0
    foreach name [window_cells $short] {
      incr changed [try_masters [get_cells $name] [threshold_twins [get_property [get_cells $name] ref_name]] $short centre]
    }
    incr moves $changed
    if {!$changed} {
      break
    }
  }
  foreach end $ends {
    puts [format "eco: touch-up: %s setup %.1f hold %.1f" $end [get_property [get_pins $end] slack_max] [get_property [get_pins $end] slack_min]]
  }
  set short [short_ends $ends]
  puts "eco: touch-up: $moves threshold swaps, [llength $short] ends still short"
  return [llength $short]
}

# Ends that still miss hold after the last setup repair, where the hold
# path runs through a short leg of logic that the setup paths do not share,
# get a delay buffer on the input pin of that path with the most setup
# slack, round by round, as long as that pin keeps setup_need ps.
proc pad_short_legs {buffer setup_need} {
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
      set best {}
      set best_slack $setup_need
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
          continue
        }
        if {[llength [get_cells -quiet -of_objects $pin]] == 0} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [[sta::sta_to_db_net $net] isDoNotTouch]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack >= $best_slack} {
          set best [get_full_name $pin]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set pins $best 1
      }
    }
    puts "eco: hold leg round $round: [dict size $pins] pins padded"
    if {![dict size $pins]} {
      break
    }
    foreach pin [dict keys $pins] {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name hold -net_name hold_leg_net
    }
  }
}

# ------------------------------------------------------------- parasitics --
# Every routed net is timed on the route stage's extraction at both
# corners, or on ECO_SPEF where the level gives one. Nets that the repair makes or changes are estimated from their
# placement until they are routed.
set routed_spef $build_dir/route/$level.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set routed_spef $::env(ECO_SPEF)
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file eco_before_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file eco_before_hold.rpt]
write_summary eco_before

set signatures_before [net_signatures $block]
set masters_before    [cell_masters $block]

# ----------------------------------------------------------------- repair --
# Cells are sized and added here, and surplus hold buffers taken out, but
# no other cell moves, since that would reopen wires that are routed and
# extracted. A level without a setup margin for this stage passes its
# routed database on unchanged.
global_route -start_incremental -allow_congestion

if {[info exists eco_setup_margin]} {
  # Port buffers that the route stage kept whole may be sized here, where
  # the setup repair removes no buffer at all.
  set setup_options [list -setup_margin $eco_setup_margin -skip_cell_moves]
  if {[info exists keep_port_buffers] && $keep_port_buffers} {
    puts "eco: port buffers free to be sized: [free_port_buffers]"
    lappend setup_options -skip_buffer_removal
  }
  if {[info exists slew_margin]} {
    repair_electrical $slew_margin
  }
  free_repair_cells
  tool_cheap_area_repair
  if {[info exists eco_trim_hold_surplus] && $eco_trim_hold_surplus} {
    trim_hold_surplus $hold_margin
  }
  repair_timing -setup {*}$setup_options
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $eco_setup_margin
  trim_hold_padding $eco_setup_margin $hold_margin
  speed_hold_padding $eco_setup_margin $hold_margin
  repair_timing -setup {*}$setup_options
  if {[info exists eco_test_modes]} {
    time_test_modes $eco_test_modes $routed_spef
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $eco_setup_margin
    if {[info exists eco_test_hold_allowance]} {
      set test_scenes [lmap {mode sdc} $eco_test_modes {string cat ${mode}_fast}]
      pad_test_hold $test_scenes $eco_test_hold_allowance $eco_test_hold_buffer $eco_test_hold_setup_guard
    }
    # Setup once more with the test modes timed: scan_en reaches the tiles
    # through the top's repair buffers, which no functional scene times.
    repair_timing -setup {*}$setup_options
  }
  if {[info exists eco_slew_margin]} {
    repair_electrical $eco_slew_margin
  }
  if {[info exists eco_hold_leg_buffer]} {
    set ::window_ratio $eco_window_ratio
    set ::setup_guard  [expr {[info exists eco_window_setup_margin] ? $eco_window_setup_margin : $eco_setup_margin}]
    set ::hold_guard   $hold_margin
    balance_windows $hold_margin $lag_buffers $eco_window_pads
    pad_short_legs $eco_hold_leg_buffer $eco_hold_leg_setup
  }
  bar_repair_cells
}

# ------------------------------------------------------------- legalizing --
# Cells that kept their master are locked, so that only new and resized
# cells move to legal sites. Then the wires of every net whose pins changed
# or moved are taken out, so that the router draws them anew from their new
# guides. Returns the number of such nets and the router's violations.
proc route_changes {signatures_before masters_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set signatures_after [net_signatures $block]
  set touched 0
  dict for {name terms} $signatures_after {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $touched nets to route again"

  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [report_file eco_drc.rpt] -droute_time_limit $::detail_route_time_limit -verbose 1
  return [list $touched [drc_count [report_file eco_drc.rpt]]]
}

lassign [route_changes $signatures_before $masters_before] touched violations

# ---------------------------------------------------------------- touch-up --
# The repair above judged the nets that it routes again by their placement.
# Where their routed wires leave an end under eco_touch_up_margin of setup
# or hold_margin of hold, round by round on the extraction of the routed
# layout: hold buffers come off the paths short of setup while their ends
# keep eco_touch_up_hold_guard of hold, the cells on the short ends' paths
# try their other
# thresholds, which keep every wire, and the hold legs get their pads. The
# nets that changed are routed again.
if {[info exists eco_touch_up_margin]} {
  file mkdir $build_dir/eco
  set spef $build_dir/eco/$level.spef
  for {set round 1} {$round <= $eco_touch_up_rounds} {incr round} {
    read_extracted $spef
    if {[info exists eco_test_modes]} {
      read_spef -name routed $spef
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts "eco: touch-up round $round"
    set signatures_before [net_signatures $block]
    set masters_before    [cell_masters $block]
    global_route -start_incremental -allow_congestion
    trim_hold_padding $eco_touch_up_margin $eco_touch_up_hold_guard
    touch_up_thresholds $eco_touch_up_margin $hold_margin $eco_touch_up_hold_guard
    if {[info exists eco_hold_leg_buffer]} {
      pad_short_legs $eco_hold_leg_buffer $eco_hold_leg_setup
    }
    if {[cell_masters $block] eq $masters_before} {
      global_route -end_incremental -allow_congestion
      break
    }
    lassign [route_changes $signatures_before $masters_before] round_touched violations
    incr touched $round_touched
  }
}

save_stage eco

# ---------------------------------------------------------------- reports --
set parasitics extracted
if {[catch {read_extracted $build_dir/eco/$level.spef} message]} {
  puts "parasitics estimated from global routes, extraction refused: $message"
  estimate_parasitics -global_routing
  set parasitics estimated
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file eco_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file eco_electrical.rpt]
write_summary eco [dict create touched_nets $touched router_violations $violations parasitics $parasitics]
