# Router commands and messages of laypnr that the routing stages use, sourced by flow/route.tcl

# A global route, stopped when it overflows. Over the adjusted capacity the
# router may still use the tracks that the adjustment holds back for detailed
# routing, and it says so (GRT-9010). Without -allow_congestion it stops with
# an error where real tracks run out. Returns the tracks and gcell edges over
# the adjusted capacity.
proc checked_global_route {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "the global route overflows: $message"
  }
  set over {}
  foreach line [split $log \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $line -> edges tracks]} {
      set over [list $tracks $edges]
    } elseif {[regexp {GRT-9010\]} $line]} {
      error "unread global route summary: $line"
    }
  }
  # the router names no edge when none is over the adjusted capacity
  if {![llength $over]} {
    set over {0 0}
  }
  return $over
}

# whether the repaired design's global routes would route clean
proc routes_clean {report_file} {
  check_routability -report_file $report_file
}

# setup, hold and limit repair on the detailed routes, rerouted and extracted each round
proc repair_on_routes {setup_margin hold_margin extract_args design_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args \
    -design_args $design_args \
    -route_args $route_args
}

# opens and other faults in the routed wires
proc wiring_faults {} {
  check_wiring
}

