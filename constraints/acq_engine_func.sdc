# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.28 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan multiplexers, the clock gates' test enable and the
# reset synchronizer bypass all stay on their functional inputs. The flow sets
# SCAN_ENABLE_FREE to leave scan_en free, so that repair buffers its net and
# times the shift paths' hold.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Free in the flow only: scan_en changes only while shifting at 40 ns, so
  # its paths into both domains are bounded by four clk_core periods. This
  # overrides the crossing bound below for the paths into clk_fab. Sign-off
  # holds scan_en by case analysis and never reads this.
  set_max_delay 33.332 -from [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# CLK_CORE: SAMPLE STREAM
set_input_delay {*}$core_outside -max 3.8 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -max 3.8 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# CLK_CORE: CANDIDATE STREAM
set_input_delay {*}$core_outside -max 4.7 [get_ports cand_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core_outside -max 4.7 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cand_valid cand_data[*]}]

# CLK_CORE: BIST BUS
set_input_delay {*}$core_outside -max 4.7 [get_ports {bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_output_delay {*}$core_outside -max 4.7 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_dout[*]}]

# CLK_CORE: SCAN CHAINS 0 TO 6
set_input_delay {*}$core_outside -max 3.333 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 3.333 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# CLK_CORE: SCAN ENABLE
set_input_delay {*}$core_outside -max 3.333 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# CLK_CORE: RESET
# rst_core_n is asynchronous and reaches only the reset synchronizer, whose
# second stage gives the release its own clock edge. Bound the wire to the
# inside share (60%) of the period that the 40% port rule leaves, and drop the
# removal check, which has no meaning for an unclocked input.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 5.0
set_false_path -hold -from [get_ports rst_core_n]

# CLK_FAB: AHB-LITE AND INTERRUPT
set_input_delay {*}$fab_outside -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_outside -max 9.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# CLK_FAB: RESET
# rst_fab_n is HRESETn, released in step with clk_fab, so recovery and removal
# are timed against clk_fab like any other input.
set_input_delay {*}$fab_outside -max 8.0 [get_ports rst_fab_n]
set_input_delay {*}$fab_outside -min 0.0 [get_ports rst_fab_n]

# CLK_FAB: SCAN CHAIN 7
set_input_delay {*}$fab_outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# clk_core and clk_fab are asynchronous. Each crossing is a synchronizer or
# data held by a request and acknowledge handshake, so bound every path to the
# shorter period, which keeps held data settled before its qualifier is seen.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab] 8.333
set_max_delay -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core] 8.333
# Hold between unrelated clocks has no meaning, and the setup bounds above stay.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
