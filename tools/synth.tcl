# Synthesis of one level at the slow corner, with settings from tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(KIT_DIR)
set libs $kit/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# The RVT sequential library comes first: it sets the units (ps, fF) and gives the flops.
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $kit/setRC.tcl

# cells left out
# The platform's bars, the scan and gate cells (placed by hand or by the scan step), and
# DFFHQx4, which has no scan twin. LVT flops and the RVT buffers are read only for the
# clock gate and the port driver of the constraints.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DH* DL*
  DFF*_ASAP7_75t_L asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/*}

# SLVT only where timing needs it
# At the default price of leakage SLVT took 45% of the partition's cells; at 0.3 it took 12%
# for the same estimated slack.
set_layout_estimate -figures {leak_price 0.3}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_args [list -top $top -language 1800-2017]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
