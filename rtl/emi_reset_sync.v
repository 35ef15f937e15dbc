module emi_reset_sync (
  input  clock,
  input  reset_in_n,
  output reset_out_n
);

  // asserts at once, releases after two edges
  reg stage1;
  reg stage2;

  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2;

endmodule
