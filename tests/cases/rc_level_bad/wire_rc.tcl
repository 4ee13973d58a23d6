# A level's wire values with one wrong layer, for make rc-correlation-level-bad
# Metal4's capacitance is half the platform's, so the correlation of the
# routed partition must fail on Metal4 once this file is read after the
# platform's values.
set_layer_rc -layer Metal4 -resistance 4.400E-04 -capacitance 0.611E-04
