# ROUTING LAYERS
# The placer reads these adjustments too, and then over-inflates cells, so
# they are set here and not in the floorplan. Met1 keeps the most back,
# because the cell pins take much of it in the central channel.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2 in the kit's rules.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
