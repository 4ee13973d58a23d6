# Covariance partition test controls before repair

# Free the test controls from case analysis, so that repair_design buffers
# their nets by fanout, slew and capacitance. Held at a constant, the scan
# enable kept a single buffer for all 1,853 scan flops.
unset_case_analysis [get_ports {scan_en test_mode}]
