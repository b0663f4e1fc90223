# Scan flops, then the constraints once more
source [file join [file dirname [info script]] scan_swap.tcl]

# The swap rebuilds every flop, and OpenSTA drops a deleted instance from
# each exception that named it. The tap multicycle path would then cover all
# of clk_half, so the constraints are cleared and read again by name.
sta::clear_sta
read_sdc $::env(PURSLANE_SDC)
