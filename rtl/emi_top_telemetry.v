module emi_top_telemetry (
  input             clock,
  input             reset_n,
  input             scan_en,

  input             update_valid,
  input      [9:0]  update_queue,
  input      [19:0] update_occupancy,
  input      [19:0] update_sojourn,
  input             update_mark,

  input             access_valid,
  input             access_clear,
  input      [9:0]  access_queue,
  output reg        access_done,
  output reg [63:0] access_word,

  output reg        bubble_request,
  output reg        sweep_done
);

  // sweep
  reg [6:0] sweep_address;

  always @(posedge clock) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      sweep_address <= 7'd0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127)
        sweep_done <= 1'b1;
    end
  end

  // pending access
  reg       pending_valid;
  reg       pending_clear;
  reg [9:0] pending_queue;
  wire      pending_blocked;
  wire      access_taken;

  assign pending_blocked = update_valid & (update_queue[2:0] == pending_queue[2:0]);
  assign access_taken = pending_valid & sweep_done & ~pending_blocked;

  always @(posedge clock) begin
    if (!reset_n)
      pending_valid <= 1'b0;
    else if (access_valid)
      pending_valid <= 1'b1;
    else if (access_taken)
      pending_valid <= 1'b0;
  end

  always @(posedge clock) begin
    if (access_valid) begin
      pending_clear <= access_clear;
      pending_queue <= access_queue;
    end
  end

  // bubble request
  // The count stops at 64, so one access raises the request at most once.
  reg [6:0] wait_count;
  wire      waiting;

  assign waiting = pending_valid & sweep_done & pending_blocked;

  always @(posedge clock) begin
    if (access_valid)
      wait_count <= 7'd0;
    else if (waiting & ~wait_count[6])
      wait_count <= wait_count + 7'd1;
  end

  always @(posedge clock) begin
    if (!reset_n)
      bubble_request <= 1'b0;
    else
      bubble_request <= waiting & (wait_count == 7'd63);
  end

  // slot shared by accesses and the sweep
  wire       slot_read;
  wire       slot_clear;
  wire [6:0] slot_address;

  assign slot_read = sweep_done;
  assign slot_clear = ~sweep_done | pending_clear;
  assign slot_address = sweep_done ? pending_queue[9:3] : sweep_address;

  // read-modify-write units
  wire [63:0] read_word [0:7];

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_unit
      wire update_select;
      wire slot_select;

      assign update_select = update_valid & (update_queue[2:0] == m);
      assign slot_select = ~sweep_done | (access_taken & (pending_queue[2:0] == m));

      emi_top_telemetry_unit u_unit (
        .clock            (clock),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .update_select    (update_select),
        .update_address   (update_queue[9:3]),
        .update_occupancy (update_occupancy),
        .update_sojourn   (update_sojourn),
        .update_mark      (update_mark),
        .slot_select      (slot_select),
        .slot_read        (slot_read),
        .slot_clear       (slot_clear),
        .slot_address     (slot_address),
        .read_word        (read_word[m])
      );
    end
  endgenerate

  // access result
  // pending_queue stays put until access_done, so it still selects the unit one edge after the slot.
  reg access_in_flight;

  always @(posedge clock) begin
    if (!reset_n) begin
      access_in_flight <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_in_flight <= access_taken;
      access_done <= access_in_flight;
    end
  end

  always @(posedge clock) begin
    if (access_in_flight)
      access_word <= read_word[pending_queue[2:0]];
  end

endmodule
