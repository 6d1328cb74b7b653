read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO_OUT_DIR)
set_thread_count $::env(ECO_THREADS)

proc um { value } {
  return [expr {$value / double($::dbu)}]
}

# Only the drive port, the loop sequencer and the ABORT request register are
# searched.
set searched {}
foreach inst [$block getInsts] {
  if { [string match u_drive_port.* [$inst getName]] || [string match u_loop_sequencer.* [$inst getName]]
       || [string match u_link_receiver.abort_pulse* [$inst getName]] } {
    lappend searched $inst
  }
}

proc find_inst { pattern } {
  set found {}
  foreach inst $::searched {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "ECO: [llength $found] instances match $pattern, one expected."
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 902 "ECO: [$inst getName]/$pin has no net."
  }
  return $net
}

# Registers of rev A by their RTL names. Synthesis escapes the brackets of a bus bit.
proc register { name } {
  set escaped [string map {[ {\[} ] {\]}} $name]
  return [find_inst [string map {\\ \\\\ [ \\[ ] \\]} $escaped]\$*]
}

proc output_net { name } {
  return [pin_net [register $name] Q]
}

# START STATE
# Filler cells and metal fill are taken out and put back at the end. Every
# rev A cell is locked, so that detailed placement moves only new cells.
set rev_a_cells 0
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    incr rev_a_cells
  }
}
utl::info FLW 903 "ECO: removed $fill_count metal fill shapes, locked $rev_a_cells placed cells."

# The global router keeps the routed layout and routes only what the edits
# touch. It needs the same layers and adjustments as the flow.
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# NEW CELLS
# Each new cell is named after its job, and each new net after the signal it
# carries. Cells start at the mean place of the pins they connect.
set new_cells {}
set touched_nets {}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    utl::error FLW 904 "ECO: net $name exists already."
  }
  return $net
}

# A gate is named after the net it drives with its function appended, since a
# netlist may not give a cell and a net one name. A flop keeps its register's
# name.
proc add_cell { master_name name connections } {
  set master [$::db findMaster sky130_fd_sc_hd__$master_name]
  if { $master eq "NULL" } {
    utl::error FLW 905 "ECO: no cell sky130_fd_sc_hd__$master_name."
  }
  if { ![string match sdf* $master_name] } {
    set name ${name}_[lindex [split $master_name _] 0]
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 906 "ECO: $master_name has no pin $pin."
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc move_load { iterm net } {
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $net
}

# Every functional load of a prefetched pair bit that feeds the drive word
# register. The pair register's own hold path and the scan path stay on it.
proc drive_word_load { bit } {
  set pair_net [output_net "u_drive_port.pair_data\[$bit\]"]
  set word_d [pin_net [register "u_drive_port.drv_data\[$bit\]"] D]
  set found {}
  foreach iterm [$pair_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if { [$out isOutputSignal] && [$out getNet] eq $word_d } {
        lappend found $iterm
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 907 "ECO: pair bit $bit reaches the drive word register through [llength $found] gates, one expected."
  }
  lappend ::touched_nets $pair_net
  return [lindex $found 0]
}

# DRIVE LIMIT CLAMP
# Each channel of the prefetched pair is held to -28,672 to 28,672 on its way
# to the drive word register. Above the limit a channel reads 0111 0000 0000
# 0000, so its low twelve bits clear. Below it a channel reads 1000 to 1000
# 1111 1111 1111, and 1001 0000 0000 0000 differs in bit 12 and the low bits.
# Bits 13 to 15 never change.
set clamped {}
foreach channel {0 1} {
  set base [expr {16 * $channel}]
  set x {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend x [output_net "u_drive_port.pair_data\[[expr {$base + $bit}]\]"]
  }
  set prefix eco_clamp_ch$channel
  set low_a [new_net ${prefix}_low_a]
  set low_b [new_net ${prefix}_low_b]
  set low_c [new_net ${prefix}_low_c]
  set low_any [new_net ${prefix}_low_any]
  set top_ones [new_net ${prefix}_top_ones]
  set over [new_net ${prefix}_over]
  set under [new_net ${prefix}_under]
  set limit [new_net ${prefix}_limit]
  add_cell or4_1 ${prefix}_low_a [list A [lindex $x 0] B [lindex $x 1] C [lindex $x 2] D [lindex $x 3] X $low_a]
  add_cell or4_1 ${prefix}_low_b [list A [lindex $x 4] B [lindex $x 5] C [lindex $x 6] D [lindex $x 7] X $low_b]
  add_cell or4_1 ${prefix}_low_c [list A [lindex $x 8] B [lindex $x 9] C [lindex $x 10] D [lindex $x 11] X $low_c]
  add_cell or3_1 ${prefix}_low_any [list A $low_a B $low_b C $low_c X $low_any]
  add_cell and3_1 ${prefix}_top_ones [list A [lindex $x 12] B [lindex $x 13] C [lindex $x 14] X $top_ones]
  add_cell and3b_1 ${prefix}_over [list A_N [lindex $x 15] B $top_ones C $low_any X $over]
  add_cell nor4b_1 ${prefix}_under [list A [lindex $x 12] B [lindex $x 13] C [lindex $x 14] D_N [lindex $x 15] Y $under]
  add_cell or2_2 ${prefix}_limit [list A $over B $under X $limit]
  lappend clamped $limit

  for {set bit 0} {$bit < 12} {incr bit} {
    set load [drive_word_load [expr {$base + $bit}]]
    set bit_net [new_net ${prefix}_bit$bit]
    add_cell and2b_1 ${prefix}_bit$bit [list A_N $limit B [lindex $x $bit] X $bit_net]
    move_load $load $bit_net
  }
  set load [drive_word_load [expr {$base + 12}]]
  set bit_net [new_net ${prefix}_bit12]
  add_cell or2_1 ${prefix}_bit12 [list A [lindex $x 12] B $under X $bit_net]
  move_load $load $bit_net
}
# The flag runs about 1.3 mm west to the run count, beside the loop
# sequencer's flags, so a strong buffer beside the OR gate drives that wire.
set pair_clamped_local [new_net eco_pair_clamped_local]
set pair_clamped [new_net eco_pair_clamped]
set clamp_or [add_cell or2_1 eco_pair_clamped [list A [lindex $clamped 0] B [lindex $clamped 1] X $pair_clamped_local]]
set clamp_driver [add_cell buf_8 eco_pair_clamped [list A $pair_clamped_local X $pair_clamped]]

# CLAMP RUN
# Two scan flops count the requests in a row that play a clamped pair. They
# sit on the clock leaf, reset net and scan enable net of the request delay
# register, beside the loop sequencer's flags that they read.
set request [register u_drive_port.request_d2]
set request_net [pin_net $request Q]
set start_net [output_net u_loop_sequencer.start_pulse]
set abort_flag [register u_loop_sequencer.abort_latched]
set abort_net [pin_net $abort_flag Q]
set waiting_net [output_net u_drive_port.waiting]
set running_net [output_net u_loop_sequencer.running]
set clock_leaf [pin_net $request CLK]
set reset_net [pin_net $request RESET_B]
set scan_enable [pin_net $request SCE]

set run0 [new_net u_drive_port.clamp_run\\\[0\\\]]
set run1 [new_net u_drive_port.clamp_run\\\[1\\\]]
set run_next0 [new_net eco_run_next0]
set run_next1 [new_net eco_run_next1]
set free [new_net eco_run_free]
set kept [new_net eco_run_kept]
set play [new_net eco_run_play]
set step [new_net eco_run_step]
set armed [new_net eco_run_armed]
set fourth [new_net eco_clamp_abort]
set count0 [new_net eco_run_count0]
set hold0 [new_net eco_run_hold0]
set carry [new_net eco_run_carry]
set count1 [new_net eco_run_count1]
set hold1 [new_net eco_run_hold1]

# The flag arrives last, over its long wire, so the gates are arranged for it
# to pass one gate to the run count and one to the loop sequencer. Every cell
# from here on is placed beside the request delay register.
set first_run_cell [llength $new_cells]
add_cell nor3_1 eco_run_free [list A $start_net B $abort_net C $waiting_net Y $free]
add_cell and3_1 eco_run_play [list A $request_net B $running_net C $free X $play]
add_cell and2_1 eco_run_step [list A $play B $pair_clamped X $step]
add_cell and3_1 eco_run_armed [list A $play B $run0 C $run1 X $armed]
add_cell and2_1 eco_clamp_abort [list A $armed B $pair_clamped X $fourth]
add_cell nor2_1 eco_run_kept [list A $start_net B $abort_net Y $kept]
add_cell and2b_1 eco_run_count0 [list A_N $run0 B $step X $count0]
add_cell mux2_1 eco_run_hold0 [list A0 $run0 A1 $count0 S $request_net X $hold0]
add_cell and2_1 eco_run_next0 [list A $kept B $hold0 X $run_next0]
add_cell xor2_1 eco_run_carry [list A $run0 B $run1 X $carry]
add_cell and2_1 eco_run_count1 [list A $step B $carry X $count1]
add_cell mux2_1 eco_run_hold1 [list A0 $run1 A1 $count1 S $request_net X $hold1]
add_cell and2_1 eco_run_next1 [list A $kept B $hold1 X $run_next1]

set run_flops {}
foreach bit {0 1} {
  set q [expr {$bit ? $run1 : $run0}]
  set d [expr {$bit ? $run_next1 : $run_next0}]
  set flop [add_cell sdfrtp_1 u_drive_port.clamp_run\\\[$bit\\\]\$_DFFE_PP0P_ \
    [list CLK $clock_leaf D $d Q $q RESET_B $reset_net SCE $scan_enable]]
  lappend run_flops $flop
}

# ABORT
# The fourth clamped request joins the ABORT request at every functional load
# of the request's register, so it stops the loop as ABORT does. The scan path
# stays on the register. It also sets the abort flag through an OR gate at the
# flag's input, so it wins over START's clear in the same cycle.
set abort_request [output_net u_link_receiver.abort_pulse]
set abort_any [new_net eco_sequencer_abort]
set abort_loads {}
foreach iterm [$abort_request getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
    lappend abort_loads $iterm
  }
}
if { [llength $abort_loads] == 0 } {
  utl::error FLW 916 "ECO: the ABORT request register has no functional load."
}
foreach iterm $abort_loads {
  move_load $iterm $abort_any
}
lappend touched_nets $abort_request
add_cell a21o_1 eco_sequencer_abort [list A1 $armed A2 $pair_clamped B1 $abort_request X $abort_any]

set abort_d [[$abort_flag findITerm D] getNet]
set abort_next [new_net eco_abort_next]
set abort_d_pin [$abort_flag findITerm D]
$abort_d_pin disconnect
lappend touched_nets $abort_d
add_cell or2_1 eco_abort_set [list A $abort_d B $fourth X $abort_next]
$abort_d_pin connect $abort_next

# PORT BUFFER OF RSP_READY
# rsp_ready reaches its input buffer over 960 um of wire that the outside
# driver charges, and rev B's input budget of 6.7 ns leaves no room for that.
# The buffer moves beside the pin and is sized up to drive the wire itself.
set ready_net [[$block findBTerm rsp_ready] getNet]
set ready_buffer {}
foreach iterm [$ready_net getITerms] {
  lappend ready_buffer [$iterm getInst]
}
if { [llength $ready_buffer] != 1 } {
  utl::error FLW 915 "ECO: rsp_ready drives [llength $ready_buffer] cells, one port buffer expected."
}
set ready_buffer [lindex $ready_buffer 0]
$ready_buffer setPlacementStatus PLACED
$ready_buffer swapMaster [$db findMaster sky130_fd_sc_hd__buf_8]
set ready_pin [[lindex [[$block findBTerm rsp_ready] getBPins] 0] getBBox]
set core [$block getCoreArea]
$ready_buffer setLocation [expr {[$core xMax] - [[$ready_buffer getMaster] getWidth]}] [$ready_pin yMin]
foreach iterm [$ready_buffer getITerms] {
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
    lappend touched_nets [$iterm getNet]
  }
}
set moved_cells [list $ready_buffer]

# SUPPLIES
global_connect

# PLACEMENT
# A new cell starts at the mean place of the placed pins on its nets, cells
# that connect only to other new cells one round later. Clock, reset and scan
# enable nets, and other nets of more than 16 pins, are left out of the mean. Detailed placement
# then finds legal sites near those places, with every rev A cell locked.
proc pin_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $new_cells
for {set round 0} {$round < 4 && [llength $unplaced] > 0} {incr round} {
  set still {}
  foreach cell $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst ne $cell && [$inst isPlaced] } {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      lappend still $cell
      continue
    }
    $cell setOrient R0
    $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $cell setPlacementStatus PLACED
  }
  set unplaced $still
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 908 "ECO: [llength $unplaced] new cells have no placed neighbour."
}
$clamp_driver setLocation {*}[$clamp_or getLocation]
foreach cell [lrange $new_cells $first_run_cell end] {
  $cell setLocation {*}[$request getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
# Rev A's placement holds its padding only where its legalization put it, so
# the check runs without padding, as the flow's final check does.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# SCAN CHAINS
# Each new flop goes into the chain of the rev A flop nearest to it, between
# that flop and its successor in the chain order that the stitching step
# recorded. A flop that ends a chain is passed over.
set chains {}
set chain_ports {}
set chain_file [open $::env(ECO_SCAN_RECORD)]
while { [gets $chain_file line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index chain_in chain_out length] } {
    set current $index
    dict set chains $current {}
    dict set chain_ports $current [list $chain_in $chain_out]
  } elseif { [string trim $line] ne "" } {
    dict lappend chains $current [string trim $line]
  }
}
close $chain_file

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach flop $run_flops {
  lassign [centre $flop] fx fy
  set best {}
  set best_distance {}
  dict for {index chain} $chains {
    set names $chain
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      set inst [$block findInst [lindex $names $position]]
      if { $inst eq "NULL" } {
        utl::error FLW 909 "ECO: chain flop [lindex $names $position] is not in the database."
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best_distance $distance
        set best [list $index $position]
      }
    }
  }
  lassign $best index position
  set names [dict get $chains $index]
  set successor [$block findInst [lindex $names [expr {$position + 1}]]]
  set successor_scan [$successor findITerm SCD]
  set scan_net [$successor_scan getNet]
  $successor_scan disconnect
  $successor_scan connect [pin_net $flop Q]
  [$flop findITerm SCD] connect $scan_net
  lappend touched_nets $scan_net [pin_net $flop Q]
  dict set chains $index [linsert $names [expr {$position + 1}] [$flop getName]]
  puts "ECO: [$flop getName] joins chain $index after [lindex $names $position], [format %.1f [um $best_distance]] um away."
}

set chain_file [open $out_dir/scan_chains.txt w]
dict for {index chain} $chains {
  lassign [dict get $chain_ports $index] chain_in chain_out
  puts $chain_file "chain $index $chain_in $chain_out [llength $chain]"
  foreach name $chain {
    puts $chain_file "  $name"
  }
}
close $chain_file

# DRIVE PINS
# drv_strobe and drv_data move into the slots that rev A keeps free north of
# the frontage's middle, each the mirror image of its rev A slot. The middle
# and the pitch are found as the pin script finds them, and every rev A slot
# is checked against them first.
proc macro_box { pattern } {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 911 "ECO: no placed macro matches $pattern."
}
set frontage_y0 [um [[macro_box {u_ring_ram[./]*}] yMax]]
set frontage_y1 [um [[macro_box {u_coef_ram[./]*}] yMin]]
set middle_y [expr {($frontage_y0 + $frontage_y1) / 2}]
set met3_pitch [um [[[ord::get_db_tech] findLayer met3] getPitch]]
set tracks [expr {min(4, int(($frontage_y1 - $middle_y) / (70 * $met3_pitch)))}]
set pitch [expr {$tracks * $met3_pitch}]
set die_x1 [um [[$block getDieArea] xMax]]

set drive_port [list drv_strobe]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend drive_port "drv_data\[$bit\]"
}
set slot 1
foreach name $drive_port {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set rev_a_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  # The pin placer puts a pin on the nearest met3 track.
  if { abs($rev_a_y - ($middle_y - $slot * $pitch)) > $met3_pitch / 2 + 0.005 } {
    utl::error FLW 912 "ECO: $name stands at y $rev_a_y um, not in rev A slot $slot at [expr {$middle_y - $slot * $pitch}] um."
  }
  place_pin -pin_name $name -layer met3 -location [list $die_x1 [expr {$middle_y + $slot * $pitch}]] \
    -force_to_die_boundary
  lappend touched_nets [$bterm getNet]
  incr slot
}
utl::info FLW 913 "ECO: drive pins moved to y [format %.3f [expr {$middle_y + $pitch}]] to [format %.3f [expr {$middle_y + ($slot - 1) * $pitch}]] um."

# ROUTING
# The wires of every net that gained, lost or moved a pin are taken out, and
# the routers route those nets alone against the rest of the layout.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 914 "ECO: [llength $new_cells] cells added, [llength $moved_cells] moved, [llength [lsort -unique $touched_nets]] nets touched, $rerouted wires taken out."
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -verbose 1
if { [file size $out_dir/eco_route_drc.rpt] > 0 } {
  utl::error FLW 917 "ECO: the detailed router left violations, see eco_route_drc.rpt."
}
if { [check_antennas -report_file $out_dir/eco_antennas.rpt] } {
  utl::error FLW 918 "ECO: antenna violations remain, see eco_antennas.rpt."
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
density_fill -rules $::env(ECO_FILL_RULES)
global_connect
check_placement -verbose

write_db $out_dir/psd_engine.odb
write_def $out_dir/psd_engine.def
write_verilog $out_dir/psd_engine.v
