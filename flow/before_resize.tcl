# scan_en free for the placement repair
# scan_en is a constant in both modes' SDC, so repair_design would leave its
# net, which reaches every scan flop, unbuffered. The flow times it from the
# clock tree on, and the repair after global routing then buffered it one
# rerouted buffer at a time (409 buffers in 50 minutes in run
# route-taps16-closure). Releasing it here gives the net a
# placed buffer tree before the clock tree and routing.
unset_case_analysis [get_ports scan_en]
