module emi_port_staging
  import emi_pkg::*;
(
  input              clock,
  input              reset_n,
  input              scan_en,

  input              stage_valid,
  input      [6:0]   stage_tag,
  input              stage_miss,
  input      [383:0] stage_data,
  input      [11:0]  stage_patch_mask,

  input              grant,
  input      [31:0]  tod,

  output reg         rout_valid,
  output reg [383:0] rout_data,
  output reg [6:0]   rout_tag,
  output reg         rout_miss
);

  localparam int CONTAINERS = 12;
  localparam int WIDTH = 1 + 7 + 12 + 384;

  reg [STAGE_DEPTH-1:0] write_select;
  reg [STAGE_DEPTH-1:0] read_select;
  reg [STAGE_DEPTH-1:0] occupied;
  reg                   granted;

  // entries
  wire [WIDTH-1:0] write_entry = {stage_miss, stage_tag, stage_patch_mask, stage_data};
  wire [WIDTH-1:0] entry [STAGE_DEPTH];

  genvar i;
  generate
    for (i = 0; i < STAGE_DEPTH; i = i + 1) begin : g_entry
      wire       entry_clock;
      reg [WIDTH-1:0] entry_data;

      emi_clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (stage_valid & write_select[i]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry_data <= write_entry;
      end

      assign entry[i] = entry_data;
    end
  endgenerate

  // head read
  reg [WIDTH-1:0] head;

  always @(*) begin
    head = '0;
    for (int k = 0; k < STAGE_DEPTH; k = k + 1) begin
      if (read_select[k])
        head = head | entry[k];
    end
  end

  wire        head_miss = head[WIDTH-1];
  wire [6:0]  head_tag = head[WIDTH-2 -: 7];
  wire [11:0] head_patch_mask = head[395:384];

  // a grant that finds no staged region is ignored
  wire        depart = reset_n & granted & |(read_select & occupied);

  // pointers
  always @(posedge clock) begin
    if (!reset_n) begin
      write_select <= STAGE_DEPTH'(1);
      read_select <= STAGE_DEPTH'(1);
      occupied <= '0;
      granted <= 1'b0;
      rout_valid <= 1'b0;
    end else begin
      if (stage_valid)
        write_select <= {write_select[STAGE_DEPTH-2:0], write_select[STAGE_DEPTH-1]};
      if (depart)
        read_select <= {read_select[STAGE_DEPTH-2:0], read_select[STAGE_DEPTH-1]};
      occupied <= (occupied | (stage_valid ? write_select : '0)) & ~(depart ? read_select : '0);
      granted <= grant;
      rout_valid <= depart;
    end
  end

  // departure time patch
  always @(posedge clock) begin
    rout_tag <= depart ? head_tag : 7'b0;
    rout_miss <= depart & head_miss;
  end

  genvar j;
  generate
    for (j = 0; j < CONTAINERS; j = j + 1) begin : g_patch
      always @(posedge clock) begin
        if (!depart)
          rout_data[32*j +: 32] <= 32'b0;
        else if (head_patch_mask[j])
          rout_data[32*j +: 32] <= tod;
        else
          rout_data[32*j +: 32] <= head[32*j +: 32];
      end
    end
  endgenerate

endmodule
