# Bad input for the clock tree check: a copy of the routed database in which
# the hclk port register behind hresp has its clock pin moved from its leaf
# onto the hclk port's net, ahead of the whole tree, so that its arrival falls
# far from the other port registers' mean. The decoder's tree is untouched.
read_db $::env(DB_FILE)
set block [ord::get_db_block]

# hresp comes from a flop, perhaps through port buffers.
set net [[$block findBTerm hresp] getNet]
set register ""
for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}
if {$register eq ""} {
  puts "early_hclk_port_register: no register found behind hresp"
  exit 1
}

set clock_pin [$register findITerm CLK]
set leaf [[$clock_pin getNet] getName]
set root [[$block findBTerm hclk] getNet]
$clock_pin disconnect
$clock_pin connect $root
puts "early_hclk_port_register: [$register getName]/CLK moved from $leaf to [$root getName]"
write_db $::env(BAD_DB_FILE)
