# Cluster layout settings

# Libraries
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
# The port drivers of the SDC are RVT buffers, so that library is read but none of its cells is used.
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Floorplan
set slice_master gce_slice
set edge_margin 5.0
set channel_width 12.0
set spine_height 72.0
set keepout_size 20.0
set pin_edge_band 0.54
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# The power grid's cut around the keep-out, in microns on every side: the grid's straps end up to 0.3 um inside an
# obstruction, so they are cut 1 um wider than the keep-out. The rows stop at the same cut.
set rail_cut_margin 1.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M7
set slice_top_layer M6
set top_signal_layer M7
# M2 keeps 95% of its tracks for the global router. At 90%, once the rows stopped at the rail cut, one M2 gcell edge
# among the record merge's output registers stayed a track over its adjusted capacity after 300 rounds, with its
# physical tracks free.
set route_adjustments {M2 0.05}
set port_reach_spacing {M7 *3}

# Pins by edge
set west_ports {desc_* label_* rand_*}
set east_ports {rec_* color_*}
set south_ports {ahb_* core_clk core_rst_n fab_clk fab_rst_n scan_*}
set reset_ports {core_rst_n fab_rst_n}
set pin_spacing 0.64

# Power grid
set rail_pitch 0.54
set spine_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set m9_strap_width 4.0
set m9_strap_pitch 12.5
set m9_cut_pitch 0.5
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 5.0
set slice_halo 0.5

# Placement
# The spine is only about 15% full, and the clock tree's repair adds some 2,000 hold buffers beside the port
# registers, so the placer spreads them out; at 0.62 the label registers stacked in one column ran out of M2 tracks.
set place_density 0.45
set random_cells_pattern u_rand_dist.*
set random_region_width 30.0

# Clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
set hold_margin 10

# Fill
# Plain fillers in each Vt, since a gap takes the implant of the cells beside it.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan
# The core flops take five chains and the fabric flops the sixth; no chain ends on a synchronizer's first stage.
set scan_plan {core_clk 5 fab_clk 1}
set scan_not_last {*sync.stage* *reset.stage*}
set scan_chains 6
set scan_max_length 2000
