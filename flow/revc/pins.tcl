source [file join [file dirname [info script]] .. pins.tcl]

# DRIVE PORT, NORTH HALF
# Rev B's slots, each the mirror image of the rev A slot about the middle of the frontage.
place_pin_row $drive_port met3 $die_x1 [expr {$middle_y + $pitch}] 0 $pitch
utl::info FLW 816 "Drive pins placed in the rev B slots, y $rev_b_y0 to $rev_b_y1 um."
