# Cluster constraints, scan shift mode
source /opt/signoff/sdc.tcl

# Hold scan on
# Shift mode holds the scan enable at 1, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains
# Chains 0 to 4 hold the top's core flops and 6 to 53 are the slices' own, all on the core clock; chain 5 holds the
# fabric flops.
proc core_scan_ports {name} {
  set ports {}
  for {set chain 0} {$chain < 54} {incr chain} {
    if {$chain != 5} {
      lappend ports "$name\[$chain\]"
    }
  }
  return $ports
}

# Core clock ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports [concat {desc_valid desc_data[*] label_valid label_data[*] rand_valid rand_data[*] rec_ready color_ready scan_en} [core_scan_ports scan_in]]]
set core_outputs [get_ports [concat {desc_ready label_ready rand_ready rec_valid rec_data[*] color_valid color_data[*]} [core_scan_ports scan_out]]]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 3000 $core_outputs

# Fabric clock ports
set fabric_outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[5]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[5]}]
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs

# Clock-domain crossings
# Both ports carry the shift clock, but the functional crossings still pass a handshake or a synchronizer, so they keep
# the functional bound of one core period and no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Each reset pin feeds only its domain's synchronizer; bound the wire to one core period and drop the hold check.
# The pins get no input delay in this mode, while the functional mode gives each an input delay of 0 on its own clock.
set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_ports fab_rst_n] -to [get_clocks fab_clk]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
