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

  // VC allocation, one slot per input VC
  output logic [VCS-1:0]             va_req,
  output logic [VCS-1:0][2:0]        va_port,
  output logic [VCS-1:0][1:0]        va_vc,
  output logic                       va_release,
  output logic [2:0]                 va_release_port,
  output logic [1:0]                 va_release_vc,
  input  logic [VCS-1:0]             va_gnt,

  // switch allocation
  output logic                       sa_req,
  output logic [2:0]                 sa_port,
  output logic [1:0]                 sa_vc,
  output logic                       sa_tail,
  input  logic                       sa_gnt,

  // column selects and credit for this tile's output
  input  logic [1:0]                 xb_valid,
  input  logic [1:0][2:0]            xb_sel,
  input  logic [1:0][1:0]            xb_vc,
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
  output logic                       event_error,
  output logic [2:0]                 event_excess,

  // scan
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  // reset and link level
  logic reset_q;
  logic link_up_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
    link_up_q <= tx_ready;
  end

  // Hold the output side's level low for at least 3 cycles from a fall of
  // tx_ready, so that a short dip discards and restores credits as a
  // 3-cycle one does. The input side keeps the plain level.
  logic fall_one_q;
  logic fall_two_q;
  logic out_ready;
  logic out_up_q;

  always_ff @(posedge clk) begin
    fall_one_q <= link_up_q & ~tx_ready;
    fall_two_q <= fall_one_q;
    out_up_q <= out_ready;
  end

  // A partner discards what it holds and ignores every flit while the
  // tile's own level rx_ready is 0, so the output side's level also needs
  // rx_ready. A flush in another tile may send its zero tail for this
  // output without a credit once rx_ready has been 0 for two cycles
  // (own_down), which it reads a cycle late. Such a tail wins the switch 4
  // cycles after the earlier of the two, where the counters read the level
  // of the cycle before, and reaches the output or its queue 4 cycles after
  // the later. The level therefore also needs rx_ready of 3 and 4 cycles
  // before, so that the tail is discarded and takes no credit. Once
  // rx_ready falls it stays 0 for at least 3 cycles, so these samples also
  // cover the cycles between.
  logic own_up_one_q;
  logic own_up_two_q;
  logic own_up_three_q;
  logic own_up_four_q;
  logic own_down;

  always_ff @(posedge clk) begin
    own_up_one_q <= rx_ready;
    own_up_two_q <= own_up_one_q;
    own_up_three_q <= own_up_two_q;
  end

  // The last stage is reset, since the level of the first reset cycle
  // reaches it only after a reset of the minimum length has ended.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      own_up_four_q <= 1'b0;
    end else begin
      own_up_four_q <= own_up_three_q;
    end
  end

  assign out_ready = tx_ready & ~fall_one_q & ~fall_two_q & rx_ready & own_up_three_q & own_up_four_q;
  assign own_down = ~rx_ready & ~own_up_one_q;

  // units
  logic                 head_valid;
  logic                 route_start;
  logic [1:0]           route_start_vc;
  logic [DEPTH-1:0]     route_start_entry;
  logic [FLIT_W-1:0]    head_data;
  logic                 route_valid;
  logic [1:0]           route_vc;
  logic [DEPTH-1:0]     route_entry;
  logic [2:0]           route_port;
  logic [1:0]           route_ovc;
  logic                 route_drop;
  logic                 route_config;
  logic [FLIT_W-1:0]    read_data;
  logic                 read_head;
  logic                 read_tail;

  input_unit u_input (
    .clk               (clk),
    .reset             (reset_q),
    .scan_en           (scan_en),
    .link_ready        (tx_ready),
    .link_up           (link_up_q),
    .rx_valid          (rx_valid),
    .rx_head           (rx_head),
    .rx_tail           (rx_tail),
    .rx_vc             (rx_vc),
    .rx_data           (rx_data),
    .rx_credit         (rx_credit),
    .rx_ready          (rx_ready),
    .head_valid        (head_valid),
    .route_start       (route_start),
    .route_start_vc    (route_start_vc),
    .route_start_entry (route_start_entry),
    .head_data         (head_data),
    .route_valid       (route_valid),
    .route_vc          (route_vc),
    .route_entry       (route_entry),
    .route_port        (route_port),
    .route_ovc         (route_ovc),
    .route_drop        (route_drop),
    .route_config      (route_config),
    .va_req            (va_req),
    .va_port           (va_port),
    .va_vc             (va_vc),
    .va_release        (va_release),
    .va_release_port   (va_release_port),
    .va_release_vc     (va_release_vc),
    .va_gnt            (va_gnt),
    .sa_req            (sa_req),
    .sa_port           (sa_port),
    .sa_vc             (sa_vc),
    .sa_tail           (sa_tail),
    .sa_gnt            (sa_gnt),
    .credit_one_in     (credit_one_in),
    .credit_two_in     (credit_two_in),
    .read_data         (read_data),
    .read_head         (read_head),
    .read_tail         (read_tail),
    .cfg_cmd_valid     (cfg_cmd_valid),
    .cfg_cmd_vc        (cfg_cmd_vc),
    .cfg_cmd_data      (cfg_cmd_data),
    .cfg_cmd_ready     (cfg_cmd_ready),
    .event_rx_flit     (event_rx_flit),
    .event_drop        (event_drop),
    .event_error       (event_error)
  );

  route_unit u_route (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .tile_id      (tile_id),
    .head_valid   (head_valid),
    .start        (route_start),
    .start_vc     (route_start_vc),
    .start_entry  (route_start_entry),
    .head_data    (head_data),
    .route_valid  (route_valid),
    .route_vc     (route_vc),
    .route_entry  (route_entry),
    .route_port   (route_port),
    .route_ovc    (route_ovc),
    .route_drop   (route_drop),
    .route_config (route_config),
    .cfg_wr       (cfg_wr),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata)
  );

  output_unit u_output (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .link_ready   (out_ready),
    .link_up      (out_up_q),
    .own_down     (own_down),
    .spine_in     (spine_in),
    .xb_valid     (xb_valid),
    .xb_sel       (xb_sel),
    .xb_vc        (xb_vc),
    .tx_valid     (tx_valid),
    .tx_head      (tx_head),
    .tx_tail      (tx_tail),
    .tx_vc        (tx_vc),
    .tx_data      (tx_data),
    .tx_credit    (tx_credit),
    .credit_one   (credit_one),
    .credit_two   (credit_two),
    .event_excess (event_excess)
  );

  // ST1 spine register. A head leaving on a fabric port takes one more hop
  // in bits 8:6. In reset it loads the FIFO read data, which is zero from
  // the third reset cycle on.
  // The register loads the picked flit in every cycle with a switch request,
  // granted or not, since the grant comes too late for the clock gate, which
  // sits ahead of the register's own clock tree. The output tile reads
  // spine_in only in the cycle after a grant, when it holds the granted flit.
  logic             spine_clk;
  logic [FLIT_W-1:0] spine_data;

  clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (sa_req | reset_q),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_comb begin
    spine_data = read_data;
    if (read_head & (sa_port != 3'd0)) begin
      spine_data[HOPS_LSB +: 3] = read_data[HOPS_LSB +: 3] + 3'd1;
    end
  end

  always_ff @(posedge spine_clk) begin
    spine_out <= {sa_vc, read_tail, read_head, spine_data};
  end

  // events
  assign event_tx_flit = tx_valid;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
