# Net names on the final database
#
# A net that shares its name with an instance makes the written Verilog
# illegal. The clock-tree hook of commit df2d1cc named each macro clock
# buffer and its output net alike, so such nets get the suffix _net, as the
# hook now names them, and the netlist, DEF and SPEF are written again. The
# wires and the GDS do not change. On a database without such nets the
# script changes nothing.

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "final_names.tcl: ${name}_net exists already"
  }
  $net rename ${name}_net
  puts "final_names: net $name renamed ${name}_net"
  incr renamed
}
if {$renamed == 0} {
  puts "final_names: no net shares a name with an instance"
  exit
}

write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FINAL_VERILOG)

# parasitics
# The same extraction as the flow's final report, so the SPEF carries the
# new names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
