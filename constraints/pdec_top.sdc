set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set core_period [expr {$sdc_mode eq "scan_shift" ? 10000 : 1000}]
set apb_period 10000

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
if {$sdc_mode eq "scan_shift"} {
    # Shift mode opens every clock gate, holds the scan muxes on the chains and the resets inactive.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode holds the scan muxes on the data and lets the synchronized resets through.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CROSSINGS
# APB requests and core acknowledges cross through two-flop synchronizers, and their words are held stable meanwhile.
# Each crossing is bounded to one core period, so that a word settles well before its request is seen, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RAW RESETS
# The raw resets are asynchronous inputs and reach only the clears of their synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_max_delay -ignore_clock_latency -from [get_ports presetn] 1000
set_false_path -hold -from [get_ports {rst_n presetn}]

# PORT BUDGETS
# Scan ports get a fifth of their clock's period, and in shift mode every port does.
# Chain 17 holds the APB side's flops, and the other chains the core's.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set shift [expr {$sdc_mode eq "scan_shift"}]
set ingress_budget [expr {$shift ? 0.2 * $core_period : 400}]
set egress_budget [expr {$shift ? 0.2 * $core_period : 500}]
set apb_budget [expr {$shift ? 0.2 * $apb_period : 5000}]
set core_scan_budget [expr {0.2 * $core_period}]
set apb_scan_budget [expr {0.2 * $apb_period}]

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max $egress_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[17]}]
