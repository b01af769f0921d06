# WIRE PARASITICS FOR ESTIMATES
# The platform's per-layer values, with the capacitances refitted to the
# extraction of a routed block of this design (scripts/rc_fit, run 013's
# routed database and its slow-corner SPEF from the sign-off run):
#
#   layer    platform fF/um   extracted fF/um (least squares over 25,660
#                             routed nets of 20 um and more)
#   Metal2       0.169            0.169
#   Metal3       0.183            0.192
#   Metal4       0.166            0.202
#   Metal5       0.086            0.191
#
# With the platform's Metal5 value, global-route estimates read long nets
# (which global routing puts on Metal4 and Metal5) 1.27 times light at the
# median and 1.67 times at the 90th percentile: a 1,600 um net of run 013
# was estimated at 179 fF and extracted at 410 fF, and repair on
# global-route parasitics left weak gates on such nets.
#
# Placement estimates take a net's Steiner length. On run 013 the extracted
# wire capacitance was 1.32 times the placement estimate in total (median
# 1.25 to 1.31 on nets over 20 fF): routed wires are about 1.2 times the
# Steiner length, at 0.190 fF/um on average. The signal wire values are
# scaled by those factors; clock wires keep the platform's values, which the
# tree settings were tuned with.
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88 times (the flow's rules, about 11% from
# nominal), so the estimates of each corner are scaled alike. A session
# with one corner loaded (scene "default") takes the corner from
# TRK_CORNER, or nominal values.
source $::env(PLATFORM_DIR)/setRC.tcl
set fitted {Metal2 1.686E-04 Metal3 1.922E-04 Metal4 2.023E-04 Metal5 1.905E-04}
set platform_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
foreach scene [sta::scenes] {
  set corner $scene
  if {$scene eq "default" && [info exists ::env(TRK_CORNER)]} {
    set corner $::env(TRK_CORNER)
  }
  set scale [expr {[string match slow* $corner] ? 1.12 : [string match fast* $corner] ? 0.88 : 1.0}]
  dict for {layer capacitance} $fitted {
    set_layer_rc -corner $scene -layer $layer -resistance [dict get $platform_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $scene -signal -resistance 2.49E-03 -capacitance [expr {2.28E-04 * $scale}]
  set_wire_rc -corner $scene -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  puts [format "wire parasitics for scene %s: capacitance x %.2f" $scene $scale]
}
