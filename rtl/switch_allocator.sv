// Switch allocator

module switch_allocator
  import router_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // tile requests
  input  logic [PORTS-1:0]              sa_req,
  input  logic [PORTS-1:0][2:0]         sa_port,
  input  logic [PORTS-1:0][1:0]         sa_vc,
  input  logic [PORTS-1:0]              sa_tail,
  output logic [PORTS-1:0]              sa_gnt,

  // configuration response, output 0 only
  input  logic                          response_req,
  input  logic [1:0]                    response_vc,
  output logic                          response_gnt,
  output logic                          response_second,
  output logic [$clog2(QUEUE+1)-1:0]    host_queue,

  // two columns for each output tile
  output logic [PORTS-1:0][1:0]         xb_valid,
  output logic [PORTS-1:0][1:0][2:0]    xb_sel,
  output logic [PORTS-1:0][1:0][1:0]    xb_vc,

  // output VCs whose tail flit is granted
  output logic [PORTS-1:0][VCS-1:0]     tail_free
);

  // Arbiter positions 0 to 6 of output p are the other tiles in port order,
  // which is also their spine slot in tile p. Position 7 is the response.
  localparam int SLOTS = PORTS - 1;
  localparam int RESPONSE = PORTS - 1;
  localparam int OCCUPANCY_W = $clog2(QUEUE + 1);

  logic [PORTS-1:0][PORTS-1:0]          request;
  logic [PORTS-1:0][PORTS-1:0]          second_request;
  logic [PORTS-1:0][PORTS-1:0]          grant;
  logic [PORTS-1:0][PORTS-1:0]          backward;
  logic [PORTS-1:0][PORTS-1:0]          second;
  logic [PORTS-1:0][SLOTS-1:1]          ahead;
  logic                                 response_ahead;
  logic [PORTS-1:0][OCCUPANCY_W-1:0]    occupancy;
  logic [PORTS-1:0]                     room;

  function automatic int tile_at(input int port, input int slot);
    return (slot < port) ? slot : slot + 1;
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

  // Pick the last request from the pointer on, which is the first one going
  // backward from the pointer, as one AND-OR beside the forward pick.
  function automatic logic [PORTS-1:0] round_robin_back(
    input logic [PORTS-1:0] requests,
    input logic [PORTS-1:0] priority_mask
  );
    logic [PORTS-1:0] lower;
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] followers;
    logic [PORTS-1:0] grants;
    for (int j = 0; j < PORTS; j++) begin
      lower = PORTS'((1 << j) - 1);
      upper = ~lower & ~PORTS'(1 << j);
      followers = priority_mask[j] ? ((upper & priority_mask) | ~priority_mask) : (upper & ~priority_mask);
      grants[j] = requests[j] & ~(|(requests & followers));
    end
    return grants;
  endfunction

  // gather requests per output
  always_comb begin
    request = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        request[p][j] = sa_req[tile_at(p, j)] & (sa_port[tile_at(p, j)] == 3'(p));
      end
    end
    request[0][RESPONSE] = response_req;
  end

  // The response reaches tile 0 through tile 1's spine slot, so the
  // backward pick of output 0 takes neither of the two while both request.
  always_comb begin
    second_request = request;
    second_request[0][0] = request[0][0] & ~response_req;
    second_request[0][RESPONSE] = response_req & ~request[0][0];
  end

  // allow a second word only while the output queue has room
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      room[p] = occupancy[p] < OCCUPANCY_W'(QUEUE);
    end
  end

  // arbitrate each output from both ends of the pointer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = round_robin(request[p], {(p == 0) & response_ahead, ahead[p], 1'b0});
      backward[p] = round_robin_back(second_request[p], {(p == 0) & response_ahead, ahead[p], 1'b0});
      second[p] = backward[p] & ~grant[p] & {PORTS{room[p]}};
    end
  end

  // grant back to the input tiles
  always_comb begin
    sa_gnt = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < SLOTS; j++) begin
        sa_gnt[tile_at(p, j)] = sa_gnt[tile_at(p, j)] | grant[p][j] | second[p][j];
      end
    end
    response_gnt = grant[0][RESPONSE] | second[0][RESPONSE];
    response_second = second[0][RESPONSE];
  end

  // select the column, VC and tail of both winners
  always_comb begin
    xb_sel = '0;
    xb_vc = '0;
    tail_free = '0;
    for (int p = 0; p < PORTS; p++) begin
      xb_valid[p][0] = |request[p];
      xb_valid[p][1] = |second[p];
      for (int j = 0; j < SLOTS; j++) begin
        xb_sel[p][0] = xb_sel[p][0] | ({3{grant[p][j]}} & 3'(j));
        xb_sel[p][1] = xb_sel[p][1] | ({3{second[p][j]}} & 3'(j));
        xb_vc[p][0] = xb_vc[p][0] | ({2{grant[p][j]}} & sa_vc[tile_at(p, j)]);
        xb_vc[p][1] = xb_vc[p][1] | ({2{second[p][j]}} & sa_vc[tile_at(p, j)]);
        for (int v = 0; v < VCS; v++) begin
          tail_free[p][v] = tail_free[p][v] | ((grant[p][j] | second[p][j]) & sa_tail[tile_at(p, j)] & (sa_vc[tile_at(p, j)] == 2'(v)));
        end
      end
    end
    xb_vc[0][0] = xb_vc[0][0] | ({2{grant[0][RESPONSE]}} & response_vc);
    xb_vc[0][1] = xb_vc[0][1] | ({2{second[0][RESPONSE]}} & response_vc);
    for (int v = 0; v < VCS; v++) begin
      tail_free[0][v] = tail_free[0][v] | (response_gnt & (response_vc == 2'(v)));
    end
  end

  // Count the words of each output queue as the output unit will hold them
  // when this cycle's grants arrive. It drains one word every cycle that
  // it holds one, whatever the link does. The counts one word up and one
  // down are formed from the flops, so the late grants only select.
  logic [PORTS-1:0][OCCUPANCY_W-1:0]    occupancy_up;
  logic [PORTS-1:0][OCCUPANCY_W-1:0]    occupancy_down;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      occupancy_up[p] = occupancy[p] + OCCUPANCY_W'(1);
      occupancy_down[p] = (occupancy[p] == '0) ? '0 : occupancy[p] - OCCUPANCY_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (xb_valid[p][1]) begin
          occupancy[p] <= occupancy_up[p];
        end else if (!xb_valid[p][0]) begin
          occupancy[p] <= occupancy_down[p];
        end
      end
    end
  end

  assign host_queue = occupancy[0];

  // Move each pointer past the forward winner. No request lies between the
  // backward winner and the forward one across the pointer, so both winners
  // come last among this cycle's requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
      response_ahead <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 1; j < SLOTS; j++) begin
          if (|request[p]) begin
            ahead[p][j] <= |(grant[p] & PORTS'((1 << j) - 1));
          end
        end
      end
      if (|request[0]) begin
        response_ahead <= ~grant[0][RESPONSE];
      end
    end
  end

endmodule
