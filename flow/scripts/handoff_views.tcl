# One corner a session: with several corners loaded, a timing model takes
# the slow corner's clock-to-output at the fast one too.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set results $::env(HANDOFF_RESULTS)
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist

switch $corner {
  slow {
    read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $libraries/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $libraries/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  }
  typ {
    read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $libraries/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    read_liberty $libraries/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  }
  fast {
    read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $libraries/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $libraries/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
  }
}
read_db $results/6_final.odb

# functional constraints, with the trees built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_timing_model -library_name stereo_chip_$corner $out/stereo_chip_$corner.lib
if { $corner == "typ" } {
  write_abstract_lef -bloat_occupied_layers $out/stereo_chip.lef
  write_verilog $out/stereo_chip.v
}
