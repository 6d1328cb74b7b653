# ROUTING LAYERS
# The placer reads these adjustments too, and then over-inflates cells, so
# they are set here and not in the floorplan. Met1 keeps the most back,
# because the cell pins take much of it in the central channel, though a fifth
# is enough at the 47% that the rows hold after placement. Met3 carries no
# cell pins and keeps 5% back.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10

source [file join [file dirname [info script]] tie_padding.tcl]
