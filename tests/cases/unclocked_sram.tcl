# Bad input for the clock tree check: a copy of the routed database with one
# SRAM clock pin taken off its net.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    [$inst findITerm clk0] disconnect
    puts "unclocked_sram: [$inst getName]/clk0 disconnected"
    break
  }
}
write_db $::env(BAD_DB_FILE)
