# Covariance partition repair at global route

source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/setup.tcl

# Buffer every SRAM input whose driver stands far from its pin
# The SRAM address and data nets run up to 900 um from the logic band, and at
# sign-off's slow corner the extracted wire carries 12% more capacitance than
# the estimate here. A far address pin came out 0.06 ns over the macro's slew
# limit. A buffer beside the pin takes the macro's load off the long wire.
set sram_input_reach 300.0
set sram_input_buffer sg13g2_buf_4
set sram_input_offset 15.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize once first, so that insert_buffer finds the detailed placer's grid
detailed_placement
set far_input [expr { round($sram_input_reach * $dbu) }]
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr { abs([$pin_box xCenter] - [$driver_box xCenter]) + abs([$pin_box yCenter] - [$driver_box yCenter]) }]
    if { $distance <= $far_input } {
      continue
    }
    # Start the buffer in the band beyond the keep-out, since the legalizer stops on a point inside the macro
    set macro_box [$inst getBBox]
    set step [expr { [$pin_box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -$sram_input_offset : $sram_input_offset }]
    incr buffered
    insert_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -buffer_cell $sram_input_buffer -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered \
      -location [list [expr { [$pin_box xCenter] / double($dbu) }] [expr { [$pin_box yCenter] / double($dbu) + $step }]]
  }
}
puts "route: $buffered SRAM inputs buffered beside their pins"

# Repair with global-route parasitics, hold in both modes
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_hold_in_both_modes
keep_port_drives

# Legalize the new cells, join the port diodes to their ports' nets, and
# route the nets
global_route -start_incremental
detailed_placement
source [file dirname [info script]]/port_diodes.tcl
port_diodes_join
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Add diodes where the global routes break the antenna rules
repair_antennas -iterations 5

# Add diodes at SRAM inputs where the checker's ratio and the ratio inside
# the macro together come within 20% of the limit (flow/tech/sram_diodes.tcl)
source [file dirname [info script]]/../tech/sram_diodes.tcl
place_sram_pin_diodes sram_pin_diode 20 $::env(ADDITIONAL_LEFS) $sram_input_offset
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
