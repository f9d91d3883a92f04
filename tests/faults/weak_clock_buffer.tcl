# ============================================================================
# weak_clock_buffer.tcl
# Deliberate test bug: the busiest clock buffer made the weakest
# ============================================================================

# Run in OpenROAD from the project's root. Of the buffers that drive clock
# nets, the one with the most loads becomes a BUFx2, whose slow edge at
# those loads and whose late arrival the clock tree check must report as
# clock slew and skew.

read_db build/final.odb
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set busiest ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $most} {
      set most $loads
      set busiest $inst
    }
  }
}
if {$busiest eq ""} {
  puts "weak_clock_buffer: no buffer drives a clock net"
  exit 1
}

set old [[$busiest getMaster] getName]
$busiest swapMaster $weak
write_db build/final.odb
puts "weak_clock_buffer: [$busiest getName] with $most loads from $old to BUFx2_ASAP7_75t_R"
