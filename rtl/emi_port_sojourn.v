module emi_port_sojourn (
  input              clock,
  input              reset_n,

  input              region_valid,
  input              region_hit,
  input      [9:0]   region_queue,
  input      [13:0]  region_length,
  input      [31:0]  region_enqueue_time,
  input      [31:0]  region_dequeue_time,
  input      [19:0]  region_occupancy,
  input      [3:0]   region_profile,

  input      [511:0] sojourn_threshold,
  input      [319:0] occupancy_threshold,

  output reg [31:0]  sojourn,
  output     [31:0]  descriptor_word,
  output     [31:0]  occupancy_word,

  output reg         marked,

  output reg         tel_valid,
  output reg [9:0]   tel_queue,
  output reg [19:0]  tel_occupancy,
  output reg [19:0]  tel_sojourn,
  output reg         tel_mark
);

  reg         update;
  reg [9:0]   queue;
  reg [13:0]  length;
  reg [19:0]  occupancy;
  reg [3:0]   profile;
  reg [31:0]  sojourn_limit;
  reg [19:0]  occupancy_limit;

  // sojourn and profile lookup
  always @(posedge clock) begin
    if (!reset_n)
      update <= 1'b0;
    else
      update <= region_valid & region_hit;
  end

  always @(posedge clock) begin
    sojourn <= region_dequeue_time - region_enqueue_time;
    queue <= region_queue;
    length <= region_length;
    occupancy <= region_occupancy;
    profile <= region_profile;
    sojourn_limit <= sojourn_threshold[32*region_profile +: 32];
    occupancy_limit <= occupancy_threshold[20*region_profile +: 20];
  end

  assign descriptor_word = {4'b0, profile, queue, length};
  assign occupancy_word = {12'b0, occupancy};

  // mark decision and telemetry
  wire mark = (sojourn > sojourn_limit) | (occupancy > occupancy_limit);
  wire [19:0] sojourn_saturated = (|sojourn[31:20]) ? 20'hFFFFF : sojourn[19:0];

  always @(posedge clock) begin
    if (!reset_n)
      tel_valid <= 1'b0;
    else
      tel_valid <= update;
  end

  wire report = reset_n & update;

  // the crossbar takes its own copy so that the port register drives only the pin
  always @(posedge clock) begin
    marked <= mark;
    tel_queue <= report ? queue : 10'b0;
    tel_occupancy <= report ? occupancy : 20'b0;
    tel_sojourn <= report ? sojourn_saturated : 20'b0;
    tel_mark <= report & mark;
  end

endmodule
