// Router parameters and flit fields

package router_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int VCS = 4;
  localparam int DEPTH = 6;
  localparam int QUEUE = 16;
  localparam int FLIT_W = 128;
  localparam int SPINE_W = FLIT_W + 4;
  localparam int TABLE_ROWS = 64;
  localparam int ENTRY_W = 28;
  localparam int COUNTERS = 4;
  localparam int COUNT_W = 32;
  // cycles with the partner up that a flush's ready level waits, at most,
  // for the credit of a zero tail
  localparam int ZERO_TAIL_WAIT = 64;

  // head flit fields
  localparam int DEST_LSB = 0;
  localparam int HOPS_LSB = 6;
  localparam int TYPE_BIT = 9;
  localparam int LABEL_LSB = 10;
  localparam int MAX_HOPS = 4;

  // configuration command fields
  localparam int OPCODE_LSB = 26;
  localparam int TARGET_LSB = 28;
  localparam int COUNTER_LSB = 31;
  localparam int INDEX_LSB = 33;
  localparam int WDATA_LSB = 39;
  localparam int RDATA_LSB = 64;
  localparam int CMD_W = 96;

  localparam logic [1:0] OP_TABLE_WRITE = 2'd0;
  localparam logic [1:0] OP_TABLE_READ = 2'd1;
  localparam logic [1:0] OP_COUNT_READ = 2'd2;
  localparam logic [1:0] OP_COUNT_CLEAR = 2'd3;

  // counter numbers
  localparam logic [1:0] CNT_RX_FLITS = 2'd0;
  localparam logic [1:0] CNT_TX_FLITS = 2'd1;
  localparam logic [1:0] CNT_DROPS = 2'd2;
  localparam logic [1:0] CNT_ERRORS = 2'd3;

  // spine word: {vc, tail, head, data}
  localparam int SW_HEAD = FLIT_W;
  localparam int SW_TAIL = FLIT_W + 1;
  localparam int SW_VC_LSB = FLIT_W + 2;

endpackage
