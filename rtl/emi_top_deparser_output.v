module emi_top_deparser_output (
  input                   clock,
  input                   reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [7:0]        grant,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [7:0]        rout_valid,
  input      [7:0][383:0] rout_data,
  input      [7:0][6:0]   rout_tag,
  input      [7:0]        rout_miss,
  output reg              dps_valid,
  output reg [383:0]      dps_data,
  output reg [2:0]        dps_port,
  output reg [6:0]        dps_tag,
  output reg              dps_miss
);

  // port of each grant, carried alongside the partition pipeline
  // grant is one-hot or zero, so bit 0 adds nothing to the index
  reg  [2:0] port_granted;
  reg  [2:0] port_leaving;
  wire [2:0] grant_index;

  assign grant_index = {|grant[7:4], |{grant[7:6], grant[3:2]}, |{grant[7], grant[5], grant[3], grant[1]}};

  always @(posedge clock) begin
    if (!reset_n) begin
      port_granted <= 3'd0;
      port_leaving <= 3'd0;
    end else begin
      port_granted <= grant_index;
      port_leaving <= port_granted;
    end
  end

  // or chain along the spine
  reg [383:0] data_any;
  reg [6:0]   tag_any;
  integer     p;

  always @(*) begin
    data_any = 384'd0;
    tag_any = 7'd0;
    for (p = 0; p < 8; p = p + 1) begin
      data_any = data_any | rout_data[p];
      tag_any = tag_any | rout_tag[p];
    end
  end

  // deparser output register
  always @(posedge clock) begin
    dps_data <= data_any;
    if (!reset_n) begin
      dps_valid <= 1'b0;
      dps_port <= 3'd0;
      dps_tag <= 7'd0;
      dps_miss <= 1'b0;
    end else begin
      dps_valid <= |rout_valid;
      dps_port <= port_leaving;
      dps_tag <= tag_any;
      dps_miss <= |rout_miss;
    end
  end

endmodule
