// Port counters

module port_counters
  import router_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // event pulses from the tiles
  input  logic [PORTS-1:0]              event_rx_flit,
  input  logic [PORTS-1:0]              event_tx_flit,
  input  logic [PORTS-1:0]              event_drop,
  input  logic [PORTS-1:0]              event_error,
  input  logic [PORTS-1:0][2:0]         event_excess,

  // read and read-and-clear
  input  logic [2:0]                    read_port,
  input  logic [1:0]                    read_counter,
  input  logic                          clear,
  output logic [COUNT_W-1:0]            read_value
);

  logic [PORTS-1:0][COUNTERS-1:0][COUNT_W-1:0] count;
  logic [PORTS-1:0][COUNTERS-1:0][2:0]         increment;
  logic [PORTS-1:0][COUNTERS-1:0]              cleared;
  logic [PORTS-1:0][COUNTERS-1:0]              enable;

  // sort the events by counter
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      increment[p][CNT_RX_FLITS] = 3'(event_rx_flit[p]);
      increment[p][CNT_TX_FLITS] = 3'(event_tx_flit[p]);
      increment[p][CNT_DROPS] = 3'(event_drop[p]);
      increment[p][CNT_ERRORS] = 3'(event_error[p]) + event_excess[p];
    end
  end

  // Clear a counter with the events of the read's own cycle counted in, so
  // the value read plus the next value read covers every event once.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        cleared[p][c] = clear & (read_port == 3'(p)) & (read_counter == 2'(c));
        enable[p][c] = ~rst_n | cleared[p][c] | (|increment[p][c]);
      end
    end
  end

  // Count in a low part behind one clock gate per counter and a high part
  // behind a second gate that opens only on a carry out of the low part or
  // a clear. An increment is at most 5, so one cycle carries at most once.
  localparam int LOW_W = 4;
  localparam int HIGH_W = COUNT_W - LOW_W;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
      logic                 gated_clk;
      logic                 high_clk;
      logic [LOW_W-1:0]     low;
      logic [HIGH_W-1:0]    high;
      logic [LOW_W-1:0]     low_sum;
      logic                 carry;

      assign {carry, low_sum} = (LOW_W + 1)'(low) + (LOW_W + 1)'(increment[p][c]);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (enable[p][c]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      clock_gate u_high_gate (
        .clk       (clk),
        .enable    (~rst_n | cleared[p][c] | carry),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          low <= '0;
        end else if (cleared[p][c]) begin
          low <= LOW_W'(increment[p][c]);
        end else begin
          low <= low_sum;
        end
      end

      always_ff @(posedge high_clk) begin
        if (!rst_n | cleared[p][c]) begin
          high <= '0;
        end else begin
          high <= high + HIGH_W'(1);
        end
      end

      assign count[p][c] = {high, low};

`ifndef SYNTHESIS
      // Compare with a plain counter of the full width once a reset has
      // cleared both, since they start from unrelated values.
      logic [COUNT_W-1:0] total_copy_q;
      bit                 reset_seen = 1'b0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          reset_seen <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          total_copy_q <= '0;
        end else if (cleared[p][c]) begin
          total_copy_q <= COUNT_W'(increment[p][c]);
        end else begin
          total_copy_q <= total_copy_q + COUNT_W'(increment[p][c]);
        end
      end

      always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
          assert ({high, low} === total_copy_q)
            else $error("port %0d counter %0d reads %0d against a plain counter's %0d", p, c, {high, low}, total_copy_q);
        end
      end
`endif
    end
  end

  assign read_value = count[read_port][read_counter];

endmodule
