# DESIGN
set design tinos_cpe
set blackboxes {cpe_slice}
set macro_masters {fakeregfile_128x64}
set block_lefs {build/cpe_slice/abstract/cpe_slice.lef}
set block_libs {build/cpe_slice/abstract/cpe_slice_%CORNER%.lib}

# CELLS
# As in the slice: only flops with a scan twin, and no thin-pin cells.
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
# The pool region is sized at the slices' starting utilization, over the
# top's own cells and the rows left to them.
set utilization 0.54
set core_margin 2.16                       ;# slices start on a row and an M4 track
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 2.16
set test_strip 6.048
set slice_channel 11.664                   ;# at most 12 um
set slice_orientations {
  u_slice0 R0
  u_slice1 R0
  u_slice2 MY
  u_slice3 MY
}

# The rows between a ledger column and a free-list column must be wider
# than the M5 strap pitch, so that a strap crosses them: the 1.7 um of rows
# left by a 6 um gap had none, and dropped 2.9% of the supply.
set pool_column_gap 10.368                 ;# strap pitch + two halos, on the macro grid
set pool_arbiter_gap 16.416
set west_pin_offset 0.016                  ;# um, east of the M5 track grid

# PINS
set north_south_layer M7
set west_layer M6
set clock_pin_width 2.0

# POWER GRID
# The pool's cells draw about one and a half times the slice's power for
# each um2, so the top's M5 straps are wider and twice as dense as the
# slice's: at 0.12 um every 5.4 um they dropped 3.4% of VDD in the pool.
set pool_strap_width 0.216
set pool_strap_spacing 0.072
set pool_strap_pitch 2.7
set pool_strap_offset 0.3
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch_m8 10.8
set mesh_pitch_m9 21.6
set stack_cut_pitch 0.078                  ;# V6 cut of 32 nm and spacing of 45 nm
set stack_cut_rows 6

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_padding 1

# SCAN
# The tck registers take clk through their mux in scan mode and open one
# chain, ahead of its clk flops.
set scan_chain_count TOP_CHAINS
set scan_port_base {SLICES * SLICE_CHAINS}
set scan_head_clock {u_tck_clock_mux.u_mux Y}
set sync_first_stage {\.stage1(\[[0-9]+\])?\$}
set scan_out_buffer BUFx2_ASAP7_75t_L

# ROUTING
# Share of each layer's tracks that global routing leaves to pin access
# and the detailed router.
set route_layer_adjustments {M2-M5 0.20 M6-M7 0.10}
set route_end_iteration 64
set route_start_slack -20                  ;# ps, setup and hold on global routes

# FINISH
set gds_allow_empty {fake.*}
set block_gds {build/cpe_slice/final.gds}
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
set block_power_reports {cpe_slice build/cpe_slice/reports/ir.txt}
set band_width 0.48                        ;# below the 0.5 um step of the M8 spacing table
set band_spacing 0.12
set band_edge 0.3
