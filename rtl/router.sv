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

  // reset pipeline
  logic                                 tile_rst_n;
  logic                                 top_rst_n;

  // spine words
  logic [PORTS-1:0][SPINE_W-1:0]        spine_out;
  logic [PORTS-1:0][7*SPINE_W-1:0]      spine_in;

  // VC allocation
  logic [PORTS-1:0][VCS-1:0]            va_req;
  logic [PORTS-1:0][VCS-1:0][2:0]       va_port;
  logic [PORTS-1:0][VCS-1:0][1:0]       va_vc;
  logic [PORTS-1:0]                     va_release;
  logic [PORTS-1:0][2:0]                va_release_port;
  logic [PORTS-1:0][1:0]                va_release_vc;
  logic [PORTS-1:0][VCS-1:0]            va_gnt;

  // switch allocation
  logic [PORTS-1:0]                     sa_req;
  logic [PORTS-1:0][2:0]                sa_port;
  logic [PORTS-1:0][1:0]                sa_vc;
  logic [PORTS-1:0]                     sa_tail;
  logic [PORTS-1:0]                     sa_gnt;
  logic [PORTS-1:0][VCS-1:0]            tail_free;

  // column selects and credit levels
  logic [PORTS-1:0][1:0]                xb_valid;
  logic [PORTS-1:0][1:0][2:0]           xb_sel;
  logic [PORTS-1:0][1:0][1:0]           xb_vc;
  logic [PORTS-1:0][VCS-1:0]            credit_one;
  logic [PORTS-1:0][VCS-1:0]            credit_two;
  logic [PORTS*VCS-1:0]                 credit_one_in;
  logic [PORTS*VCS-1:0]                 credit_two_in;

  // Only the host tile offers commands, so the other tiles' command outputs
  // are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]                     cfg_cmd_valid;
  logic [PORTS-1:0][1:0]                cfg_cmd_vc;
  logic [PORTS-1:0][CMD_W-1:0]          cfg_cmd_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  logic                                 cfg_cmd_ready;
  logic                                 cfg_wr;
  logic [5:0]                           cfg_index;
  logic [ENTRY_W-1:0]                   cfg_wdata;
  logic [PORTS-1:0][ENTRY_W-1:0]        cfg_rdata;
  logic [2:0]                           count_port;
  logic [1:0]                           count_select;
  logic                                 count_clear;
  logic [COUNT_W-1:0]                   count_value;

  // configuration response
  logic [1:0]                           response_vc;
  logic                                 response_va_req;
  logic                                 response_va_gnt;
  logic                                 response_sa_req;
  logic                                 response_sa_gnt;
  logic                                 response_second;
  logic [$clog2(QUEUE+1)-1:0]           host_queue;
  logic [SPINE_W-1:0]                   response_word;
  logic                                 response_select;

  // counter events
  logic [PORTS-1:0]                     event_rx_flit;
  logic [PORTS-1:0]                     event_tx_flit;
  logic [PORTS-1:0]                     event_drop;
  logic [PORTS-1:0]                     event_error;
  logic [PORTS-1:0][2:0]                event_excess;

  // Register the reset once for the tiles and twice for the top's own logic.
  // Each tile registers it once more, so every unit leaves reset together.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    top_rst_n <= tile_rst_n;
  end

  // The top's own chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                           top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[35:32];
  assign scan_out[35:32] = '0;

  // Start each tile chain on a register beside its scan_in port. The route
  // to the farthest tile's first chain flop is about 430 um, which the input
  // delay of scan_in leaves no room for. The tiles take the inverse so that
  // the register maps onto a scan flop, whose only output is QN, with no
  // inverter beside it.
  logic [4*PORTS-1:0]                   scan_start;
  logic [4*PORTS-1:0]                   tile_scan_in;

  always_ff @(posedge clk) begin
    scan_start <= scan_in[4*PORTS-1:0];
  end

  assign tile_scan_in = ~scan_start;

  // port tiles
  // port 0, host
  port_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd0),

    .rx_valid        (rx_valid[0]),
    .rx_head         (rx_head[0]),
    .rx_tail         (rx_tail[0]),
    .rx_vc           (rx_vc[0*2 +: 2]),
    .rx_data         (rx_data[0*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[0*VCS +: VCS]),
    .rx_ready        (rx_ready[0]),

    .tx_valid        (tx_valid[0]),
    .tx_head         (tx_head[0]),
    .tx_tail         (tx_tail[0]),
    .tx_vc           (tx_vc[0*2 +: 2]),
    .tx_data         (tx_data[0*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[0*VCS +: VCS]),
    .tx_ready        (tx_ready[0]),

    .spine_out       (spine_out[0]),
    .spine_in        (spine_in[0]),

    .va_req          (va_req[0]),
    .va_port         (va_port[0]),
    .va_vc           (va_vc[0]),
    .va_release      (va_release[0]),
    .va_release_port (va_release_port[0]),
    .va_release_vc   (va_release_vc[0]),
    .va_gnt          (va_gnt[0]),

    .sa_req          (sa_req[0]),
    .sa_port         (sa_port[0]),
    .sa_vc           (sa_vc[0]),
    .sa_tail         (sa_tail[0]),
    .sa_gnt          (sa_gnt[0]),

    .xb_valid        (xb_valid[0]),
    .xb_sel          (xb_sel[0]),
    .xb_vc           (xb_vc[0]),
    .credit_one      (credit_one[0]),
    .credit_two      (credit_two[0]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[0]),
    .cfg_cmd_vc      (cfg_cmd_vc[0]),
    .cfg_cmd_data    (cfg_cmd_data[0]),
    .cfg_cmd_ready   (cfg_cmd_ready),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),

    .event_rx_flit   (event_rx_flit[0]),
    .event_tx_flit   (event_tx_flit[0]),
    .event_drop      (event_drop[0]),
    .event_error     (event_error[0]),
    .event_excess    (event_excess[0]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[0*4 +: 4]),
    .scan_out        (scan_out[0*4 +: 4])
  );

  // port 1
  port_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd1),

    .rx_valid        (rx_valid[1]),
    .rx_head         (rx_head[1]),
    .rx_tail         (rx_tail[1]),
    .rx_vc           (rx_vc[1*2 +: 2]),
    .rx_data         (rx_data[1*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[1*VCS +: VCS]),
    .rx_ready        (rx_ready[1]),

    .tx_valid        (tx_valid[1]),
    .tx_head         (tx_head[1]),
    .tx_tail         (tx_tail[1]),
    .tx_vc           (tx_vc[1*2 +: 2]),
    .tx_data         (tx_data[1*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[1*VCS +: VCS]),
    .tx_ready        (tx_ready[1]),

    .spine_out       (spine_out[1]),
    .spine_in        (spine_in[1]),

    .va_req          (va_req[1]),
    .va_port         (va_port[1]),
    .va_vc           (va_vc[1]),
    .va_release      (va_release[1]),
    .va_release_port (va_release_port[1]),
    .va_release_vc   (va_release_vc[1]),
    .va_gnt          (va_gnt[1]),

    .sa_req          (sa_req[1]),
    .sa_port         (sa_port[1]),
    .sa_vc           (sa_vc[1]),
    .sa_tail         (sa_tail[1]),
    .sa_gnt          (sa_gnt[1]),

    .xb_valid        (xb_valid[1]),
    .xb_sel          (xb_sel[1]),
    .xb_vc           (xb_vc[1]),
    .credit_one      (credit_one[1]),
    .credit_two      (credit_two[1]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[1]),
    .cfg_cmd_vc      (cfg_cmd_vc[1]),
    .cfg_cmd_data    (cfg_cmd_data[1]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1]),

    .event_rx_flit   (event_rx_flit[1]),
    .event_tx_flit   (event_tx_flit[1]),
    .event_drop      (event_drop[1]),
    .event_error     (event_error[1]),
    .event_excess    (event_excess[1]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1*4 +: 4]),
    .scan_out        (scan_out[1*4 +: 4])
  );

  // port 2
  port_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd2),

    .rx_valid        (rx_valid[2]),
    .rx_head         (rx_head[2]),
    .rx_tail         (rx_tail[2]),
    .rx_vc           (rx_vc[2*2 +: 2]),
    .rx_data         (rx_data[2*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[2*VCS +: VCS]),
    .rx_ready        (rx_ready[2]),

    .tx_valid        (tx_valid[2]),
    .tx_head         (tx_head[2]),
    .tx_tail         (tx_tail[2]),
    .tx_vc           (tx_vc[2*2 +: 2]),
    .tx_data         (tx_data[2*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[2*VCS +: VCS]),
    .tx_ready        (tx_ready[2]),

    .spine_out       (spine_out[2]),
    .spine_in        (spine_in[2]),

    .va_req          (va_req[2]),
    .va_port         (va_port[2]),
    .va_vc           (va_vc[2]),
    .va_release      (va_release[2]),
    .va_release_port (va_release_port[2]),
    .va_release_vc   (va_release_vc[2]),
    .va_gnt          (va_gnt[2]),

    .sa_req          (sa_req[2]),
    .sa_port         (sa_port[2]),
    .sa_vc           (sa_vc[2]),
    .sa_tail         (sa_tail[2]),
    .sa_gnt          (sa_gnt[2]),

    .xb_valid        (xb_valid[2]),
    .xb_sel          (xb_sel[2]),
    .xb_vc           (xb_vc[2]),
    .credit_one      (credit_one[2]),
    .credit_two      (credit_two[2]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[2]),
    .cfg_cmd_vc      (cfg_cmd_vc[2]),
    .cfg_cmd_data    (cfg_cmd_data[2]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2]),

    .event_rx_flit   (event_rx_flit[2]),
    .event_tx_flit   (event_tx_flit[2]),
    .event_drop      (event_drop[2]),
    .event_error     (event_error[2]),
    .event_excess    (event_excess[2]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[2*4 +: 4]),
    .scan_out        (scan_out[2*4 +: 4])
  );

  // port 3
  port_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd3),

    .rx_valid        (rx_valid[3]),
    .rx_head         (rx_head[3]),
    .rx_tail         (rx_tail[3]),
    .rx_vc           (rx_vc[3*2 +: 2]),
    .rx_data         (rx_data[3*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[3*VCS +: VCS]),
    .rx_ready        (rx_ready[3]),

    .tx_valid        (tx_valid[3]),
    .tx_head         (tx_head[3]),
    .tx_tail         (tx_tail[3]),
    .tx_vc           (tx_vc[3*2 +: 2]),
    .tx_data         (tx_data[3*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[3*VCS +: VCS]),
    .tx_ready        (tx_ready[3]),

    .spine_out       (spine_out[3]),
    .spine_in        (spine_in[3]),

    .va_req          (va_req[3]),
    .va_port         (va_port[3]),
    .va_vc           (va_vc[3]),
    .va_release      (va_release[3]),
    .va_release_port (va_release_port[3]),
    .va_release_vc   (va_release_vc[3]),
    .va_gnt          (va_gnt[3]),

    .sa_req          (sa_req[3]),
    .sa_port         (sa_port[3]),
    .sa_vc           (sa_vc[3]),
    .sa_tail         (sa_tail[3]),
    .sa_gnt          (sa_gnt[3]),

    .xb_valid        (xb_valid[3]),
    .xb_sel          (xb_sel[3]),
    .xb_vc           (xb_vc[3]),
    .credit_one      (credit_one[3]),
    .credit_two      (credit_two[3]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[3]),
    .cfg_cmd_vc      (cfg_cmd_vc[3]),
    .cfg_cmd_data    (cfg_cmd_data[3]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3]),

    .event_rx_flit   (event_rx_flit[3]),
    .event_tx_flit   (event_tx_flit[3]),
    .event_drop      (event_drop[3]),
    .event_error     (event_error[3]),
    .event_excess    (event_excess[3]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3*4 +: 4]),
    .scan_out        (scan_out[3*4 +: 4])
  );

  // port 4
  port_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd4),

    .rx_valid        (rx_valid[4]),
    .rx_head         (rx_head[4]),
    .rx_tail         (rx_tail[4]),
    .rx_vc           (rx_vc[4*2 +: 2]),
    .rx_data         (rx_data[4*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[4*VCS +: VCS]),
    .rx_ready        (rx_ready[4]),

    .tx_valid        (tx_valid[4]),
    .tx_head         (tx_head[4]),
    .tx_tail         (tx_tail[4]),
    .tx_vc           (tx_vc[4*2 +: 2]),
    .tx_data         (tx_data[4*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[4*VCS +: VCS]),
    .tx_ready        (tx_ready[4]),

    .spine_out       (spine_out[4]),
    .spine_in        (spine_in[4]),

    .va_req          (va_req[4]),
    .va_port         (va_port[4]),
    .va_vc           (va_vc[4]),
    .va_release      (va_release[4]),
    .va_release_port (va_release_port[4]),
    .va_release_vc   (va_release_vc[4]),
    .va_gnt          (va_gnt[4]),

    .sa_req          (sa_req[4]),
    .sa_port         (sa_port[4]),
    .sa_vc           (sa_vc[4]),
    .sa_tail         (sa_tail[4]),
    .sa_gnt          (sa_gnt[4]),

    .xb_valid        (xb_valid[4]),
    .xb_sel          (xb_sel[4]),
    .xb_vc           (xb_vc[4]),
    .credit_one      (credit_one[4]),
    .credit_two      (credit_two[4]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[4]),
    .cfg_cmd_vc      (cfg_cmd_vc[4]),
    .cfg_cmd_data    (cfg_cmd_data[4]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[4]),

    .event_rx_flit   (event_rx_flit[4]),
    .event_tx_flit   (event_tx_flit[4]),
    .event_drop      (event_drop[4]),
    .event_error     (event_error[4]),
    .event_excess    (event_excess[4]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[4*4 +: 4]),
    .scan_out        (scan_out[4*4 +: 4])
  );

  // port 5
  port_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd5),

    .rx_valid        (rx_valid[5]),
    .rx_head         (rx_head[5]),
    .rx_tail         (rx_tail[5]),
    .rx_vc           (rx_vc[5*2 +: 2]),
    .rx_data         (rx_data[5*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[5*VCS +: VCS]),
    .rx_ready        (rx_ready[5]),

    .tx_valid        (tx_valid[5]),
    .tx_head         (tx_head[5]),
    .tx_tail         (tx_tail[5]),
    .tx_vc           (tx_vc[5*2 +: 2]),
    .tx_data         (tx_data[5*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[5*VCS +: VCS]),
    .tx_ready        (tx_ready[5]),

    .spine_out       (spine_out[5]),
    .spine_in        (spine_in[5]),

    .va_req          (va_req[5]),
    .va_port         (va_port[5]),
    .va_vc           (va_vc[5]),
    .va_release      (va_release[5]),
    .va_release_port (va_release_port[5]),
    .va_release_vc   (va_release_vc[5]),
    .va_gnt          (va_gnt[5]),

    .sa_req          (sa_req[5]),
    .sa_port         (sa_port[5]),
    .sa_vc           (sa_vc[5]),
    .sa_tail         (sa_tail[5]),
    .sa_gnt          (sa_gnt[5]),

    .xb_valid        (xb_valid[5]),
    .xb_sel          (xb_sel[5]),
    .xb_vc           (xb_vc[5]),
    .credit_one      (credit_one[5]),
    .credit_two      (credit_two[5]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[5]),
    .cfg_cmd_vc      (cfg_cmd_vc[5]),
    .cfg_cmd_data    (cfg_cmd_data[5]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[5]),

    .event_rx_flit   (event_rx_flit[5]),
    .event_tx_flit   (event_tx_flit[5]),
    .event_drop      (event_drop[5]),
    .event_error     (event_error[5]),
    .event_excess    (event_excess[5]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5*4 +: 4]),
    .scan_out        (scan_out[5*4 +: 4])
  );

  // port 6
  port_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd6),

    .rx_valid        (rx_valid[6]),
    .rx_head         (rx_head[6]),
    .rx_tail         (rx_tail[6]),
    .rx_vc           (rx_vc[6*2 +: 2]),
    .rx_data         (rx_data[6*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[6*VCS +: VCS]),
    .rx_ready        (rx_ready[6]),

    .tx_valid        (tx_valid[6]),
    .tx_head         (tx_head[6]),
    .tx_tail         (tx_tail[6]),
    .tx_vc           (tx_vc[6*2 +: 2]),
    .tx_data         (tx_data[6*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[6*VCS +: VCS]),
    .tx_ready        (tx_ready[6]),

    .spine_out       (spine_out[6]),
    .spine_in        (spine_in[6]),

    .va_req          (va_req[6]),
    .va_port         (va_port[6]),
    .va_vc           (va_vc[6]),
    .va_release      (va_release[6]),
    .va_release_port (va_release_port[6]),
    .va_release_vc   (va_release_vc[6]),
    .va_gnt          (va_gnt[6]),

    .sa_req          (sa_req[6]),
    .sa_port         (sa_port[6]),
    .sa_vc           (sa_vc[6]),
    .sa_tail         (sa_tail[6]),
    .sa_gnt          (sa_gnt[6]),

    .xb_valid        (xb_valid[6]),
    .xb_sel          (xb_sel[6]),
    .xb_vc           (xb_vc[6]),
    .credit_one      (credit_one[6]),
    .credit_two      (credit_two[6]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[6]),
    .cfg_cmd_vc      (cfg_cmd_vc[6]),
    .cfg_cmd_data    (cfg_cmd_data[6]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[6]),

    .event_rx_flit   (event_rx_flit[6]),
    .event_tx_flit   (event_tx_flit[6]),
    .event_drop      (event_drop[6]),
    .event_error     (event_error[6]),
    .event_excess    (event_excess[6]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[6*4 +: 4]),
    .scan_out        (scan_out[6*4 +: 4])
  );

  // port 7
  port_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .tile_id         (3'd7),

    .rx_valid        (rx_valid[7]),
    .rx_head         (rx_head[7]),
    .rx_tail         (rx_tail[7]),
    .rx_vc           (rx_vc[7*2 +: 2]),
    .rx_data         (rx_data[7*FLIT_W +: FLIT_W]),
    .rx_credit       (rx_credit[7*VCS +: VCS]),
    .rx_ready        (rx_ready[7]),

    .tx_valid        (tx_valid[7]),
    .tx_head         (tx_head[7]),
    .tx_tail         (tx_tail[7]),
    .tx_vc           (tx_vc[7*2 +: 2]),
    .tx_data         (tx_data[7*FLIT_W +: FLIT_W]),
    .tx_credit       (tx_credit[7*VCS +: VCS]),
    .tx_ready        (tx_ready[7]),

    .spine_out       (spine_out[7]),
    .spine_in        (spine_in[7]),

    .va_req          (va_req[7]),
    .va_port         (va_port[7]),
    .va_vc           (va_vc[7]),
    .va_release      (va_release[7]),
    .va_release_port (va_release_port[7]),
    .va_release_vc   (va_release_vc[7]),
    .va_gnt          (va_gnt[7]),

    .sa_req          (sa_req[7]),
    .sa_port         (sa_port[7]),
    .sa_vc           (sa_vc[7]),
    .sa_tail         (sa_tail[7]),
    .sa_gnt          (sa_gnt[7]),

    .xb_valid        (xb_valid[7]),
    .xb_sel          (xb_sel[7]),
    .xb_vc           (xb_vc[7]),
    .credit_one      (credit_one[7]),
    .credit_two      (credit_two[7]),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in),

    .cfg_cmd_valid   (cfg_cmd_valid[7]),
    .cfg_cmd_vc      (cfg_cmd_vc[7]),
    .cfg_cmd_data    (cfg_cmd_data[7]),
    .cfg_cmd_ready   (1'b0),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[7]),

    .event_rx_flit   (event_rx_flit[7]),
    .event_tx_flit   (event_tx_flit[7]),
    .event_drop      (event_drop[7]),
    .event_error     (event_error[7]),
    .event_excess    (event_excess[7]),

    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7*4 +: 4]),
    .scan_out        (scan_out[7*4 +: 4])
  );

  // allocators
  vc_allocator u_vc_allocator (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .va_req          (va_req),
    .va_port         (va_port),
    .va_vc           (va_vc),
    .va_gnt          (va_gnt),
    .va_release      (va_release),
    .va_release_port (va_release_port),
    .va_release_vc   (va_release_vc),
    .response_req    (response_va_req),
    .response_vc     (response_vc),
    .response_gnt    (response_va_gnt),
    .tail_free       (tail_free)
  );

  switch_allocator u_switch_allocator (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .sa_req          (sa_req),
    .sa_port         (sa_port),
    .sa_vc           (sa_vc),
    .sa_tail         (sa_tail),
    .sa_gnt          (sa_gnt),
    .response_req    (response_sa_req),
    .response_vc     (response_vc),
    .response_gnt    (response_sa_gnt),
    .response_second (response_second),
    .host_queue      (host_queue),
    .xb_valid        (xb_valid),
    .xb_sel          (xb_sel),
    .xb_vc           (xb_vc),
    .tail_free       (tail_free)
  );

  // configuration and counters
  config_decoder u_config_decoder (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .cfg_cmd_valid   (cfg_cmd_valid[0]),
    .cfg_cmd_vc      (cfg_cmd_vc[0]),
    .cfg_cmd_data    (cfg_cmd_data[0]),
    .cfg_cmd_ready   (cfg_cmd_ready),
    .cfg_wr          (cfg_wr),
    .cfg_index       (cfg_index),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .count_port      (count_port),
    .count_select    (count_select),
    .count_clear     (count_clear),
    .count_value     (count_value),
    .host_ready      (tx_ready[0]),
    .host_link_up    (rx_ready[0]),
    .host_credit     (credit_one[0]),
    .host_queue      (host_queue),
    .response_second (response_second),
    .response_vc     (response_vc),
    .response_va_req (response_va_req),
    .response_va_gnt (response_va_gnt),
    .response_sa_req (response_sa_req),
    .response_sa_gnt (response_sa_gnt),
    .response_word   (response_word),
    .response_select (response_select)
  );

  port_counters u_port_counters (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .event_rx_flit   (event_rx_flit),
    .event_tx_flit   (event_tx_flit),
    .event_drop      (event_drop),
    .event_error     (event_error),
    .event_excess    (event_excess),
    .read_port       (count_port),
    .read_counter    (count_select),
    .clear           (count_clear),
    .read_value      (count_value)
  );

  // broadcast and response path
  spine u_spine (
    .spine_out       (spine_out),
    .spine_in        (spine_in),
    .response_word   (response_word),
    .response_select (response_select),
    .credit_one      (credit_one),
    .credit_two      (credit_two),
    .credit_one_in   (credit_one_in),
    .credit_two_in   (credit_two_in)
  );

endmodule
