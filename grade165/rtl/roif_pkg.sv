package roif_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int ENGINES = 4;
  localparam int BANK_DEPTH = 256;
  localparam int PASS_SLOTS = 3;

  // identification
  localparam logic [15:0] ID_MAGIC = 16'h524F;
  localparam logic [7:0] ID_VERSION = 8'h02;

  // hit word fields
  localparam int COORD_W = 10;
  localparam int LAYER_INNER = 0;
  localparam int LAYER_MIDDLE = 1;
  localparam int LAYER_OUTER = 2;

  // coefficient and test widths
  localparam int RSQ_W = 20;
  localparam int COEF_W = 18;
  localparam int RSQ_T_W = 18;
  localparam int DIST_W = 30;
  localparam int ZPRED_W = 16;
  localparam int C12_SHIFT = 13;
  localparam int C3_SHIFT = 3;
  localparam int RSQ_SHIFT = 2;
  localparam int R3C3_SHIFT = 8;
  localparam int RATIO_FRAC = 8;

  // configuration widths
  localparam int CIRCLE_TOL_W = 30;
  localparam int Z_TOL_W = 16;
  localparam int RATIO_W = 12;
  localparam int MARGIN_W = 12;
  localparam int EDGE_W = 12;
  localparam int EDGE_FRAC = 10;
  localparam int LIMIT_W = 12;

  // record widths
  localparam int TRIP_W = 30;
  localparam int COUNT_W = 20;

  // scan
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;

endpackage
