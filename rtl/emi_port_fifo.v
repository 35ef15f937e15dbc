module emi_port_fifo (
  input          clk_tm,
  input          tm_reset_n,
  input          clk_core,
  input          core_reset_n,
  input          scan_en,
  input          tm_desc_valid,
  input  [127:0] tm_desc_data,
  output         tm_credit,
  output         tm_link_up,
  output         desc_valid,
  output [127:0] desc_data,
  output         link_up_core,
  output [15:0]  dropped_count
);

  wire [1:0]    write_phase;
  wire [4:0]    write_gray;
  wire [2047:0] entries;
  wire [15:0]   dropped_gray;
  wire [1:0]    read_phase;
  wire [4:0]    read_gray;

  emi_port_fifo_write u_write (
    .clk_tm        (clk_tm),
    .tm_reset_n    (tm_reset_n),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .tm_desc_valid (tm_desc_valid),
    .tm_desc_data  (tm_desc_data),
    .tm_credit     (tm_credit),
    .tm_link_up    (tm_link_up),
    .read_phase    (read_phase),
    .read_gray     (read_gray),
    .write_phase   (write_phase),
    .write_gray    (write_gray),
    .entries       (entries),
    .dropped_gray  (dropped_gray)
  );

  emi_port_fifo_read u_read (
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .tm_reset_n    (tm_reset_n),
    .scan_en       (scan_en),
    .write_phase   (write_phase),
    .write_gray    (write_gray),
    .entries       (entries),
    .dropped_gray  (dropped_gray),
    .read_phase    (read_phase),
    .read_gray     (read_gray),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .link_up_core  (link_up_core),
    .dropped_count (dropped_count)
  );

endmodule
