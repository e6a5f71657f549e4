# Wire parasitics for estimates before extraction
#
# Capacitance per layer is fitted to the sign-off extraction of the routed
# layout of run route_07 (scripts/fit_wire_rc.py on 6_final.def and the
# nominal SPEF), then scaled as the sign-off scales it at each corner (12% up
# at slow, 12% down at fast). The platform's own values put Metal5 at half the
# extracted capacitance, so long nets that global routing takes up to Metal5
# were estimated 1.8 ns fast before routing (runs/route_07.rst). Resistance is
# the kit's 0.103 ohm a square at the 0.2 um minimum width, which the fit
# matches within its via count; the platform's values were four times that.
# Metal1 keeps the platform's values, since signals are routed from Metal2.
set wire_ohms 5.15E-04
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  foreach {layer capacitance} {
    Metal2 1.423E-04
    Metal3 1.551E-04
    Metal4 1.636E-04
    Metal5 1.818E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $wire_ohms -capacitance [expr {$capacitance * $scale}]
  }

  # Average over the routed signal and clock nets
  set_wire_rc -corner $corner -signal -resistance $wire_ohms -capacitance [expr {1.625E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance $wire_ohms -capacitance [expr {1.520E-04 * $scale}]

  # Via resistance in kilohm a cut, the sign-off extraction's
  foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
