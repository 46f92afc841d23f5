# Bank ECO steps on the routed database

# Clock trunk nets off their clock layers (M5/M6) are routed again. On the
# release 1.1 candidate run the bank's rule checker found one
# (clknet_1_0_0_clk, a 0.12 um M4 piece away from its pins), which failed
# make signoff. The route stage ends clean here; with router markers left
# the step is not tried, and the stage's reports show them.
source flow/lib/clock_layers.tcl
set ::clock_layer_pass ""
set router_left [finish_route]
puts "eco: $router_left router violations after the route stage"
if {$router_left == 0} {
  set clock_layer_left [route_clock_layers 3]
  puts "eco: $clock_layer_left trunk nets leave their clock layers"
}
