# Top whose crossing lockup latch also drives a functional D pin

read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_crossing_3]
if { $latch eq "NULL" } {
  puts "make_bad_top: no instance scan_lockup_crossing_3"
  exit 1
}
set latch_net [[$latch findITerm Q] getNet]

# Move the data input of the first top scan flop onto the latch's output
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set data [$inst findITerm D]
    puts "make_bad_top: connecting D of [$inst getName] to [$latch_net getName]"
    $data disconnect
    $data connect $latch_net
    break
  }
}

write_db $::env(BAD_OUT_ODB)
puts "make_bad_top: wrote $::env(BAD_OUT_ODB)"
