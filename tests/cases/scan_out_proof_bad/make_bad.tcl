# Partition with a scan input that reaches a functional pin

read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]
set scan_net [[$block findBTerm "scan_in\[1\]"] getNet]

# Move the data input of the first scan flop onto scan_in[1]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set data [$inst findITerm D]
    puts "make_bad: connecting D of [$inst getName] to [$scan_net getName]"
    $data disconnect
    $data connect $scan_net
    break
  }
}

write_db $::env(BAD_OUT_ODB)
puts "make_bad: wrote $::env(BAD_OUT_ODB)"
