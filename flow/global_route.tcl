# ROUTING LAYERS
# The placer reads these adjustments too, and then over-inflates cells, so
# they are set here and not in the floorplan.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2 in the kit's rules.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
