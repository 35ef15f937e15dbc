module emi_port_registers (
  input              clock,
  input              reset_n,
  input              scan_en,

  input              csr_valid,
  input              csr_write,
  input      [7:0]   csr_addr,
  input      [31:0]  csr_wdata,
  output reg [31:0]  csr_rdata,
  output reg         csr_rvalid,

  input              link_up,
  input      [15:0]  desc_dropped,
  input              miss,
  input              late_drop,
  input              overwrite,

  output     [511:0] sojourn_threshold,
  output     [319:0] occupancy_threshold,
  output     [47:0]  active_map
);

  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] ERROR = 8'h01;
  localparam logic [7:0] DESC_DROPPED = 8'h02;
  localparam logic [7:0] LATE_DROPPED = 8'h03;
  localparam logic [7:0] MISSES = 8'h04;
  localparam logic [3:0] SOJOURN_THRESHOLD = 4'h1;
  localparam logic [3:0] OCCUPANCY_THRESHOLD = 4'h2;
  localparam logic [7:0] MAP_SHADOW_LOW = 8'h30;
  localparam logic [7:0] MAP_SHADOW_HIGH = 8'h31;
  localparam logic [7:0] MAP_COMMIT = 8'h32;
  localparam logic [7:0] MAP_ACTIVE_LOW = 8'h33;
  localparam logic [7:0] MAP_ACTIVE_HIGH = 8'h34;

  localparam logic [47:0] IDENTITY_MAP = 48'hBA98_7654_3210;

  // request register
  reg        request_valid;
  reg        request_write;
  reg [7:0]  request_addr;
  reg [31:0] request_wdata;

  always @(posedge clock) begin
    if (!reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= csr_valid;
  end

  always @(posedge clock) begin
    request_write <= csr_write;
    request_addr <= csr_addr;
    request_wdata <= csr_wdata;
  end

  wire write = request_valid & request_write;

  // error flag and counters
  reg        error;
  reg [15:0] late_count;
  reg [15:0] miss_count;

  always @(posedge clock) begin
    if (!reset_n) begin
      error <= 1'b0;
      late_count <= 16'b0;
      miss_count <= 16'b0;
    end else begin
      error <= (error & ~(write & (request_addr == ERROR) & request_wdata[0])) | overwrite;
      late_count <= late_count + {15'b0, late_drop};
      miss_count <= miss_count + {15'b0, miss};
    end
  end

  // threshold tables
  // gated banks load their reset value through an open gate while reset is asserted
  wire [31:0] sojourn_table [16];
  wire [19:0] occupancy_table [16];

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_profile
      wire       sojourn_clock;
      wire       occupancy_clock;
      reg [31:0] sojourn_limit;
      reg [19:0] occupancy_limit;

      emi_clock_gate u_sojourn_gate (
        .clock       (clock),
        .enable      (~reset_n | (write & (request_addr == {SOJOURN_THRESHOLD, 4'(p)}))),
        .test_enable (scan_en),
        .gated_clock (sojourn_clock)
      );

      emi_clock_gate u_occupancy_gate (
        .clock       (clock),
        .enable      (~reset_n | (write & (request_addr == {OCCUPANCY_THRESHOLD, 4'(p)}))),
        .test_enable (scan_en),
        .gated_clock (occupancy_clock)
      );

      always @(posedge sojourn_clock) begin
        sojourn_limit <= reset_n ? request_wdata : 32'hFFFF_FFFF;
      end

      always @(posedge occupancy_clock) begin
        occupancy_limit <= reset_n ? request_wdata[19:0] : 20'hF_FFFF;
      end

      assign sojourn_table[p] = sojourn_limit;
      assign occupancy_table[p] = occupancy_limit;
      assign sojourn_threshold[32*p +: 32] = sojourn_limit;
      assign occupancy_threshold[20*p +: 20] = occupancy_limit;
    end
  endgenerate

  // container map
  reg  [31:0] shadow_low;
  reg  [15:0] shadow_high;
  reg  [47:0] map;
  wire        shadow_low_clock;
  wire        shadow_high_clock;
  wire        map_clock;

  emi_clock_gate u_shadow_low_gate (
    .clock       (clock),
    .enable      (~reset_n | (write & (request_addr == MAP_SHADOW_LOW))),
    .test_enable (scan_en),
    .gated_clock (shadow_low_clock)
  );

  emi_clock_gate u_shadow_high_gate (
    .clock       (clock),
    .enable      (~reset_n | (write & (request_addr == MAP_SHADOW_HIGH))),
    .test_enable (scan_en),
    .gated_clock (shadow_high_clock)
  );

  emi_clock_gate u_map_gate (
    .clock       (clock),
    .enable      (~reset_n | (write & (request_addr == MAP_COMMIT))),
    .test_enable (scan_en),
    .gated_clock (map_clock)
  );

  always @(posedge shadow_low_clock) begin
    shadow_low <= reset_n ? request_wdata : IDENTITY_MAP[31:0];
  end

  always @(posedge shadow_high_clock) begin
    shadow_high <= reset_n ? request_wdata[15:0] : IDENTITY_MAP[47:32];
  end

  always @(posedge map_clock) begin
    map <= reset_n ? {shadow_high, shadow_low} : IDENTITY_MAP;
  end

  assign active_map = map;

  // read data
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'b0;
    case (request_addr[7:4])
      SOJOURN_THRESHOLD: read_data = sojourn_table[request_addr[3:0]];
      OCCUPANCY_THRESHOLD: read_data = {12'b0, occupancy_table[request_addr[3:0]]};
      default: begin
        case (request_addr)
          STATUS: read_data = {30'b0, error, link_up};
          ERROR: read_data = {31'b0, error};
          DESC_DROPPED: read_data = {16'b0, desc_dropped};
          LATE_DROPPED: read_data = {16'b0, late_count};
          MISSES: read_data = {16'b0, miss_count};
          MAP_SHADOW_LOW: read_data = shadow_low;
          MAP_SHADOW_HIGH: read_data = {16'b0, shadow_high};
          MAP_ACTIVE_LOW: read_data = map[31:0];
          MAP_ACTIVE_HIGH: read_data = {16'b0, map[47:32]};
          default: read_data = 32'b0;
        endcase
      end
    endcase
  end

  always @(posedge clock) begin
    if (!reset_n)
      csr_rvalid <= 1'b0;
    else
      csr_rvalid <= request_valid;
  end

  always @(posedge clock) begin
    csr_rdata <= (reset_n & request_valid & ~request_write) ? read_data : 32'b0;
  end

endmodule
