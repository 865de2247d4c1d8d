# Fill tile clock, margins and port budgets, sourced by each mode's file
# after it sets clock_name, clock_period and scan_enable (0, 1 or empty).

source /opt/signoff/sdc.tcl

# core clock
create_clock -name $clock_name -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The mode holds the scan enable, so that only its own paths are timed
if {$scan_enable ne ""} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# lane, neighbor, sequencer and configuration ports
# Every one meets a register on the top side, which keeps the other 65%.
set outside [at_mean_arrival $clock_name]
set port_budget [expr {0.35 * $clock_period}]
set data_inputs [get_ports {core_rst cfg_* seq_* bank_rdata* nbr_lo_in* nbr_hi_in*}]
set data_outputs [get_ports {bank_wdata* nbr_lo_out* nbr_hi_out* out_vec* out_valid}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
