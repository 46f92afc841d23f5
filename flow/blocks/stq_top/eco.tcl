# Top ECO steps on the routed database

# markers the detailed router left
set router_left [finish_route]
puts "eco: $router_left router violations left after mending"

# Setup, hold, slew and capacitance on extracted wires, both modes and
# corners; each round is routed and extracted again, and a round that
# makes things worse is undone. Extraction refuses a layout with shorts,
# so with markers left the repair is not tried and the stage fails later.
if {$router_left == 0} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
} else {
  puts "eco: no repair on extracted wires, since the route is not clean"
}
