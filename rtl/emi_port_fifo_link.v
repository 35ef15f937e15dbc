module emi_port_fifo_link (
  input        clock,
  input        reset_n,
  input        peer_in_reset,
  input  [1:0] peer_phase,
  output [1:0] phase,
  output       up,
  output       clear
);

  localparam [1:0] RUN = 2'b00;
  localparam [1:0] STOPPED = 2'b01;
  localparam [1:0] CLEARED = 2'b11;
  localparam [1:0] READY = 2'b10;

  // peer phase seen in this domain
  wire [1:0] peer_phase_seen;

  emi_sync #(.WIDTH(2)) u_peer_phase (
    .clock    (clock),
    .data_in  (peer_phase),
    .data_out (peer_phase_seen)
  );

  wire blocked = !reset_n || peer_in_reset;
  wire peer_stopped = peer_phase_seen[0];
  wire peer_cleared = peer_phase_seen[1];

  // both sides in reset for sixteen cycles, as at power-up
  reg [15:0] both_in_reset;

  always @(posedge clock) begin
    both_in_reset <= {both_in_reset[14:0], !reset_n && peer_in_reset};
  end

  wire initialize = &both_in_reset;

  // phase sequence, one bit changes per step
  reg [1:0] phase_reg;
  reg [1:0] phase_next;
  reg       restart;

  always @* begin
    if (initialize)
      phase_next = CLEARED;
    else begin
      case (phase_reg)
        RUN:     phase_next = (blocked || peer_stopped || restart) ? STOPPED : RUN;
        STOPPED: phase_next = peer_stopped ? CLEARED : STOPPED;
        CLEARED: phase_next = (!blocked && peer_cleared) ? READY : CLEARED;
        READY:   phase_next = (peer_phase_seen == STOPPED || (!peer_stopped && (!blocked || restart))) ? RUN : READY;
        default: phase_next = STOPPED;
      endcase
    end
  end

  // the phase follows the handshake through a reset, so that the peer never sees it jump; the only
  // plain reset is the power-up case above, in which the peer has been in reset long enough to see
  // this side's reset and cannot be using the pointer
  always @(posedge clock) begin
    phase_reg <= phase_next;
  end

  // own reset taken in READY
  // READY holds through its own reset and the peer can miss a short one, so restart keeps the
  // reset until the phase has gone through RUN to STOPPED, which the peer always sees. The
  // power-up step clears it along with the phase.
  wire restart_set = phase_reg == READY && !reset_n;
  wire restart_hold = restart && (phase_next == RUN || phase_next == READY);

  always @(posedge clock) begin
    restart <= !initialize && (restart_set || restart_hold);
  end

  assign phase = phase_reg;

  // up is true when the next phase is RUN and data may move; a READY side that sees the peer
  // stopped, or has a restart pending, passes through RUN with up low
  assign up = !phase_reg[0] && !blocked && !peer_stopped && !restart;
  assign clear = phase_next[1];

endmodule
