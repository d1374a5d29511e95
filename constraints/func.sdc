# hacksaw_dbf, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set core_period [get_property [get_clocks clk] period]

# Register clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set reg_period [get_property [get_clocks reg_clk] period]

set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Functional mode holds the test controls low: scan muxes, clock gate test enables and
# the reset bypass stay off. The implementation flow leaves both free instead, because
# buffer_ports and repair_design skip a net under case analysis, and test_mode alone
# has over 1,300 loads once the gates are copied at the tree. Sign-off reads this
# file without FLOW_FREE_TEST_PORTS and keeps the case analysis.
if {![info exists ::env(FLOW_FREE_TEST_PORTS)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Only in the flow: scan_en is static in this mode and switches only under the
  # 10 ns shift clock, which the shift mode times. Its setup at 909 ps is not a
  # real path, and repairing it would buffer a net of 37,000 SE pins for nothing.
  # Hold stays timed, so the scan_en and SI paths get hold repair.
  set_false_path -setup -from [get_ports scan_en]

  # Only in the flow: test_mode is set before a test's first clock and held until
  # after its last, so its setup to the gates' SE pins, the SRAM enables and the
  # reset bypass is not a real path either. Hold stays timed as for scan_en, which
  # keeps the SE pins constrained endpoints. With the bypass open, rst_n and
  # reg_rst_n also reach the reset loads under their set_max_delay. Those paths
  # join the synchronizer's at the bypass and have more slack than them, so they
  # add no tighter bound.
  set_false_path -setup -from [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n reg_clk reg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rec_valid rec_data[*] org_valid org_data[*] side_valid side_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dbk_ready par_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in[*]}]
set_load 10 [get_ports {rec_ready org_ready side_ready dbk_valid dbk_data[*] par_valid par_data[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set reg [at_mean_arrival reg_clk]

# Sample and side-information links, west edge
set link_in [get_ports {rec_valid rec_data[*] org_valid org_data[*] side_valid side_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $link_in
set_input_delay {*}$core -min 0 $link_in
set link_out [get_ports {rec_ready org_ready side_ready}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $link_out
set_output_delay {*}$core -min 0 $link_out

# Deblocked link, east edge
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports dbk_ready]
set_input_delay {*}$core -min 0 [get_ports dbk_ready]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {dbk_valid dbk_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dbk_valid dbk_data[*]}]

# Parameter link, north edge
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports par_ready]
set_input_delay {*}$core -min 0 [get_ports par_ready]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {par_valid par_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {par_valid par_data[*]}]

# Register port, on reg_clk
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max [expr {0.40 * $reg_period}] $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max [expr {0.40 * $reg_period}] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports; chain 15 runs on reg_clk, the others on clk
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$reg -max [expr {0.40 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max [expr {0.40 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Each reset pin only feeds its two-flop reset synchronizer, so one period of that
# synchronizer's clock bounds the path, and hold is left to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Configuration and status cross as held values under a four-phase handshake through
# bit_sync, and the reset levels through bit_sync alone. Every path between the clocks is
# bounded by one period of its destination clock, and hold is not timed across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
