module emi_top_parser_input (
  input              clock,
  input              reset_n,
  input              scan_en,
  input              prs_valid,
  output reg         prs_ready,
  input      [383:0] prs_data,
  input      [6:0]   prs_tag,
  input      [2:0]   prs_port,
  input              bubble_request,
  input              sweep_done,
  input      [7:0]   release_grant,
  output reg [7:0]   rin_valid,
  output reg [383:0] rin_data,
  output reg [6:0]   rin_tag
);

  localparam int DEPTH = emi_pkg::STAGE_DEPTH;

  // skid entries
  reg  [1:0] occupied;
  reg        write_pointer;
  reg        read_pointer;
  wire       push;
  wire       pop;

  assign push = prs_valid & prs_ready;

  genvar e;
  generate
    for (e = 0; e < 2; e = e + 1) begin : g_entry
      reg  [383:0] data;
      reg  [6:0]   tag;
      reg  [2:0]   port;
      wire         enable;
      wire         gated_clock;

      // the gate also opens in reset so that tag and port start at zero
      assign enable = (push & (write_pointer == e)) | ~reset_n;

      emi_clock_gate u_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
      );

      always @(posedge gated_clock) begin
        data <= prs_data;
        if (!reset_n) begin
          tag <= 7'd0;
          port <= 3'd0;
        end else begin
          tag <= prs_tag;
          port <= prs_port;
        end
      end
    end
  endgenerate

  // head of the skid
  wire         head_valid;
  wire [383:0] head_data;
  wire [6:0]   head_tag;
  wire [2:0]   head_port;

  assign head_valid = occupied[read_pointer];
  assign head_data = read_pointer ? g_entry[1].data : g_entry[0].data;
  assign head_tag = read_pointer ? g_entry[1].tag : g_entry[0].tag;
  assign head_port = read_pointer ? g_entry[1].port : g_entry[0].port;

  // reservations
  reg  [7:0][2:0] reservation;
  wire [7:0]      accept;
  integer         i;

  // a bubble request empties the broadcast for one cycle, so the update stream later has a free telemetry slot
  assign pop = head_valid & (reservation[head_port] != 3'd0) & ~bubble_request;
  assign accept = {7'd0, pop} << head_port;

  always @(posedge clock) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (!reset_n)
        reservation[i] <= 3'(DEPTH);
      else if (accept[i] & ~release_grant[i])
        reservation[i] <= reservation[i] - 3'd1;
      else if (release_grant[i] & ~accept[i])
        reservation[i] <= reservation[i] + 3'd1;
    end
  end

  // skid pointers and ready
  wire ready_next;

  assign ready_next = ~((occupied == 2'b11) & ~pop) & ~((occupied != 2'b00) & (occupied != 2'b11) & push & ~pop);

  always @(posedge clock) begin
    if (!reset_n) begin
      occupied <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      prs_ready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      occupied <= (occupied | ({1'b0, push} << write_pointer)) & ~({1'b0, pop} << read_pointer);
      prs_ready <= ready_next & sweep_done & ~bubble_request;
    end
  end

  // broadcast register
  always @(posedge clock) begin
    rin_data <= head_data;
    if (!reset_n) begin
      rin_valid <= 8'd0;
      rin_tag <= 7'd0;
    end else begin
      rin_valid <= accept;
      rin_tag <= head_tag;
    end
  end

endmodule
