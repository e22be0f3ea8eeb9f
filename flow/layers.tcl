# signals and clocks route on Metal2 to Metal5. Metal1 carries the cells' pins and rails, and the top
# metals carry only the power grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
