# ------------------------------------------------------------------------------
# settings.tcl    Flow settings for dibba_fce by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set design_name    dibba_fce
set build_dir      build/dibba_fce
set views_dir      build/views
set synth_netlist  $build_dir/1_synth.v
set func_sdc       constraints/func.sdc

set platform_dir   $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set tech_lef       $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef       $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters   {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# Slow, typical and fast corners, each with the SRAMs' typical view. The
# typical corner joins the repairs, since hold at the SRAM address pins was
# worst there in route-2.
set corner_libs [dict create \
    slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typ  $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

set threads        8

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set site           unithd
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master     sky130_fd_sc_hd__conb_1
set port_buffer    sky130_fd_sc_hd__buf_2
set dont_use       {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization          0.45
set aspect_ratio         1.8
set core_margin          10.0

# Keep-out for the fuse bank, as fractions of the core
set keepout_width_part   [expr {1.0 / 5.0}]
set keepout_height_part  [expr {1.0 / 3.0}]

# Macro rows, west to east; port 0 of every macro faces the central band
set north_row            {u_trig_x u_xy_00 u_xy_01 u_focus_0}
set south_row            {u_trig_y u_xy_10 u_xy_11 u_focus_1}
set macro_west_offset    60.0
set macro_channel        60.0
set macro_edge_channel   40.0

# Macro top edges sit this far above a multiple of the global routing grid,
# which keeps the port 0 pins inside one routing cell. Port 0 lies on the
# bottom edge in the north row and on the top edge in the south row.
set macro_top_grid       6.9
set macro_top_offset     0.8
set south_top_offset     3.4

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_pin_layer       met3
set north_pin_layer      met2
set pin_pitch            4.6

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width           0.48
set met4_strap_width     1.6
set met4_strap_pitch     27.14
set met4_strap_offset    13.57
set met5_strap_width     1.6
set met5_strap_pitch     27.2
set met5_strap_offset    13.6
set macro_grid_halo      2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set tap_distance         14

# At 0.6 timing-driven placement packed the multiply-add array to 64% in
# 100 um bins, where routing spent most of its passes; 0.5 keeps every bin
# under 55% for 5% more wire (run place-3)
set place_density        0.5
set tie_padding_sites    1

# Placement prices a signal wire as met1 at its minimum width, times a scale
# measured on run route-3's routed block: its wire capacitance, extracted with
# the kit's maximum-RC rules, was 1.26 times the placement estimate over
# 134,545 signal nets, and 1.29 times on the largest quarter, which holds the
# long nets that set timing. The scale of 1.7 before it came from the flow's
# nominal extraction and a sample of global routes.
set wire_res_per_um      8.929e-04
set wire_cap_per_um      1.72375e-04
set wire_cap_scale       1.3

# Electrical repair keeps this share of each limit in reserve. The slew
# margin leaves 0.96 ns of the base's 1.2 ns, near the ECO revision's 0.9 ns.
# Route-3 broke no capacitance limit with 20%, so the load margin is halved.
set slew_margin          20
set cap_margin           10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_routing_layer    met1
set max_routing_layer    met4
set min_clock_layer      met3
set supply_layer         met5
