# Port drivers, loads and budgets, in ps and fF

# drivers and loads
# The timing views are written with saq_port_drivers at 0, since a model
# writer can count the clock port's driver into every arc.
if {![info exists saq_port_drivers] || $saq_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is
# built, so every delay below goes through at_mean_arrival.
source /opt/signoff/sdc.tcl

# The layout flow's scan-mode scenes pad input hold with saq_input_hold_pad
# (ps). Their port reference register is picked in a session with both
# corners loaded, where sign-off picks one for each corner, and a routed 1.3
# layout read 8.4 ps more hold on scan_in[4] at FF in the flow than in
# sign-off. Sign-off leaves it unset.
set input_min 0
if {[info exists ::saq_input_hold_pad]} {
  set input_min [expr {-$::saq_input_hold_pad}]
}

# In the scan modes tck times every port.
if {$saq_scan_mode} {
  set core [at_mean_arrival tck]
  set bus [at_mean_arrival tck]
} else {
  set core [at_mean_arrival clk_core]
  set bus [at_mean_arrival hclk]
}
set test [at_mean_arrival tck]

# pixel stream, frame fetch adjacent
set pixel_in [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core -max 320 $pixel_in
set_input_delay {*}$core -min $input_min $pixel_in
set_output_delay {*}$core -max 320 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# record, mode decision across the pipe
set_input_delay {*}$core -max 455 [get_ports rec_ready]
set_input_delay {*}$core -min $input_min [get_ports rec_ready]
set record_out [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -max 455 $record_out
set_output_delay {*}$core -min 0 $record_out

# rate target
set_input_delay {*}$core -max 410 [get_ports {rt_target[*]}]
set_input_delay {*}$core -min $input_min [get_ports {rt_target[*]}]

# AHB-Lite slave
# hresetn is released on an hclk edge and is timed like the other bus inputs.
set bus_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus -max 1000 $bus_in
set_input_delay {*}$bus -min $input_min $bus_in
set_output_delay {*}$bus -max 1000 $bus_out
set_output_delay {*}$bus -min 0 $bus_out

# TAP and scan
set test_in [get_ports {tms tdi scan_mode}]
set test_out [get_ports {tdo scan_out[*]}]
set_input_delay {*}$test -max 3000 $test_in
set_input_delay {*}$test -min $input_min $test_in
set_output_delay {*}$test -max 3000 $test_out
set_output_delay {*}$test -min 0 $test_out

# scan inputs
# The layout flow times each chain's input against the clock of its chain, so
# that the first link gets hold repair. The sign-off modes time them against
# tck.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set bus_scan_in [get_ports {scan_in[15]}]
if {$saq_mode eq "flow"} {
  set_input_delay {*}$core -max 0 $core_scan_in
  set_input_delay {*}$core -min $input_min $core_scan_in
  set_input_delay {*}$bus -max 0 $bus_scan_in
  set_input_delay {*}$bus -min $input_min $bus_scan_in
} else {
  set_input_delay {*}$test -max 3000 [get_ports {scan_in[*]}]
  set_input_delay {*}$test -min $input_min [get_ports {scan_in[*]}]
}

# scan enable
# The layout flow leaves scan_en free and times it against clk_core, so that
# its buffer tree reaches every scan flop within a core cycle and the chains
# get hold repair. The sign-off modes time it against tck.
if {$saq_mode eq "flow"} {
  set enable $core
  set enable_max 0
} else {
  set enable $test
  set enable_max 3000
}
set_input_delay {*}$enable -max $enable_max [get_ports scan_en]
set_input_delay {*}$enable -min $input_min [get_ports scan_en]
