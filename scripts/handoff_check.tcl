# Hand-off timing view check

set design $::env(DESIGN_NAME)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set library ${design}_$corner

# Instantiate the view in a probe with its clock and one output
read_liberty $::env(CHECK_VIEW)
set probe $::env(CHECK_WORK)/probe_$corner.v
set handle [open $probe w]
puts $handle "module handoff_probe (clk, out);"
puts $handle "  input clk;"
puts $handle "  output out;"
puts $handle "  $design u_view (.clk(clk), .${output}(out));"
puts $handle "endmodule"
close $handle
read_verilog $probe
link_design handoff_probe
create_clock -name clk -period 1000 [get_ports clk]

# Take the latest clock-to-output delay of each edge over the view's arcs
with_output_to_variable arcs [list report_edges -from u_view/clk -to u_view/$output]
set worst {rise 0 fall 0}
foreach {-> edge early late} [regexp -all -inline -line {^\s*\^ -> ([v^]) ([-0-9.]+):([-0-9.]+)} $arcs] {
    set key [expr {$edge eq "^" ? "rise" : "fall"}]
    dict set worst $key [expr {max([dict get $worst $key], $late)}]
}
if {[dict get $worst rise] <= 0 || [dict get $worst fall] <= 0} {
    puts "check: FAIL, $library has no clock-to-output arc from clk to $output"
    exit 1
}
puts "check: $library clk ^ -> $output rise [dict get $worst rise] fall [dict get $worst fall] ps"

# Read the level's netlist beside the view and compare the ports
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
set pins {}
foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus]} {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
}
set differ 0
foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [get_property $port direction]} {
        puts "check: $name differs between the netlist and $library"
        incr differ
    }
}
if {$differ || [dict size $pins] != [llength [get_ports *]]} {
    puts "check: FAIL, $library has [dict size $pins] pins, the netlist [llength [get_ports *]] ports, $differ differ"
    exit 1
}
puts "check: $library loads with the netlist, [dict size $pins] pins match its ports"
