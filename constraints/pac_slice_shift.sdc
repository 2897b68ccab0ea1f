# ------------------------------------------------------------------------
# pac_slice_shift.sdc
# Correlator slice constraints, scan shift mode
# ------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The accumulate macro has a typical view only, so its own delays carry
# 10% each way in place of the 5% of the corner libraries.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tester_side 3000

# Reset, broadcast and configuration
set_input_delay  {*}$outside -max $tester_side [get_ports {rst_n bc_* cfg_*}]
set_input_delay  {*}$outside -min 0            [get_ports {rst_n bc_* cfg_*}]

# Dump and status
set_output_delay {*}$outside -max $tester_side [get_ports {dump_* sts_*}]
set_output_delay {*}$outside -min 0            [get_ports {dump_* sts_*}]

# Scan
set_input_delay  {*}$outside -max $tester_side [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $tester_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
