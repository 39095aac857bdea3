# Vicenza-DOA before global routing

# routing capacity
# The lane channel holds the densest logic between two walls of M4 bank pins.
# A tenth of each layer is kept back for pin access, in place of the platform's
# quarter, which left the channel a few tracks short on every layer.
set_global_routing_layer_adjustment M2-M7 0.10
