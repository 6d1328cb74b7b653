# SCAN FLOPS
# Each plain flop becomes its scan twin of the same drive (dfxtp_2 -> sdfxtp_2). The new cell takes the old
# name and nets, its shift enable goes to scan_en, and its scan data pin stays open until the chains are
# stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp)_[124]$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set plain [$inst getMaster]
  set twin_name [regsub {__df} [$plain getName] {__sdf}]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_replace: no master $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} [[$inst getMaster] getName]]} {
    puts "scan_replace: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "scan_replace: $left flops or latches cannot join a chain"
}
puts "scan_replace: $swapped flops swapped for scan flops"
