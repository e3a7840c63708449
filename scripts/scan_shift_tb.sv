// Scan shift testbench

module scan_shift_tb;

  logic clk = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  int cycles;

  router dut (
    .clk(clk),
    .rst_n(1'b0),
    .rx_valid('0),
    .rx_head('0),
    .rx_tail('0),
    .rx_vc('0),
    .rx_data('0),
    .rx_credit(),
    .rx_ready(),
    .tx_valid(),
    .tx_head(),
    .tx_tail(),
    .tx_vc(),
    .tx_data(),
    .tx_credit('0),
    .tx_ready('0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // shift random bits and print what leaves each chain
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles given");
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = {$urandom, $urandom};
      #1 $display("SHIFT %0d %b %b", t, scan_in, scan_out);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
