# Worst slack per clock at SS on a placed database, with placement parasitics
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [glob $libs/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $libs/fakeram7_128x64.lib
read_db $::env(REPORT_ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

foreach clock {clk_lane clk_half clk_qtr clk_ring} {
  set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  puts "WNS $clock [get_property $path slack]"
}
report_tns
report_checks -path_group clk_lane -format end -group_path_count 5
