# Synthesis of one level

set out $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)

# Read the slow corner libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(NUM_CORES)
set_reset_inputs $::env(SYNTH_RESETS)

# Read the design
read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design $top

# Read the functional constraints
puts "synthesis: constraints $::env(SDC_FILE)"
read_sdc -read_dir /opt/signoff -read_dir $::env(PROJECT_ROOT)/flow/$::env(LEVEL) -read_dir $::env(PROJECT_ROOT)/constraints \
    $::env(SDC_FILE)

# Build the netlist with the stages that the equivalence check follows
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist $out/synth.v
puts "synthesis: netlist $out/synth.v"
