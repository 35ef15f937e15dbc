module emi_top_arbiter (
  input                 clock,
  input                 reset_n,
  input      [7:0]      accepted,
  input      [7:0]      mac_credit,
  input                 sweep_done,
  output reg            mac_link_up,
  output     [7:0]      grant_decision,
  output reg [7:0]      grant,
  output     [7:0][7:0] credit_count
);

  // mac credits sampled at the pins
  // a pulse counts only if mac_link_up was already high when the MAC sent it
  reg [7:0] credit_pulse;

  always @(posedge clock) begin
    if (!reset_n) begin
      credit_pulse <= 8'd0;
      mac_link_up <= 1'b0;
    end else begin
      credit_pulse <= mac_credit & {8{mac_link_up}};
      mac_link_up <= sweep_done;
    end
  end

  // eligibility two cycles after acceptance
  reg [7:0] accepted_delayed;

  always @(posedge clock) begin
    if (!reset_n)
      accepted_delayed <= 8'd0;
    else
      accepted_delayed <= accepted;
  end

  // staged regions and credits per port
  reg [7:0][2:0] staged;
  reg [7:0][7:0] credit;
  wire [7:0]     request;
  integer        i;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_request
      assign request[p] = (staged[p] != 3'd0) & (credit[p] != 8'd0);
    end
  endgenerate

  always @(posedge clock) begin
    for (i = 0; i < 8; i = i + 1) begin
      if (!reset_n) begin
        staged[i] <= 3'd0;
        credit[i] <= 8'd0;
      end else begin
        if (accepted_delayed[i] & ~grant_decision[i])
          staged[i] <= staged[i] + 3'd1;
        else if (grant_decision[i] & ~accepted_delayed[i])
          staged[i] <= staged[i] - 3'd1;
        if (credit_pulse[i] & ~grant_decision[i])
          credit[i] <= credit[i] + 8'd1;
        else if (grant_decision[i] & ~credit_pulse[i])
          credit[i] <= credit[i] - 8'd1;
      end
    end
  end

  assign credit_count = credit;

  // round robin, starting after the last port granted
  reg  [7:0] after_last;
  wire [7:0] masked;
  wire [7:0] first_masked;
  wire [7:0] first_any;

  assign masked = request & after_last;
  assign first_masked = masked & ~(masked - 8'd1);
  assign first_any = request & ~(request - 8'd1);
  assign grant_decision = (masked != 8'd0) ? first_masked : first_any;

  always @(posedge clock) begin
    if (!reset_n) begin
      grant <= 8'd0;
      after_last <= 8'd0;
    end else begin
      grant <= grant_decision;
      if (grant_decision != 8'd0)
        after_last <= ~((grant_decision << 1) - 8'd1);
    end
  end

endmodule
