# Placement and global routing both read these. The platform's adjustment
# of 0.05 leaves too little room for detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
