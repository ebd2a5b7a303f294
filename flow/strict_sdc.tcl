# Strict object queries

# Stop on any query in the constraints that matches nothing, where OpenSTA would only warn
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::unchecked_$query
  catch {rename ::$query ""}
  set body [format {
    set found [::sta::unchecked_%s {*}$args]
    if {$found eq ""} {
      error "%s $args matches nothing"
    }
    return $found
  } $query $query]
  proc ::sta::$query {args} $body
  proc ::$query {args} $body
}
