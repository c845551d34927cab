# Clock tree settings and SRAM clock pins
source [file join [file dirname [info script]] setup.tcl]

# The platform's clock wire estimate is M2-like. The trunk and branches run
# on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

park_sram_clocks
