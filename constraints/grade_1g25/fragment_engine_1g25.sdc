# MODE
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {func shift bist}} {
  error "SIGNOFF_MODE is $timing_mode, not one of func, shift, bist"
}

# CLOCKS
# The 1.25 GHz grade: one core period also bounds every crossing below.
set core_period 800
if {$timing_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ahb_clk -period 2000 [get_ports ahb_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock-path transition, the tree's aim at the slow corner
set clock_path_transition 60
set_max_transition $clock_path_transition -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# TEST MODE CONSTANTS
if {$timing_mode eq "func"} {
  # Functional use holds every static test input low.
  set_case_analysis 0 [get_ports test_mode]
  # Functional use never shifts.
  set_case_analysis 0 [get_ports test_scan_en]
  # Functional use keeps the BIST controller off the macros.
  set_case_analysis 0 [get_ports test_mbist_mode]
}
if {$timing_mode eq "shift"} {
  # Scan configuration is static during a scan test.
  set_case_analysis 1 [get_ports test_mode]
  # The BIST controller stays off the macros during a scan test.
  set_case_analysis 0 [get_ports test_mbist_mode]
  # With test_mode high the read-data clock gates have their enable held low,
  # and the timer then takes them as stopped although test_scan_en opens them
  # during shift. Their enables are left unknown so the shift clock reaches
  # the read-data registers.
  set_logic_dc [get_pins *.u_read_gate.u_cell/ENA]
}
if {$timing_mode eq "bist"} {
  # BIST runs with the scan configuration off.
  set_case_analysis 0 [get_ports test_mode]
  # BIST never shifts.
  set_case_analysis 0 [get_ports test_scan_en]
  # BIST mode is static while the March test runs.
  set_case_analysis 1 [get_ports test_mbist_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# FANOUT
# A data net drives at most 32 pins, at which a BUFx4 takes about a tenth of the 800 ps
# period at the slow corner. The tree builder fills its sink clusters up to the same limit.
set_max_fanout 32 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ahb_reference [at_mean_arrival ahb_clk]

# PACER (WEST)
set pacer_inputs [get_ports {pacer_valid pacer_stream*}]
set_input_delay {*}$core_reference -max 400 $pacer_inputs
set_input_delay {*}$core_reference -min 0 $pacer_inputs
set_output_delay {*}$core_reference -max 400 [get_ports pacer_ready]
set_output_delay {*}$core_reference -min 0 [get_ports pacer_ready]

# MAC (EAST)
set mac_outputs [get_ports mac_*]
set_output_delay {*}$core_reference -max 355 $mac_outputs
set_output_delay {*}$core_reference -min 0 $mac_outputs

# AHB-LITE (NORTH)
set ahb_inputs [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports ahb_h* -filter "direction == output"]
set_input_delay {*}$ahb_reference -max 1000 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 1000 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# TEST (SOUTH)
if {$timing_mode eq "shift"} {
  set test_inputs [get_ports {test_scan_en test_scan_in* test_mbist_start}]
  set test_outputs [get_ports {test_scan_out* test_mbist_done test_mbist_fail*}]
  set_input_delay {*}$core_reference -max 5000 $test_inputs
  set_input_delay {*}$core_reference -min 0 $test_inputs
  set_output_delay {*}$core_reference -max 5000 $test_outputs
  set_output_delay {*}$core_reference -min 0 $test_outputs
}

# RESETS
# Both reset pins are asynchronous and reach only their domain's reset
# synchronizer, in every mode. One core cycle bounds the pin-to-first-stage
# delay, and hold has no meaning for an asynchronous pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]

# CONFIGURATION BRIDGE
if {$timing_mode ne "shift"} {
  # The request enters the core through a two-stage synchronizer. One core
  # cycle bounds its wire, and hold has no meaning between the two clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_bridge.fabric_request*] \
    -to [get_pins u_config_bridge.u_request_sync.first_stage*/D]
  set_false_path -hold -from [get_cells u_config_bridge.fabric_request*] \
    -to [get_pins u_config_bridge.u_request_sync.first_stage*/D]

  # The acknowledge returns to the fabric through a two-stage synchronizer,
  # bounded like the request.
  set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_bridge.core_acknowledge*] \
    -to [get_pins u_config_bridge.u_acknowledge_sync.first_stage*/D]
  set_false_path -hold -from [get_cells u_config_bridge.core_acknowledge*] \
    -to [get_pins u_config_bridge.u_acknowledge_sync.first_stage*/D]

  # The synchronized core reset is shown to the fabric through a two-stage
  # synchronizer, bounded like the request.
  set_max_delay $core_period -ignore_clock_latency -from [get_cells u_core_reset_sync.second_stage*] \
    -to [get_pins u_config_bridge.u_core_reset_sync.first_stage*/D]
  set_false_path -hold -from [get_cells u_core_reset_sync.second_stage*] \
    -to [get_pins u_config_bridge.u_core_reset_sync.first_stage*/D]

  # Address, data, direction and size are loaded before the request rises
  # and held while it is up. The core takes them two cycles after the request
  # reaches the synchronizer, so a bound of one core cycle leaves one to spare.
  set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_bridge.held_*] \
    -to [get_clocks core_clk]
  set_false_path -hold -from [get_cells u_config_bridge.held_*] -to [get_clocks core_clk]

  # The read return is loaded with the acknowledge and held while it is up.
  # The slave takes it only after the synchronized acknowledge, so it is
  # bounded like the held data.
  set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_bridge.read_return*] \
    -to [get_clocks ahb_clk]
  set_false_path -hold -from [get_cells u_config_bridge.read_return*] -to [get_clocks ahb_clk]
}

# TEST PORTS OUTSIDE SHIFT
if {$timing_mode ne "shift"} {
  # The BIST start pin is asynchronous and reaches only its two-stage
  # synchronizer, bounded by one core cycle.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mbist_start]
  set_false_path -hold -from [get_ports test_mbist_start]

  # Before the chains are stitched the scan inputs reach nothing.
  set scan_loads [get_pins -quiet -of_objects [get_nets -quiet test_scan_in*]]
  if {[llength $scan_loads] > 0} {
    # Scan data are read only while test_scan_en is high, so outside shift
    # the scan inputs are asynchronous. One core cycle bounds their wires.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports test_scan_in*]
    set_false_path -hold -from [get_ports test_scan_in*]
  }

  # Chains pass from core_clk to ahb_clk registers through lockup latches,
  # which exist once the chains are stitched. Scan data are taken only while
  # test_scan_en is high, so outside shift these paths carry nothing; like
  # the other crossings they are bounded by one core cycle.
  set scan_lockups [get_cells -quiet scan_lockup_*]
  if {[llength $scan_lockups] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from $scan_lockups -to [get_clocks ahb_clk]
    set_false_path -hold -from $scan_lockups -to [get_clocks ahb_clk]
  }

  # The test controller reads done through its own synchronizer and the fail
  # flags only after it has seen done, so both leave the block asynchronously.
  # One core cycle bounds them, which keeps the flags settled before done.
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {test_mbist_done test_mbist_fail*}]
  set_false_path -hold -to [get_ports {test_mbist_done test_mbist_fail*}]
}
