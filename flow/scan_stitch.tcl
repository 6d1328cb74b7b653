# SCAN CHAINS
# The scan flops are ordered along a serpentine over their placed positions, in strips across the longer
# side of the flop cloud, and cut into chains of equal length. Chain k runs from scan_in[k] to scan_out[k].
set block [ord::get_db_block]
set chain_count 8
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_count $::env(SCAN_CHAINS)
}
set strip_um 30.0
set dbu [$block getDbUnitsPerMicron]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# SYNCHRONIZERS
# A flop whose data pin comes straight from an input port and whose output feeds only the data pin of one
# other flop is the first stage of a synchronizer. The pair is stitched first stage then second, so the first
# stage drives nothing but its own second stage and never ends a chain.
set second_stage [dict create]
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} continue
  set from_input 0
  foreach bterm [$data_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from_input 1
    }
  }
  if {!$from_input} continue
  set loads [lsearch -all -inline -not [[[$inst findITerm Q] getNet] getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set next [[lindex $loads 0] getInst]
  if {![string match sky130_fd_sc_hd__sdf* [[$next getMaster] getName]]} continue
  dict set second_stage [$inst getName] $next
  puts "scan_stitch: [$inst getName] -> [$next getName] kept together as a synchronizer"
}
set followers {}
dict for {first next} $second_stage {
  lappend followers [$next getName]
}

# ORDER
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set position [$inst getName] [list $x $y]
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set y_max [expr {max($y_max, $y)}]
}
set columns [expr {($x_max - $x_min) >= ($y_max - $y_min)}]

set keyed {}
foreach inst $flops {
  if {[$inst getName] in $followers} continue
  lassign [dict get $position [$inst getName]] x y
  if {$columns} {
    set strip [expr {int(($x - $x_min) / $strip_um)}]
    set along [expr {$strip % 2 ? -$y : $y}]
  } else {
    set strip [expr {int(($y - $y_min) / $strip_um)}]
    set along [expr {$strip % 2 ? -$x : $x}]
  }
  set unit [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend unit [dict get $second_stage [$inst getName]]
  }
  lappend keyed [list $strip $along $unit]
}
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# CUT
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach item $keyed {
  foreach inst [lindex $item 2] {
    lappend chain $inst
  }
  incr done [llength [lindex $item 2]]
  if {$done >= round(double([llength $chains] + 1) * $total / $chain_count) && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[llength $chains] != $chain_count || ($longest - $shortest) > 0.05 * $longest} {
  error "scan_stitch: chain lengths $lengths are not within 5% of each other"
}

# STITCH
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set head [$block findNet "scan_in\[$index\]"]
  set tail [$block findBTerm "scan_out\[$index\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set previous $head
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low, so the tie cell and its net go once the port moves to the chain's last flop.
  set old_net [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old_net eq "NULL" || [$old_net getBTermCount] > 0} continue
  set ties [lmap iterm [$old_net getITerms] { $iterm getInst }]
  if {[lsearch -not -exact [lmap tie $ties { [$tie getMaster] getName }] sky130_fd_sc_hd__conb_1] >= 0} continue
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] eq $old_net} {
        $iterm disconnect
      }
    }
    if {[lsearch -not [lmap iterm [$tie getITerms] { expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} }] 1] < 0} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $old_net
}

# RECORD
if {[info exists ::env(RESULTS_DIR)]} {
  set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set index 0
  foreach chain $chains {
    puts $record "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
      puts $record "  [$inst getName]"
    }
    incr index
  }
  close $record
}
puts "scan_stitch: $chain_count chains of $lengths flops"
