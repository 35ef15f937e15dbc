# routing; signals that cross a partition do so on M7
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7

# floorplan: two rows of four partitions facing the spine, north row at R0 and south row
# mirrored, so that every partition's pins face the spine
set core_margin 1.08
set edge_margin 4.32
# The traffic manager's 1,050 inputs each get a buffer in the rows above the north partitions,
# which a margin of 4.32 um left full.
set north_margin 8.64
set partition_channel 8.64
set partition_channel_limit 10.0
set spine_height 61.29
set partition_rows {
  north R0 {u_port0 u_port1 u_port2 u_port3}
  south MX {u_port4 u_port5 u_port6 u_port7}
}
set macro_halo 2.16
set macro_pin_via_keepout 0.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 6.0

# The telemetry macros stand four at each end of the spine, in facing pairs with their
# read-modify-write logic between them, where the region broadcast and the output OR chain
# do not both pass.
set macro_channel 19.44
set telemetry_ends {
  west {0 1 2 3}
  east {4 5 6 7}
}
set macro_orientations [list {*u_port[0-3]} R0 {*u_port[4-7]} MX {*g_unit\[[0246]\]*} MY {*g_unit\[[1357]\]*} R0]

# The partitions' outputs that the top ORs together are chained column by column. The
# telemetry update register and the register port's read register stand in the middle of
# the spine with the gates that join the two halves.
set chained_outputs {rout_valid rout_data* rout_tag* rout_miss tel_* csr_rdata* csr_rvalid}
set chain_gates {OR2x2_ASAP7_75t_R OR3x2_ASAP7_75t_R}
set middle_width 30.24
set middle_cells {u_update_merge.* u_register_access.csr_read*}

# The deparser output register and the gates that join its chains stand east of the middle.
# From the middle, the 270 um to the dps pins used up the 470 ps that the output budget
# leaves, while the chains into the register had 63 ps (east column) and 129 ps (west column)
# to spare. The register stands about 45 um further east.
set deparser_cells {u_deparser_output.* reduction_rout_*_middle}
set deparser_offset 49.68
set deparser_width 21.6

# pins; each traffic-manager link enters above the column of its partitions
set pin_layers_of_edge {bottom {M5 M7} top {M5 M7} left {M4 M6} right {M4 M6}}
set supply_pin_layer M9
set pin_corner_space 4.32
set north_pins_per_um 4.5
set shadow_pin_pitch 0.128
set north_groups {}
foreach column {0 1 2 3} {
  set south_port [expr {$column + 4}]
  set group [list tm_desc_valid\[$column\] tm_desc_valid\[$south_port\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend group tm_desc_data\[[expr {128 * $column + $bit}]\] tm_desc_data\[[expr {128 * $south_port + $bit}]\]
  }
  lappend group tm_credit\[$column\] tm_credit\[$south_port\] tm_link_up\[$column\] tm_link_up\[$south_port\]
  lappend north_groups $group
}
set pin_edges [list top [linsert $north_groups 2 {rst_tm_n clk_tm}]]
append pin_edges {
  left {
    {prs_valid prs_ready prs_data[*] prs_tag[*] prs_port[*]}
  }
  right {
    {dps_valid dps_data[*] dps_port[*] dps_tag[*] dps_miss}
  }
}

# south edge, west to east: the scan pins of each column's two partitions under its east end,
# where their own scan pins are, and the rest about clk_core in the middle
set own_scan_first [expr {[package_value PORTS] * [package_value PORT_SCAN_CHAINS]}]
set own_scan_last [expr {[package_value TOP_SCAN_CHAINS] - 1}]
proc column_scan_pins {column} {
  set chains [package_value PORT_SCAN_CHAINS]
  set pins {}
  foreach direction {scan_in scan_out} {
    foreach port [list $column [expr {$column + 4}]] {
      for {set k 0} {$k < $chains} {incr k} {
        lappend pins $direction\[[expr {$port * $chains + $k}]\]
      }
    }
  }
  return $pins
}
set own_scan_in {scan_en}
set own_scan_out {}
for {set bit $own_scan_first} {$bit <= $own_scan_last} {incr bit} {
  lappend own_scan_in scan_in\[$bit\]
  lappend own_scan_out scan_out\[$bit\]
}
set south_middle [list $own_scan_in {mac_credit[*] mac_link_up} {tod_gray[*]} {rst_core_n clk_core} \
  {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]} $own_scan_out]
dict set pin_edges bottom [concat [list [column_scan_pins 0] [column_scan_pins 1]] $south_middle \
  [list [column_scan_pins 2] [column_scan_pins 3]]]
set south_pin_pitch 0.6
set column_scan_span 24.0

# placement
set place_density 0.60
set place_options {}

# Each bit of the telemetry access word is selected among the four units of each end, beside
# them, and the two ends are joined at the register. The selection is rebuilt after placement
# so that no other cell moves for it.
set selection_register u_telemetry.access_word
set selection_enable u_telemetry.access_in_flight
set selection_select u_telemetry.pending_queue
set selection_cells {
  invert INVx1_ASAP7_75t_R
  decode AND3x1_ASAP7_75t_R
  far AO22x1_ASAP7_75t_R
  near AO221x1_ASAP7_75t_R
  join NOR2x1_ASAP7_75t_R
  load AOI22x1_ASAP7_75t_R
}
set selection_max_pins 16

# Without a bound, slew repair leaves long spine nets that timing repair then buffers
# again at twice the count.
set max_wire_length 150
set setup_margin 0

# clock trees
set clock_cell BUFx16f_ASAP7_75t_R
set insertion_target 595
set pad_step 15
# A gated branch that stands early gets a pad ahead of its gate. Such pads took 34.7 to 37.1 ps
# at SS in the routed tuning, with the gate's input and the wire to it.
set gate_pad_cell BUFx4_ASAP7_75t_R
set gate_pad_delay 35

# A pad's cell is fitted from this list, whose delays differ by a few ps. Its input load counts
# as much as its drive, so delay does not follow the order of the list.
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set fit_reach 60

# The spine's leaf buffers each drive two partition pins, and weaker cells break the clock slew.
set leaf_cells {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# A tap buffer beside its pin takes about 40 ps. A tap that proves later on trial is tried
# again further up the tree.
set tap_buffer_delay 45
set tap_reach 25
source flow/sausalito_emi/schedule.tcl
set read_clock_offset [dict get $schedule */rclk]


# scan: the partitions' chains pass through, the top's own follow them, clk_core first
set scan_domains [list clk_core [package_value TOP_CORE_CHAINS] clk_cfg [package_value TOP_CFG_CHAINS] \
  clk_tm [package_value TOP_TM_CHAINS]]
set scan_first_bit $own_scan_first
set sync_first_stage [list {*.stage1\[*} {*.stage1$*}]
