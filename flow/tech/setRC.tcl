# Wire parasitics before routing

# Routing layers, in kohm/um and pF/um
# Resistance is the extraction rules' nominal sheet resistance over the minimum
# width. Metal2 reads 0.46 ohm/um against 0.44, because its many short pin
# connections add their ends to OpenRCX's wire. Capacitance on Metal2 to Metal5
# is OpenRCX's mean per micrometre of the partition's routed wire, coupling
# included, which the kit's single-wire values do not predict. Metal1 and
# TopMetal1 carry no routed signal there and take the tech LEF's values.
set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 6.878E-05
set_layer_rc -layer Metal2 -resistance 4.600E-04 -capacitance 1.372E-04
set_layer_rc -layer Metal3 -resistance 4.400E-04 -capacitance 1.655E-04
set_layer_rc -layer Metal4 -resistance 4.400E-04 -capacitance 1.223E-04
set_layer_rc -layer Metal5 -resistance 4.400E-04 -capacitance 1.517E-04
set_layer_rc -layer TopMetal1 -resistance 1.098E-05 -capacitance 1.109E-04

# Placement estimates, the layers weighted by their share of the routed wire
set_wire_rc -signal -resistance 4.450E-04 -capacitance 1.480E-04
set_wire_rc -clock -resistance 4.450E-04 -capacitance 1.417E-04

# Vias, as the tech LEF gives them to OpenRCX
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03
