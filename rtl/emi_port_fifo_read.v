module emi_port_fifo_read (
  input              clk_core,
  input              core_reset_n,
  input              tm_reset_n,
  input              scan_en,
  input  [1:0]       write_phase,
  input  [4:0]       write_gray,
  input  [2047:0]    entries,
  input  [15:0]      dropped_gray,
  output [1:0]       read_phase,
  output reg [4:0]   read_gray,
  output reg         desc_valid,
  output reg [127:0] desc_data,
  output reg         link_up_core,
  output reg [15:0]  dropped_count
);

  // Gray to binary as a prefix XOR in four levels
  function [15:0] count_binary(input [15:0] gray);
    integer span;
    begin
      count_binary = gray;
      for (span = 1; span < 16; span = span * 2)
        count_binary = count_binary ^ (count_binary >> span);
    end
  endfunction

  // link handshake
  wire tm_reset_seen_n;
  wire up;
  wire clear;

  emi_sync #(.WIDTH(1)) u_tm_reset (
    .clock    (clk_core),
    .data_in  (tm_reset_n),
    .data_out (tm_reset_seen_n)
  );

  emi_port_fifo_link u_link (
    .clock         (clk_core),
    .reset_n       (core_reset_n),
    .peer_in_reset (!tm_reset_seen_n),
    .peer_phase    (write_phase),
    .phase         (read_phase),
    .up            (up),
    .clear         (clear)
  );

  // write pointer seen on clk_core
  wire [4:0] write_gray_seen;

  emi_sync #(.WIDTH(5)) u_write_gray (
    .clock    (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  // one entry a cycle while the link is up
  wire read = up && read_gray != write_gray_seen;

  // read pointer, with a one-hot copy of its low bits that selects the entry straight from flip-flops
  reg  [4:0]  read_binary;
  reg  [15:0] read_select;
  wire [4:0]  read_binary_next = read_binary + 5'd1;

  always @(posedge clk_core) begin
    if (clear) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_select <= 16'd1;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  // descriptor out
  reg  [127:0] read_word;
  wire         data_clock;

  always @* begin : select_entry
    integer index;
    read_word = 128'd0;
    for (index = 0; index < 16; index = index + 1)
      read_word = read_word | (entries[128 * index +: 128] & {128{read_select[index]}});
  end

  emi_clock_gate u_data_gate (
    .clock       (clk_core),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always @(posedge data_clock) begin
    desc_data <= read_word;
  end

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      desc_valid <= 1'b0;
      link_up_core <= 1'b0;
    end else begin
      desc_valid <= read;
      link_up_core <= up;
    end
  end

  // drop count
  wire [15:0] dropped_gray_seen;
  reg  [15:0] dropped_gray_before;
  reg  [15:0] dropped_binary;
  reg         dropped_steady;

  emi_sync #(.WIDTH(16)) u_dropped (
    .clock    (clk_core),
    .data_in  (dropped_gray),
    .data_out (dropped_gray_seen)
  );

  // a count is taken only when two samples in a row agree; the jump to zero at a clk_tm reset
  // changes many bits at once, and a mix of them can reach one sample but never two
  always @(posedge clk_core) begin
    dropped_gray_before <= dropped_gray_seen;
    dropped_binary <= count_binary(dropped_gray_seen);
    dropped_steady <= dropped_gray_seen == dropped_gray_before;
  end

  always @(posedge clk_core) begin
    if (!core_reset_n)
      dropped_count <= 16'd0;
    else if (dropped_steady)
      dropped_count <= dropped_binary;
  end

endmodule
