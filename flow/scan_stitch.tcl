# ==========================================================================
# scan_stitch.tcl
# Stitch the scan chains by location after global placement
# ==========================================================================

# Sourced with the globally placed design loaded, after scan_swap.tcl.
# Optional global variables:
#   scan_pin_edge    edge where chains start and end, south or north
#                    (default: where the scan pins are, else south for the
#                    tile and north for the top)
#   scan_chain_file  chain order for the shift simulation
#                    (default build/dft/DESIGN.chains.tsv)
#
# Chains are made for the scan_in and scan_out bits that nothing else uses
# yet: every bit at the tile, the top's own bits at the top. Every scan flop
# with an open SI joins one of them.

set scan_block  [ord::get_db_block]
set scan_design [$scan_block getName]

# Walk a pin's net back through buffers, inverters and clock gates to the
# cell or port that sources it.
proc scan_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return "port [[lindex $ports 0] getName]"
      }
      return "open [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "open"
}

# ----------------------------------------------------------- chain ports --
set chain_ports {}
foreach term [$scan_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    continue
  }
  set out_term [$scan_block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} {
    error "scan_stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
  set out_net [$out_term getNet]
  if {$out_net ne "NULL" && [$out_net getFirstOutput] ne "NULL"} {
    set driver [[[$out_net getFirstOutput] getInst] getMaster]
    if {![regexp {^TIE} [$driver getName]]} {
      error "scan_stitch: scan_in\[$index\] is free but scan_out\[$index\] is driven by [$driver getName]"
    }
  }
  lappend chain_ports $index
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {!$chain_count} {
  error "scan_stitch: no free scan_in bit to start a chain"
}

# ------------------------------------------------------------ scan flops --
# Flops are grouped by clock source and edge, so that a chain changes
# domain at most where one group ends. The scan input stages are plain
# flops with no SI, which no chain of the level may take.
set stage_names [lmap inst [scan_stages] { $inst getName }]
set groups [dict create]
set flop_total 0
foreach inst [$scan_block getInsts] {
  if {[$inst getName] in $stage_names} {
    if {[$inst findITerm SI] ne "NULL"} {
      error "scan_stitch: the scan input stage [$inst getName] has an SI pin"
    }
    continue
  }
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock_source "[scan_source [$inst findITerm CLK]] $edge"
  lassign [$inst getLocation] x y
  dict lappend groups $clock_source [list $inst $x $y]
  incr flop_total
}
if {$flop_total < $chain_count} {
  error "scan_stitch: $flop_total scan flops for $chain_count chains"
}

# ------------------------------------------------------------- pin edge --
if {[info exists ::scan_pin_edge]} {
  set pin_edge $::scan_pin_edge
} else {
  set pin_edge [expr {$scan_design eq "vte_top" ? "north" : "south"}]
  set pin_y {}
  foreach index $chain_ports {
    set location [[$scan_block findBTerm "scan_in\[$index\]"] getFirstPinLocation]
    if {[lindex $location 0]} {
      lappend pin_y [lindex $location 2]
    }
  }
  if {[llength $pin_y]} {
    set die [$scan_block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set pin_edge [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > $middle ? "north" : "south"}]
  }
}

# ----------------------------------------------------------------- order --
# Each group is cut into bands of equal count, one for each chain that it
# fills, and each band into columns of equal count. The columns are walked
# away from the pin edge and back in turn, so each chain starts and ends
# near the scan pins. A chain of n flops in a band w wide and h tall wires
# about n*w/(6*m) + 2*m*h across its 2*m columns, least at
# m = sqrt(n*w/(12*h)).
set target [expr {double($flop_total) / $chain_count}]
set order {}
foreach {clock_source flops} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] {
  set size  [llength $flops]
  set bands [expr {max(1, round($size / $target))}]
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $bands}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set turns  [expr {max(1, round(sqrt($size / $bands * $width / (12.0 * $height))))}]
  set columns [expr {2 * $turns * $bands}]

  set flops [lsort -real -index 1 $flops]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $size / $columns}]
    set last  [expr {($column + 1) * $size / $columns - 1}]
    set rising [expr {($column % 2 == 0) == ($pin_edge eq "south")}]
    set slice [lsort -real -index 2 [expr {$rising ? "-increasing" : "-decreasing"}] [lrange $flops $first $last]]
    foreach flop $slice {
      lappend order [lindex $flop 0] $clock_source
    }
  }
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port, nor on a flop that already drives one.
proc scan_end_allowed {inst clock_source} {
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} {
    return 0
  }
  set data [scan_source [$inst findITerm D]]
  if {[string match "port *" $data]} {
    return 0
  }
  if {[string match "cell *" $data]} {
    set source [[ord::get_db_block] findInst [lindex $data 1]]
    if {[regexp {^SDF([HL])x} [[$source getMaster] getName] -> edge]} {
      if {"[scan_source [$source findITerm CLK]] $edge" ne $clock_source} {
        return 0
      }
    }
  }
  return 1
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
  set members [lrange $order [expr {2 * $start}] [expr {2 * ($start + $length) - 1}]]
  incr start $length

  for {set at [expr {[llength $members] - 2}]} {$at >= 0} {incr at -2} {
    if {[scan_end_allowed {*}[lrange $members $at $at+1]]} {
      break
    }
  }
  if {$at < 0} {
    error "scan_stitch: chain $chain has no flop that may end it"
  }
  set members [concat [lreplace $members $at $at+1] [lrange $members $at $at+1]]
  lappend chains $members
}

# ---------------------------------------------------------------- stitch --
proc scan_output_net {inst} {
  set term [$inst findITerm QN]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

foreach index $chain_ports members $chains {
  set in_term [$scan_block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach {inst clock_source} $members {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }

  # The output port leaves its tie cell for the chain's last flop.
  set out_term [$scan_block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] <= 1} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $net
}

# ---------------------------------------------------------------- record --
set chain_file build/dft/$scan_design.chains.tsv
if {[info exists ::scan_chain_file]} {
  set chain_file $::scan_chain_file
}
file mkdir [file dirname $chain_file]
set record [open $chain_file w]
puts $record "chain\tposition\tinstance\tclock_source"
foreach index $chain_ports members $chains {
  set position 0
  foreach {inst clock_source} $members {
    puts $record "$index\t$position\t[$inst getName]\t$clock_source"
    incr position
  }
}
close $record

set wire 0.0
foreach members $chains {
  set previous {}
  foreach {inst clock_source} $members {
    set here [$inst getLocation]
    if {[llength $previous]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
}

set lengths [lmap members $chains { expr {[llength $members] / 2} }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: $chain_count chains on scan_in\[[join $chain_ports ,]\], $flop_total flops in [dict size $groups] clock groups"
puts "scan_stitch: lengths $shortest to $longest, chains start and end $pin_edge, order in $chain_file"
puts [format "scan_stitch: %.0f um from flop to flop" [expr {$wire / [$scan_block getDbUnitsPerMicron]}]]
