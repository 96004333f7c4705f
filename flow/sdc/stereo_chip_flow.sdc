# Crossings and asynchronous pins keep the shortest functional period as
# their bound, since a Gray pointer needs it.
set crossing_bound 7.518

# core clock
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link clock and the host clock forwarded from it
# The link clock runs at 133 MHz here, in phase with the core clock, because
# launch-off-capture takes the link logic at that rate and shift times the
# chains across the two clocks in phase.
create_clock -name link_clk -period 7.518 [get_ports link_clk]
create_generated_clock -name host_clk -source [get_ports link_clk] -divide_by 1 [get_ports host_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {link_clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk host_clk}]

# jtag clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.25 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board
# Edges of 1 ns from the FPGA, host and tester. The load is 5 pF, written in
# the library's unit.
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# link interface
set link_inputs [get_ports {link_data[*] link_valid link_first}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# host interface
set host_outputs [get_ports {host_data[*] host_valid host_last}]
set_output_delay -clock host_clk -max 4.5 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs
# host_ready is held by the tester at speed, so its 4.5 ns budget applies at
# the 10 ns functional period. Against the 7.518 ns clock here the same
# margin is 4.5 - (10 - 7.518) = 2.018 ns.
set_input_delay -clock host_clk -max 2.018 [get_ports host_ready]
set_input_delay -clock host_clk -min 0.0 [get_ports host_ready]

# jtag
# The tester launches TDI and TMS on the falling edge of TCK, and the TAP
# samples them on the next rising edge.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -max 20.0 $jtag_inputs
set_input_delay -clock jtag_tck -clock_fall -min 0.0 $jtag_inputs

# TDO is launched on the falling edge of TCK and strobed by the tester one
# period later.
set_output_delay -clock jtag_tck -clock_fall -max 22.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# test pins
# scan_en and test_mode are left free, so that shift paths are timed and
# repaired too. The tester may move scan_en right at a shift edge, so its
# hold check is the one of shift, and its setup check here is tighter.
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# test_mode is static in every mode and held by case analysis at sign-off,
# so the flow does not time its paths.
set_false_path -from [get_ports test_mode]

# asynchronous pins
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi}]
set async_outputs [get_ports {link_hold irq spi_miso}]

# These inputs are synchronized on chip and have no port budget, so their pad
# paths are bounded instead.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The FPGA and the host synchronize link_hold and irq, and the SPI host reads
# spi_miso a whole sclk period after it changes, so these are bounded too.
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs

# synchronizers
set synchronizer_inputs [get_pins -hierarchical *first_stage*/D]

# Each first stage takes a signal from another clock or a pad, so the path
# is bounded and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# reset synchronizers
set reset_clears [get_pins -hierarchical *stages*/RESET_B]

# Each reset synchronizer is cleared asynchronously by the pad or by another
# domain's reset, and releases on its own clock.
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears

# fifo words
foreach clock {core_clk link_clk} {
  set fifo_words($clock) {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *storage*/CLK [get_full_name $pin]]} {
      lappend fifo_words($clock) $pin
    }
  }
}

# FIFO words are written on one clock and read on the other only after the
# synchronized write pointer has passed them, so they are stable when read.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words(link_clk) -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words(link_clk) -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words(core_clk) -to [get_clocks link_clk]
set_false_path -hold -from $fifo_words(core_clk) -to [get_clocks link_clk]

# memory test results
set tap_data [get_pins -hierarchical *dr_shift*/D]

# The TAP captures the BIST results and fail flags only while the synchronized
# done holds them still, so they are bounded by the TCK period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to $tap_data
set_false_path -hold -from [get_clocks core_clk] -to $tap_data

# scan outputs
# Once the chains are stitched, host_data[7:0] also carries the chain ends
# through the test_mode multiplexer. That path is used only in shift, which
# the sign-off constraints time at 40 ns with the 18 ns scan output budget.
set scan_outputs [get_pins -quiet scan_out_buffer_*/X]
if {[llength $scan_outputs]} {
  set_false_path -through $scan_outputs -to [get_ports {host_data[*]}]
}

# lockup latches
# A lockup latch passes shift data only, half a cycle after its clock falls.
# Here both pad clocks run at 7.518 ns, so the latch's path to the next
# domain's first flop would get 3.8 ns. Sign-off's shift mode times it at
# 40 ns, and the bound here is the 20 ns half period of shift.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 20.0 -from $lockup_latches
}

# scan inputs
# link_data[7:0] also feed the chain heads' scan inputs, which only shift
# uses, at 40 ns with the 16 ns pad budget of shift. The setup bound is that
# 24 ns, so that hold repair on these pins is not held back by the at-speed
# period here.
set scan_inputs [get_ports {link_data[0] link_data[1] link_data[2] link_data[3] link_data[4] link_data[5] link_data[6] link_data[7]}]
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
  set_max_delay 24.0 -from $scan_inputs -to $scan_data_pins
}
