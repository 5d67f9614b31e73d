# The layer and via values are those of the sign-off extraction, fitted over every routed net of route-3, with
# capacitance scaled by 0.944 and resistance by 1.33. Global routing's wires, at the extraction's own values,
# carried 6% more capacitance than the routed nets and 23% less wire delay, since they leave out the pin access
# and the detours of detailed routing. The scale makes both match on average, as the run record "Wire
# parasitics against the extraction" shows.

# routing layers
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.950E-02 -capacitance 1.852E-01
set_layer_rc -layer M3 -resistance 4.159E-02 -capacitance 1.622E-01
set_layer_rc -layer M4 -resistance 2.395E-02 -capacitance 1.717E-01
set_layer_rc -layer M5 -resistance 2.524E-02 -capacitance 1.751E-01
set_layer_rc -layer M6 -resistance 1.579E-02 -capacitance 1.778E-01
set_layer_rc -layer M7 -resistance 1.663E-02 -capacitance 1.982E-01

# vias
set_layer_rc -via V1 -resistance 2.322E-02
set_layer_rc -via V2 -resistance 2.363E-02
set_layer_rc -via V3 -resistance 2.362E-02
set_layer_rc -via V4 -resistance 1.621E-02
set_layer_rc -via V5 -resistance 1.624E-02
set_layer_rc -via V6 -resistance 1.142E-02
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# placement estimates
# Steiner wires have no layer, so these are fitted to the extraction's net capacitance and wire delay directly.
set_wire_rc -signal -resistance 3.67E-02 -capacitance 1.917E-01
set_wire_rc -clock -resistance 5.10E-02 -capacitance 1.49E-01
