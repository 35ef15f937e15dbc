package emi_pkg;

  // sizing
  localparam int STAGE_DEPTH = 5;
  localparam int PORTS = 8;

  // scan chains, sized from the first synthesis
  localparam int PORT_TM_CHAINS = 2;
  localparam int PORT_CORE_CHAINS = 4;
  localparam int PORT_SCAN_CHAINS = PORT_TM_CHAINS + PORT_CORE_CHAINS;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int TOP_TM_CHAINS = 1;
  localparam int TOP_OWN_CHAINS = TOP_CORE_CHAINS + TOP_CFG_CHAINS + TOP_TM_CHAINS;
  localparam int TOP_SCAN_CHAINS = PORTS * PORT_SCAN_CHAINS + TOP_OWN_CHAINS;

endpackage
