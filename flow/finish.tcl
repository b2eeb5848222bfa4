# Fill, final database, DEF, netlist and GDS, then timing on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 5_6_route_spacing

# Fill
# Plain fillers only: decap cells placed after routing can break the spacing
# of their M1 to the wires already there.
set fillers {}
foreach master $::env(FILL_CELLS) {
  if {[string match FILLER* $master]} {
    lappend fillers $master
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Final database, DEF and netlist
# All three are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# GDS
# The technology file names its LEFs relative to the DEF's folder, so it is
# written next to the DEF; from anywhere else the GDS loses its signal vias
# with only a warning.
set lyt $build/klayout.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $build
exec klayout -zz \
  -rd design_name=$::env(DESIGN_NAME) \
  -rd in_def=$build/6_final.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >& $build/6_final_gds.log

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# Timing after route, functional mode, at each corner
set_case_analysis 0 [get_ports scan_en]
set report $reports/final_timing.txt
file delete $report
foreach corner {slow fast} {
  tee -file $report -append "report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
  tee -file $report -append "report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1"
}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_power -scene slow}
tee -file $report -append {report_design_area}

# Static drop, fed at the M9 pins
# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner slow -error_file $reports/final_ir_VDD.rpt
analyze_power_grid -net VSS -corner slow -error_file $reports/final_ir_VSS.rpt
