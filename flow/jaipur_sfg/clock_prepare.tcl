# Clock tree settings, SRAM clock pins and leaf drivers
source [file join [file dirname [info script]] setup.tcl]

# The platform's clock wire estimate is M2-like. The trunk and branches run
# on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5

drive_sram_clocks
split_clock_gates
split_free_registers
build_core_trunk
