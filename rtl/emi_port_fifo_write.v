module emi_port_fifo_write (
  input             clk_tm,
  input             tm_reset_n,
  input             core_reset_n,
  input             scan_en,
  input             tm_desc_valid,
  input  [127:0]    tm_desc_data,
  output reg        tm_credit,
  output reg        tm_link_up,
  input  [1:0]      read_phase,
  input  [4:0]      read_gray,
  output [1:0]      write_phase,
  output reg [4:0]  write_gray,
  output [2047:0]   entries,
  output reg [15:0] dropped_gray
);

  function [4:0] pointer_binary(input [4:0] gray);
    integer span;
    begin
      pointer_binary = gray;
      for (span = 1; span < 5; span = span * 2)
        pointer_binary = pointer_binary ^ (pointer_binary >> span);
    end
  endfunction

  // link handshake
  wire core_reset_seen_n;
  wire up;
  wire clear;

  emi_sync #(.WIDTH(1)) u_core_reset (
    .clock    (clk_tm),
    .data_in  (core_reset_n),
    .data_out (core_reset_seen_n)
  );

  emi_port_fifo_link u_link (
    .clock         (clk_tm),
    .reset_n       (tm_reset_n),
    .peer_in_reset (!core_reset_seen_n),
    .peer_phase    (read_phase),
    .phase         (write_phase),
    .up            (up),
    .clear         (clear)
  );

  // descriptor register at the pins
  reg         pin_valid;
  reg         pin_link;
  reg [127:0] pin_data;

  always @(posedge clk_tm) begin
    if (!tm_reset_n) begin
      pin_valid <= 1'b0;
      pin_link <= 1'b0;
    end else begin
      pin_valid <= tm_desc_valid;
      pin_link <= tm_link_up;
    end
  end

  always @(posedge clk_tm) begin
    pin_data <= tm_desc_data;
  end

  // read pointer seen on clk_tm
  wire [4:0] read_gray_seen;

  emi_sync #(.WIDTH(5)) u_read_gray (
    .clock    (clk_tm),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // accept or drop
  wire full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  wire write = pin_valid && pin_link && up && !full;
  wire drop = pin_valid && (!pin_link || (up && full));

  // write pointer, held through a reset until the handshake clears it
  reg  [4:0] write_binary;
  wire [4:0] write_binary_next = write_binary + 5'd1;

  always @(posedge clk_tm) begin
    if (clear) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // entries
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      wire        entry_clock;
      reg [127:0] word;

      emi_clock_gate u_gate (
        .clock       (clk_tm),
        .enable      (write && write_binary[3:0] == index),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= pin_data;
      end

      assign entries[128 * index +: 128] = word;
    end
  endgenerate

  // credits: issued minus reads seen is what the traffic manager and the FIFO hold
  reg  [4:0] read_binary_seen;
  reg  [4:0] issued;
  wire [4:0] held = issued - read_binary_seen;
  wire       credit = up && held < 5'd16;

  always @(posedge clk_tm) begin
    if (!up) begin
      read_binary_seen <= 5'd0;
      issued <= 5'd0;
    end else begin
      read_binary_seen <= pointer_binary(read_gray_seen);
      issued <= issued + {4'd0, credit};
    end
  end

  always @(posedge clk_tm) begin
    if (!tm_reset_n) begin
      tm_credit <= 1'b0;
      tm_link_up <= 1'b0;
    end else begin
      tm_credit <= credit;
      tm_link_up <= up;
    end
  end

  // drop counter, read from clk_core as a Gray count
  reg        drop_event;
  reg [15:0] dropped;

  always @(posedge clk_tm) begin
    if (!tm_reset_n) begin
      drop_event <= 1'b0;
      dropped <= 16'd0;
      dropped_gray <= 16'd0;
    end else begin
      drop_event <= drop;
      dropped <= dropped + {15'd0, drop_event};
      dropped_gray <= dropped ^ (dropped >> 1);
    end
  end

endmodule
