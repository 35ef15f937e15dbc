module emi_top_telemetry_unit (
  input         clock,
  input         reset_n,
  input         scan_en,

  input         update_select,
  input  [6:0]  update_address,
  input  [19:0] update_occupancy,
  input  [19:0] update_sojourn,
  input         update_mark,

  input         slot_select,
  input         slot_read,
  input         slot_clear,
  input  [6:0]  slot_address,

  output [63:0] read_word
);

  // read port
  wire       read_enable;
  wire [6:0] read_address;

  assign read_enable = update_select | (slot_select & slot_read);
  assign read_address = update_select ? update_address : slot_address;

  // operation read at this edge
  reg        operation_write;
  reg        operation_update;
  reg [6:0]  operation_address;
  reg [19:0] operation_occupancy;
  reg [19:0] operation_sojourn;
  reg        operation_mark;

  always @(posedge clock) begin
    if (!reset_n)
      operation_write <= 1'b0;
    else
      operation_write <= update_select | (slot_select & slot_clear);
  end

  always @(posedge clock) begin
    operation_update <= update_select;
    operation_address <= read_address;
  end

  // Keep the operands in each unit, beside its macro, so that they are not shared from across
  // the spine. A gate per unit also keeps them from being merged as equal registers.
  wire operand_clock;

  emi_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (update_select),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always @(posedge operand_clock) begin
    operation_occupancy <= update_occupancy;
    operation_sojourn <= update_sojourn;
    operation_mark <= update_mark;
  end

  // macro
  wire [63:0] read_data;
  wire [63:0] write_data;

  emi_sram_128x64 u_sram (
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clock   (clock),
    .write_enable  (operation_write),
    .write_address (operation_address),
    .write_data    (write_data)
  );

  // bypass
  // The macro returns the old word when the word read is written at the same edge, so only the
  // write of that edge is forwarded. The match is registered to keep the address compare out of
  // the loop.
  reg        bypass_hit;
  reg [63:0] bypass_word;
  wire [63:0] old_word;

  always @(posedge clock) begin
    if (!reset_n)
      bypass_hit <= 1'b0;
    else
      bypass_hit <= operation_write & (operation_address == read_address);
  end

  always @(posedge clock) begin
    bypass_word <= write_data;
  end

  assign old_word = bypass_hit ? bypass_word : read_data;

  // modify
  wire [19:0] old_occupancy;
  wire [19:0] old_sojourn;
  wire [23:0] old_count;
  wire [19:0] new_occupancy;
  wire [19:0] new_sojourn;
  wire [23:0] new_count;

  assign old_occupancy = old_word[19:0];
  assign old_sojourn = old_word[39:20];
  assign old_count = old_word[63:40];
  assign new_occupancy = (operation_occupancy > old_occupancy) ? operation_occupancy : old_occupancy;
  assign new_sojourn = (operation_sojourn > old_sojourn) ? operation_sojourn : old_sojourn;
  assign new_count = old_count + {23'b0, operation_mark};

  // a write that is not an update is a clear
  assign write_data = operation_update ? {new_count, new_sojourn, new_occupancy} : 64'b0;

  assign read_word = old_word;

endmodule
