# ==========================================================================
# scan_report.tcl
# Scan chain lengths, balance and shift-edge share
# ==========================================================================

# Run from the project root in a fresh layout-tool session:
#   SCAN_DEF=build/vte_tile/final/vte_tile.def openroad -exit scripts/scan_report.tcl
# Environment:
#   SCAN_DEF          placed or routed layout of either level (required)
#   SCAN_REPORT       output (default build/dft/DESIGN.scan.rpt)
#   SCAN_TILE_REPORT  the tile's report, read at the top
#                     (default build/dft/vte_tile.scan.rpt)
#   SCAN_LEF          extra LEF files, such as the tile's view at the top
#   SCAN_LIB          extra Liberty files, such as the tile's slow view
# Exits 1 when a rule fails or the report cannot be made.

set balance_limit 0.05
set share_limit   0.35

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "scan_report: FAIL $text"
}

# Everything that follows the chains, from a scan_in net to the next scan
# flop, scan input stage (a plain flop taken at D), block pin or scan_out
# port, through buffers and inverters. Each item is {kind object inversions}.
proc chain_sinks {net} {
  set found {}
  set waiting [list $net 0]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
        lappend found [list port $port $inversions]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$term getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^DFF[HL]QNx} $master] && $pin eq "D"} {
        lappend found [list stage $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list block $term $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out $inversions
        }
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out [expr {$inversions + 1}]
        }
      }
    }
  }
  return $found
}

if {[catch {

  # ---------------------------------------------------------------- read --
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach sram {fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
  }
  foreach lef [env_or SCAN_LEF {}] {
    read_lef $lef
  }
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
  foreach sram {fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  foreach lib [env_or SCAN_LIB {}] {
    read_liberty $lib
  }
  read_def $::env(SCAN_DEF)

  set block  [ord::get_db_block]
  set design [$block getName]
  read_sdc constraints/$design.shift.sdc

  # The shift clock of every register, from the shift mode's constraints
  set shift_clock [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend shift_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }

  # -------------------------------------------------------- tile chains --
  set tile_chains [dict create]
  set tile_flops 0
  if {$design ne "vte_tile"} {
    set tile_report [open [env_or SCAN_TILE_REPORT build/dft/vte_tile.scan.rpt]]
    while {[gets $tile_report line] >= 0} {
      if {[regexp {^chain\s+(\d+)\s+(\d+)} $line -> index length]} {
        dict set tile_chains $index $length
      } elseif {[regexp {^scan_flops\s+(\d+)} $line -> tile_flops]} {
      } elseif {[regexp {^result\s+(\S+)} $line -> tile_result] && $tile_result ne "PASS"} {
        fail "the tile's own report says $tile_result"
      }
    }
    close $tile_report
    if {![dict size $tile_chains] || !$tile_flops} {
      error "the tile report holds no chains"
    }
  }

  # --------------------------------------------------------------- trace --
  set chains [dict create]
  set chained [dict create]
  set stages [dict create]
  set tile_clocks [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
      continue
    }
    set net [$port getNet]
    set flops 0
    set length 0
    set inversions 0
    set clocks {}
    set ending ""
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        fail "chain $index has [llength $sinks] successors after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind object wire_inversions
      incr inversions $wire_inversions
      if {$kind eq "port"} {
        set ending [$object getName]
        break
      } elseif {$kind in {flop stage}} {
        set name [$object getName]
        if {$kind eq "stage"} {
          if {$length > 0} {
            fail "chain $index meets the plain flop $name after $length flops"
            break
          }
          dict set stages $name $index
          # A register list by clock looks through the clock multiplexers,
          # so the stage's clock is read at its pin, with the case applied.
          set stage_clocks [lmap clock [get_property [get_pins "[$object getName]/CLK"] clocks] { get_name $clock }]
          dict set shift_clock $name [expr {[llength $stage_clocks] ? $stage_clocks : "none"}]
        }
        if {[dict exists $chained $name]} {
          fail "chain $index meets $name a second time"
          break
        }
        dict set chained $name $index
        incr flops
        incr length
        incr inversions
        lappend clocks {*}[expr {[dict exists $shift_clock $name] ? [dict get $shift_clock $name] : "none"}]
        set net [[$object findITerm QN] getNet]
      } else {
        set tile [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_index
        if {![dict exists $tile_chains $tile_index]} {
          fail "chain $index enters [$tile getName] on an unknown chain $tile_index"
          break
        }
        incr length [dict get $tile_chains $tile_index]
        set clock_names [lmap clock [get_property [get_pins [$tile getName]/clk] clocks] { get_name $clock }]
        lappend clocks {*}[expr {[llength $clock_names] ? $clock_names : "none"}]
        dict lappend tile_clocks [$tile getName] {*}$clock_names
        set net [[$tile findITerm "scan_out\[$tile_index\]"] getNet]
      }
    }
    if {$ending ne "scan_out\[$index\]"} {
      fail "chain $index ends at [expr {$ending eq "" ? "no port" : $ending}]"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
      fail "chain $index shifts on [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]"
    }
    dict set chains $index [list $length $flops [expr {$inversions % 2}] [join $clocks ,]]
  }
  if {![dict size $chains]} {
    error "the design has no scan_in port"
  }

  # ---------------------------------------------------------- full scan --
  # Flops with an asynchronous set or reset have no scan twin in the kit
  # and are the only ones allowed off the chains.
  set scan_flops 0
  set loose {}
  set plain {}
  set asynchronous {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      incr scan_flops
      if {![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
      }
    } elseif {[regexp {^DFFASR} $master]} {
      lappend asynchronous [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![dict exists $stages [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] scan flops are on no chain: [lrange $loose 0 4]"
  }
  if {[llength $plain]} {
    fail "[llength $plain] flops or latches are no scan cells: [lrange $plain 0 4]"
  }

  # ------------------------------------------------------------- balance --
  set lengths  [lmap {index chain} $chains { lindex $chain 0 }]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread   [expr {double($longest - $shortest) / $longest}]
  if {$spread > $balance_limit} {
    fail [format "chains differ by %.1f%% (at most %.0f%%)" [expr {100 * $spread}] [expr {100 * $balance_limit}]]
  }

  # ---------------------------------------------------------- edge share --
  set edge_flops [dict create]
  dict for {name clocks} $shift_clock {
    if {[dict exists $chained $name]} {
      dict incr edge_flops [lindex $clocks 0]
    }
  }
  dict for {tile clocks} $tile_clocks {
    dict incr edge_flops [lindex $clocks 0] $tile_flops
  }
  set all_flops [expr {$scan_flops + [dict size $stages] + [dict size $tile_clocks] * $tile_flops}]
  if {$design ne "vte_tile"} {
    dict for {clock count} $edge_flops {
      if {double($count) / $all_flops > $share_limit} {
        fail [format "%s clocks %.1f%% of the scan flops (at most %.0f%%)" $clock [expr {100.0 * $count / $all_flops}] [expr {100 * $share_limit}]]
      }
    }
  }

  # -------------------------------------------------------------- report --
  set path [env_or SCAN_REPORT build/dft/$design.scan.rpt]
  file mkdir [file dirname $path]
  set report [open $path w]
  puts $report "design      $design"
  puts $report "layout      $::env(SCAN_DEF)"
  puts $report "scan_flops  $scan_flops"
  puts $report "stages      [dict size $stages]"
  puts $report "all_flops   $all_flops"
  puts $report "off_chains  [llength $asynchronous]"
  puts $report [format "spread_pct  %.2f" [expr {100 * $spread}]]
  puts $report ""
  puts $report "#     index  length  own_flops  inverting  shift_clock"
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] length flops inverting clocks
    puts $report [format "chain %5d  %6d  %9d  %9d  %s" $index $length $flops $inverting $clocks]
  }
  puts $report ""
  puts $report "#          clock          flops  share_pct"
  dict for {clock count} $edge_flops {
    puts $report [format "edge       %-13s %6d  %9.1f" $clock $count [expr {100.0 * $count / $all_flops}]]
  }
  puts $report ""
  foreach name $asynchronous {
    puts $report "off_chain   $name"
  }
  foreach text $failures {
    puts $report "fail        $text"
  }
  puts $report "result      [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  close $report
  puts "scan_report: [dict size $chains] chains of $shortest to $longest, [format %.2f [expr {100 * $spread}]]% apart; report in $path"

} message]} {
  puts "scan_report: FAIL cannot run: $message"
  exit 1
}

if {[llength $failures]} {
  puts "scan_report: FAIL ([llength $failures] findings)"
  exit 1
}
puts "scan_report: PASS"
exit 0
