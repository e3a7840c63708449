// Four-state reset testbench

module reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int reset_cycles = 4;
  int watch_cycles = 40;
  int unknown_cycles = 0;
  int unknown_data = 0;
  string register_file;

  // Cycles from a rise of rst_n to the first cycle out of reset, through
  // the top's and the tile's reset registers
  localparam int PIPELINE_CYCLES = 2;

  wire [31:0] rx_credit;
  wire [7:0] rx_ready;
  wire [7:0] tx_valid;
  wire [7:0] tx_head;
  wire [7:0] tx_tail;
  wire [15:0] tx_vc;
  wire [1023:0] tx_data;
  wire [35:0] scan_out;

  router dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid('0),
    .rx_head('0),
    .rx_tail('0),
    .rx_vc('0),
    .rx_data('0),
    .rx_credit(rx_credit),
    .rx_ready(rx_ready),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_tail(tx_tail),
    .tx_vc(tx_vc),
    .tx_data(tx_data),
    .tx_credit('0),
    .tx_ready('1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // hold reset for its minimum length, then watch the control outputs
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < watch_cycles; t++) begin
      @(negedge clk);
      if ($isunknown({rx_credit, rx_ready, tx_valid, tx_head, tx_tail, tx_vc})) begin
        unknown_cycles++;
        $display("UNKNOWN cycle %0d rx_credit %b rx_ready %b tx_valid %b tx_head %b tx_tail %b tx_vc %b",
                 t, rx_credit, rx_ready, tx_valid, tx_head, tx_tail, tx_vc);
      end
    end
    for (int b = 0; b < 1024; b++) begin
      if ($isunknown(tx_data[b])) unknown_data++;
    end
    $display("RESET unknown_cycles %0d unknown_data_bits %0d", unknown_cycles, unknown_data);
    $display("RESET done");
    $finish;
  end

  // Dump every signal once, in the first cycle out of reset, and stop
  // dumping there, since only that cycle's register values are read.
  initial begin
    if ($value$plusargs("registers=%s", register_file)) begin
      @(posedge rst_n);
      repeat (PIPELINE_CYCLES) @(posedge clk);
      @(negedge clk);
      $dumpfile(register_file);
      $dumpvars(0, dut);
      $display("RESET registers dumped at %0t", $time);
      #1 $dumpoff;
    end
  end

endmodule
