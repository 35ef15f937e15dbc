module emi_top_register_access (
  input                  clock,
  input                  reset_n,
  input                  request,
  input                  cfg_reset_n,
  input                  write,
  input      [15:0]      address,
  input      [31:0]      write_data,
  output reg             acknowledge,
  output reg [31:0]      read_data,
  input                  mac_link_up,
  input      [7:0]       tm_link_up,
  input      [7:0][7:0]  credit_count,
  output reg [7:0]       csr_valid,
  output reg             csr_write,
  output reg [7:0]       csr_addr,
  output reg [31:0]      csr_wdata,
  input      [7:0][31:0] csr_rdata,
  input      [7:0]       csr_rvalid,
  output reg             access_valid,
  output reg             access_clear,
  output reg [9:0]       access_queue,
  input                  access_done,
  input      [63:0]      access_word
);

  localparam [31:0] IDENTITY = 32'h454D4901;

  // crossings from clk_cfg and clk_tm
  wire request_sampled;
  wire cfg_reset_n_sampled;
  wire cfg_in_reset;
  wire [7:0] tm_link_up_sampled;

  emi_sync #(
    .WIDTH (2)
  ) u_cfg_sync (
    .clock    (clock),
    .data_in  ({request, cfg_reset_n}),
    .data_out ({request_sampled, cfg_reset_n_sampled})
  );

  emi_sync #(
    .WIDTH (8)
  ) u_link_sync (
    .clock    (clock),
    .data_in  (tm_link_up),
    .data_out (tm_link_up_sampled)
  );

  assign cfg_in_reset = ~cfg_reset_n_sampled;

  // take a request
  // armed is set once the request has been seen low, or the clk_cfg side has reset, after a take. without it a
  // request raised at once after a short cfg reset could wait for a low level that the core side never sees.
  reg  armed;
  reg  busy;
  reg  acknowledge_wanted;
  reg  taken;
  reg  write_taken;
  reg  [15:0] address_taken;
  reg  [31:0] write_data_taken;
  wire take;
  wire finish;

  assign take = reset_n & ~busy & ~acknowledge & armed & request_sampled & ~cfg_in_reset;

  always @(posedge clock) begin
    if (take) begin
      write_taken <= write;
      address_taken <= address;
      write_data_taken <= write_data;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      taken <= 1'b0;
      acknowledge_wanted <= 1'b0;
    end else begin
      taken <= take;
      if (take)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      if (take)
        acknowledge_wanted <= 1'b1;
      else if (cfg_in_reset)
        acknowledge_wanted <= 1'b0;
    end
  end

  // handshake state
  // A core reset leaves the acknowledge and the armed flag to the clk_cfg side. An access acknowledged just before
  // the reset is then not taken again, and one cut off before its acknowledge is taken again after the reset.
  always @(posedge clock) begin
    if (cfg_in_reset | ~request_sampled)
      acknowledge <= 1'b0;
    else if (reset_n & finish)
      acknowledge <= acknowledge_wanted;
    if (cfg_in_reset | ~request_sampled)
      armed <= 1'b1;
    else if (!reset_n)
      armed <= armed | ~acknowledge;
    else if (take)
      armed <= 1'b0;
  end

  // decode
  reg       issue;
  reg       is_csr;
  reg       is_telemetry_low;
  reg       is_local;
  reg [2:0] csr_port;
  reg [31:0] local_value;
  reg [31:0] holding_high;
  wire       decode_csr;
  wire       decode_telemetry;
  wire       decode_telemetry_low;

  assign decode_csr = address_taken[15:11] == 5'b00001;
  assign decode_telemetry = address_taken[15:12] == 4'b0001;
  assign decode_telemetry_low = decode_telemetry & ~address_taken[0] & ~write_taken;

  always @(posedge clock) begin
    if (!reset_n) begin
      issue <= 1'b0;
      is_csr <= 1'b0;
      is_telemetry_low <= 1'b0;
      is_local <= 1'b0;
      csr_port <= 3'd0;
      local_value <= 32'd0;
    end else begin
      issue <= taken;
      is_csr <= decode_csr;
      is_telemetry_low <= decode_telemetry_low;
      is_local <= ~decode_csr & ~decode_telemetry_low;
      csr_port <= address_taken[10:8];
      if (write_taken)
        local_value <= 32'd0;
      else if (address_taken == 16'h0000)
        local_value <= IDENTITY;
      else if (address_taken == 16'h0001)
        local_value <= {16'd0, tm_link_up_sampled, 7'd0, mac_link_up};
      else if (address_taken[15:3] == 13'h0002)
        local_value <= {24'd0, credit_count[address_taken[2:0]]};
      else if (decode_telemetry)
        local_value <= holding_high;
      else
        local_value <= 32'd0;
    end
  end

  // partition registers
  // the partition answers exactly two cycles after csr_valid, and the reply is registered once at the top
  reg        csr_outstanding;
  reg        csr_replied;
  reg [31:0] csr_read;
  reg [31:0] csr_any;
  wire       csr_reply;
  integer    p;

  always @(*) begin
    csr_any = 32'd0;
    for (p = 0; p < 8; p = p + 1)
      csr_any = csr_any | csr_rdata[p];
  end

  assign csr_reply = csr_outstanding & csr_replied;

  always @(posedge clock) begin
    csr_read <= csr_any;
    if (!reset_n) begin
      csr_valid <= 8'd0;
      csr_write <= 1'b0;
      csr_addr <= 8'd0;
      csr_wdata <= 32'd0;
      csr_outstanding <= 1'b0;
      csr_replied <= 1'b0;
    end else begin
      csr_valid <= {7'd0, issue & is_csr} << csr_port;
      csr_replied <= |csr_rvalid;
      if (issue & is_csr)
        csr_outstanding <= 1'b1;
      else if (csr_replied)
        csr_outstanding <= 1'b0;
      if (issue & is_csr) begin
        csr_write <= write_taken;
        csr_addr <= address_taken[7:0];
        csr_wdata <= write_data_taken;
      end
    end
  end

  // telemetry access
  reg telemetry_waiting;
  wire telemetry_done;

  assign telemetry_done = telemetry_waiting & access_done;

  always @(posedge clock) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_clear <= 1'b0;
      access_queue <= 10'd0;
      telemetry_waiting <= 1'b0;
      holding_high <= 32'd0;
    end else begin
      access_valid <= issue & is_telemetry_low;
      if (issue & is_telemetry_low) begin
        access_clear <= address_taken[11];
        access_queue <= address_taken[10:1];
        telemetry_waiting <= 1'b1;
      end else if (access_done) begin
        telemetry_waiting <= 1'b0;
      end
      if (telemetry_done)
        holding_high <= access_word[63:32];
    end
  end

  // reply
  assign finish = (issue & is_local) | csr_reply | telemetry_done;

  always @(posedge clock) begin
    if (issue & is_local)
      read_data <= local_value;
    else if (csr_reply)
      read_data <= csr_read;
    else if (telemetry_done)
      read_data <= access_word[31:0];
  end

endmodule
