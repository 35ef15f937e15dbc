`timescale 1ns / 1ps

module emi_xcheck_tb;

  import emi_pkg::*;

  logic clk_core = 0;
  logic clk_tm = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_tm_n = 0;
  logic rst_cfg_n = 0;
  logic [31:0] tod_gray = '0;

  always #0.5 clk_core = ~clk_core;
  always #0.5263 clk_tm = ~clk_tm;
  always #5.0 clk_cfg = ~clk_cfg;

  wire [TOP_SCAN_CHAINS-1:0] scan_out;
  wire [7:0] tm_credit;
  wire [7:0] tm_link_up;
  wire prs_ready;
  wire dps_valid;
  wire [383:0] dps_data;
  wire [2:0] dps_port;
  wire [6:0] dps_tag;
  wire dps_miss;
  wire mac_link_up;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // inputs idle at known levels; the design starts from unknown state
  sausalito_emi dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tm        (clk_tm),
    .rst_tm_n      (rst_tm_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (1'b0),
    .scan_in       ({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .tm_desc_valid (8'h00),
    .tm_desc_data  (1024'h0),
    .tm_credit     (tm_credit),
    .tm_link_up    (tm_link_up),
    .prs_valid     (1'b0),
    .prs_ready     (prs_ready),
    .prs_data      (384'h0),
    .prs_tag       (7'h00),
    .prs_port      (3'h0),
    .dps_valid     (dps_valid),
    .dps_data      (dps_data),
    .dps_port      (dps_port),
    .dps_tag       (dps_tag),
    .dps_miss      (dps_miss),
    .mac_credit    (8'h00),
    .mac_link_up   (mac_link_up),
    .tod_gray      (tod_gray),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (16'h0000),
    .cfg_wdata     (32'h0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  wire [19:0] controls = {tm_credit, tm_link_up, prs_ready, dps_valid, mac_link_up, cfg_ack};
  int unknown = 0;
  bit judging = 0;

  always @(posedge clk_core)
    if (judging && $isunknown(controls)) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown control output at %0t: tm_credit %b tm_link_up %b prs_ready %b dps_valid %b mac_link_up %b cfg_ack %b",
                 $time, tm_credit, tm_link_up, prs_ready, dps_valid, mac_link_up, cfg_ack);
    end

  // resets held for a few edges of the slowest clock, then released one domain at a time
  initial begin
    #30;
    judging = 1;
    #10;
    rst_cfg_n = 1;
    #3.1;
    rst_tm_n = 1;
    #2.3;
    rst_core_n = 1;
    #400;
    if (unknown > 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
      $error("unknown control output after reset");
    end else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
