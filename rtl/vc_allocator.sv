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
  localparam int TARGETS = PORTS * VCS;

  logic [PORTS-1:0][VCS-1:0]            busy;
  logic [PORTS-1:0][VCS-1:0]            released;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0][VCS-1:0][SLOTS-1:1] ahead;
  logic [VCS-1:0]                       response_ahead;

  // terms from the state, per tile and output VC
  logic [PORTS-1:0][TARGETS-1:0]               free_for;
  logic [PORTS-1:0][PORTS-1:0][TARGETS-1:0]    beats;
  logic [PORTS-1:0][VCS-1:0]                   response_beats;

  // terms from the requests
  logic [PORTS-1:0][4:0]                target;
  logic [PORTS-1:0][PORTS-1:0]          same;
  logic [PORTS-1:0]                     response_same;
  logic [PORTS-1:0]                     beaten;

  function automatic int tile_at(input int port, input int slot);
    return (slot < port) ? slot : slot + 1;
  endfunction

  function automatic int slot_of(input int port, input int tile);
    return (tile < port) ? tile : tile - 1;
  endfunction

  // Position m blocks position j when it comes first from the pointer on
  function automatic logic blocks(
    input logic [PORTS-1:0] priority_mask,
    input int m,
    input int j
  );
    if (m < j) begin
      return priority_mask[m] | ~priority_mask[j];
    end
    return priority_mask[m] & ~priority_mask[j];
  endfunction

  // Pick the first request at or after the pointer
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

  // tabulate, for each tile and output VC, whether it is free and who beats the tile
  always_comb begin
    free_for = '0;
    beats = '0;
    response_beats = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (p != i) begin
            free_for[i][p*VCS+v] = ~busy[p][v];
            for (int k = 0; k < PORTS; k++) begin
              if (k != i && k != p) begin
                beats[i][k][p*VCS+v] = blocks({(p == 0) & response_ahead[v], ahead[p][v], 1'b0}, slot_of(p, k), slot_of(p, i));
              end
            end
          end
        end
      end
      if (i != 0) begin
        for (int v = 0; v < VCS; v++) begin
          response_beats[i][v] = blocks({response_ahead[v], ahead[0][v], 1'b0}, RESPONSE, slot_of(0, i));
        end
      end
    end
  end

  // compare each pair of requests
  always_comb begin
    same = '0;
    response_same = '0;
    for (int i = 0; i < PORTS; i++) begin
      target[i] = {va_port[i], va_vc[i]};
      for (int k = 0; k < PORTS; k++) begin
        if (k != i) begin
          same[i][k] = va_req[k] & ({va_port[k], va_vc[k]} == {va_port[i], va_vc[i]});
        end
      end
      response_same[i] = response_req & (va_port[i] == 3'd0) & (va_vc[i] == response_vc);
    end
  end

  // Grant a tile whose output VC is free and that no other request for it
  // beats. Each tile asks for one output VC, so the grant compares pairs of
  // requests and looks up the pointer by the tile's own request, instead of
  // gathering the grants of all 32 output VCs.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      beaten[i] = response_same[i] & response_beats[i][va_vc[i]];
      for (int k = 0; k < PORTS; k++) begin
        if (k != i) begin
          beaten[i] = beaten[i] | (same[i][k] & beats[i][k][target[i]]);
        end
      end
      va_gnt[i] = va_req[i] & free_for[i][target[i]] & ~beaten[i];
    end
  end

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

  // arbitrate each output VC for the state and the response
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        grant[p][v] = round_robin(request[p][v], {(p == 0) & response_ahead[v], ahead[p][v], 1'b0});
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
