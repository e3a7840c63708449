// Port tile

module port_tile
  import router_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 tile_id,

  // link in
  input  logic                       rx_valid,
  input  logic                       rx_head,
  input  logic                       rx_tail,
  input  logic [1:0]                 rx_vc,
  input  logic [FLIT_W-1:0]          rx_data,
  output logic [VCS-1:0]             rx_credit,
  output logic                       rx_ready,

  // link out
  output logic                       tx_valid,
  output logic                       tx_head,
  output logic                       tx_tail,
  output logic [1:0]                 tx_vc,
  output logic [FLIT_W-1:0]          tx_data,
  input  logic [VCS-1:0]             tx_credit,
  input  logic                       tx_ready,

  // spine
  output logic [SPINE_W-1:0]         spine_out,
  input  logic [7*SPINE_W-1:0]       spine_in,

  // VC allocation
  output logic                       va_req,
  output logic [2:0]                 va_port,
  output logic [1:0]                 va_vc,
  output logic                       va_release,
  output logic [2:0]                 va_release_port,
  output logic [1:0]                 va_release_vc,
  input  logic                       va_gnt,

  // switch allocation
  output logic                       sa_req,
  output logic [2:0]                 sa_port,
  output logic [1:0]                 sa_vc,
  output logic                       sa_tail,
  input  logic                       sa_gnt,

  // column select and credit for this tile's output
  input  logic                       xb_valid,
  input  logic [2:0]                 xb_sel,
  input  logic [1:0]                 xb_vc,
  output logic [VCS-1:0]             credit_one,
  output logic [VCS-1:0]             credit_two,
  input  logic [PORTS*VCS-1:0]       credit_one_in,
  input  logic [PORTS*VCS-1:0]       credit_two_in,

  // configuration
  output logic                       cfg_cmd_valid,
  output logic [1:0]                 cfg_cmd_vc,
  output logic [CMD_W-1:0]           cfg_cmd_data,
  input  logic                       cfg_cmd_ready,
  input  logic                       cfg_wr,
  input  logic [5:0]                 cfg_index,
  input  logic [ENTRY_W-1:0]         cfg_wdata,
  output logic [ENTRY_W-1:0]         cfg_rdata,

  // counter events
  output logic                       event_rx_flit,
  output logic                       event_tx_flit,
  output logic                       event_drop,
  output logic [1:0]                 event_error,

  // scan
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

endmodule
