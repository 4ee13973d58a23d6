# Final netlist with antenna diodes

# Check the inputs
foreach name {NETLIST_ODB NETLIST_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "final_netlist: FAIL $name is not set"
    exit 1
  }
}
if { ![file readable $::env(NETLIST_ODB)] } {
  puts "final_netlist: FAIL $::env(NETLIST_ODB) cannot be read"
  exit 1
}
puts "final_netlist: reading $::env(NETLIST_ODB)"
read_db $::env(NETLIST_ODB)

# Leave out only the cells without a signal pin
# ORFS's 6_final.v also drops the antenna diodes, whose pins the SPEF names.
# Their nets then lose the diode's node and read as partly annotated.
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK ANALOG} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend removed [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "final_netlist: wrote $::env(NETLIST_OUT) without [llength $removed] cell types that have no signal pin"
