# ============================================================================
# area_by_unit.tcl
# Cells, flops and area of each unit
# ============================================================================

# Reads the synthesized hierarchical netlist AREA_NETLIST and writes two
# reStructuredText tables to AREA_TABLE: one row for each module among the
# top's children, and one for each module inside the unit AREA_EXPAND. Area
# is the Liberty area of the standard cells, and the LEF footprint that
# placement uses is printed beside its total. SRAMs are counted apart. The
# exit status is 1, and no table is written, when the netlist is missing, a
# cell has no Liberty, or the rows do not add up to the netlist.

set netlist $::env(AREA_NETLIST)
if {![file isfile $netlist]} {
  puts "area_by_unit: FAIL, no netlist at $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $netlist

# The hierarchical link keeps each module's instances apart, so a unit's
# cells are found by query instead of by name.
link_design -hier $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getTopModule]

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------

# A flop is a cell of a type that the timer finds edge triggered. SRAMs
# are registers to it as well, and are counted apart.
set flop_masters {}
foreach register [all_registers -cells -edge_triggered] {
  dict set flop_masters [get_property $register ref_name] 1
}

set ::missing {}
set ::cell_area {}
proc master_area {master} {
  set name [$master getName]
  if {![dict exists $::cell_area $name]} {
    set lib_cells [get_lib_cells -quiet */$name]
    if {![llength $lib_cells]} {
      lappend ::missing $name
      dict set ::cell_area $name 0.0
    } else {
      dict set ::cell_area $name [get_property [lindex $lib_cells 0] area]
    }
  }
  return [dict get $::cell_area $name]
}

# Figures of a list of leaf instances: cells, flops, area, footprint, SRAMs
proc figures {insts} {
  global flop_masters dbu
  set cells 0
  set registers 0
  set area 0.0
  set footprint 0.0
  set srams 0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr srams
      continue
    }
    incr cells
    if {[dict exists $flop_masters [$master getName]]} {
      incr registers
    }
    set area [expr {$area + [master_area $master]}]
    set footprint [expr {$footprint + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return [list $cells $registers $area $footprint $srams]
}

proc add {total figures} {
  set sum {}
  foreach a $total b $figures {
    lappend sum [expr {$a + $b}]
  }
  return $sum
}

# Yosys names a parameterized module $paramod, a hash and the module's name,
# and the hierarchical link adds the instance name to every copy after the
# first.
proc module_name {modinst} {
  set name [[$modinst getMaster] getName]
  set suffix _[$modinst getName]
  if {[string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
    set name [string range $name 0 end-[string length $suffix]]
  }
  regexp {^\$paramod[^\\]*\\+([A-Za-z_][A-Za-z0-9_]*)} $name -> name
  return $name
}

# Rows of a module: its children grouped by module, largest first, then its
# own cells
proc rows {module own_label} {
  set groups {}
  foreach child [$module getChildren] {
    set name [module_name $child]
    if {![dict exists $groups $name]} {
      dict set groups $name [list 0 {0 0 0.0 0.0 0}]
    }
    lassign [dict get $groups $name] count total
    set total [add $total [figures [[$child getMaster] getLeafInsts]]]
    dict set groups $name [list [incr count] $total]
  }
  set rows {}
  dict for {name group} $groups {
    lassign $group count total
    lappend rows [concat [list $name $count] $total]
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set own [figures [$module getInsts]]
  if {[lindex $own 0] || [lindex $own 4]} {
    lappend rows [concat [list $own_label ""] $own]
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

set unit_rows [rows $top "top-level cells"]
set total {0 0 0.0 0.0 0}
foreach row $unit_rows {
  set total [add $total [lrange $row 2 end]]
}
set netlist_figures [figures [$block getInsts]]

set expand $::env(AREA_EXPAND)
set expanded {}
foreach child [$top getChildren] {
  if {[module_name $child] eq $expand} {
    lappend expanded $child
  }
}
if {[llength $expanded] != 1} {
  puts "area_by_unit: FAIL, [llength $expanded] instances of $expand at the top"
  exit 1
}
set expanded_module [[lindex $expanded 0] getMaster]
set part_rows [rows $expanded_module "own cells"]
set part_total {0 0 0.0 0.0 0}
foreach row $part_rows {
  set part_total [add $part_total [lrange $row 2 end]]
}
set expanded_figures [figures [$expanded_module getLeafInsts]]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc grouped {number} {
  set text [format %d $number]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc table {rows total total_label} {
  set widths {22 9 7 6 10 5}
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set pattern "%-22s  %9s  %7s  %6s  %10s  %5s"
  set lines [list $rule [format $pattern Module Instances Cells Flops "Area (um2)" SRAMs] $rule]
  foreach row [concat $rows [list [concat [list $total_label ""] $total]]] {
    lassign $row name count cells registers area footprint srams
    lappend lines [format $pattern $name $count [grouped $cells] [grouped $registers] \
      [grouped [expr {round($area)}]] $srams]
  }
  lappend lines $rule
  return $lines
}

set lines [list ".. Generated by make area-table (scripts/area_by_unit.tcl) from [file tail $netlist]" ""]
set lines [concat $lines [table $unit_rows $total total]]
lappend lines ""
set lines [concat $lines [table $part_rows $part_total $expand]]

foreach line $lines {
  puts "area_by_unit: $line"
}
lassign $netlist_figures cells registers area footprint
puts [format "area_by_unit: Liberty area %.3f um2, LEF footprint %.3f um2" $area $footprint]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Counts must match exactly, areas to rounding.
proc same {figures other} {
  foreach a $figures b $other {
    if {abs($a - $b) > 1e-6 * max(1.0, abs($a))} {
      return 0
    }
  }
  return 1
}

set faults 0
if {[llength $::missing]} {
  puts "area_by_unit: no Liberty area for [lsort -unique $::missing]"
  incr faults
}
if {![same $total $netlist_figures]} {
  puts "area_by_unit: the units give $total, the netlist $netlist_figures"
  incr faults
}
if {![same $part_total $expanded_figures]} {
  puts "area_by_unit: the parts of $expand give $part_total, the unit $expanded_figures"
  incr faults
}
if {[lindex $netlist_figures 0] == 0} {
  puts "area_by_unit: the netlist holds no cells"
  incr faults
}
if {$faults} {
  puts "area_by_unit: FAIL"
  exit 1
}

set output [open $::env(AREA_TABLE) w]
puts $output [join $lines \n]
close $output
puts "area_by_unit: PASS, [grouped [lindex $total 0]] cells and [lindex $total 4] SRAMs in [llength $unit_rows] rows"
