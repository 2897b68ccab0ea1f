# ------------------------------------------------------------------------
# pac_top_func.sdc
# Top-level constraints, functional mode
# ------------------------------------------------------------------------

# Times in ps, loads in fF.

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

create_clock -name clk  -period 890.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop takes its
# functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Both memory macros have a typical view only, so their own delays carry
# 10% each way in place of the 5% of the corner libraries.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_32x46}]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Sample port
set_input_delay  {*}$core -max 490 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {smp_valid smp_data[*]}]

# Symbol strobe
set_input_delay  {*}$core -max 445 [get_ports sym_strobe]
set_input_delay  {*}$core -min 0   [get_ports sym_strobe]

# Result port
set_input_delay  {*}$core -max 400 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data[*]}]

# The scan ports carry nothing in this mode but still reach register
# pins, so chains 0 to 7 take the result port's budget.
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ------------------------------------------------------------------------
# Ports on pclk
# ------------------------------------------------------------------------

set register_file [at_mean_arrival pclk]

# APB
set_input_delay  {*}$register_file -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay  {*}$register_file -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_output_delay {*}$register_file -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$register_file -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 8 takes the APB budget.
set_input_delay  {*}$register_file -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$register_file -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$register_file -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_file -min 0    [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------

# rst_n is asynchronous at the pin and reaches only two-stage
# synchronizers, one on each clock, which resolve any arrival time. One
# core period bounds the pin to each first stage, so both see an edge
# within the same core cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 890

# rst_n has no clock at the pin, so it has no hold relation to any stage.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous at the pin and reaches only two-stage
# synchronizers, one on each clock. One core period bounds it like rst_n.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 890

# presetn has no clock at the pin, so it has no hold relation to any stage.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------

# pclk reaches clk only through toggle synchronizers (configuration
# request, status acknowledge, status clear, profile-read request) and
# through data held until the synchronized toggle enables its capture.
# One core period bounds every such path, so the held data settles at
# least one core cycle before its capture register is enabled.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 890

# The two clocks have no phase relation, so a hold check between them
# has no meaning. The synchronizers and held data cover both edges.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk reaches pclk only through toggle synchronizers (configuration
# acknowledge, status request, profile-read acknowledge) and through
# status and read data held until the synchronized toggle enables its
# capture. One core period bounds every such path, as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 890

# The two clocks have no phase relation, so a hold check between them
# has no meaning. The synchronizers and held data cover both edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
