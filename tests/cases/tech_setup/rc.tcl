# Faulty estimation RC for the set-up check
# A copy of the generated estimation RC with RC for a layer that the kit lacks.

set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.97106E-02 -capacitance 1.70057E-01
set_layer_rc -layer M3 -resistance 3.12855E-02 -capacitance 1.55635E-01
set_layer_rc -layer M4 -resistance 1.80380E-02 -capacitance 1.81093E-01
set_layer_rc -layer M5 -resistance 1.89937E-02 -capacitance 1.67967E-01
set_layer_rc -layer M6 -resistance 1.18817E-02 -capacitance 1.74936E-01
set_layer_rc -layer M7 -resistance 1.25095E-02 -capacitance 2.29380E-01
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
# Add a layer
set_layer_rc -layer M10 -resistance 8.9E-03 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_wire_rc -signal -resistance 2.27804E-02 -capacitance 1.68019E-01
set_wire_rc -clock -layers {M5 M6}
