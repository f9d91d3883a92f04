# ============================================================================
# eco_patch.tcl
# Changed cones copied into the routed database
# ============================================================================

# Sourced by eco.tcl with the block loaded. ECO_CONES (from eco_cones.py)
# lists the patched netlist's new registers, the cells of every changed
# cone and the endpoints that they drive. Registers, ports and macro pins
# are found by name, and every copied cell and net gets a name of its own.

source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Registers by their name without Yosys's cell suffix
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set registers $base $inst
  } elseif {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_patch: no register, clock gate or macro $name in the database"
  }
  return [dict get $::registers $name]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# An input port's net is taken behind its input buffer, as the frozen
# logic takes it.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# The net of a reference, creating the copied cells' nets and tie cells
set ::new_nets {}
set ::ties {}
proc reference_net {kind args} {
  switch $kind {
    net {
      set name [lindex $args 0]
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block "eco_[string range $name 8 end]"]
      }
      return [dict get $::new_nets $name]
    }
    port {
      return [port_net [lindex $args 0]]
    }
    seq {
      lassign $args name pin
      set iterm [pin_of [register $name] $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "eco_patch: $name/$pin drives no net"
      }
      return [$iterm getNet]
    }
    const {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set index [llength $::ties]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_$index"]
      set net [odb::dbNet_create $::block "eco_tie_net_$index"]
      [pin_of $tie [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
      lappend ::ties $tie
      set ::is_new($tie) 1
      return $net
    }
  }
  error "eco_patch: unknown reference $kind"
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each takes the scan twin of its flop, and the clock net and scan enable
# of a register that the patched netlist clocks from the same pin (one of
# its own cone where there is one).
set ::new_registers {}
foreach item $eco_registers {
  lassign $item name master pins clock_from
  set twin [string map {DFFHQN SDFH} $master]
  if {[$db findMaster $twin] eq "NULL"} {
    error "eco_patch: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict set registers [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst
  lappend ::new_registers $inst
  set ::is_new($inst) 1
  [pin_of $inst QN] connect [odb::dbNet_create $block "eco_[regsub {\$_[A-Z0-9_]+_$} $name {}]_qn"]
  dict set ::register_pins $name $pins
  set neighbour [register $clock_from]
  foreach pin {CLK SE} {
    [pin_of $inst $pin] connect [[pin_of $neighbour $pin] getNet]
  }
  dict set ::clock_neighbours $name $neighbour
}

# ----------------------------------------------------------------------------
# Copied cells
# ----------------------------------------------------------------------------

set ::copied {}
foreach item $eco_cells {
  lassign $item name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco_patch: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  if {$inst eq "NULL"} {
    error "eco_patch: $name exists already"
  }
  lappend ::copied $inst
  set ::is_new($inst) 1
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    if {[lindex $pin 1] eq "out"} {
      [pin_of $inst $pin_name] connect [reference_net net [lindex $pin 2]]
    } else {
      [pin_of $inst $pin_name] connect [reference_net {*}[lrange $pin 1 end]]
    }
  }
}

# New registers' data pins, now that every net exists
foreach inst $::new_registers {
  foreach pin [dict get $::register_pins [$inst getName]] {
    set pin_name [lindex $pin 0]
    if {$pin_name eq "CLK"} {
      continue
    }
    [pin_of $inst $pin_name] connect [reference_net {*}[lrange $pin 1 end]]
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Each changed endpoint leaves its frozen cone for the copied one. The nets
# that it leaves are swept below.
set ::released {}
foreach item $eco_endpoints {
  lassign $item kind
  if {$kind eq "port"} {
    error "eco_patch: an output port's cone changed ([lindex $item 1]), which this script does not copy"
  }
  lassign $item - name pin
  set source [lrange $item 3 end]
  set inst [register $name]
  if {[info exists ::is_new($inst)]} {
    continue
  }
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net {*}$source]
  if {$old ne "NULL"} {
    lappend ::released $old
  }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A released net without loads goes, with its driver when the driver is a
# logic cell that drives nothing else; the driver's inputs are checked in
# turn. Registers, clock gates, macros and the clock tree stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set ::removed {}
set pending [lmap net $::released {$net getName}]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TAP|FILL|DECAP)} $master]} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$other ne $net && [loads $other] > 0} {
          set busy 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$busy} {
      continue
    }
    lappend ::removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  odb::dbNet_destroy $net
}

utl::info FLW 960 "eco_patch: [llength $::new_registers] registers and [llength $::copied] cells added, [llength $::ties] tie cells, [llength $eco_endpoints] endpoints moved, [llength $::removed] cells swept"
