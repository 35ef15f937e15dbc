module emi_top_config_port (
  input             clock,
  input             reset_n,
  input             cfg_req,
  input             cfg_write,
  input      [15:0] cfg_addr,
  input      [31:0] cfg_wdata,
  output reg        cfg_ack,
  output reg [31:0] cfg_rdata,
  output reg        request,
  output reg        write,
  output reg [15:0] address,
  output reg [31:0] write_data,
  input             acknowledge,
  input      [31:0] read_data
);

  wire acknowledge_sampled;

  emi_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_sampled)
  );

  // pin registers
  // address and data load while cfg_req is sampled high and no request is open. the core side can then take them at
  // any time during the request, and they are never sampled at the edge where the master raises cfg_req and drives them.
  reg  request_pin;
  wire idle;

  assign idle = ~request & ~cfg_ack;

  always @(posedge clock) begin
    if (!reset_n)
      request_pin <= 1'b0;
    else
      request_pin <= cfg_req;
  end

  always @(posedge clock) begin
    if (idle & request_pin) begin
      write <= cfg_write;
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // handshake
  // a new request goes to the core only after the last acknowledge is seen low, which also holds off a stale one after a reset
  always @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (idle) begin
      request <= request_pin & ~acknowledge_sampled;
    end else if (request) begin
      if (acknowledge_sampled) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end
    end else if (!request_pin) begin
      cfg_ack <= 1'b0;
    end
  end

endmodule
