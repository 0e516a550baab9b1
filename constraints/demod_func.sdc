# Assembled block, functional mode

# Core clock
create_clock -name clk -period 8.68 [get_ports clk]

# Register clock
# The register gate in clock_reset passes every second clk pulse, in the cycle after reg_phase is high, so reg_clk
# is clk divided by two and keeps clk's high pulse (edges 1, 2 and 5 of clk).
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_reset.u_reg_gate.u_cell/GCLK]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The test bypasses are off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets on clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples and register phase from the front end and the clock controller
set_input_delay {*}$outside -max 3.5 [get_ports {sample_* reg_phase}]
set_input_delay {*}$outside -min 0 [get_ports {sample_* reg_phase}]

# Soft bits to the decoder
set_input_delay {*}$outside -max 4.8 [get_ports soft_ready]
set_input_delay {*}$outside -min 0 [get_ports soft_ready]
set_output_delay {*}$outside -max 4.8 [get_ports {soft_valid soft_data* soft_last}]
set_output_delay {*}$outside -min 0 [get_ports {soft_valid soft_data* soft_last}]

# Interrupt
set_output_delay {*}$outside -max 4.3 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]

# Scan chains
set_input_delay {*}$outside -max 3.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Engine input budgets
# An engine registers every input at its side, so its timing view asks the top only for the setup of that flop.
# The specification gives the top 3.5 ns from its own register to an engine input (Engine port budgets), counted
# from the mean clock arrival, so this bound leaves the launching register's clock latency out.
set_max_delay -ignore_clock_latency 3.5 -to [get_pins {g_engine*.u_engine/rst_n g_engine*.u_engine/ret_data*
  g_engine*.u_engine/corr_* g_engine*.u_engine/cfg_* g_engine*.u_engine/eng_start g_engine*.u_engine/eng_abort}]

# Port budgets on reg_clk
set outside [at_mean_arrival reg_clk]

# AXI4-Lite
set_input_delay {*}$outside -max 7.8 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 7.8 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# Asynchronous resets
# The zero input delay gives the resets a clock for check_setup. The bound below replaces their setup check.
set_input_delay 0 -clock clk [get_ports {rst_n reg_rst_n}]
# Both resets enter only the data inputs of their synchronizers on clk, which take both edges. Bound them to one clk
# period, so that the wire to the first stage stays short.
set_max_delay -ignore_clock_latency 8.68 -from [get_ports {rst_n reg_rst_n}]
# Both resets are asynchronous inputs, which have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
