# Trunk nets of the clock tree: the router takes them first and holds each to the
# length that the route stage gives it in clock_route_limits.
dict for {net length} $clock_route_limits {
  set_net_routing -max_length $length [get_nets $net]
}
