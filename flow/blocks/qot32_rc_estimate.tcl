# Starting values: a copy of qot's estimates (flow/rc_estimate.tcl), which
# scripts/fit_rc.py fitted to the extraction of qot's release 2.0. The
# target fit-rc replaces this file with the fit of qot32's own routed run.

# Resistance in kohm/um and capacitance in fF/um, fitted by least squares to the
# platform's extraction rules. The resistance of each estimate is then scaled to
# the extracted Elmore wire delay: placement by 0.8321, global route by
# 0.8213. Vias in kohm each.

# Routing layers: resistance, capacitance
set rc_layer(M1)  {5.78360e-02 1.00000e-10}
set rc_layer(M2)  {2.85907e-02 1.52452e-01}
set rc_layer(M3)  {2.37105e-02 1.39587e-01}
set rc_layer(M4)  {1.57755e-02 1.65193e-01}
set rc_layer(M5)  {1.51191e-02 1.62229e-01}
set rc_layer(M6)  {9.99165e-03 1.55463e-01}
set rc_layer(M7)  {1.20166e-02 1.59648e-01}

# Vias
set rc_via(V1)    1.52449e-02
set rc_via(V2)    1.52449e-02
set rc_via(V3)    1.52449e-02
set rc_via(V4)    1.04587e-02
set rc_via(V5)    1.04587e-02
set rc_via(V6)    7.26790e-03
set rc_via(V7)    7.26790e-03
set rc_via(V8)    5.58387e-03

# Power layers, resistance only
set rc_power(M8)  8.44656e-03
set rc_power(M9)  8.89465e-03

# Placement estimates: horizontal resistance and capacitance, then vertical
set rc_wire_signal {2.88016e-02 1.76457e-01 3.92879e-02 1.60265e-01}

# Clock wires for estimators that price them apart; placement estimates
# of the clock trunks follow the layer values
set rc_wire_clock  {3.55913e-02 1.52562e-01}

foreach layer [lsort [array names rc_layer]] {
  set_layer_rc -layer $layer -resistance [lindex $rc_layer($layer) 0] \
    -capacitance [lindex $rc_layer($layer) 1]
}
foreach via [lsort [array names rc_via]] {
  set_layer_rc -via $via -resistance $rc_via($via)
}
foreach layer [lsort [array names rc_power]] {
  set_layer_rc -layer $layer -resistance $rc_power($layer) -capacitance 0
}
set_wire_rc -signal \
  -h_resistance [lindex $rc_wire_signal 0] -h_capacitance [lindex $rc_wire_signal 1] \
  -v_resistance [lindex $rc_wire_signal 2] -v_capacitance [lindex $rc_wire_signal 3]
set_wire_rc -clock -resistance [lindex $rc_wire_clock 0] -capacitance [lindex $rc_wire_clock 1]
