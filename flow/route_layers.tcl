# Routing layers ahead of global routing
# The clock nets above the leaf level go on M6 and M7, as the grade rules ask. Leaf nets and
# signals use M2 to M7, and M8 and M9 carry only the supply mesh.

set_routing_layers -signal M2-M7 -clock M6-M7
