# wire values of the kit's platform set-up for this process, which the estimates before
# routing read; metal1 capacitance stays near zero, since the fitted value is negative.
# capacitance is scaled as the extraction corners scale it, so a session of one corner
# estimates the slow corner unless it names its own in rc_corner, and a session of several
# sets each corner named in rc_corners
source [file join [file dirname [file normalize [info script]]] extraction.tcl]

proc set_corner_rc {scale args} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
  } {
    set_layer_rc {*}$args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} {Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3} {
    set_layer_rc {*}$args -via $via -resistance $resistance
  }
  set_wire_rc {*}$args -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
  set_wire_rc {*}$args -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
}

proc set_session_rc {} {
  if {[info exists ::rc_corners]} {
    foreach corner $::rc_corners {
      set_corner_rc [dict get $::extraction_scale $corner] -corner $corner
    }
  } elseif {[info exists ::rc_corner]} {
    set_corner_rc [dict get $::extraction_scale $::rc_corner]
  } else {
    set_corner_rc [dict get $::extraction_scale slow]
  }
}
set_session_rc
