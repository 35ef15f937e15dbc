module emi_top_time_of_day (
  input             clock,
  input             reset_n,
  input      [31:0] tod_gray,
  output reg [31:0] tod
);

  wire [31:0] gray_sampled;
  reg  [31:0] binary;
  integer     i;

  // the bits arrive within 600 ps of each other and a step is 3.2 ns, so every sample is a whole count
  emi_sync #(
    .WIDTH (32)
  ) u_sync (
    .clock    (clock),
    .data_in  (tod_gray),
    .data_out (gray_sampled)
  );

  always @(*) begin
    for (i = 0; i < 32; i = i + 1)
      binary[i] = ^(gray_sampled >> i);
  end

  always @(posedge clock) begin
    if (!reset_n)
      tod <= 32'd0;
    else
      tod <= binary;
  end

endmodule
