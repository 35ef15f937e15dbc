module emi_top_link_outputs (
  input            clock,
  input      [7:0] port_credit,
  input      [7:0] port_link_up,
  output reg [7:0] tm_credit,
  output reg [7:0] tm_link_up
);

  // These take no reset, because the partitions drive both low from the first clk_tm edge of a tm reset
  // and the registers follow one edge later.
  always @(posedge clock) begin
    tm_credit <= port_credit;
    tm_link_up <= port_link_up;
  end

endmodule
