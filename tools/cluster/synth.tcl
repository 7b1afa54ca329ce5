# gatesyn tools/cluster/synth.tcl OUT_DIR CORE_LIB, run from the project root
lassign $argv out_dir core_lib
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Slow corner, LVT and RVT as in the cluster's layout. The hardened core is a
# cell of its own slow view, read last, since the first file sets the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $core_lib
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# CELLS
# Plain flops must have an SDFH twin for the scan swap, which DFFHQx4 lacks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# SOURCES
# Only the core's top module is read, as a black box for its ports, so that
# every mti_core instance is the hardened cell. MTI_RTL names another copy of
# the RTL folder, such as the ECO's patched one.
set rtl rtl
if {[info exists env(MTI_RTL)] && $env(MTI_RTL) ne ""} { set rtl $env(MTI_RTL) }
set common [lsearch -all -inline -not [lsort [glob $rtl/common/*.sv]] */mti_pkg.sv]
read_rtl -top mti_cluster -blackbox mti_core -ignore_assertions \
  $rtl/common/mti_pkg.sv {*}$common $rtl/core/mti_core.sv {*}[lsort [glob $rtl/cluster/*.sv]]

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The speed grade's constraints, constraints/1g0 for the 1.0 GHz grade.
set constraints constraints
if {[info exists env(MTI_CONSTRAINTS)] && $env(MTI_CONSTRAINTS) ne ""} { set constraints $env(MTI_CONSTRAINTS) }
read_sdc -read_dir /opt/signoff $constraints/cluster_func.sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/mti_cluster.v
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
