# Functional ECO commands of laypnr

# Open the session of edits before the netlist changes, so that the edits' cells and nets can be followed.
proc eco_open_edits {} {
  follow_edits
}

# Change the routed design until its registers and ports get the signals of the new netlist, keeping every cell
# that still serves; new cells get a place near their loads and drivers, not yet a legal one.
proc eco_take_netlist {file} {
  return [update_netlist $file]
}

# Place the cells that changed, route the nets that changed, extract, and close the session.
proc eco_place_and_route {route_args} {
  set result [follow_edits -detailed -route_args $route_args]
  global_route -end_incremental
  return $result
}
