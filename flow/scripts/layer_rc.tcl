# ============================================================================
# layer_rc.tcl : layer RC of the bank's global-route estimate
# ============================================================================

# Fitted on run bank route 03 by scripts/rc_fit.py: least squares of the
# extracted net capacitance (32,389 signal nets) and of the extracted
# resistance from driver to load (80,060 pins) against the estimate split
# by layer. The values therefore fold in detour, pin access and the routed
# vias. M1 carries no global route and M7 none in the bank, so both keep the
# platform's values, as do the vias, which equal sign-off's.

# Layers
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 5.3930E-02  -capacitance 1.4387E-01
set_layer_rc -layer M3 -resistance 4.1860E-02  -capacitance 1.8321E-01
set_layer_rc -layer M4 -resistance 1.9790E-02  -capacitance 1.9328E-01
set_layer_rc -layer M5 -resistance 1.8440E-02  -capacitance 1.3549E-01
set_layer_rc -layer M6 -resistance 1.0370E-02  -capacitance 1.5589E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

# Placement estimates
# These stay the platform's: on the same database the placement estimate
# read +9.6 ps with them against +10.0 ps extracted, and +2.9 ps with the
# fitted layers' mean. cts_pre.tcl replaces the clock value with M5's.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock  -resistance 5.13971E-02 -capacitance 1.44549E-01

# Vias
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
