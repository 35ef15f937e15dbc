module emi_port_crossbar (
  input              clock,
  input              reset_n,

  input      [383:0] rin_data,
  input      [47:0]  active_map,

  input              region_valid,
  input      [6:0]   region_tag,
  input              region_hit,

  input      [31:0]  sojourn,
  input      [31:0]  descriptor_word,
  input      [31:0]  occupancy_word,
  input              mark,

  output reg         stage_valid,
  output reg [6:0]   stage_tag,
  output reg         stage_miss,
  output     [383:0] stage_data,
  output reg [11:0]  stage_patch_mask
);

  localparam int CONTAINERS = 12;

  // region input register and map copy
  reg [383:0] region_data;
  reg [47:0]  region_map;

  always @(posedge clock) begin
    region_data <= rin_data;
    region_map <= active_map;
  end

  // stage 1: input containers
  reg         stage1_valid;
  reg [6:0]   stage1_tag;
  reg         stage1_miss;
  reg [383:0] stage1_data;
  reg [11:0]  stage1_metadata;
  reg [23:0]  stage1_word;

  always @(posedge clock) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= region_valid;
  end

  always @(posedge clock) begin
    stage1_tag <= region_tag;
    stage1_miss <= ~region_hit;
  end

  genvar j;
  generate
    for (j = 0; j < CONTAINERS; j = j + 1) begin : g_stage1
      wire [3:0]  source = region_map[4*j +: 4];
      wire [31:0] group0 = region_data[32*source[1:0] +: 32];
      wire [31:0] group1 = region_data[128 + 32*source[1:0] +: 32];
      wire [31:0] group2 = region_data[256 + 32*source[1:0] +: 32];
      wire [31:0] picked = source[3] ? group2 : (source[2] ? group1 : group0);

      // a miss leaves every container in place
      always @(posedge clock) begin
        stage1_data[32*j +: 32] <= region_hit ? picked : region_data[32*j +: 32];
        stage1_metadata[j] <= region_hit & (source[3:2] == 2'b11);
        stage1_word[2*j +: 2] <= source[1:0];
      end
    end
  endgenerate

  // stage 2: metadata words
  reg [383:0] stage2_data;
  reg [11:0]  stage2_mark_slot;

  always @(posedge clock) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= stage1_valid;
  end

  always @(posedge clock) begin
    stage_tag <= stage1_tag;
    stage_miss <= stage1_miss;
  end

  generate
    for (j = 0; j < CONTAINERS; j = j + 1) begin : g_stage2
      wire [1:0] word = stage1_word[2*j +: 2];
      reg [31:0] metadata;

      always @(*) begin
        case (word)
          2'd0: metadata = sojourn;
          2'd1: metadata = descriptor_word;
          2'd2: metadata = occupancy_word;
          default: metadata = 32'b0;
        endcase
      end

      always @(posedge clock) begin
        stage2_data[32*j +: 32] <= stage1_metadata[j] ? metadata : stage1_data[32*j +: 32];
        stage2_mark_slot[j] <= stage1_metadata[j] & (word == 2'd1);
        stage_patch_mask[j] <= stage1_metadata[j] & (word == 2'd3);
      end

      // the mark is decided in the same cycle as stage 2, so it joins its container one stage later
      assign stage_data[32*j +: 32] = stage2_data[32*j +: 32] | {3'b0, mark & stage2_mark_slot[j], 28'b0};
    end
  endgenerate

endmodule
