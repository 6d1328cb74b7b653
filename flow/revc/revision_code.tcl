# REVISION CODE
# The code's four tie cells and their nets must reach the layout as synthesized, so that a metal change
# sets a bit by moving one wire. The tie repair of the floorplan step would otherwise give each load a
# tie cell of its own and delete these.
set code_cells [get_cells u_revision_code.u_code*]
if { [llength $code_cells] != 4 } {
  utl::error FLW 884 "Revision code: found [llength $code_cells] tie cells, not four."
}
set_dont_touch $code_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $code_cells -filter "direction == output"]]
utl::info FLW 885 "Revision code: [llength $code_cells] tie cells and their nets are dont_touch."
