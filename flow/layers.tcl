# signals and clocks route on Metal2 to Metal5. Metal1 carries the cells' pins and rails, and the top
# metals carry only the power grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# wire and via parasitics
# these replace the platform's values, which gave Metal5 well under half the extracted capacitance,
# Metal2 six times its resistance and a via a tenth of its resistance (runs/grt_correlation.rst). They
# are fitted to the sign-off extraction of a routed layout at its nominal corner. Sign-off scales the
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one. A session without named corners
# times the slow libraries.
set layer_rc {
  Metal2 0.438E-03 0.162E-03
  Metal3 0.441E-03 0.196E-03
  Metal4 0.436E-03 0.182E-03
  Metal5 0.441E-03 0.204E-03
}
set via_resistance {Via1 20.0E-03 Via2 20.0E-03 Via3 20.0E-03 Via4 20.0E-03 TopVia1 4.0E-03 TopVia2 2.2E-03}
foreach scene [sta::scenes] {
  switch -glob $scene {
    fast* { set scale 0.88 }
    typ* { set scale 1.0 }
    default { set scale 1.12 }
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_resistance {
    set_layer_rc -corner $scene -via $via -resistance $resistance
  }
  set_wire_rc -corner $scene -signal -resistance 0.439E-03 -capacitance [expr {0.190E-03 * $scale}]
  set_wire_rc -corner $scene -clock -resistance 0.439E-03 -capacitance [expr {0.186E-03 * $scale}]
}
