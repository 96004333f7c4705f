set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift loc bist}} {
  error "SIGNOFF_MODE is '$mode', not one of func, shift, loc and bist"
}

# periods and port budgets by mode
switch $mode {
  shift {
    set core_period 40.0
    set link_period 40.0
    set pad_input 16.0
    set pad_output 18.0
  }
  loc {
    set core_period 7.518
    set link_period 7.518
    set pad_input 4.5
    set pad_output 4.5
  }
  default {
    set core_period 7.518
    set link_period 10.0
    set pad_input 4.5
    set pad_output 4.5
  }
}

# Crossings and asynchronous pins keep the shortest functional period as
# their bound in every mode, since a Gray pointer needs it.
set crossing_bound 7.518

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link clock and the host clock forwarded from it
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_generated_clock -name host_clk -source [get_ports link_clk] -divide_by 1 [get_ports host_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {link_clk host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk host_clk}]

# jtag clock
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.25 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test pins
if {$mode in {func bist}} {
  # The functional modes hold the chip out of test, with scan enable low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  set retime_registers [get_cells -hierarchical {*u_scan_enable_core.retime_reg* *u_scan_enable_link.retime_reg*}]

  # The scan-enable retiming registers reset to 0 and sample the low pad, so
  # they hold 0 as well. Without this the timer sees scan enable switch and
  # takes every scan path as live.
  set_case_analysis 0 [get_pins -of_objects $retime_registers -filter "lib_pin_name == Q"]
} else {
  # Shift and launch-off-capture select the scan pads and bypass the reset
  # synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # scan_en drives the scan flops and retiming registers of both domains,
  # which shift in phase, so it is timed against both pad clocks.
  foreach clock {core_clk link_clk} {
    set_input_delay -clock $clock -max $pad_input -add_delay [get_ports scan_en]
    set_input_delay -clock $clock -min 0.0 -add_delay [get_ports scan_en]
  }
}

# board
# Edges of 1 ns from the FPGA, host and tester. The load is 5 pF, written in
# the library's unit.
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# link interface
set link_inputs [get_ports {link_data[*] link_valid link_first}]
set_input_delay -clock link_clk -max $pad_input $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# The chains that begin in the core domain take their scan input on
# core_clk, which runs in phase with link_clk in shift.
if {$mode eq "shift"} {
  set scan_inputs [get_ports {link_data[0] link_data[1] link_data[2] link_data[3] link_data[4] link_data[5] link_data[6] link_data[7]}]
  set_input_delay -clock core_clk -max $pad_input -add_delay $scan_inputs
  set_input_delay -clock core_clk -min 0.0 -add_delay $scan_inputs
}

# host interface
set host_outputs [get_ports {host_data[*] host_valid host_last}]
set_output_delay -clock host_clk -max $pad_output $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs
set_input_delay -clock host_clk -max $pad_input [get_ports host_ready]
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

# asynchronous pins
set async_inputs [get_ports {rst_n jtag_trst_n spi_sclk spi_cs_n spi_mosi}]
set async_outputs [get_ports {link_hold irq spi_miso}]

# These inputs are synchronized on chip and have no port budget, so their pad
# paths are bounded instead.
# In shift and launch-off-capture, rst_n clears every flop straight through
# the synchronizers' bypass. The tester changes it only between shift cycles
# at 25 MHz and holds it high from the first shift to the last capture, so
# there it is bounded by the shift period.
if {$mode in {shift loc}} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {jtag_trst_n spi_sclk spi_cs_n spi_mosi}]
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
} else {
  set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
}
# no hold check on an asynchronous input
set_false_path -hold -from $async_inputs

# The FPGA and the host synchronize link_hold and irq, and the SPI host reads
# spi_miso a whole sclk period after it changes, so these are bounded too.
set_max_delay $crossing_bound -ignore_clock_latency -to $async_outputs

# synchronizers
set synchronizer_inputs [get_pins -hierarchical *first_stage*/D]

# Each first stage takes a signal from another clock or a pad, so the path
# is bounded and its hold check is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
# no hold check into a first stage
set_false_path -hold -to $synchronizer_inputs

# reset synchronizers
set reset_clears [get_pins -hierarchical *stages*/RESET_B]

# Each reset synchronizer is cleared asynchronously by the pad, by another
# domain's reset or by a soft-reset register of its own clock. Its first stage
# samples a constant 1, so a release that misses removal only delays the
# synchronized release by one cycle, which is the synchronizer's purpose.
# The bench's bound check reset_release_on_reset_values fails any release of
# a clear while the stages hold other than their reset values.
# A soft reset then reaches its flops through their clear pins, which the
# timer does not follow. Registers that stay out of that reset read those
# flops only through masks that are set from the edge that writes the reset
# bit, so no path through a clear pin is sampled. The bench check
# soft_reset_mask_check fails a soft reset that lands without its mask.
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_clears
# no removal check on a synchronizer's clear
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
# link FIFO words, no hold check
set_false_path -hold -from $fifo_words(link_clk) -to [get_clocks core_clk]
# host FIFO words, bounded the same way
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words(core_clk) -to [get_clocks link_clk]
# host FIFO words, no hold check
set_false_path -hold -from $fifo_words(core_clk) -to [get_clocks link_clk]

# memory test results
set tap_data [get_pins -hierarchical *dr_shift*/D]

# The TAP captures the BIST results and fail flags only while the synchronized
# done holds them still, so they are bounded by the TCK period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to $tap_data
# BIST results into the TAP, no hold check
set_false_path -hold -from [get_clocks core_clk] -to $tap_data

# scan data
# Chains exist once the flow has stitched them, and lockup latches only where
# a chain changes clock.
set scan_data [get_pins -quiet -hierarchical */SCD]
foreach kind {sg13g2_dll* sg13g2_dlh*} {
  set latches [get_cells -quiet -hierarchical -filter "ref_name =~ $kind"]
  if {[llength $latches]} {
    lappend scan_data {*}[get_pins -of_objects $latches -filter "lib_pin_name == D"]
  }
}
if {$mode ne "shift" && [llength $scan_data]} {
  # Scan data moves only in shift, which times it with both pad clocks in
  # phase. In func and bist the scan_en pad is held low and the retiming
  # register resets to 0 and samples it, so scan enable never selects SCD.
  # In loc scan enable has fallen before the launch edge and rises only after
  # the capture edge, so SCD is not sampled at speed. The paths, the ones
  # between core_clk and link_clk among them, are bounded by the 20 ns half
  # period of shift, since the hold delay that shift needs on the chain
  # heads would not fit the at-speed period. The bench checks test_mode_low,
  # scan_en_low_core and scan_en_low_link on the pins, and scan_enable_low on
  # both retiming registers, in every functional run; the launch-off-capture
  # simulation of the netlist checks scan enable at launch and capture.
  set_max_delay 20.0 -ignore_clock_latency -to $scan_data
  # scan data, no hold check outside shift
  set_false_path -hold -to $scan_data
}

# launch-off-capture
# Each pattern pulses either core_clk or link_clk for launch and capture and
# holds the other still, so paths between the two clocks are not timed here.
# They keep the bounds above.
if {$mode eq "loc"} {
  # At speed only the retimed fall of scan enable takes part, timed from the
  # retiming registers to the launch edge. The pad's own paths, the rise and
  # the retiming register's input, are timed in shift and only bounded here,
  # as for an asynchronous pin, by the 20 ns half period of shift in which
  # the tester moves the pad.
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
  # the scan_en pad, no hold check at speed
  set_false_path -hold -from [get_ports scan_en]

  # The tester holds the functional inputs still at speed. host_ready's round
  # trip through the forwarded host_clk, about 9 ns, cannot fit 7.518 ns, and
  # its 4.5 ns budget is met at the functional 10 ns period. The bench's
  # check loc_host_ready_high holds the tester to it.
  set_case_analysis 1 [get_ports host_ready]

  # The tester holds the link inputs still at speed as well, so they launch
  # nothing in this mode. Their 4.5 ns budget is timed in func and bist, and
  # the chain heads' scan inputs in shift. Here they keep the 20 ns bound of
  # a shift half period, as the scan data do. The bench's check
  # loc_link_inputs_held fails any link input that moves between the launch
  # and capture edges.
  set_max_delay 20.0 -ignore_clock_latency -from $link_inputs
  # the held link inputs, no hold check at speed
  set_false_path -hold -from $link_inputs

  # The tester masks the functional outputs at speed, so the host outputs are
  # not strobed in this mode. Their 4.5 ns budget is timed in func and bist,
  # and the chain ends on host_data[7:0] in shift. The mask is a rule of the
  # test program, not a fact of the design, so no check stands beside it.
  set_false_path -to $host_outputs
}
