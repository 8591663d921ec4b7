# Global route layer adjustments of the route stage

# Derate Metal2 and Metal3 harder than the floorplan's settings, to leave the detailed router
# room beside the cell pins. The placer keeps the floorplan's values. The tree stage routes
# with the same values when it times the tree on a global route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
