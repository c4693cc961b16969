# DESIGN
set design cpe_slice
set blackboxes {}
set macro_masters {fakeregfile_128x64 fakeram_256x64}
set block_lefs {}
set block_libs {}

# CELLS
# Every flop must have a scan twin with the same output, so the flops
# without one are barred from the start. The cells with a thin pin row
# crowd the routing, as in the stock platform.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set crowded_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set dont_use_synth [concat $crowded_cells $no_scan_twin {SDF* ICG* DHL* DLL*}]
set dont_use_place [concat $crowded_cells $no_scan_twin {ICG* DHL* DLL*}]
set synth_vts {LVT}
set place_vts {LVT SLVT}
set slvt_share_limit 0.25

# MODES AND CORNERS
# Layout stages repair setup at SS and hold at FF in every mode.
set modes {func shift mbist}
set layout_corners {SS FF}
set view_corners {SS TT FF}

# FLOORPLAN
set utilization 0.54
set core_rows 326                          ;# 88.02 um, fixed by the neighbours' height
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set macro_grid_x 0.432                     ;# sites and M5 tracks
set macro_grid_y 2.16                      ;# rows and M4 tracks
set macro_halo 2.16
set pipeline_channel 18.0                  ;# between the two macro columns

# PINS
# Spans of the east edge as fractions of the die height: events to the
# north, descriptors to the south, and every other port between them.
set pin_layer M4
set pin_groups {
  {evt_*}  0.62 0.97
  {desc_*} 0.03 0.38
}
set other_pins {0.38 0.62}

# POWER GRID
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PLACEMENT
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.62
set place_padding 1

# SCAN
set scan_chain_count SLICE_CHAINS
set scan_port_base 0
set scan_head_clock {}
set sync_first_stage {\.stage1(\[[0-9]+\])?\$}
set scan_out_buffer BUFx2_ASAP7_75t_L

# ROUTING
# Share of each layer's tracks that global routing leaves to pin access
# and the detailed router.
set route_layer_adjustments {M2-M5 0.20}
set route_end_iteration 64
set route_start_slack -20                  ;# ps, setup and hold on global routes

# FINISH
set gds_allow_empty {fake.*}
set block_gds {}
# Fillers of each threshold flavour, since a gap takes the flavour of its
# neighbours' implant.
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# POWER ANALYSIS
# Static drop at the typical corner, as sign-off reads it, with the
# specification's power for each SRAM.
set supply_voltage 0.70
set macro_power_mw {fakeregfile_128x64 3.0 fakeram_256x64 4.0}
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set block_power_reports {}

# CHECKS
set macro_orientations {
  *ctx_*  MY
  *step*  R0
}
set utilization_bounds {0.535 0.66}
