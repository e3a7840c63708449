// Port trace of the router

// Writes one line for each port in each cycle, read at the rising edge that
// ends the cycle, as the bench's own step reads the ports. Payload fields
// stand as "-" in a cycle without valid, since the interface gives them no
// meaning there.
module port_trace
  import router_pkg::*;
(
  input logic                    clk,
  input logic [PORTS-1:0]        rx_valid,
  input logic [PORTS-1:0]        rx_head,
  input logic [PORTS-1:0]        rx_tail,
  input logic [2*PORTS-1:0]      rx_vc,
  input logic [FLIT_W*PORTS-1:0] rx_data,
  input logic [VCS*PORTS-1:0]    rx_credit,
  input logic [PORTS-1:0]        rx_ready,
  input logic [PORTS-1:0]        tx_valid,
  input logic [PORTS-1:0]        tx_head,
  input logic [PORTS-1:0]        tx_tail,
  input logic [2*PORTS-1:0]      tx_vc,
  input logic [FLIT_W*PORTS-1:0] tx_data,
  input logic [VCS*PORTS-1:0]    tx_credit,
  input logic [PORTS-1:0]        tx_ready
);

  int     file;
  string  path;
  longint cycle = 0;

  function automatic string payload(logic valid, logic head, logic tail, logic [1:0] vc, logic [FLIT_W-1:0] data);
    if (valid !== 1'b1) return "- - - -";
    return $sformatf("%b %b %b %h", head, tail, vc, data);
  endfunction

  // open the trace
  initial begin
    if (!$value$plusargs("trace_file=%s", path)) $fatal(1, "port trace: no +trace_file given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "cycle port rx_ready rx_credit rx_valid rx_head rx_tail rx_vc rx_data tx_ready tx_credit tx_valid tx_head tx_tail tx_vc tx_data");
  end

  // one line per port
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      $fdisplay(file, "%0d %0d %b %b %b %s %b %b %b %s", cycle, p,
                rx_ready[p], rx_credit[VCS*p +: VCS], rx_valid[p],
                payload(rx_valid[p], rx_head[p], rx_tail[p], rx_vc[2*p +: 2], rx_data[FLIT_W*p +: FLIT_W]),
                tx_ready[p], tx_credit[VCS*p +: VCS], tx_valid[p],
                payload(tx_valid[p], tx_head[p], tx_tail[p], tx_vc[2*p +: 2], tx_data[FLIT_W*p +: FLIT_W]));
    cycle++;
  end

  final $fclose(file);

endmodule

bind router_tb port_trace u_port_trace (
  .clk       (dut.clk),
  .rx_valid  (dut.rx_valid),
  .rx_head   (dut.rx_head),
  .rx_tail   (dut.rx_tail),
  .rx_vc     (dut.rx_vc),
  .rx_data   (dut.rx_data),
  .rx_credit (dut.rx_credit),
  .rx_ready  (dut.rx_ready),
  .tx_valid  (dut.tx_valid),
  .tx_head   (dut.tx_head),
  .tx_tail   (dut.tx_tail),
  .tx_vc     (dut.tx_vc),
  .tx_data   (dut.tx_data),
  .tx_credit (dut.tx_credit),
  .tx_ready  (dut.tx_ready)
);
