set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out $out/reports

set_thread_count 8

# LIBRARIES
# SS corner. The first file sets the time unit (ps), so the macros, whose
# views are in ns, come last. LVT and RVT carry the logic and SLVT is offered
# for the late paths, held to a quarter of the cells by its leakage price.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
read_liberty {*}$libs

# CELL CHOICE
# Every flop must have a scan twin, so only DFFHQN (to SDFH) may be mapped.
# Scan flops and clock gates come from the RTL or the scan stage, never from
# mapping. The smallest drive strengths stay out, as on the platform, to keep
# pin access open in the crowded bands.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* ASYNC_DFF* DHLx* DLLx* SDF* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN RULES
# Registers keep their names, polarity and number, so that the RTL check can
# pair them, and the instantiated clock gates stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_layout_estimate -figures {leak_price 0.15}

read_rtl -top marias_brg -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

# REPORTS
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cell_usage.rpt
report_checks -path_count 20 > $out/reports/checks.rpt
write_register_record $out/reports/registers.rpt
write_netlist $out/synth.v
