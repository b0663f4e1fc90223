# Detailed routing of the closing ECO
#
# A session of its own reads the ECO's database after global routing
# (5_eco_grt.odb) and routes the nets that the ECO took the wires off, with
# the flow's router settings. The router can stop on a pin without an
# access point (DRT-1231) on a net that the ECO did not touch. Its error
# names only the message, so the router's output is kept to find the pin,
# whose net is added to eco_clear_nets.txt and loses its wires when the
# Makefile starts this session again from the same database. In run
# route-taps16-clean a second detailed_route in the session that had
# stopped stayed at 391 violations from its seventh iteration to its 64th,
# while the first had been converging; a new session starts the router
# from the database alone. The filler cells go back in after routing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(RESULTS_DIR)/5_eco_grt.odb
if {![grt::have_routes]} {
  error "eco_route.tcl: 5_eco_grt.odb holds no global routes"
}
set block [ord::get_db_block]

set clear_file $::env(RESULTS_DIR)/eco_clear_nets.txt
set cleared {}
if {[file exists $clear_file]} {
  set stream [open $clear_file]
  set cleared [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach name $cleared {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route.tcl: eco_clear_nets.txt names $name, which is no net"
  }
  puts "eco_route: wires taken off $name, named by DRT-1231 in an earlier attempt"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

proc eco_inaccessible_nets {output} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "eco_route.tcl: DRT-1231 names $name, which is no connected pin"
    }
    lappend nets [[$pin getNet] getName]
  }
  return [lsort -unique $nets]
}

# A stale report cannot pass: it is deleted before routing.
file delete $::env(REPORTS_DIR)/5_eco_drc.rpt
utl::teeStringBegin
set failed [catch {log_cmd detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
if {$failed} {
  set nets [eco_inaccessible_nets $output]
  set new [lmap net $nets {expr {$net in $cleared ? [continue] : $net}}]
  if {[llength $new] > 0} {
    set stream [open $clear_file a]
    foreach net $new {
      puts $stream $net
    }
    close $stream
    error "eco_route.tcl: DRT-1231 on [join $new {, }], added to eco_clear_nets.txt for the next attempt"
  }
  error $message
}
if {![design_is_routed]} {
  error "eco_route.tcl: the design has unrouted nets"
}

# The router ends after its last iteration even with violations left, as
# it did with 391 in run route-taps16-clean, so the ECO fails on any. The
# report is written empty when none are left.
set stream [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations > 0} {
  error "eco_route.tcl: $violations routing violations left, listed in 5_eco_drc.rpt"
}

# filler and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
