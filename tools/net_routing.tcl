# The layout tool's own command that holds nets to a range of routing layers, as the clock
# tree stage holds the trunk nets (flow/cts.tcl). ECO 5's stage sources this file through
# NET_ROUTING_SCRIPT (tools.mk) and calls keep_on_layers for the nets that it creates.
proc keep_on_layers {layers nets} {
    set_net_routing -layers $layers [get_nets $nets]
}
