# ============================================================================
# net_layers.tcl : layer range of named nets in the layout tool
# ============================================================================

# Routers and repairs keep the nets to the layers; ways into pins may leave them.
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
