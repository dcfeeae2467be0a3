set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set clock_period [expr {$sdc_mode eq "scan_shift" ? 10000 : 1000}]

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$sdc_mode eq "scan_shift"} {
    # Shift mode holds the scan muxes on the chain and the tile in test.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode holds the scan muxes on the data and the tile out of test.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port meets a top flop, or an SRAM pin across the 16 um strip, and the tile registers it next to the pin.
# The outside therefore gets most of the 970 ps that the uncertainty leaves.
# Job, reset and result-ready inputs need 60 ps for the top's flop, 200 ps for up to 300 um of buffered spine wire
# and 30 ps of skew, and get 500 ps.
# Read data comes 218 ps after the SRAM's clock at typical, 240 ps derated, and needs 30 ps more for the strip
# and 30 ps of skew, so it gets 300 ps.
# Requests, address and write data need 30 ps for the strip, 50 ps in the arbiter mux, 55 ps of derated SRAM setup
# and 30 ps of skew, and get 250 ps.
# Job, result and count outputs go back over the spine wire to top flops and get 500 ps, as the inputs do.
# Scan ports get a fifth of the period, and in shift mode every port does.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set job_inputs [get_ports {rst_n job_valid job_patch* job_round* job_held* job_slot* res_tready}]
set memory_outputs [get_ports {mem_req mem_we mem_addr* mem_wdata*}]
set core_outputs [get_ports {job_ready job_done res_tvalid res_tdata* res_tlast stat_*}]
set scan_budget [expr {0.2 * $clock_period}]

if {$sdc_mode eq "scan_shift"} {
    set_input_delay {*}$outside -max $scan_budget [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max $scan_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    set_input_delay {*}$outside -max 500 $job_inputs
    set_input_delay {*}$outside -min 0 $job_inputs
    set_input_delay {*}$outside -max 300 [get_ports mem_rdata*]
    set_input_delay {*}$outside -min 0 [get_ports mem_rdata*]
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]

    set_output_delay {*}$outside -max 250 $memory_outputs
    set_output_delay {*}$outside -min 0 $memory_outputs
    set_output_delay {*}$outside -max 500 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs
    set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
