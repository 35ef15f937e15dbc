module emi_port_scoreboard (
  input              clock,
  input              reset_n,
  input              link_up,

  input              desc_valid,
  input      [127:0] desc_data,

  input              rin_valid,
  input      [6:0]   rin_tag,

  output reg         region_valid,
  output reg [6:0]   region_tag,
  output             region_hit,
  output     [9:0]   region_queue,
  output     [13:0]  region_length,
  output     [31:0]  region_enqueue_time,
  output     [31:0]  region_dequeue_time,
  output     [19:0]  region_occupancy,
  output     [3:0]   region_profile,

  output reg         miss,
  output reg         late_drop,
  output reg         overwrite
);

  localparam int TAGS = 128;

  reg [TAGS-1:0] valid;
  reg [TAGS-1:0] missed_current;
  reg [TAGS-1:0] missed_previous;
  reg [4:0]      epoch;
  reg            epoch_end;
  reg            link_up_q;
  reg [7:0]      candidate_valid;
  reg            write_match;
  reg [111:0]    bypass;

  // descriptor write side
  wire [6:0] write_tag = desc_data[6:0];
  wire [TAGS-1:0] write_decode = desc_valid ? (TAGS'(1) << write_tag) : '0;
  wire [TAGS-1:0] read_decode = rin_valid ? (TAGS'(1) << rin_tag) : '0;

  // region lookup, second half
  // a descriptor written at the edge of the region is forwarded unless it was dropped as late
  wire forward = write_match & ~late_drop;
  assign region_hit = candidate_valid[region_tag[6:4]] | forward;
  wire region_miss = region_valid & ~region_hit;

  // the miss of the region sampled one edge earlier is recorded only at this edge,
  // so it is forwarded to the descriptor written now
  wire [TAGS-1:0] region_decode = TAGS'(1) << region_tag;
  wire [TAGS-1:0] pending_miss = region_decode & {TAGS{region_miss}};
  wire pending_late = region_miss & (region_tag == write_tag);

  // a link fall clears the missed bits ahead of a write at the same edge
  wire link_fall = link_up_q & ~link_up;
  wire [TAGS-1:0] stored_missed = missed_current | missed_previous;
  wire [TAGS-1:0] missed = (stored_missed | pending_miss) & {TAGS{~link_fall}};
  wire [TAGS-1:0] write_set = write_decode & ~missed;
  wire write_late = desc_valid & ~link_fall & (|(write_decode & stored_missed) | pending_late);

  // flags and counters
  always @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      missed_current <= '0;
      missed_previous <= '0;
      epoch <= '0;
      epoch_end <= 1'b0;
      link_up_q <= 1'b0;
      region_valid <= 1'b0;
      write_match <= 1'b0;
      miss <= 1'b0;
      late_drop <= 1'b0;
      overwrite <= 1'b0;
    end else begin
      valid <= (valid | write_set) & ~read_decode;

      // missed bits age by one generation every 32 edges
      if (link_fall) begin
        missed_current <= '0;
        missed_previous <= '0;
      end else if (epoch_end) begin
        missed_current <= '0;
        missed_previous <= (missed_current | pending_miss) & ~write_decode;
      end else begin
        missed_current <= (missed_current | pending_miss) & ~write_decode;
        missed_previous <= missed_previous & ~write_decode;
      end

      epoch <= epoch + 5'd1;
      epoch_end <= (epoch == 5'd30);
      link_up_q <= link_up;
      region_valid <= rin_valid;
      write_match <= desc_valid & (write_tag == rin_tag);
      miss <= region_miss;
      late_drop <= write_late;
      overwrite <= |(write_decode & valid);
    end
  end

  // region lookup, first half
  // only a sixteen-way pick follows the rin_tag pins, and these flags take no reset term, to keep that path short
  always @(posedge clock) begin
    region_tag <= rin_tag;
    for (int group = 0; group < 8; group = group + 1)
      candidate_valid[group] <= valid[16*group + int'(rin_tag[3:0])];
    bypass <= desc_data[118:7];
  end

  // descriptor store
  wire [63:0] read_low;
  wire [63:0] read_high;

  emi_sram_128x64 u_sram_low (
    .read_clock    (clock),
    .read_enable   (rin_valid),
    .read_address  (rin_tag),
    .read_data     (read_low),
    .write_clock   (clock),
    .write_enable  (desc_valid),
    .write_address (write_tag),
    .write_data    (desc_data[63:0])
  );

  emi_sram_128x64 u_sram_high (
    .read_clock    (clock),
    .read_enable   (rin_valid),
    .read_address  (rin_tag),
    .read_data     (read_high),
    .write_clock   (clock),
    .write_enable  (desc_valid),
    .write_address (write_tag),
    .write_data    (desc_data[127:64])
  );

  wire [127:0] read_word = {read_high, read_low};
  // a dropped descriptor makes the region miss, so its bypass word does no harm
  wire [111:0] entry = write_match ? bypass : read_word[118:7];

  assign region_queue = entry[9:0];
  assign region_length = entry[23:10];
  assign region_enqueue_time = entry[55:24];
  assign region_dequeue_time = entry[87:56];
  assign region_occupancy = entry[107:88];
  assign region_profile = entry[111:108];

endmodule
