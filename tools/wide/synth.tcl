set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT is read first, so it sets the units and gives the registers. SLVT adds faster logic only.
set lvt [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]]
set slvt [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_2*.lib*]]
read_liberty {*}$lvt
read_liberty {*}$slvt

# Macros come last, since their Liberty files are in ns and pF.
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x128.lib
foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x128.lef

set_dont_use $::env(DONT_USE_CELLS)

# REGISTERS
# Registers keep their names and polarity, so the sign-off comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design $top

# Every clock gate sits in the wrapper as u_icg. One that is always enabled would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
# Paths between registers get 5% more derate than the SDC gives, to leave room for routed wires that the estimate
# misses. At the slice, the merge loop lost about 110 ps from placement to global routing.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -stages $results/stages

# REPORTS
report_results > $results/results.txt
report_estimate -path_count 4 > $results/estimate.txt
report_checks -path_count 20 > $results/paths.txt
report_cell_usage -flat > $results/cells.txt
report_check_types -violators > $results/electrical.txt
report_self_check > $results/self_check.txt

write_netlist $results/$top.v
write_register_record $results/registers.tsv
