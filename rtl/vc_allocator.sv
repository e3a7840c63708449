// VC allocator

module vc_allocator
  import router_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // tile requests, one per input VC
  input  logic [PORTS-1:0][VCS-1:0]       va_req,
  input  logic [PORTS-1:0][VCS-1:0][2:0]  va_port,
  input  logic [PORTS-1:0][VCS-1:0][1:0]  va_vc,
  output logic [PORTS-1:0][VCS-1:0]       va_gnt,

  // releases from flushed inputs
  input  logic [PORTS-1:0]                va_release,
  input  logic [PORTS-1:0][2:0]           va_release_port,
  input  logic [PORTS-1:0][1:0]           va_release_vc,

  // configuration response, output 0 only
  input  logic                            response_req,
  input  logic [1:0]                      response_vc,
  output logic                            response_gnt,

  // output VCs whose tail flit is granted
  input  logic [PORTS-1:0][VCS-1:0]       tail_free
);

  // Arbiter positions follow the switch allocator: 0 to 6 are the other
  // tiles in port order and 7 is the response on output 0.
  localparam int SLOTS = PORTS - 1;
  localparam int RESPONSE = PORTS - 1;

  logic [PORTS-1:0][VCS-1:0]              busy;
  logic [PORTS-1:0][VCS-1:0]              released;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0][VCS-1:0] names;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0]   request;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0]   grant;
  logic [PORTS-1:0][VCS-1:0][SLOTS-1:1]   ahead;
  logic [VCS-1:0]                         response_ahead;

  function automatic int tile_at(input int port, input int slot);
    return (slot < port) ? slot : slot + 1;
  endfunction

  function automatic int slot_of(input int port, input int tile);
    return (tile < port) ? tile : tile - 1;
  endfunction

  // Pick the first request at or after the pointer. Because the mask is a
  // thermometer, the positions that can block position j depend on the
  // pointer alone, so each grant is one AND-OR over the requests.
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

  // decode the output VC that each slot names
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < VCS; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int v = 0; v < VCS; v++) begin
            names[i][s][p][v] = va_req[i][s] & (va_port[i][s] == 3'(p)) & (va_vc[i][s] == 2'(v));
          end
        end
      end
    end
  end

  // Gather each tile's requests. The slots of one tile name distinct output
  // VCs, so at most one slot of a tile matches. A busy output VC refuses
  // every requester alike, so it is applied after the arbiter, which keeps
  // the busy flops off the long path.
  always_comb begin
    request = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int j = 0; j < SLOTS; j++) begin
          for (int s = 0; s < VCS; s++) begin
            request[p][v][j] = request[p][v][j] | names[tile_at(p, j)][s][p][v];
          end
        end
      end
    end

    // add the response on output 0
    for (int v = 0; v < VCS; v++) begin
      request[0][v][RESPONSE] = response_req & (response_vc == 2'(v));
    end
  end

  // arbitrate each free output VC
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        grant[p][v] = round_robin(request[p][v], {(p == 0) & response_ahead[v], ahead[p][v], 1'b0}) & {PORTS{~busy[p][v]}};
      end
    end
  end

  // return each grant to the slot that names its output VC
  always_comb begin
    va_gnt = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int s = 0; s < VCS; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (p != i) begin
            for (int v = 0; v < VCS; v++) begin
              va_gnt[i][s] = va_gnt[i][s] | (names[i][s][p][v] & grant[p][v][slot_of(p, i)]);
            end
          end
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
          busy[p][v] <= (|grant[p][v]) | (busy[p][v] & ~tail_free[p][v] & ~released[p][v]);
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
            if (|grant[p][v]) begin
              ahead[p][v][j] <= |(grant[p][v] & PORTS'((1 << j) - 1));
            end
          end
        end
      end
      for (int v = 0; v < VCS; v++) begin
        if (|grant[0][v]) begin
          response_ahead[v] <= ~grant[0][v][RESPONSE];
        end
      end
    end
  end

endmodule
