# ============================================================================
# weak_clock_buffer.tcl
# Deliberate test bug: the clock root made a weak delay cell
# ============================================================================

# Run in OpenROAD from the project's root. The buffer that drives the first
# net of clk's tree with more than one load, the root's net, becomes the
# weak delay cell HB1xp67, whose slow edge there and late arrival at every
# register the clock tree check must report as clock slew and insertion
# delay. Earlier choices let the check pass on T8: the buffer with the most
# loads was a 16-register cluster buffer, which a BUFx2 still drove at
# 57.4 ps, and a BUFx2 at the root added only 9.7 ps.

set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/final.odb"}]
read_db $database
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

set net [[$block findBTerm clk] getNet]
set root ""
while {$root eq ""} {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] > 1 && $driver ne ""} {
    set root $driver
  } elseif {[llength $loads] == 1 && [regexp {^(BUF|CLKBUF)} [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  } else {
    puts "weak_clock_buffer: no buffered root on clk"
    exit 1
  }
}

set old [[$root getMaster] getName]
$root swapMaster $weak
write_db $database
puts "weak_clock_buffer: [$root getName] from $old to HB1xp67_ASAP7_75t_L, driving [$net getName]"
