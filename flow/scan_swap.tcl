# ==========================================================================
# scan_swap.tcl
# Swap plain flops for scan flops after the floorplan
# ==========================================================================

# Sourced with the floorplanned design loaded. Optional global variable:
#   scan_enable_port   port that drives every SE pin (default scan_en)
# The SI pins stay open until scan_stitch.tcl orders the chains.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

set enable_port scan_en
if {[info exists ::scan_enable_port]} {
  set enable_port $::scan_enable_port
}

# ------------------------------------------------------------ scan enable --
set scan_enable_term [$scan_block findBTerm $enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan_swap: the design has no port $enable_port"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block $enable_port]
  $scan_enable_term connect $scan_enable_net
}

# ------------------------------------------------------------------ swap --
# ASAP7 has a scan twin with the same QN output for each plain QN flop, on
# either edge. OpenDB swaps masters only between equal pin lists, so each
# flop is rebuilt under its own name with its nets, place and orientation.
set swapped [dict create]
set refused {}
set asynchronous {}
set stages [scan_stages]

foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  # Scan input stages stay plain flops: a stage is a shift stage of its
  # pair's chain ahead of the tile, and must not become a scan cell of the
  # top's own chain.
  if {$inst in $stages} {
    if {![regexp {^DFFHQNx\d_ASAP7} $master]} {
      error "scan_swap: the scan input stage [$inst getName] is a $master, not a plain rising-edge flop"
    }
    continue
  }
  if {[regexp {^SDF[HL]x} $master] || [regexp {^ICG} $master]} {
    continue
  }

  # No ASAP7 scan flop has an asynchronous set or reset, so the few flops
  # that need one (reset synchronizers and their kin) stay off the chains.
  if {[regexp {^DFFASR} $master]} {
    lappend asynchronous [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }

  set scan_master [$scan_db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan master SDF${edge}x${drive}_ASAP7_75t_$flavour in the loaded LEF"
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set place  [$inst getLocation]
  set orient [$inst getOrient]
  set nets   {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      lappend nets [[$term getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orient
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$place
    $scan_inst setPlacementStatus $status
  }

  dict incr swapped "$master -> [$scan_master getName]"
}

# ---------------------------------------------------------------- report --
# Full scan leaves no other flop or latch outside the chains.
if {[llength $refused]} {
  error "scan_swap: [llength $refused] storage cells have no scan twin: [lrange $refused 0 9]"
}

set swap_total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %6d  %s" $count $pair]
  incr swap_total $count
}
puts "scan_swap: $swap_total flops swapped, SE on $enable_port"
if {[llength $stages]} {
  puts "scan_swap: [llength $stages] scan input stages kept as plain flops"
}
foreach name $asynchronous {
  puts "scan_swap: kept off the chains for its asynchronous set or reset: $name"
}
