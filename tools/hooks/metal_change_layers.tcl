# Touched nets whose wire lies on the change's layers stay there, through the router's per-net
# layer setting. A clock leaf that a spare flop joins would otherwise take the clock layers.
set kept_nets {}
foreach name [dict keys $touched] {
  if {[llength [off_change_layers [find_net $name]]] == 0} {
    lappend kept_nets $name
  }
}
set_net_routing -layers Metal2-$change_top [get_nets $kept_nets]
