# ============================================================================
# netlist_paths.tcl
# Instance paths of a module in the synthesized netlist
# ============================================================================

# The flow's database is flat, so the wrappers' instances are found in the
# hierarchical netlist that synthesis wrote. Each path comes back as the
# prefix that the flat database gives the names of the cells inside it.
proc module_paths {netlist top module} {
  set channel [open $netlist r]
  set children {}
  set current ""
  while {[gets $channel line] >= 0} {
    if {[string index $line end] ne "(" && ![string match "module *" $line]} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
      set current [string trimleft $name \\]
      dict set children $current {}
    } elseif {$current ne "" && [regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name]} {
      dict lappend children $current [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }
  close $channel
  if {![dict exists $children $top]} {
    error "module_paths: no module $top in $netlist"
  }

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item parent prefix
    foreach child [dict get $children $parent] {
      lassign $child type name
      if {![dict exists $children $type]} {
        continue
      }
      set path "$prefix[string map {[ \\[ ] \\]} $name]"
      if {$type eq $module} {
        lappend found $path
      }
      lappend pending [list $type "$path/"]
    }
  }
  return $found
}
