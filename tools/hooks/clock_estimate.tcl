# clock nets priced by set_wire_rc -clock, the layer table's per-length RC
# with vias, and not by the layers that they will take, which leaves the vias
# out; signal nets are then estimated on gcell centres
set_global_route_estimate centers
