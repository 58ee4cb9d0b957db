# ============================================================================
# stk.tcl   flow settings for the stk block
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set thread_count        8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set slow_corner         ss_100C_1v60
set fast_corner         ff_n40C_1v95
set sram_master         sky130_sram_2kbyte_1rw1r_32x512_8
set site_name           unithd
set tie_master          sky130_fd_sc_hd__conb_1
set dont_use_cells      {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set scan_out_master     sky130_fd_sc_hd__and2_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts standard cells (after scan replacement) and macros over
# the core, the same figure that sign-off reports, less the taps.
set core_utilization    48.0
set core_aspect         1.5
set core_margin         30.0
# The outline fixed at RTL freeze (run r06), in um. The floorplan keeps it
# whatever the netlist's area: sized anew at 48% from run r15's netlist, the
# die grew to 3108.68 x 2097.12 um, over the specification's frozen outline.
set frozen_core         {3039.68 2026.40}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_band_rows     7
set macro_gap           75.0
set east_strip          136.0
set macro_halo          2.0
set port_strip_rows     4

# Every net of a channel leaves it at the column's inner edge. Run r16's
# detailed routing still had 94% of its violations there after four
# iterations, within 50 um of the edge and up to 67 um above and below the
# channels, so the global placer keeps logic out of it (macros.tcl; a soft
# blockage, since the rows there hold well taps). Each mouth stops 10 um
# short of the SRAM clock pins on the inner edge, whose drivers sit beside
# them.
set mouth_depth         50.0
set mouth_margin        60.0

# Macro top edges sit on a multiple of the global routing gcell (15 met2
# tracks). With the edges 1.1 um above it, the gcell row across each top face
# held the SRAM's met1 and met2 blockage along the macro's whole width, the
# router counted no vertical capacity there, and 171 of run r15's first 207
# overflows sat in those rows; a trial with the macros 1.1 um lower left 4.
set macro_top_grid      6.9
set macro_top_offset    0.0
set macro_top_window    {0.0 0.0}

# Instance, column, order from the top, orientation
set macro_plan {
    u_vb0.u_macro        west  0  MY
    u_ab0.u_macro        west  1  R180
    u_ab1.u_macro        west  2  MY
    u_vb1.u_macro        west  3  R180
    g_ob[0].u_ob.u_macro east  0  R0
    g_ob[1].u_ob.u_macro east  1  MX
    g_ob[2].u_ob.u_macro east  2  R0
    g_ob[3].u_ob.u_macro east  3  MX
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer       met3
set pin_ver_layer       met2
set pin_corner_keepout  40.0
set south_centre_span   600.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VPWR
set ground_net          VGND
set rail_width          0.48
set met4_strap_width    1.6
set met4_strap_pitch    110.4
set met5_strap_width    3.2
set met5_strap_pitch    108.8

# ----------------------------------------------------------------------------
# Taps and scan
# ----------------------------------------------------------------------------

set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set tap_row_min_width   14.0
set scan_chains         8
set scan_balance_pct    5.0
set lockup_master       sky130_fd_sc_hd__dlxtn_1
set sync_first_stage    {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
# Cells moved out of a macro column's gaps go this far beside its inner edge
# (channels.tcl).
set column_clearance    5.0
# Input port buffers, and buffer trees on the nets that placement holds by
# case analysis (fanout.tcl)
set port_buffer_master  sky130_fd_sc_hd__buf_4
set tree_ports          {scan_en test_mode}
set tree_buffer_master  sky130_fd_sc_hd__buf_4
set tree_fanout         20
# Repair margins, in percent of the slew and capacitance limits
set repair_slew_margin  20
set repair_cap_margin   20
set place_pad_left      1
set place_pad_right     1
set signal_min_layer    met1
set signal_max_layer    met4
set clock_min_layer     met4
set clock_max_layer     met5

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

set clock_ports             {stk_clk ras_clk}
set test_clock_mux          u_ras_clock_mux.u_mux
set clock_port_buffer       sky130_fd_sc_hd__clkbuf_16
set clock_root_buffer       sky130_fd_sc_hd__clkbuf_16
set clock_buffers           {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size      20
set clock_cluster_diameter  60
# The SRAMs' and clock gates' tree: the builder's own diameter was 1,366 um
set clock_macro_cluster_size      4
set clock_macro_cluster_diameter  200
# Clock wires longer than this, in um, get a buffer after the tree
set clock_max_wire_length   400
# Register clock pins over this slew at the slow corner, in ns, on nets that
# also feed clock buffers, move to a leaf net (fanout.tcl)
set clock_pin_slew_limit    0.20
set setup_margin            0.05
set hold_margin             0.10
set setup_passes            5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing leaves cores for a sign-off run beside it.
set route_thread_count      12
set route_adjustment        {met1 0.25 met2 0.20 met3 0.10 met4 0.10 met5 0.00}
set antenna_margin          30
# Antenna repair rounds after global routing, and after detailed routing,
# each of the latter followed by a detailed reroute. In run r06 a round after
# detailed routing with 2,288 diodes left about 2,300 router violations after
# nine iterations, so the repair comes before detailed routing; the stage
# after it only checks (run r07).
set grt_antenna_iterations  3
set antenna_iterations      0
# The router stalled near 300 violations from iteration 10 on in run r05,
# where nets crossed the macros; with those gone it gets up to 20 iterations.
set route_end_iteration     20
# Resistance of one cut, in ohms, by via layer (the kit's extraction values)
set via_resistance          {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# The ECO repairs setup to this margin in ns, and slew and capacitance to
# these margins in percent, on the extracted routed database
set eco_setup_margin        0.05
set eco_slew_margin         10
set eco_cap_margin          10
# Detailed routing attempts in the ECO after a pin without an access point
set eco_route_attempts      4
set fill_masters            {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_masters           {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
