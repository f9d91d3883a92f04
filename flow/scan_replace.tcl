# ============================================================================
# scan_replace.tcl
# Plain flops replaced by their scan twins
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive, so that placement and its
# timing see the scan flops. Async-clear flops (DFFASRHQN) have no scan twin
# and stay out of the chains. Until the chains are stitched, SI takes the
# flop's own QN, which loads QN as a chain neighbour will.

set block [ord::get_db_block]
set db    [ord::get_db]

# The reset synchronizers' flops stay plain and out of the chains, since
# scan mode holds their outputs inactive anyway.
source [file join [file dirname [info script]] netlist_paths.tcl]
set ::reset_sync_paths [module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) reset_sync]
proc kept_out {name} {
  foreach path $::reset_sync_paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: scan_enable drives nothing"
}

set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match DFFHQN* $plain] || [kept_out [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [string map {DFFHQN SDFH} $plain]]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set chain_net [dict get $nets QN]
  if {$chain_net eq "NULL"} {
    set chain_net [dict get $nets D]
  }
  [$scan findITerm SI] connect $chain_net
  $scan setLocation {*}$location
  incr replaced
}

set left [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFFHQN*]]
utl::info FLW 902 "scan_replace: $replaced flops replaced, $left plain flops left"
set report [open $::env(REPORTS_DIR)/scan_replace.txt w]
puts $report "replaced $replaced"
puts $report "plain_left $left"
close $report
