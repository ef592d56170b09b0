package pandeirox_pkg;

  // bist operation broadcast
  localparam int BIST_OP_WIDTH = 15;
  localparam int BIST_ADDR_LSB = 0;
  localparam int BIST_DATA = 9;
  localparam int BIST_REN = 10;
  localparam int BIST_WEN = 11;
  localparam int BIST_MEN = 12;
  localparam int BIST_CLEAR = 13;
  localparam int BIST_FAIL_ALL = 14;

  // macro control from the enable sequencer
  localparam int MACRO_CTL_WIDTH = 3;
  localparam int MACRO_BIST_EN = 0;
  localparam int MACRO_FUNC_ALLOW = 1;
  localparam int MACRO_BIST_ALLOW = 2;

endpackage
