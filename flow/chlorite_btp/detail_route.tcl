# Chlorite-BTP, before detailed routing

# Antenna checks and repair rounds from 10% under each limit, until the
# stage's POST_DETAIL_ROUTE_TCL
source [file dirname [file normalize [info script]]]/../tech/antenna_margin_on.tcl

# Route the register file's gated clock nets without the double-spacing rule
# The tree builder gives its nets a non-default rule of double spacing on
# Metal2 to Metal4 (CTS_NDR_*, 194 nets in release-5b). The register file's
# gated phase clocks fan out in its corner by the notch, the densest window
# of the top (75% of its area in cells at global route), and release-5b's
# router held 7 markers there from its 12th iteration to at least its 21st,
# every one on Metal2 between a root net of those clocks
# (clknet_0_u_register_file.g_phase[*].phase_clk) and a neighbour. The rule
# is taken off those nets only; the rest of the tree keeps it. The rule sets
# spacing only, not width, so the nets keep their resistance; the clock ECO
# after routing times every clock pin's slew at the typical corner again.
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  if { [string match {*u_register_file.g_phase*phase_clk*} [$net getName]] } {
    $net setNonDefaultRule NULL
    incr freed
  }
}
if { $freed == 0 } {
  error "detail_route: no gated clock net of the register file carries a non-default rule"
}
puts "detail_route: $freed gated clock nets of the register file routed without the double-spacing rule"
