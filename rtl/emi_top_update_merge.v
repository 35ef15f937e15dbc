module emi_top_update_merge (
  input                  clock,
  input                  reset_n,
  input      [7:0]       tel_valid,
  input      [7:0][9:0]  tel_queue,
  input      [7:0][19:0] tel_occupancy,
  input      [7:0][19:0] tel_sojourn,
  input      [7:0]       tel_mark,
  output reg             update_valid,
  output reg [9:0]       update_queue,
  output reg [19:0]      update_occupancy,
  output reg [19:0]      update_sojourn,
  output reg             update_mark
);

  // at most one partition reports in a cycle, and the others drive zero
  reg [9:0]  queue_any;
  reg [19:0] occupancy_any;
  reg [19:0] sojourn_any;
  integer    p;

  always @(*) begin
    queue_any = 10'd0;
    occupancy_any = 20'd0;
    sojourn_any = 20'd0;
    for (p = 0; p < 8; p = p + 1) begin
      queue_any = queue_any | tel_queue[p];
      occupancy_any = occupancy_any | tel_occupancy[p];
      sojourn_any = sojourn_any | tel_sojourn[p];
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_queue <= 10'd0;
      update_occupancy <= 20'd0;
      update_sojourn <= 20'd0;
      update_mark <= 1'b0;
    end else begin
      update_valid <= |tel_valid;
      update_queue <= queue_any;
      update_occupancy <= occupancy_any;
      update_sojourn <= sojourn_any;
      update_mark <= |tel_mark;
    end
  end

endmodule
