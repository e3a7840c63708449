// Output unit

module output_unit
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   link_ready,
  input  logic                   link_up,
  input  logic                   own_down,

  // columns
  input  logic [7*SPINE_W-1:0]   spine_in,
  input  logic [1:0]             xb_valid,
  input  logic [1:0][2:0]        xb_sel,
  input  logic [1:0][1:0]        xb_vc,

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

  // excess credits in this cycle
  output logic [2:0]             event_excess
);

  localparam int SLOTS = 7;
  localparam int COLUMNS = 2;

  function automatic logic [QUEUE-1:0] rotate(input logic [QUEUE-1:0] pointer);
    return {pointer[QUEUE-2:0], pointer[QUEUE-1]};
  endfunction

  // Register the late column selects and VCs as they come, so that each goes
  // straight to its flops, and decode them behind the flops.
  logic [COLUMNS-1:0][2:0] slot_q;
  logic [COLUMNS-1:0][1:0] send_vc_q;
  logic [COLUMNS-1:0]      send_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_q <= '0;
      send_vc_q <= '0;
      send_q <= '0;
    end else begin
      slot_q <= xb_sel;
      send_vc_q <= xb_vc;
      send_q <= xb_valid;
    end
  end

  // two 7:1 columns
  logic [SLOTS-1:0]   select [COLUMNS];
  logic [SPINE_W-1:0] column [COLUMNS];

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      column[k] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        select[k][j] = send_q[k] & (slot_q[k] == 3'(j));
        column[k] |= select[k][j] ? spine_in[j*SPINE_W +: SPINE_W] : '0;
      end
    end
  end

  // Queue state. The count is a thermometer code, bit i set while more than
  // i words wait.
  logic [QUEUE-1:0] queue_write_q;
  logic [QUEUE-1:0] queue_read_q;
  logic [QUEUE-1:0] queue_count_q;

  // Steer the words. A waiting word goes to tx ahead of the arriving ones,
  // and with an empty queue the first arriving word goes to tx at once.
  logic queue_busy;
  logic both;
  logic either;
  logic use_queue;
  logic use_first;
  logic use_second;
  logic append_one;
  logic append_two;
  logic first_from_second;

  assign queue_busy = queue_count_q[0];
  assign both = send_q[0] & send_q[1];
  assign either = send_q[0] | send_q[1];
  assign use_queue = queue_busy;
  assign use_first = ~queue_busy & send_q[0];
  assign use_second = ~queue_busy & ~send_q[0] & send_q[1];
  assign append_one = queue_busy ? either : both;
  assign append_two = queue_busy & both;
  assign first_from_second = send_q[1] & (~send_q[0] | ~queue_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_q <= QUEUE'(1);
      queue_read_q <= QUEUE'(1);
      queue_count_q <= '0;
    end else begin
      if (append_two) begin
        queue_write_q <= rotate(rotate(queue_write_q));
      end else if (append_one) begin
        queue_write_q <= rotate(queue_write_q);
      end
      if (queue_busy) begin
        queue_read_q <= rotate(queue_read_q);
      end
      if (both) begin
        queue_count_q <= {queue_count_q[QUEUE-2:0], 1'b1};
      end else if (queue_busy & ~either) begin
        queue_count_q <= {1'b0, queue_count_q[QUEUE-1:1]};
      end
    end
  end

  // Queue entries. In reset every entry loads the columns, which are zero
  // from the second reset cycle on.
  logic [QUEUE-1:0]   queue_second_write;
  logic [SPINE_W-1:0] entry_word [QUEUE];
  logic [QUEUE-1:0]   entry_stale;

  assign queue_second_write = rotate(queue_write_q);

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic               entry_clk;
    logic               write;
    logic               from_second;
    logic [SPINE_W-1:0] word_q;

    assign write = (queue_write_q[i] & append_one) | (queue_second_write[i] & append_two);
    assign from_second = ~queue_write_q[i] | first_from_second;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= from_second ? column[1] : column[0];
    end

    // Mark every word that waits or arrives while the link is down. The
    // queue still drains it one a cycle, so the top's count stays exact,
    // but it never leaves, because the partner restores its credits.
    logic stale_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        stale_q <= 1'b0;
      end else if (~link_ready) begin
        stale_q <= 1'b1;
      end else if (write) begin
        stale_q <= 1'b0;
      end
    end

    assign entry_word[i] = word_q;
    assign entry_stale[i] = stale_q;
  end

  // oldest word
  logic [SPINE_W-1:0] queue_head;
  logic               queue_stale;

  always_comb begin
    queue_head = '0;
    queue_stale = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_head |= queue_read_q[i] ? entry_word[i] : '0;
      queue_stale |= queue_read_q[i] & entry_stale[i];
    end
  end

  // Output register. Every select is zero from the second reset cycle on,
  // so the enabled gate writes zeros into the payload.
  logic               payload_clk;
  logic               send;
  logic [SPINE_W-1:0] tx_word;

  assign send = queue_busy | either;

  always_comb begin
    tx_word = (use_queue ? queue_head : '0) | (use_first ? column[0] : '0) | (use_second ? column[1] : '0);
  end

  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (send | reset),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    tx_data <= tx_word[FLIT_W-1:0];
    tx_head <= tx_word[SW_HEAD];
    tx_tail <= tx_word[SW_TAIL];
    tx_vc <= tx_word[SW_VC_LSB +: 2];
  end

  // A word that leaves while the link is not ready is discarded, and so is
  // a stale word from the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= send & link_ready & ~(use_queue & queue_stale);
    end
  end

  // Credit counters in thermometer code, bit i set while more than i
  // credits remain, so that credit_one and credit_two come from flops.
  logic [DEPTH-1:0] credits_q [VCS];
  logic [VCS-1:0]   excess_kept_q;
  logic [VCS-1:0]   excess;
  logic [VCS-1:0]   take;

  // The columns carry different VCs, so each VC loses at most one credit.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      take[v] = (xb_valid[0] & (xb_vc[0] == 2'(v))) | (xb_valid[1] & (xb_vc[1] == 2'(v)));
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
  logic [VCS-1:0] sent;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      sent[v] = (send_q[0] & (send_vc_q[0] == 2'(v))) | (send_q[1] & (send_vc_q[1] == 2'(v)));
      excess[v] = excess_kept_q[v] & ~sent[v];
    end
  end

  // Gate the credit outputs with a copy of the link level of their own,
  // since the tile's link_up register drives much of the input unit too.
  // credit_two has a gate of its own, which also opens while the tile's own
  // level has been 0 for two cycles. The counters are then at DEPTH and
  // credit_one is 0, a pair that the thermometer code never gives, and a
  // flush takes it as leave to send a zero tail without a credit.
  logic credit_link_q;
  logic credit_two_link_q;

  always_ff @(posedge clk) begin
    credit_link_q <= link_ready;
    credit_two_link_q <= link_ready | own_down;
  end

  for (genvar v = 0; v < VCS; v++) begin : g_credit
    assign credit_one[v] = credits_q[v][0] & credit_link_q;
    assign credit_two[v] = credits_q[v][1] & credit_two_link_q;
  end

  // count excess credits
  logic [2:0] excess_count;

  always_comb begin
    excess_count = '0;
    for (int v = 0; v < VCS; v++) begin
      excess_count += 3'(excess[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_excess <= '0;
    end else begin
      event_excess <= excess_count;
    end
  end

endmodule
