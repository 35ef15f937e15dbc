module emi_port
  import emi_pkg::*;
(
  input                         clk_core,
  input                         rst_core_n,
  input                         clk_tm,
  input                         rst_tm_n,
  input                         scan_en,
  input  [PORT_SCAN_CHAINS-1:0] scan_in,
  output [PORT_SCAN_CHAINS-1:0] scan_out,

  input                         tm_desc_valid,
  input  [127:0]                tm_desc_data,
  output                        tm_credit,
  output                        tm_link_up,

  input                         rin_valid,
  input  [383:0]                rin_data,
  input  [6:0]                  rin_tag,

  input                         grant,
  input  [31:0]                 tod,

  output                        rout_valid,
  output [383:0]                rout_data,
  output [6:0]                  rout_tag,
  output                        rout_miss,

  output                        tel_valid,
  output [9:0]                  tel_queue,
  output [19:0]                 tel_occupancy,
  output [19:0]                 tel_sojourn,
  output                        tel_mark,

  input                         csr_valid,
  input                         csr_write,
  input  [7:0]                  csr_addr,
  input  [31:0]                 csr_wdata,
  output [31:0]                 csr_rdata,
  output                        csr_rvalid
);

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  wire core_reset_n;
  wire tm_reset_n;

  emi_reset_sync u_core_reset_sync (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  emi_reset_sync u_tm_reset_sync (
    .clock       (clk_tm),
    .reset_in_n  (rst_tm_n),
    .reset_out_n (tm_reset_n)
  );

  // descriptor fifo
  wire         desc_valid;
  wire [127:0] desc_data;
  wire         link_up_core;
  wire [15:0]  dropped_count;

  emi_port_fifo u_fifo (
    .clk_tm        (clk_tm),
    .tm_reset_n    (tm_reset_n),
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .tm_desc_valid (tm_desc_valid),
    .tm_desc_data  (tm_desc_data),
    .tm_credit     (tm_credit),
    .tm_link_up    (tm_link_up),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .link_up_core  (link_up_core),
    .dropped_count (dropped_count)
  );

  // reorder scoreboard
  wire        region_valid;
  wire [6:0]  region_tag;
  wire        region_hit;
  wire [9:0]  region_queue;
  wire [13:0] region_length;
  wire [31:0] region_enqueue_time;
  wire [31:0] region_dequeue_time;
  wire [19:0] region_occupancy;
  wire [3:0]  region_profile;
  wire        miss;
  wire        late_drop;
  wire        overwrite;

  emi_port_scoreboard u_scoreboard (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .link_up             (link_up_core),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .rin_valid           (rin_valid),
    .rin_tag             (rin_tag),
    .region_valid        (region_valid),
    .region_tag          (region_tag),
    .region_hit          (region_hit),
    .region_queue        (region_queue),
    .region_length       (region_length),
    .region_enqueue_time (region_enqueue_time),
    .region_dequeue_time (region_dequeue_time),
    .region_occupancy    (region_occupancy),
    .region_profile      (region_profile),
    .miss                (miss),
    .late_drop           (late_drop),
    .overwrite           (overwrite)
  );

  // sojourn, marking and telemetry
  wire [511:0] sojourn_threshold;
  wire [319:0] occupancy_threshold;
  wire [31:0]  sojourn;
  wire [31:0]  descriptor_word;
  wire [31:0]  occupancy_word;
  wire         marked;

  emi_port_sojourn u_sojourn (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .region_valid        (region_valid),
    .region_hit          (region_hit),
    .region_queue        (region_queue),
    .region_length       (region_length),
    .region_enqueue_time (region_enqueue_time),
    .region_dequeue_time (region_dequeue_time),
    .region_occupancy    (region_occupancy),
    .region_profile      (region_profile),
    .sojourn_threshold   (sojourn_threshold),
    .occupancy_threshold (occupancy_threshold),
    .sojourn             (sojourn),
    .descriptor_word     (descriptor_word),
    .occupancy_word      (occupancy_word),
    .marked              (marked),
    .tel_valid           (tel_valid),
    .tel_queue           (tel_queue),
    .tel_occupancy       (tel_occupancy),
    .tel_sojourn         (tel_sojourn),
    .tel_mark            (tel_mark)
  );

  // container crossbar
  wire [47:0]  active_map;
  wire         stage_valid;
  wire [6:0]   stage_tag;
  wire         stage_miss;
  wire [383:0] stage_data;
  wire [11:0]  stage_patch_mask;

  emi_port_crossbar u_crossbar (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .rin_data         (rin_data),
    .active_map       (active_map),
    .region_valid     (region_valid),
    .region_tag       (region_tag),
    .region_hit       (region_hit),
    .sojourn          (sojourn),
    .descriptor_word  (descriptor_word),
    .occupancy_word   (occupancy_word),
    .mark             (marked),
    .stage_valid      (stage_valid),
    .stage_tag        (stage_tag),
    .stage_miss       (stage_miss),
    .stage_data       (stage_data),
    .stage_patch_mask (stage_patch_mask)
  );

  // staging and departure
  emi_port_staging u_staging (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid),
    .stage_tag        (stage_tag),
    .stage_miss       (stage_miss),
    .stage_data       (stage_data),
    .stage_patch_mask (stage_patch_mask),
    .grant            (grant),
    .tod              (tod),
    .rout_valid       (rout_valid),
    .rout_data        (rout_data),
    .rout_tag         (rout_tag),
    .rout_miss        (rout_miss)
  );

  // registers
  emi_port_registers u_registers (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .csr_valid           (csr_valid),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .csr_rvalid          (csr_rvalid),
    .link_up             (link_up_core),
    .desc_dropped        (dropped_count),
    .miss                (miss),
    .late_drop           (late_drop),
    .overwrite           (overwrite),
    .sojourn_threshold   (sojourn_threshold),
    .occupancy_threshold (occupancy_threshold),
    .active_map          (active_map)
  );

endmodule
