# Global route settings of the derivative

source $::env(CORE_SCRIPTS)/global_route.tcl

# Give Metal3 more of its tracks
# With 0.5 the repairs after the first route left single gcell edges one
# track over along the macro rows' pin edges, where the SRAMs' pins meet
# the strips of registers beside them.
set_global_routing_layer_adjustment Metal3 0.4
