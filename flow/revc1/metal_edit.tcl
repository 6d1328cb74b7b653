foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_START_DEF)
set block [ord::get_db_block]

# EDITS
# One edit a line: a new net, a pin connected to a net, or a pin left open. Every net whose pins change
# loses its wiring here and is routed again on met1 to met3.
set changed {}
set edits 0
set file [open $::env(METAL_EDITS)]
while { [gets $file line] >= 0 } {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    net {
      if { [$block findNet [lindex $words 1]] eq "NULL" } {
        odb::dbNet_create $block [lindex $words 1]
      }
    }
    release {
    }
    connect - disconnect {
      lassign $words action inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        utl::error FLW 941 "Metal edit: no instance $inst_name."
      }
      set iterm [$inst findITerm $pin_name]
      if { $iterm eq "NULL" } {
        utl::error FLW 942 "Metal edit: no pin $pin_name on $inst_name."
      }
      if { [$iterm getNet] ne "NULL" } {
        lappend changed [[$iterm getNet] getName]
        $iterm disconnect
      }
      if { $action eq "connect" } {
        set net [$block findNet $net_name]
        if { $net eq "NULL" } {
          utl::error FLW 943 "Metal edit: no net $net_name."
        }
        $iterm connect $net
        lappend changed $net_name
      }
      incr edits
    }
    changed {
      lappend changed [lindex $words 1]
    }
    default {
      utl::error FLW 944 "Metal edit: cannot read '$line'."
    }
  }
}
close $file

# An edit may name a net with or without the escapes of its bus index, so nets are listed by their database
# names.
set nets [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 945 "Metal edit: changed net $name is missing."
  }
  dict set nets [$net getName] $net
}
set out [open $::env(METAL_NETS) w]
set unrouted 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $out $name
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    incr unrouted
  }
}
close $out
utl::info FLW 946 "Metal edit: $edits pin edits, [dict size $nets] nets changed, $unrouted of them left with one pin and no wire."

write_def $::env(METAL_CHANGED_DEF)
write_verilog $::env(METAL_NETLIST)
