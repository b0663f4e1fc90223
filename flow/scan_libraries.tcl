# Libraries for the sessions that time mode scan
#
# The clock gates' arc to GCLK has a when condition that OpenSTA takes as
# false once SE is held at 1, which leaves every register behind a gate
# untimed in mode scan: in run route-taps16-clean that hid 4,762 endpoints,
# among them the request FIFO words that the sign-off command timed at
# -3.7 ps of hold at FF. Each session that times mode scan (the hold repair
# after the tree and the closing ECO's chains) reads copies of the
# sequential libraries with that condition taken off the timing arcs, in
# its objects folder, and fails if a library holds no such arc.
proc read_scan_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *SEQ* [file tail $file]]} {
        set input [open $file]
        set text [read $input]
        close $input
        set removed [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
          $text {\1} text]
        if {$removed == 0} {
          error "scan_libraries.tcl: no clock gate arc with a when condition in $file"
        }
        set file $::env(OBJECTS_DIR)/scan_[file tail $file]
        set output [open $file w]
        puts -nonewline $output $text
        close $output
      }
      log_cmd read_liberty -corner $corner $file
    }
  }
}
