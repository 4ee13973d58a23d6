# Test controls before repair

# Free the test controls from case analysis, so that repair_design buffers
# their nets by fanout, slew and capacitance. Held at a constant, scan_en
# kept one buffer for all 6,868 scan flops of the top.
unset_case_analysis [get_ports {scan_en test_mode}]
