# signals and clocks route on Metal2 to Metal5. Metal1 carries the cells' pins and rails, and the top
# metals carry only the power grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global routing keeps Metal2 and Metal3 sparse, which shortens detailed routing on this kit. Placement
# runs without routability mode, so these figures do not inflate cells there. At 0.65 and 0.5 the first
# global route had not converged after twenty extra iterations.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
