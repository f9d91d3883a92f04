# ============================================================================
# weak_clock_buffer.tcl
# Deliberate test bug: the first clock buffer made the weakest
# ============================================================================

# Run in OpenROAD from the project's root. The buffer that the clk port
# drives becomes a BUFx2, whose slew and delay on the trunk the clock tree
# check must report.

read_db build/final.odb
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    set old [[$inst getMaster] getName]
    $inst swapMaster $weak
    write_db build/final.odb
    puts "weak_clock_buffer: [$inst getName] from $old to BUFx2_ASAP7_75t_R"
    exit 0
  }
}
puts "weak_clock_buffer: no buffer on the clk port's net"
exit 1
