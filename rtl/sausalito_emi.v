module sausalito_emi (
  input                                clk_core,
  input                                rst_core_n,
  input                                clk_tm,
  input                                rst_tm_n,
  input                                clk_cfg,
  input                                rst_cfg_n,
  input                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [emi_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [emi_pkg::TOP_SCAN_CHAINS-1:0] scan_out,
  input  [7:0]                         tm_desc_valid,
  input  [1023:0]                      tm_desc_data,
  output [7:0]                         tm_credit,
  output [7:0]                         tm_link_up,
  input                                prs_valid,
  output                               prs_ready,
  input  [383:0]                       prs_data,
  input  [6:0]                         prs_tag,
  input  [2:0]                         prs_port,
  output                               dps_valid,
  output [383:0]                       dps_data,
  output [2:0]                         dps_port,
  output [6:0]                         dps_tag,
  output                               dps_miss,
  input  [7:0]                         mac_credit,
  output                               mac_link_up,
  input  [31:0]                        tod_gray,
  input                                cfg_req,
  input                                cfg_write,
  input  [15:0]                        cfg_addr,
  input  [31:0]                        cfg_wdata,
  output                               cfg_ack,
  output [31:0]                        cfg_rdata
);

  // resets
  // rst_tm_n goes straight to the partitions, which release it on their own clk_tm
  wire core_reset_n;
  wire cfg_reset_n;

  emi_reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  emi_reset_sync u_cfg_reset (
    .clock       (clk_cfg),
    .reset_in_n  (rst_cfg_n),
    .reset_out_n (cfg_reset_n)
  );

  // top scan chains are stitched in layout
  assign scan_out[emi_pkg::TOP_SCAN_CHAINS-1:emi_pkg::PORTS*emi_pkg::PORT_SCAN_CHAINS] = '0;

  // spine signals
  wire [7:0]        rin_valid;
  wire [383:0]      rin_data;
  wire [6:0]        rin_tag;
  wire [7:0]        grant;
  wire [7:0]        grant_decision;
  wire [31:0]       tod;
  wire [7:0]        rout_valid;
  wire [7:0][383:0] rout_data;
  wire [7:0][6:0]   rout_tag;
  wire [7:0]        rout_miss;
  wire [7:0]        tel_valid;
  wire [7:0][9:0]   tel_queue;
  wire [7:0][19:0]  tel_occupancy;
  wire [7:0][19:0]  tel_sojourn;
  wire [7:0]        tel_mark;
  wire [7:0]        csr_valid;
  wire              csr_write;
  wire [7:0]        csr_addr;
  wire [31:0]       csr_wdata;
  wire [7:0][31:0]  csr_rdata;
  wire [7:0]        csr_rvalid;
  wire [7:0][7:0]   credit_count;
  wire              bubble_request;
  wire              sweep_done;

  // regions in
  emi_top_parser_input u_parser_input (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .prs_valid      (prs_valid),
    .prs_ready      (prs_ready),
    .prs_data       (prs_data),
    .prs_tag        (prs_tag),
    .prs_port       (prs_port),
    .bubble_request (bubble_request),
    .sweep_done     (sweep_done),
    .release_grant  (grant_decision),
    .rin_valid      (rin_valid),
    .rin_data       (rin_data),
    .rin_tag        (rin_tag)
  );

  // departure
  emi_top_arbiter u_arbiter (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .accepted       (rin_valid),
    .mac_credit     (mac_credit),
    .sweep_done     (sweep_done),
    .mac_link_up    (mac_link_up),
    .grant_decision (grant_decision),
    .grant          (grant),
    .credit_count   (credit_count)
  );

  emi_top_time_of_day u_time_of_day (
    .clock    (clk_core),
    .reset_n  (core_reset_n),
    .tod_gray (tod_gray),
    .tod      (tod)
  );

  // regions out
  emi_top_deparser_output u_deparser_output (
    .clock      (clk_core),
    .reset_n    (core_reset_n),
    .grant      (grant),
    .rout_valid (rout_valid),
    .rout_data  (rout_data),
    .rout_tag   (rout_tag),
    .rout_miss  (rout_miss),
    .dps_valid  (dps_valid),
    .dps_data   (dps_data),
    .dps_port   (dps_port),
    .dps_tag    (dps_tag),
    .dps_miss   (dps_miss)
  );

  // telemetry
  wire        update_valid;
  wire [9:0]  update_queue;
  wire [19:0] update_occupancy;
  wire [19:0] update_sojourn;
  wire        update_mark;
  wire        access_valid;
  wire        access_clear;
  wire [9:0]  access_queue;
  wire        access_done;
  wire [63:0] access_word;

  emi_top_update_merge u_update_merge (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .tel_valid        (tel_valid),
    .tel_queue        (tel_queue),
    .tel_occupancy    (tel_occupancy),
    .tel_sojourn      (tel_sojourn),
    .tel_mark         (tel_mark),
    .update_valid     (update_valid),
    .update_queue     (update_queue),
    .update_occupancy (update_occupancy),
    .update_sojourn   (update_sojourn),
    .update_mark      (update_mark)
  );

  emi_top_telemetry u_telemetry (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .update_valid     (update_valid),
    .update_queue     (update_queue),
    .update_occupancy (update_occupancy),
    .update_sojourn   (update_sojourn),
    .update_mark      (update_mark),
    .access_valid     (access_valid),
    .access_clear     (access_clear),
    .access_queue     (access_queue),
    .access_done      (access_done),
    .access_word      (access_word),
    .bubble_request   (bubble_request),
    .sweep_done       (sweep_done)
  );

  // traffic-manager outputs
  wire [7:0] port_credit;
  wire [7:0] port_link_up;

  emi_top_link_outputs u_link_outputs (
    .clock        (clk_tm),
    .port_credit  (port_credit),
    .port_link_up (port_link_up),
    .tm_credit    (tm_credit),
    .tm_link_up   (tm_link_up)
  );

  // register port
  wire        port_request;
  wire        port_write;
  wire [15:0] port_address;
  wire [31:0] port_write_data;
  wire        port_acknowledge;
  wire [31:0] port_read_data;

  emi_top_config_port u_config_port (
    .clock       (clk_cfg),
    .reset_n     (cfg_reset_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (port_request),
    .write       (port_write),
    .address     (port_address),
    .write_data  (port_write_data),
    .acknowledge (port_acknowledge),
    .read_data   (port_read_data)
  );

  emi_top_register_access u_register_access (
    .clock        (clk_core),
    .reset_n      (core_reset_n),
    .request      (port_request),
    .cfg_reset_n  (cfg_reset_n),
    .write        (port_write),
    .address      (port_address),
    .write_data   (port_write_data),
    .acknowledge  (port_acknowledge),
    .read_data    (port_read_data),
    .mac_link_up  (mac_link_up),
    .tm_link_up   (port_link_up),
    .credit_count (credit_count),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_rvalid   (csr_rvalid),
    .access_valid (access_valid),
    .access_clear (access_clear),
    .access_queue (access_queue),
    .access_done  (access_done),
    .access_word  (access_word)
  );

  // partitions
  emi_port u_port0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:0]),
    .scan_out      (scan_out[5:0]),
    .tm_desc_valid (tm_desc_valid[0]),
    .tm_desc_data  (tm_desc_data[127:0]),
    .tm_credit     (port_credit[0]),
    .tm_link_up    (port_link_up[0]),
    .rin_valid     (rin_valid[0]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[0]),
    .tod           (tod),
    .rout_valid    (rout_valid[0]),
    .rout_data     (rout_data[0]),
    .rout_tag      (rout_tag[0]),
    .rout_miss     (rout_miss[0]),
    .tel_valid     (tel_valid[0]),
    .tel_queue     (tel_queue[0]),
    .tel_occupancy (tel_occupancy[0]),
    .tel_sojourn   (tel_sojourn[0]),
    .tel_mark      (tel_mark[0]),
    .csr_valid     (csr_valid[0]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[0]),
    .csr_rvalid    (csr_rvalid[0])
  );

  emi_port u_port1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:6]),
    .scan_out      (scan_out[11:6]),
    .tm_desc_valid (tm_desc_valid[1]),
    .tm_desc_data  (tm_desc_data[255:128]),
    .tm_credit     (port_credit[1]),
    .tm_link_up    (port_link_up[1]),
    .rin_valid     (rin_valid[1]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[1]),
    .tod           (tod),
    .rout_valid    (rout_valid[1]),
    .rout_data     (rout_data[1]),
    .rout_tag      (rout_tag[1]),
    .rout_miss     (rout_miss[1]),
    .tel_valid     (tel_valid[1]),
    .tel_queue     (tel_queue[1]),
    .tel_occupancy (tel_occupancy[1]),
    .tel_sojourn   (tel_sojourn[1]),
    .tel_mark      (tel_mark[1]),
    .csr_valid     (csr_valid[1]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[1]),
    .csr_rvalid    (csr_rvalid[1])
  );

  emi_port u_port2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:12]),
    .scan_out      (scan_out[17:12]),
    .tm_desc_valid (tm_desc_valid[2]),
    .tm_desc_data  (tm_desc_data[383:256]),
    .tm_credit     (port_credit[2]),
    .tm_link_up    (port_link_up[2]),
    .rin_valid     (rin_valid[2]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[2]),
    .tod           (tod),
    .rout_valid    (rout_valid[2]),
    .rout_data     (rout_data[2]),
    .rout_tag      (rout_tag[2]),
    .rout_miss     (rout_miss[2]),
    .tel_valid     (tel_valid[2]),
    .tel_queue     (tel_queue[2]),
    .tel_occupancy (tel_occupancy[2]),
    .tel_sojourn   (tel_sojourn[2]),
    .tel_mark      (tel_mark[2]),
    .csr_valid     (csr_valid[2]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[2]),
    .csr_rvalid    (csr_rvalid[2])
  );

  emi_port u_port3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:18]),
    .scan_out      (scan_out[23:18]),
    .tm_desc_valid (tm_desc_valid[3]),
    .tm_desc_data  (tm_desc_data[511:384]),
    .tm_credit     (port_credit[3]),
    .tm_link_up    (port_link_up[3]),
    .rin_valid     (rin_valid[3]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[3]),
    .tod           (tod),
    .rout_valid    (rout_valid[3]),
    .rout_data     (rout_data[3]),
    .rout_tag      (rout_tag[3]),
    .rout_miss     (rout_miss[3]),
    .tel_valid     (tel_valid[3]),
    .tel_queue     (tel_queue[3]),
    .tel_occupancy (tel_occupancy[3]),
    .tel_sojourn   (tel_sojourn[3]),
    .tel_mark      (tel_mark[3]),
    .csr_valid     (csr_valid[3]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[3]),
    .csr_rvalid    (csr_rvalid[3])
  );

  emi_port u_port4 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:24]),
    .scan_out      (scan_out[29:24]),
    .tm_desc_valid (tm_desc_valid[4]),
    .tm_desc_data  (tm_desc_data[639:512]),
    .tm_credit     (port_credit[4]),
    .tm_link_up    (port_link_up[4]),
    .rin_valid     (rin_valid[4]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[4]),
    .tod           (tod),
    .rout_valid    (rout_valid[4]),
    .rout_data     (rout_data[4]),
    .rout_tag      (rout_tag[4]),
    .rout_miss     (rout_miss[4]),
    .tel_valid     (tel_valid[4]),
    .tel_queue     (tel_queue[4]),
    .tel_occupancy (tel_occupancy[4]),
    .tel_sojourn   (tel_sojourn[4]),
    .tel_mark      (tel_mark[4]),
    .csr_valid     (csr_valid[4]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[4]),
    .csr_rvalid    (csr_rvalid[4])
  );

  emi_port u_port5 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:30]),
    .scan_out      (scan_out[35:30]),
    .tm_desc_valid (tm_desc_valid[5]),
    .tm_desc_data  (tm_desc_data[767:640]),
    .tm_credit     (port_credit[5]),
    .tm_link_up    (port_link_up[5]),
    .rin_valid     (rin_valid[5]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[5]),
    .tod           (tod),
    .rout_valid    (rout_valid[5]),
    .rout_data     (rout_data[5]),
    .rout_tag      (rout_tag[5]),
    .rout_miss     (rout_miss[5]),
    .tel_valid     (tel_valid[5]),
    .tel_queue     (tel_queue[5]),
    .tel_occupancy (tel_occupancy[5]),
    .tel_sojourn   (tel_sojourn[5]),
    .tel_mark      (tel_mark[5]),
    .csr_valid     (csr_valid[5]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[5]),
    .csr_rvalid    (csr_rvalid[5])
  );

  emi_port u_port6 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[41:36]),
    .scan_out      (scan_out[41:36]),
    .tm_desc_valid (tm_desc_valid[6]),
    .tm_desc_data  (tm_desc_data[895:768]),
    .tm_credit     (port_credit[6]),
    .tm_link_up    (port_link_up[6]),
    .rin_valid     (rin_valid[6]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[6]),
    .tod           (tod),
    .rout_valid    (rout_valid[6]),
    .rout_data     (rout_data[6]),
    .rout_tag      (rout_tag[6]),
    .rout_miss     (rout_miss[6]),
    .tel_valid     (tel_valid[6]),
    .tel_queue     (tel_queue[6]),
    .tel_occupancy (tel_occupancy[6]),
    .tel_sojourn   (tel_sojourn[6]),
    .tel_mark      (tel_mark[6]),
    .csr_valid     (csr_valid[6]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[6]),
    .csr_rvalid    (csr_rvalid[6])
  );

  emi_port u_port7 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:42]),
    .scan_out      (scan_out[47:42]),
    .tm_desc_valid (tm_desc_valid[7]),
    .tm_desc_data  (tm_desc_data[1023:896]),
    .tm_credit     (port_credit[7]),
    .tm_link_up    (port_link_up[7]),
    .rin_valid     (rin_valid[7]),
    .rin_data      (rin_data),
    .rin_tag       (rin_tag),
    .grant         (grant[7]),
    .tod           (tod),
    .rout_valid    (rout_valid[7]),
    .rout_data     (rout_data[7]),
    .rout_tag      (rout_tag[7]),
    .rout_miss     (rout_miss[7]),
    .tel_valid     (tel_valid[7]),
    .tel_queue     (tel_queue[7]),
    .tel_occupancy (tel_occupancy[7]),
    .tel_sojourn   (tel_sojourn[7]),
    .tel_mark      (tel_mark[7]),
    .csr_valid     (csr_valid[7]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata[7]),
    .csr_rvalid    (csr_rvalid[7])
  );

endmodule
