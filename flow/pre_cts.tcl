# BEFORE THE CLOCK TREE
# Clock gates move beside their registers (flow/gate_placement.tcl), and the
# SRAMs' clock pins leave the clock net until the tree is built
# (flow/sram_clocks.tcl).
source $::env(TRK_ROOT)/flow/gate_placement.tcl
::place_gates_at_registers
source $::env(TRK_ROOT)/flow/sram_clocks.tcl
