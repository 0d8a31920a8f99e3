set top colobus_chnl

# floorplan
set aspect_ratio 1.6
set notch_width_share 0.35
set notch_height_share 0.45
set target_utilization 0.46
set place_site asap7sc7p5t
set width_grid 0.432
set height_grid 2.16
set notch_x_grid 0.432
set notch_y_grid 0.54
set notch_core_gap 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_edge_margin 3.0
set rx_pins {rx_valid rx_i* rx_q*}
set ch_pins {ch_valid ch_num* ch_i* ch_q*}
set bottom_pins {scan_in* scan_en test_mode hresetn hsel htrans* hwrite hsize* hready haddr* hclk hwdata*
  hrdata* hreadyout hresp irq dsp_rst_n scan_out*}
set middle_pin dsp_clk
set clock_gap_width 4.32
# the router takes the notch as wide metal, so pins on its edge stand back by the wide-metal spacing of M4
# (0.072 um), in whole tracks
set notch_pin_recess 0.096
set pin_edge_tolerance 0.2

# macros
set upper_arm_macros {
  {u_chan_state*   fakeram7_256x256 MY}
  {u_coef_store*   fakeram7_256x256 R0}
  {u_delay_line*_0* fakeram_256x128 MY}
  {u_delay_line*_1* fakeram_256x128 R0}
  {u_delay_line*_2* fakeram_256x128 MY}
  {u_delay_line*_3* fakeram_256x128 R0}
}
# free width of the upper arm shared by the channels in these proportions
set channel_weights {30 18 18}
set notch_strip_width 10.0
set fft_bank_master fakeram_256x64
set fft_bank_unit u_fft_mem
# FFT banks in columns, left to right, each as orientation, bottom bank and top bank if any. They stand upright,
# because turned banks put their pins off the M5 tracks and their supply pins too close to the M4-M5 vias. A column
# of two leaves only the gap between its banks for wires across it, so on the left, where the rest of the design
# reaches the engine, only the inner column holds two.
set fft_bank_columns {
  {MY 6}
  {MY 7}
  {MY 0 1}
  {R0 2 3}
  {R0 4 5}
}
# the engine's channel between the inner columns, centred on the short leg
set fft_engine_channel 20.0
set fft_min_side_channel 6.0
# wire from the engine's centre to the farthest bank pin, against the read rule's budget of 200 um
set fft_pin_reach 150.0
set macro_row_halo 1.08
set min_row_width 14.0
set channel_max_density 40

# power grid
set supply_nets {VDD VSS}
set rail_width 0.018
# layer width spacing pitch offset; M3 and M4 straps keep clear of the rails' via stacks. At a pitch of 21.6 um
# on M3 and M4 and four M7 straps a column, sign-off read 3.4% of static drop on VDD and 7.0% on VSS
set grid_straps {
  {M3 0.090 0.360 10.8 2.700}
  {M4 0.120 0.420 10.8 5.475}
  {M5 0.120 0.072 5.4  0.300}
  {M6 0.288 0.096 5.4  0.513}
}
# the bumps alternate VDD and VSS along both rows and columns, and each column's bundle of M7 straps alternates
# too. With whole columns of one net, the short leg's right edge lay 51 um from the nearest VSS column and dropped
# 5.8% on VSS
set bump_pitch 40.0
set bump_offset 20.0
# M7 has 0.4 ohm a square, so a 0.544 um strap has about 30 ohm over the 40 um between rows of bumps. The deck
# allows M7 at most 0.64 um wide, so the bundle has more straps rather than wider ones
set bump_strap_width 0.544
set bump_strap_pitch 2.0
set bump_straps_per_column 12
set via_cut_pitch_m6_m7 {0.08 0.08}
# extra VSS straps along the short leg's right edge, and the room left to the edge
set edge_ground_straps 3
set edge_strap_margin 1.5
set max_strap_track_share 0.25
set macro_grid_halo 1.0
# layer width spacing pitch offset of the FFT banks' own straps, clear of the pin edge at either orientation
set fft_bank_straps {M5 0.120 1.230 2.700 1.350}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chain_count 8
set scan_swaps {
  {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
  {DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R}
  {DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
  {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
  {DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
  {DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
}
set lockup_master DLLx1_ASAP7_75t_R
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_band_height 10.0
# after the tree, the chains run through the clock groups in bands of this height, in um
set scan_order_band_height 15.0
# a link between flops longer than this, in um, gets a buffer of its own
set scan_link_length 30.0
set scan_link_buffer BUFx2_ASAP7_75t_R
# inputs that reach flops without a clock of their own, so the flops behind them are synchronizer first stages
set asynchronous_inputs {dsp_rst_n}
set sync_first_stage {*stage1*}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* CKINV*}
set place_threads 8
set other_threads 4
set place_density 0.38
set place_seed 1

# spare cells
# A group stands in every square of this pitch, in um, so that every cell lies within about 29 um of wire of one
set spare_pitch 27.0
set spare_prefix spare_
# kind, master, count and the level its inputs are tied to. The kit has no 2:1 mux cell, so AO22 and an
# inverter make one.
set spare_cells {
  {sdfh     SDFHx1_ASAP7_75t_R  1 low}
  {sdfh_lvt SDFHx1_ASAP7_75t_L  1 low}
  {nand2    NAND2x1_ASAP7_75t_R 3 high}
  {nor2     NOR2x1_ASAP7_75t_R  3 low}
  {inv      INVx1_ASAP7_75t_R   3 low}
  {inv2     INVx2_ASAP7_75t_R   1 low}
  {aoi22    AOI22x1_ASAP7_75t_R 2 low}
  {oai22    OAI22x1_ASAP7_75t_R 2 high}
  {xor2     XOR2x2_ASAP7_75t_R  2 low}
  {ao22     AO22x1_ASAP7_75t_R  2 low}
  {buf      BUFx2_ASAP7_75t_R   2 low}
  {buf4     BUFx4_ASAP7_75t_R   1 low}
}
set spare_tie_cells {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
# a group fills rows of this width, in um, and keeps this far from the ends of its rows
set spare_group_width 4.32
set spare_group_rows 4
set spare_edge_clearance 1.0
# how far legalization may move a spare off its group's footprint, in um
set spare_spread 3.0

# timing
set report_path_count 10

# clock tree
set clock_ports {dsp_clk hclk}
# The tree is built of LVT buffers, which put the dsp_clk registers at 378 ps at SS as built against 507 ps in RVT
# (clock budget in the specification). Its own long-wire buffering keeps every tree net within the slew limit
# below, so only a net that misses it gets a repeater, at most clock_wire_limit um apart.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_leaf_buffer BUFx4_ASAP7_75t_L
# A leaf may gather its registers from up to this span, in um, so that it drives the 40 or so that the slew aim
# allows where registers are sparse too. Within the builder's own span the leaves took 14 to 16 registers each, and
# the tree had 979 leaves against 531.
set cts_cluster_diameter 60
set clock_slew_limit 75
set clock_wire_limit 100
set clock_repeater BUFx8_ASAP7_75t_L
set cts_max_skew 40
set macro_clock_pin clk
# Each SRAM's own clock gate stands this far off its clock pin, in um. The RTL's gate (x1) gave the SRAM clock
# pin 287 ps of slew at SS, so the gate is sized up to drive it as the tree's leaf buffers would.
set macro_clock_gate ICG*
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_gate_offset 2.0
# an SRAM's branch buffer drives the wire from the tree to its gate, up to 240 um
set macro_head_buffer BUFx4_ASAP7_75t_L
set cts_threads 8
# port registers of dsp_clk in groups of their own, levelled after the tree to within a trim buffer's delay, as
# port group and registers a buffer; the chains' first flops lie apart, so each has its own. A buffer's registers
# span at most port_branch_span along the edge, so that no repair splits its wire
set port_branch_groups {rx 14 ch 14 scan 1}
set port_branch_span 40
set port_branch_buffer BUFx8_ASAP7_75t_L
set port_trim_buffer BUFx2_ASAP7_75t_R
set port_trim_limit 16
# delay of one trim buffer and its wire at the slow and the fast corner, in ps, as measured after the tree
set port_trim_step {24 14}
# how far ahead of the registers' mean the port groups aim after the tree, in ps at the slow corner, so that the
# trims on routed wires only ever add delay
set port_aim_lead 10
# how far ahead of its launching registers an SRAM is clocked, how far ahead of and past its aim a sink group may
# come, in ps at the slow corner, and the rounds that may move a group a level. The SRAMs' inputs took 838 hold
# buffers at a lead of 60 ps (route-5) and 108 at 94.5 ps (route-6), with over 290 ps of setup slack on them
set sram_clock_lead 95
set group_aim_window {40 10}
set group_rounds 3

# post-tree repair, in ps. Sign-off's worst hold must stay at least 5 ps over its own 8 ps of uncertainty. Only
# these sessions repair the scan shift paths, and the shift pins that their estimate put under 20 ps at FF read at
# most 2.9 ps worse once routed and extracted (route-7), so hold is repaired to 5 + 3 ps here.
set setup_margin 10
set hold_margin 8
set hold_buffer_names hold*

# global route
set route_threads 8
# capacity held back on each layer; M5 to M7 need no room for pin access. Over the FFT banks M6 is the only
# free horizontal layer; 0.15 and 0.05 there each left gcell edges over capacity at the foot of the short leg
set route_layer_adjustments {
  {M2 0.25}
  {M3 0.25}
  {M4 0.25}
  {M5 0.15}
  {M6 0.0}
  {M7 0.15}
}
set route_overflow_limit 0
# worst setup or hold miss, in ps, with which detailed routing may start
set route_slack_limit 20

# detailed route
set route_end_iteration 64
set route_seed 1

# fill and final files
# every threshold flavour needs its own filler, which carries its implant
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_only_cells {FILLER* TAPCELL* DECAP*}

# eco
# The stages that repair hold on the routed layout with FF alone read the worst hold 0.1 ps from sign-off (+14.6
# against +14.5 ps, route-6 and signoff-6), so they repair to sign-off's 5 ps and 1 ps more, and only where an
# endpoint misses that.
set eco_hold_margin 6

# views
# no wire of the top crosses the block, so each layer in use is closed over the whole abstract
set abstract_options {-bloat_occupied_layers}
