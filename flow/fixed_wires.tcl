# ============================================================================
# fixed_wires.tcl
# Wires read as operations and encoded again
# ============================================================================

# The wire decoder gives no rectangle in Tcl, so the router's patches are
# read from the wire's own data (opcode 14 and three operands), in the order
# in which the decoder meets them. Layers, vias, terminals and rules are
# kept by name, so that a wire can be encoded again after the router has
# written the block back.
proc wire_ops {wire} {
  set name [[$wire getNet] getName]
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 0x1f}]
    # Mask colours, which the router writes as 0, are left out, and so are
    # the properties (opcode 12) that extraction sets on each shape.
    if {$opcode in {16 17} && [$wire getData $i] != 0} {
      error "fixed_wires: $name has opcode $opcode with value [$wire getData $i]"
    }
    if {$opcode == 14} {
      lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }

  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 {
        if {![llength $rects]} {
          error "fixed_wires: $name has more rectangles decoded than stored"
        }
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      default { error "fixed_wires: $name has decoder opcode $opcode" }
    }
  }
  if {[llength $rects]} {
    error "fixed_wires: $name has [llength $rects] rectangles that the decoder did not meet"
  }
  return $ops
}

# The operations without wire types and junction numbers, for comparison
proc wire_geometry {ops} {
  return [lmap item $ops {
    switch [lindex $item 0] {
      path { lrange $item 0 1 }
      junction - short - vwire { list [lindex $item 0] [lindex $item 2] }
      point - point_ext - via - tech_via { lreplace $item 1 1 }
      default { set item }
    }
  }]
}

# The net's wire encoded from the operations with every path of the given
# type, then read back and compared. A rule applies to the path before it.
proc encode_wire {net ops type} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set name  [$net getName]
  set wire  [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $ops $i]
    set rule {}
    if {$i + 1 < $count && [lindex $ops $i+1 0] eq "rule"} {
      lassign [lindex $ops $i+1] - rule_name layer_name
      set ndr [$block findNonDefaultRule $rule_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $rule_name]
      }
      if {$ndr eq "NULL"} {
        error "fixed_wires: $name has an unknown rule $rule_name"
      }
      set rule [list [$ndr getLayerRule [$tech findLayer $layer_name]]]
    }
    switch [lindex $item 0] {
      path     { $encoder newPath [$tech findLayer [lindex $item 1]] $type {*}$rule }
      junction { $encoder newPath [dict get $ids [lindex $item 1]] $type {*}$rule }
      short    { $encoder newPathShort [dict get $ids [lindex $item 1]] [$tech findLayer [lindex $item 2]] $type {*}$rule }
      vwire    { $encoder newPathVirtualWire [dict get $ids [lindex $item 1]] [$tech findLayer [lindex $item 2]] $type {*}$rule }
      point    { dict set ids [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 3]] }
      point_ext { dict set ids [lindex $item 1] [$encoder addPoint {*}[lrange $item 2 4]] }
      via      { dict set ids [lindex $item 1] [$encoder addVia [$block findVia [lindex $item 2]]] }
      tech_via { dict set ids [lindex $item 1] [$encoder addTechVia [$tech findVia [lindex $item 2]]] }
      rect     { $encoder addRect {*}[lrange $item 1 4] }
      iterm    { $encoder addITerm [[$block findInst [lindex $item 1]] findITerm [lindex $item 2]] }
      bterm    { $encoder addBTerm [$block findBTerm [lindex $item 1]] }
    }
  }
  $encoder end

  set encoded [wire_ops $wire]
  if {[wire_geometry $encoded] ne [wire_geometry $ops]} {
    error "fixed_wires: $name changed when encoded again"
  }
  foreach item $encoded {
    if {[lindex $item 0] in {path junction short vwire} && [lindex $item end] ne $type} {
      error "fixed_wires: $name kept a [lindex $item end] path"
    }
  }
}

proc fix_wire {net} {
  encode_wire $net [wire_ops [$net getWire]] FIXED
}
