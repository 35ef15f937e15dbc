# routing
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6

# floorplan
set utilization 0.56
set utilization_growth 0.06
set aspect_ratio 0.5
set core_margin 1.08
set macro_halo 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# The scoreboard macros face each other across the sojourn logic, their pins on the left
# edge turned inwards. Rows between them must be at least 14 um wide, or they get no taps.
set macro_channel 19.44
set macro_orientations {*u_sram_low* MY *u_sram_high* R0}
set macro_pin_via_keepout 0.08

# pins, west to east on the south edge, which faces the spine; supplies on M6
set pin_layers_of_edge {bottom {M3 M5}}
set supply_pin_layer M6
set pin_edges {
  bottom {
    {clk_tm rst_tm_n tm_desc_valid tm_desc_data[*] tm_credit tm_link_up}
    {rin_valid rin_data[*] rin_tag[*]}
    {grant tod[*]}
    {rout_valid rout_data[*] rout_tag[*] rout_miss}
    {tel_valid tel_queue[*] tel_occupancy[*] tel_sojourn[*] tel_mark}
    {csr_valid csr_write csr_addr[*] csr_wdata[*] csr_rdata[*] csr_rvalid}
    {scan_en scan_in[*] scan_out[*]}
  }
}
set middle_pins {rst_core_n clk_core}
set pin_corner_space 2.0

# placement
set place_density 0.70
set place_options {}
set max_wire_length 150
set setup_margin 0

# scan, clk_tm chains first as in the package
set scan_domains [list clk_tm [package_value PORT_TM_CHAINS] clk_core [package_value PORT_CORE_CHAINS]]
set scan_first_bit 0
set sync_first_stage [list {*.stage1\[*} {*.stage1$*}]

# views for the top
set write_views 1
