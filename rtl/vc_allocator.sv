// VC allocator

module vc_allocator
  import router_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // tile requests
  input  logic [PORTS-1:0]              va_req,
  input  logic [PORTS-1:0][2:0]         va_port,
  input  logic [PORTS-1:0][1:0]         va_vc,
  output logic [PORTS-1:0]              va_gnt,

  // releases from flushed inputs
  input  logic [PORTS-1:0]              va_release,
  input  logic [PORTS-1:0][2:0]         va_release_port,
  input  logic [PORTS-1:0][1:0]         va_release_vc,

  // configuration response, output 0 only
  input  logic                          response_req,
  input  logic [1:0]                    response_vc,
  output logic                          response_gnt,

  // output VCs whose tail flit is granted
  input  logic [PORTS-1:0][VCS-1:0]     tail_free
);

  // Arbiter positions follow the switch allocator: 0 to 6 are the other
  // tiles in port order and 7 is the response on output 0.
  localparam int SLOTS = PORTS - 1;
  localparam int RESPONSE = PORTS - 1;

  logic [PORTS-1:0][VCS-1:0]            busy;
  logic [PORTS-1:0][VCS-1:0]            released;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0][VCS-1:0][SLOTS-1:1] ahead;
  logic [VCS-1:0]                       response_ahead;

  function automatic int tile_at(input int port, input int slot);
    return (slot < port) ? slot : slot + 1;
  endfunction

  // Pick the first request at or after the pointer, in the same flat form as
  // the switch allocator.
  function automatic logic [PORTS-1:0] round_robin(
    input logic [PORTS-1:0] requests,
    input logic [PORTS-1:0] priority_mask
  );
    logic [PORTS-1:0] lower;
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] blockers;
    logic [PORTS-1:0] grants;
    for (int j = 0; j < PORTS; j++) begin
      lower = PORTS'((1 << j) - 1);
      upper = ~lower & ~PORTS'(1 << j);
      blockers = priority_mask[j] ? (lower & priority_mask) : (lower | (upper & priority_mask));
      grants[j] = requests[j] & ~(|(requests & blockers));
    end
    return grants;
  endfunction

  // gather requests for free output VCs
  always_comb begin
    request = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int j = 0; j < SLOTS; j++) begin
          request[p][v][j] = va_req[tile_at(p, j)] & (va_port[tile_at(p, j)] == 3'(p)) & (va_vc[tile_at(p, j)] == 2'(v)) & ~busy[p][v];
        end
      end
    end
    for (int v = 0; v < VCS; v++) begin
      request[0][v][RESPONSE] = response_req & (response_vc == 2'(v)) & ~busy[0][v];
    end
  end

  // arbitrate each output VC
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        grant[p][v] = round_robin(request[p][v], {(p == 0) & response_ahead[v], ahead[p][v], 1'b0});
      end
    end
  end

  // grant back to the input tiles
  always_comb begin
    va_gnt = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int j = 0; j < SLOTS; j++) begin
          va_gnt[tile_at(p, j)] = va_gnt[tile_at(p, j)] | grant[p][v][j];
        end
      end
    end
    response_gnt = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      response_gnt = response_gnt | grant[0][v][RESPONSE];
    end
  end

  // decode releases
  always_comb begin
    released = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          released[p][v] = released[p][v] | (va_release[i] & (va_release_port[i] == 3'(p)) & (va_release_vc[i] == 2'(v)));
        end
      end
    end
  end

  // hold each output VC from its grant to its tail or release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          busy[p][v] <= (|request[p][v]) | (busy[p][v] & ~tail_free[p][v] & ~released[p][v]);
        end
      end
    end
  end

  // move each pointer past its winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
      response_ahead <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int j = 1; j < SLOTS; j++) begin
            if (|request[p][v]) begin
              ahead[p][v][j] <= |(grant[p][v] & PORTS'((1 << j) - 1));
            end
          end
        end
      end
      for (int v = 0; v < VCS; v++) begin
        if (|request[0][v]) begin
          response_ahead[v] <= ~grant[0][v][RESPONSE];
        end
      end
    end
  end

endmodule
