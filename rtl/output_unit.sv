// Output unit

module output_unit
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   link_ready,
  input  logic                   link_up,

  // column
  input  logic [7*SPINE_W-1:0]   spine_in,
  input  logic                   xb_valid,
  input  logic [2:0]             xb_sel,
  input  logic [1:0]             xb_vc,

  // link out
  output logic                   tx_valid,
  output logic                   tx_head,
  output logic                   tx_tail,
  output logic [1:0]             tx_vc,
  output logic [FLIT_W-1:0]      tx_data,
  input  logic [VCS-1:0]         tx_credit,

  // credit available per VC
  output logic [VCS-1:0]         credit_one,
  output logic [VCS-1:0]         credit_two,

  // excess credit event
  output logic                   event_excess
);

  localparam int SLOTS = 7;

  // Register the late column select and VC as they come, so that each goes
  // straight to its flops, and decode them behind the flops.
  logic [2:0]       slot_q;
  logic [1:0]       send_vc_q;
  logic             send_q;
  logic [SLOTS-1:0] select;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q <= 3'd0;
      send_vc_q <= 2'd0;
      send_q <= 1'b0;
    end else begin
      slot_q <= xb_sel;
      send_vc_q <= xb_vc;
      send_q <= xb_valid;
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      select[j] = send_q & (slot_q == 3'(j));
    end
  end

  // 7:1 column
  logic [SPINE_W-1:0] column;

  always_comb begin
    column = '0;
    for (int j = 0; j < SLOTS; j++) begin
      column |= select[j] ? spine_in[j*SPINE_W +: SPINE_W] : '0;
    end
  end

  // Output register. The select is all zero in reset, so the enabled gate
  // writes zeros into the payload.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (send_q | reset),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    tx_data <= column[FLIT_W-1:0];
    tx_head <= column[SW_HEAD];
    tx_tail <= column[SW_TAIL];
    tx_vc <= column[SW_VC_LSB +: 2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send_q & link_ready;
    end
  end

  // Credit counters in thermometer code, bit i set while more than i
  // credits remain, so that credit_one and credit_two come from flops.
  logic [DEPTH-1:0] credits_q [VCS];
  logic [VCS-1:0]   excess_kept_q;
  logic [VCS-1:0]   excess;
  logic [VCS-1:0]   take;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      take[v] = xb_valid & (xb_vc == 2'(v));
    end
  end

  // The late take only clears the one bit that it costs, found from the
  // prepared counter values, which carry the reset and the link level. The
  // taken value never holds a bit that the kept one lacks, since both are
  // thermometer codes one credit apart or equal.
  logic [DEPTH-1:0] credits_taken [VCS];
  logic [DEPTH-1:0] credits_kept [VCS];
  logic [DEPTH-1:0] credits_cost [VCS];
  logic [VCS-1:0]   excess_kept;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credits_taken[v] = tx_credit[v] ? credits_q[v] : {1'b0, credits_q[v][DEPTH-1:1]};
      credits_kept[v] = tx_credit[v] ? {credits_q[v][DEPTH-2:0], 1'b1} : credits_q[v];
      excess_kept[v] = tx_credit[v] & credits_q[v][DEPTH-1];
      if (reset | ~link_up) begin
        credits_taken[v] = '1;
        credits_kept[v] = '1;
        excess_kept[v] = 1'b0;
      end
      credits_cost[v] = credits_kept[v] & ~credits_taken[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      credits_q[v] <= credits_kept[v] & ~({DEPTH{take[v]}} & credits_cost[v]);
      excess_kept_q[v] <= excess_kept[v];
    end
  end

  // An excess credit is one that came while the counter was full and no
  // flit took a credit of that VC at the same edge.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      excess[v] = excess_kept_q[v] & ~(send_q & (send_vc_q == 2'(v)));
    end
  end

  // Gate the credit outputs with a copy of the link level of their own,
  // since the tile's link_up register drives much of the input unit too.
  logic credit_link_q;

  always_ff @(posedge clk) begin
    credit_link_q <= link_ready;
  end

  for (genvar v = 0; v < VCS; v++) begin : g_credit
    assign credit_one[v] = credits_q[v][0] & credit_link_q;
    assign credit_two[v] = credits_q[v][1] & credit_link_q;
  end

  // Count excess credits of several VCs in one cycle out one a cycle. The
  // queue holds 63, so only a partner that keeps pulsing every VC for more
  // than 21 cycles loses counts.
  localparam int EXCESS_W = 6;

  logic [EXCESS_W-1:0] excess_pending_q;
  logic [EXCESS_W:0]   excess_total;

  always_comb begin
    excess_total = (EXCESS_W+1)'(excess_pending_q);
    for (int v = 0; v < VCS; v++) begin
      excess_total += (EXCESS_W+1)'(excess[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      excess_pending_q <= '0;
      event_excess <= 1'b0;
    end else begin
      event_excess <= excess_total != '0;
      if (excess_total > (EXCESS_W+1)'(2**EXCESS_W)) begin
        excess_pending_q <= '1;
      end else if (excess_total != '0) begin
        excess_pending_q <= EXCESS_W'(excess_total - 1'b1);
      end
    end
  end

endmodule
