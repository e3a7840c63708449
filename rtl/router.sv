// Essexite-RTR router top

module router
  import router_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // links in
  input  logic [PORTS-1:0]           rx_valid,
  input  logic [PORTS-1:0]           rx_head,
  input  logic [PORTS-1:0]           rx_tail,
  input  logic [2*PORTS-1:0]         rx_vc,
  input  logic [FLIT_W*PORTS-1:0]    rx_data,
  output logic [VCS*PORTS-1:0]       rx_credit,
  output logic [PORTS-1:0]           rx_ready,

  // links out
  output logic [PORTS-1:0]           tx_valid,
  output logic [PORTS-1:0]           tx_head,
  output logic [PORTS-1:0]           tx_tail,
  output logic [2*PORTS-1:0]         tx_vc,
  output logic [FLIT_W*PORTS-1:0]    tx_data,
  input  logic [VCS*PORTS-1:0]       tx_credit,
  input  logic [PORTS-1:0]           tx_ready,

  // scan
  input  logic                       scan_en,
  input  logic [35:0]                scan_in,
  output logic [35:0]                scan_out
);

endmodule
