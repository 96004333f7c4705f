include = "signoff/stereo_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/stereo_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/stereo_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/stereo_chip/base/6_final_sealed.gds"

# own model: the kit's needs a define, and the bench injects macro faults through it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/stereo_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/stereo_chip.sdc"]

[[mode]]
name = "loc"
sdc = ["flow/sdc/stereo_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/stereo_chip.sdc"]

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board load on the output pads
[[timing.macro_pin]]
name = ["pad_west_link_hold/pad", "pad_east_host_clk/pad", "pad_east_host_data_*/pad", "pad_east_host_valid/pad",
        "pad_east_host_last/pad", "pad_north_spi_miso/pad", "pad_north_jtag_tdo/pad", "pad_north_irq/pad"]
reason = "The specification's 5 pF board load lies above the output pads' own Liberty limit of 2.1 pF, within their delay tables, which reach 15 pF"

# scan, added at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0, "core_clk_scan_enable_or/A" = 0, "core_clk_scan_enable_or/B" = 0, "link_clk_scan_enable_or/A" = 0, "link_clk_scan_enable_or/B" = 0 }
stage = "layout"
reason = "scan flops, chain stitching, lockup latches and the scan-enable gates are added after synthesis; test_mode low selects the functional pads and the clock gates' own enables, and scan enable (the pad ORed with its retiming register) is low in function. The clock gates' test pins are held low too: in function their input is the reset term, which acts only while the asynchronous resets hold the gated registers, and the comparison would otherwise take the core retiming register, which feeds that input in the RTL, in any state. make final-checks tests the test input by the launch-off-capture gate simulation"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each change between core_clk and link_clk in a scan chain, as the specification requires"

# registers clocked apart from their tree for the pin timing
[[timing.offset]]
name = ["u_core/u_host_transmitter.host_data*", "u_core/u_host_transmitter.host_valid*", "u_core/u_host_transmitter.host_last*",
        "u_core/u_host_transmitter.valid_registered*"]
reason = "the host output registers are clocked about 1.2 ns after the rest of the link tree, by a delay branch of their own, so that the host_ready round trip through the forwarded host_clk fits the 10 ns period while the outputs keep their setup and hold"

[[timing.offset]]
name = ["u_core/u_link_receiver.data_pad*", "u_core/u_link_receiver.valid_pad*", "u_core/u_link_receiver.first_pad*"]
reason = "the link receiver's pad registers hang on a short branch from the link clock pad, so that the link inputs need little hold delay"

# clock-domain crossings

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.write_gray", "u_core.u_link_fifo.write_binary[4]"]
to = ["u_core.u_link_fifo.write_pointer_sync.first_stage"]
reason = "The link FIFO's Gray write pointer enters the core clock domain through a two-stage synchronizer. Its top bit equals the binary pointer's top bit, and synthesis keeps one register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.read_gray", "u_core.u_link_fifo.read_binary[4]"]
to = ["u_core.u_link_fifo.read_pointer_sync.first_stage"]
reason = "The link FIFO's Gray read pointer enters the link clock domain through a two-stage synchronizer. Its top bit equals the binary pointer's top bit, and synthesis keeps one register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.write_gray", "u_core.u_host_fifo.write_binary[4]"]
to = ["u_core.u_host_fifo.write_pointer_sync.first_stage"]
reason = "The host FIFO's Gray write pointer enters the link clock domain through a two-stage synchronizer. Its top bit equals the binary pointer's top bit, and synthesis keeps one register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.read_gray", "u_core.u_host_fifo.read_binary[4]"]
to = ["u_core.u_host_fifo.read_pointer_sync.first_stage"]
reason = "The host FIFO's Gray read pointer enters the core clock domain through a two-stage synchronizer. Its top bit equals the binary pointer's top bit, and synthesis keeps one register for both."

# fifo words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.storage"]
to = ["u_core.u_rectifier.input_camera", "u_core.u_rectifier.input_column", "u_core.u_rectifier.input_kind", "u_core.u_rectifier.input_row"]
reason = "A link FIFO word is written on link_clk and read on core_clk only after the synchronized write pointer has passed it, so it is stable when the rectifier takes it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.storage"]
to = ["u_core.u_host_transmitter.point", "u_core.u_host_transmitter.host_data"]
reason = "A host FIFO word is written on core_clk and read on link_clk only after the synchronized write pointer has passed it, so it is stable when the transmitter takes it."

# link events
[[crossing]]
scheme = "synchroniser"
from = ["u_core.link_event_toggle"]
to = ["u_core.u_link_event_sync.first_stage"]
reason = "Each overflow or framing error flips a link-domain toggle, which enters the core clock domain through a two-stage synchronizer."

# run and the link flush
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_bridge.link_run"]
to = ["u_core.u_link_receiver.run_sync.first_stage"]
reason = "CONTROL.RUN enters the link clock domain through a two-stage synchronizer in the receiver."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_bridge.link_reset_sync.stages[1]"]
to = ["u_core.u_reset_bridge.link_state_sync.first_stage"]
reason = "The link domain's reset state enters the core clock domain through a two-stage synchronizer, whose edge gives the link flush pulse."

# memory BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_start_request"]
to = ["u_core.u_mbist_controller.u_request_sync.first_stage"]
reason = "The TAP's start request enters the core clock domain through a two-stage synchronizer, the first half of a four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist_controller.start_ack", "u_core.u_mbist_controller.busy", "u_core.u_mbist_controller.done", "u_core.u_mbist_controller.refused"]
to = ["u_core.u_jtag_tap.u_status_sync.first_stage"]
reason = "The BIST controller's acknowledge and status enter the TCK domain through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.g_collar[*].u_collar.fail", "u_core.g_collar[*].u_collar.first_fail_addr"]
to = ["u_core.u_jtag_tap.dr_shift"]
reason = "The collars hold their results still from done until the next accepted start, and the TAP captures them only while the synchronized done is high and no request is pending."

# spi pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_spi_target.pad_synchronizer.first_stage"]
reason = "The SPI pins are asynchronous to core_clk and are sampled through a two-stage synchronizer before edge detection."

# resets
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core.u_reset_bridge.core_reset_sync.stages", "u_core.u_reset_bridge.link_reset_sync.stages"]
reason = "The reset pin is asserted asynchronously and released through a reset synchronizer in the core and in the link domain."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_core.u_calibration_registers.link_reset"]
to = ["u_core.u_reset_bridge.link_reset_sync.stages"]
reason = "CONTROL.LINK_RESET, a core-domain register, clears the link domain's reset synchronizer and is released through it."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_core.u_reset_bridge.link_reset_sync.stages[1]"]
to = ["u_core.u_reset_bridge.link_into_core_sync.stages"]
reason = "The link domain's reset clears the core side of both FIFOs through a reset synchronizer clocked by core_clk."

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_core.u_reset_bridge.pipe_reset_sync.stages[1]"]
to = ["u_core.u_reset_bridge.pipe_into_link_sync.stages"]
reason = "The core pipeline's reset clears the link side of both FIFOs through a reset synchronizer clocked by link_clk."

# tap reset
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "jtag_trst_n clears the TAP asynchronously, as IEEE 1149.1 allows, and rises only while TMS is high or TCK is still. The state machine then stays in Test-Logic-Reset, so the registers that it controls keep their reset values across the release."

# test modes: synchronizers behind scan muxes
[[crossing]]
scheme = "other"
modes = ["shift", "loc"]
from = ["u_core.u_link_fifo.write_gray", "u_core.u_link_fifo.write_binary[4]", "u_core.u_link_fifo.read_gray", "u_core.u_link_fifo.read_binary[4]",
        "u_core.u_host_fifo.write_gray", "u_core.u_host_fifo.write_binary[4]", "u_core.u_host_fifo.read_gray", "u_core.u_host_fifo.read_binary[4]",
        "u_core.link_event_toggle", "u_core.u_reset_bridge.link_run", "u_core.u_jtag_tap.mbist_start_request", "spi_sclk", "spi_cs_n", "spi_mosi"]
to = ["u_core.u_link_fifo.write_pointer_sync.first_stage", "u_core.u_link_fifo.read_pointer_sync.first_stage",
      "u_core.u_host_fifo.write_pointer_sync.first_stage", "u_core.u_host_fifo.read_pointer_sync.first_stage",
      "u_core.u_link_event_sync.first_stage", "u_core.u_link_receiver.run_sync.first_stage",
      "u_core.u_mbist_controller.u_request_sync.first_stage", "u_core.u_spi_target.pad_synchronizer.first_stage"]
reason = "In the test modes the synchronizer stages are scan flops on the chains, so a first stage also feeds the next flop of its chain. While the chains shift, scan enable selects the chain, and at capture only one pad clock pulses and the tester holds the SPI pins, so the signal from the other side is still."

# test modes: fifo words
[[crossing]]
scheme = "other"
modes = ["shift", "loc"]
from = ["u_core.u_link_fifo.storage", "u_core.u_host_fifo.storage"]
to = ["u_core.u_rectifier.input_camera", "u_core.u_rectifier.input_column", "u_core.u_rectifier.input_kind", "u_core.u_rectifier.input_row",
      "u_core.u_host_transmitter.point", "u_core.u_host_transmitter.host_data"]
reason = "In the test modes the FIFO pointers' synchronizers lie on the scan chains and no longer qualify the reads. At capture only one pad clock pulses, so the other domain's FIFO words are still."

# test modes: reset bypass
[[crossing]]
scheme = "other"
modes = ["shift", "loc"]
from = ["rst_n"]
reason = "test_mode bypasses the reset synchronizers so that rst_n clears every flop directly, and the tester holds rst_n high while it shifts, launches and captures."

# test modes: scan enable
[[crossing]]
scheme = "other"
modes = ["loc"]
from = ["scan_en"]
reason = "In launch-off-capture the scan_en pad changes only between shift pulses at 25 MHz, which shift times. At speed scan enable falls through each domain's retiming register, and that path is timed to the launch edge."

# test modes: scan chains
[[crossing]]
scheme = "other"
modes = ["shift", "loc"]
from = ["scan_lockup_*"]
reason = "A lockup latch holds scan data for half a cycle where a chain changes between core_clk and link_clk, which run in phase at 25 MHz while the chains shift. At capture scan enable is low, so no scan data is taken at speed."

[[crossing]]
scheme = "other"
modes = ["loc"]
from = ["link_data", "link_valid", "link_first"]
reason = "In launch-off-capture the tester holds the link pins still, the scan inputs on link_data[7:0] among them, so no path from them is launched at speed."
