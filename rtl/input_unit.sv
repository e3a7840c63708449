// Input unit

module input_unit
  import router_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   link_ready,
  input  logic                   link_up,

  // link in
  input  logic                   rx_valid,
  input  logic                   rx_head,
  input  logic                   rx_tail,
  input  logic [1:0]             rx_vc,
  input  logic [FLIT_W-1:0]      rx_data,
  output logic [VCS-1:0]         rx_credit,
  output logic                   rx_ready,

  // route unit
  output logic                   head_valid,
  output logic                   route_start,
  output logic [1:0]             route_start_vc,
  output logic [DEPTH-1:0]       route_start_entry,
  output logic [FLIT_W-1:0]      head_data,
  input  logic                   route_valid,
  input  logic [1:0]             route_vc,
  input  logic [DEPTH-1:0]       route_entry,
  input  logic [2:0]             route_port,
  input  logic [1:0]             route_ovc,
  input  logic                   route_drop,
  input  logic                   route_config,

  // VC allocation, one slot per input VC
  output logic [VCS-1:0]         va_req,
  output logic [VCS-1:0][2:0]    va_port,
  output logic [VCS-1:0][1:0]    va_vc,
  output logic                   va_release,
  output logic [2:0]             va_release_port,
  output logic [1:0]             va_release_vc,
  input  logic [VCS-1:0]         va_gnt,

  // switch allocation
  output logic                   sa_req,
  output logic [2:0]             sa_port,
  output logic [1:0]             sa_vc,
  output logic                   sa_tail,
  input  logic                   sa_gnt,
  input  logic [PORTS*VCS-1:0]   credit_one_in,
  input  logic [PORTS*VCS-1:0]   credit_two_in,

  // FIFO read towards the spine
  output logic [FLIT_W-1:0]      read_data,
  output logic                   read_head,
  output logic                   read_tail,

  // configuration command
  output logic                   cfg_cmd_valid,
  output logic [1:0]             cfg_cmd_vc,
  output logic [CMD_W-1:0]       cfg_cmd_data,
  input  logic                   cfg_cmd_ready,

  // counter events
  output logic                   event_rx_flit,
  output logic                   event_drop,
  output logic                   event_error
);

  // Round-robin choice among requesting VCs, searching upwards from first.
  function automatic logic [1:0] round_robin(input logic [VCS-1:0] request, input logic [1:0] first);
    logic [1:0] choice;
    logic [1:0] index;
    choice = first;
    for (int i = VCS - 1; i >= 0; i--) begin
      index = first + 2'(i);
      if (request[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // Occupancy is a thermometer code, bit i set while more than i flits wait.
  function automatic logic [DEPTH-1:0] occupancy_after(input logic [DEPTH-1:0] occupancy, input logic push, input logic pop);
    logic [DEPTH-1:0] result;
    result = occupancy;
    if (push & ~pop) begin
      result = {occupancy[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      result = {1'b0, occupancy[DEPTH-1:1]};
    end
    return result;
  endfunction

  function automatic logic [2:0] pending_after(input logic [2:0] pending, input logic freed, input logic stray);
    logic [2:0] result;
    result = pending;
    if (freed & stray) begin
      result = pending + 3'd1;
    end else if (~freed & ~stray & (pending != 3'd0)) begin
      result = pending - 3'd1;
    end
    return result;
  endfunction

  // state per VC
  logic [DEPTH-1:0] write_pointer_q [VCS];
  logic [DEPTH-1:0] read_base_q [VCS];
  logic [DEPTH-1:0] occupancy_base_q [VCS];
  logic [VCS-1:0]   pop_q;
  logic [VCS-1:0]   open_q;
  logic [VCS-1:0]   draining;
  logic [VCS-1:0]   draining_select_q;
  logic [VCS-1:0]   draining_granted_q;
  logic [VCS-1:0]   draining_held_q;
  logic [VCS-1:0]   owns;
  logic [VCS-1:0]   owns_won_q;
  logic [VCS-1:0]   owns_kept_q;
  logic [VCS-1:0]   owns_ending_q;
  logic [VCS-1:0]   head_sent;
  logic [VCS-1:0]   head_sent_q;
  logic [VCS-1:0]   requested_q;
  logic [VCS-1:0]   zero_tail;
  logic [VCS-1:0]   zero_tail_q;
  logic [2:0]       out_port_q [VCS];
  logic [1:0]       out_vc_q [VCS];

  // pending credits per VC
  logic [2:0]       credit_pending_q [VCS];
  logic [VCS-1:0]   pending_adjust_q;

  // allocation and configuration registers
  logic             sa_granted_q;
  logic [VCS-1:0]   va_request_q;
  logic [1:0]       va_pointer;
  logic             request_valid;
  logic [1:0]       read_vc;
  logic [2:0]       request_port;
  logic [1:0]       request_vc;
  logic             request_tail;
  logic             request_zero;
  logic [1:0]       sa_pointer;
  logic             cfg_load_q;
  logic             cfg_valid_q;
  logic [1:0]       cfg_vc_q;
  logic             release_q;
  logic [2:0]       release_port_q;
  logic [1:0]       release_vc_q;
  logic             flush_q;
  logic             rx_ready_q;
  logic             rx_ready_next;

  logic             flush;

  // A pop by a late grant reaches the base read pointer and occupancy one
  // cycle after its edge, so that the grant drives only pop_q. Every reader
  // sees the pointer and occupancy with that pop applied.
  logic [DEPTH-1:0] read_pointer [VCS];
  logic [DEPTH-1:0] occupancy [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      read_pointer[v] = pop_q[v] ? rotate(read_base_q[v]) : read_base_q[v];
      occupancy[v] = pop_q[v] ? {1'b0, occupancy_base_q[v][DEPTH-1:1]} : occupancy_base_q[v];
    end
  end

  // Flush the input while the link partner is down, and until every output
  // VC that this input held without sending its head is released and every
  // zero tail has won the switch, or has waited ZERO_TAIL_WAIT cycles with
  // the partner up. A zero tail that outwaits the flush stays pending.
  assign flush = ~link_up | flush_q;

  // IN register
  logic                in_valid_q;
  logic                in_head_q;
  logic                in_tail_q;
  logic [1:0]          in_vc_q;
  logic [FLIT_W-1:0]   in_data_q;
  logic                in_clk;
  logic                rx_take;
  logic                rx_ignored_q;

  assign rx_take = rx_valid & rx_ready_q & link_ready;

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (rx_take | reset),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= reset ? '0 : rx_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      rx_ignored_q <= 1'b0;
      in_head_q <= 1'b0;
      in_tail_q <= 1'b0;
      in_vc_q <= 2'd0;
    end else begin
      // Drop a flit taken just as the ready level falls, since the partner
      // restores its credit once it sees the level low.
      in_valid_q <= rx_take & rx_ready_next;
      rx_ignored_q <= rx_valid & rx_ready_q & ~link_ready;
      in_head_q <= rx_head;
      in_tail_q <= rx_tail;
      in_vc_q <= rx_vc;
    end
  end

  // classify the arriving flit against its VC
  logic in_open;
  logic in_full;
  logic accept;
  logic error_full;
  logic error_stray;
  logic error_head;
  logic store;
  logic store_head;
  logic store_tail;

  assign in_open = open_q[in_vc_q];
  assign in_full = occupancy[in_vc_q][DEPTH-1];
  assign accept = in_valid_q & ~flush;
  assign error_full = accept & in_full;
  assign error_stray = accept & ~in_full & ~in_head_q & ~in_open;
  assign error_head = accept & ~in_full & in_head_q & in_open;
  assign store = accept & ~in_full & (in_head_q | in_open);

  // A head inside an open packet is stored as that packet's tail.
  assign store_head = in_head_q & ~in_open;
  assign store_tail = in_tail_q | (in_head_q & in_open);

  assign head_valid = in_valid_q & in_head_q;
  assign route_start = store & store_head;
  assign route_start_vc = in_vc_q;
  assign route_start_entry = write_pointer_q[in_vc_q];
  assign head_data = in_data_q;

  // Give each VC's entries a copy of the IN register's data that moves only
  // with a flit of that VC, so that the other entries' D pins stay still.
  logic [FLIT_W-1:0] write_data [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      write_data[v] = in_data_q & {FLIT_W{in_valid_q & (in_vc_q == 2'(v))}};
    end
  end

`ifndef SYNTHESIS
  // Compare gated registers with their copies only once a reset has
  // cleared both, since they start from unrelated values.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // check that every stored flit finds its data in its VC's copy
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (!reset && store && in_vc_q == 2'(v)) begin
        assert (write_data[v] === in_data_q)
          else $error("VC %0d stores a flit whose data its copy of the IN register lacks", v);
      end
    end
  end
`endif

  // FIFO entries. In reset every entry loads its VC's copy of the IN
  // register, which is zero from the second reset cycle on.
  logic [FLIT_W-1:0] entry_data [VCS][DEPTH];
  logic              entry_head [VCS][DEPTH];
  logic              entry_tail [VCS][DEPTH];
  logic [2:0]        entry_port [VCS][DEPTH];
  logic [1:0]        entry_ovc [VCS][DEPTH];
  logic              entry_drop [VCS][DEPTH];
  logic              entry_config [VCS][DEPTH];

  for (genvar v = 0; v < VCS; v++) begin : g_vc
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic              entry_clk;
      logic              route_clk;
      logic              write;
      logic              route_write;
      logic [FLIT_W-1:0] data_q;
      logic              head_q;
      logic              tail_q;
      logic [2:0]        port_q;
      logic [1:0]        ovc_q;
      logic              drop_q;
      logic              config_q;

      assign write = store & (in_vc_q == 2'(v)) & write_pointer_q[v][i];
      assign route_write = route_valid & ~flush & (route_vc == 2'(v)) & route_entry[i];

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write | reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= write_data[v];
        head_q <= store_head;
        tail_q <= store_tail;
      end

      // The route arrives one cycle after the flit. Its port and VC sit
      // behind a gate of their own, while the drop and configuration bits,
      // which decide what the input does with the packet, stay on the free
      // clock.
      clock_gate u_route_gate (
        .clk       (clk),
        .enable    (route_write | reset),
        .scan_en   (scan_en),
        .gated_clk (route_clk)
      );

      always_ff @(posedge route_clk) begin
        port_q <= reset ? 3'd0 : route_port;
        ovc_q <= reset ? 2'd0 : route_ovc;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          drop_q <= 1'b0;
          config_q <= 1'b0;
        end else if (route_write) begin
          drop_q <= route_drop;
          config_q <= route_config;
        end
      end

`ifndef SYNTHESIS
      // compare the gated route fields with an enable-mux copy
      logic [2:0] port_copy_q;
      logic [1:0] ovc_copy_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          port_copy_q <= 3'd0;
          ovc_copy_q <= 2'd0;
        end else if (route_write) begin
          port_copy_q <= route_port;
          ovc_copy_q <= route_ovc;
        end
      end

      always_ff @(posedge clk) begin
        if (reset_seen && !reset) begin
          assert ({port_q, ovc_q} === {port_copy_q, ovc_copy_q})
            else $error("VC %0d entry %0d: route fields %0d/%0d, enable-mux copy %0d/%0d", v, i, port_q, ovc_q, port_copy_q, ovc_copy_q);
        end
      end
`endif

      assign entry_data[v][i] = data_q;
      assign entry_head[v][i] = head_q;
      assign entry_tail[v][i] = tail_q;
      assign entry_port[v][i] = port_q;
      assign entry_ovc[v][i] = ovc_q;
      assign entry_drop[v][i] = drop_q;
      assign entry_config[v][i] = config_q;
    end
  end

  // front of each FIFO
  logic [VCS-1:0] front_head;
  logic [VCS-1:0] front_tail;
  logic [VCS-1:0] second_tail;
  logic [2:0]     front_port [VCS];
  logic [1:0]     front_ovc [VCS];
  logic [VCS-1:0] front_drop;
  logic [VCS-1:0] front_config;
  logic [VCS-1:0] route_pending;
  logic [VCS-1:0] front_routed;
  logic [DEPTH-1:0] second_pointer [VCS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      second_pointer[v] = rotate(read_pointer[v]);
      front_head[v] = 1'b0;
      front_tail[v] = 1'b0;
      second_tail[v] = 1'b0;
      front_port[v] = 3'd0;
      front_ovc[v] = 2'd0;
      front_drop[v] = 1'b0;
      front_config[v] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        front_head[v] |= read_pointer[v][i] & entry_head[v][i];
        front_tail[v] |= read_pointer[v][i] & entry_tail[v][i];
        second_tail[v] |= second_pointer[v][i] & entry_tail[v][i];
        front_port[v] |= read_pointer[v][i] ? entry_port[v][i] : 3'd0;
        front_ovc[v] |= read_pointer[v][i] ? entry_ovc[v][i] : 2'd0;
        front_drop[v] |= read_pointer[v][i] & entry_drop[v][i];
        front_config[v] |= read_pointer[v][i] & entry_config[v][i];
      end
    end
  end

  // The head in RC2 has no stored route yet.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      route_pending[v] = route_valid & (route_vc == 2'(v)) & ((route_entry & read_pointer[v]) != '0);
      front_routed[v] = occupancy[v][0] & front_head[v] & ~route_pending[v];
    end
  end

  // Pops come from a drop drain, known early, or from a switch grant or an
  // accepted configuration command, both late.
  logic [VCS-1:0] requested;
  logic [VCS-1:0] offered;
  logic [VCS-1:0] drain_pop;
  logic [VCS-1:0] push;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      requested[v] = request_valid & (read_vc == 2'(v));
      offered[v] = cfg_valid_q & (cfg_vc_q == 2'(v));
      drain_pop[v] = ~flush & occupancy[v][0] & (draining[v] | (front_routed[v] & front_drop[v]));
      push[v] = store & (in_vc_q == 2'(v));
    end
  end

  // update pointers, occupancy and packet state
  logic           reset_or_flush;
  logic [VCS-1:0] draining_granted;
  logic [VCS-1:0] draining_held;

  assign reset_or_flush = reset | flush;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      draining_granted[v] = ~reset_or_flush & offered[v] & ~front_tail[v];
      draining_held[v] = ~reset_or_flush & (draining[v] | drain_pop[v]) & ~(drain_pop[v] & front_tail[v]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (reset_or_flush) begin
        write_pointer_q[v] <= DEPTH'(1);
        read_base_q[v] <= DEPTH'(1);
        occupancy_base_q[v] <= '0;
        open_q[v] <= 1'b0;
      end else begin
        if (push[v]) begin
          write_pointer_q[v] <= rotate(write_pointer_q[v]);
          open_q[v] <= ~store_tail;
        end
        read_base_q[v] <= drain_pop[v] ? rotate(read_pointer[v]) : read_pointer[v];
        occupancy_base_q[v] <= occupancy_after(occupancy[v], push[v], drain_pop[v]);
      end
    end
  end

  // Registers that take a late pop, each through one gate. A drain pop in
  // the same cycle already moved the base pointer, so pop_q stays clear
  // then. The draining bit is selected behind its flops.
  logic [VCS-1:0] pop_granted;
  logic [VCS-1:0] pop_accepted;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      pop_granted[v] = ~reset_or_flush & requested[v] & ~request_zero;
      pop_accepted[v] = ~reset_or_flush & offered[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      pop_q[v] <= (sa_gnt & pop_granted[v] & ~drain_pop[v]) | (cfg_cmd_ready & pop_accepted[v] & ~drain_pop[v]);
      draining_select_q[v] <= (sa_gnt & pop_granted[v]) | (cfg_cmd_ready & pop_accepted[v]);
      draining_granted_q[v] <= draining_granted[v];
      draining_held_q[v] <= draining_held[v];
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      draining[v] = draining_select_q[v] ? draining_granted_q[v] : draining_held_q[v];
    end
  end

  // credit for the output VC held by each input VC
  logic [VCS-1:0] credit_one;
  logic [VCS-1:0] credit_two;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_one[v] = credit_one_in[{out_port_q[v], out_vc_q[v]}];
      credit_two[v] = credit_two_in[{out_port_q[v], out_vc_q[v]}];
    end
  end

  // An output shows credit_two without credit_one while its own level is
  // 0. Its partner has then closed every open packet, so a flush may send
  // the zero tail for that output without a credit. The pair is read a
  // cycle late, off the path from the credit inputs to the pick.
  logic [VCS-1:0] out_down_q;

  always_ff @(posedge clk) begin
    out_down_q <= credit_two & ~credit_one;
  end

  // configuration command pick
  logic [VCS-1:0] cfg_candidate;
  logic           cfg_load;
  logic [1:0]     cfg_pick;

  assign cfg_candidate = front_routed & front_config;
  assign cfg_load = ~flush & ~cfg_valid_q & ~cfg_load_q & (cfg_candidate != '0);
  assign cfg_pick = round_robin(cfg_candidate, cfg_vc_q + 2'd1);

  // Switch allocation pick, in two versions: one for the case that the
  // registered request is granted in this cycle and one for the case that it
  // is not. The late grant only selects between them.
  logic [VCS-1:0] eligible_held;
  logic [VCS-1:0] eligible_granted;
  logic [1:0]     first_granted;
  logic [1:0]     pick_held;
  logic [1:0]     pick_granted;
  logic           tail_held;
  logic           tail_granted;
  logic           sa_block;

  // A cycle that loads the command register borrows the FIFO read port. A
  // flush asks only for zero tails, and a VC with a zero tail pending asks
  // for nothing else. The pair of a down output comes only after a cycle
  // with both levels 0, so a data request of the cycle before never meets
  // it, and credit_two alone still stands for two credits in the second
  // pick.
  assign sa_block = flush | cfg_load;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      eligible_held[v] = owns[v] & (credit_one[v] | (zero_tail[v] & out_down_q[v])) & ~cfg_load & (zero_tail[v] | (~flush & occupancy[v][0]));
      eligible_granted[v] = requested[v] ? (~sa_block & owns[v] & occupancy[v][1] & credit_two[v] & ~request_tail) : eligible_held[v];
    end
  end

  assign first_granted = request_valid ? read_vc + 2'd1 : sa_pointer;
  assign pick_held = round_robin(eligible_held, sa_pointer);
  assign pick_granted = round_robin(eligible_granted, first_granted);
  assign tail_held = zero_tail[pick_held] | front_tail[pick_held];
  assign tail_granted = zero_tail[pick_granted] | (requested[pick_granted] ? second_tail[pick_granted] : front_tail[pick_granted]);

  // Both next requests carry the reset, so the grant is the last select in
  // front of each register. The grant is also kept for the ownership bits.
  logic [11:0] request_granted;
  logic [11:0] request_held;

  always_comb begin
    request_granted = {eligible_granted != '0, cfg_load ? cfg_pick : pick_granted, out_port_q[pick_granted],
                       out_vc_q[pick_granted], tail_granted, first_granted, ~cfg_load & zero_tail[pick_granted]};
    request_held = {eligible_held != '0, cfg_load ? cfg_pick : pick_held, out_port_q[pick_held],
                    out_vc_q[pick_held], tail_held, sa_pointer, ~cfg_load & zero_tail[pick_held]};
    if (reset) begin
      request_granted = '0;
      request_held = '0;
    end
  end

  // A zero tail reads no FIFO entry, so its word is zero but for the tail.
  always_ff @(posedge clk) begin
    {request_valid, read_vc, request_port, request_vc, request_tail, sa_pointer, request_zero} <= sa_gnt ? request_granted : request_held;
    sa_granted_q <= sa_gnt & ~reset;
  end

  // VC allocation candidates. A head asks with its stored route, or with
  // the route that is written in this cycle.
  logic [VCS-1:0] va_candidate;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      va_candidate[v] = ~flush & ~owns[v] & ~va_request_q[v] & ((front_routed[v] & ~front_drop[v] & ~front_config[v]) | (route_pending[v] & ~route_drop & ~route_config));
    end
  end

  // Compare the output VCs that the slots name. The route being written
  // comes late in the cycle, so it is compared on its own and selected
  // last.
  logic [VCS-1:0] route_same_front;
  logic [VCS-1:0] route_same_request;
  logic [VCS-1:0] front_same_front [VCS];
  logic [VCS-1:0] front_same_request [VCS];

  always_comb begin
    for (int u = 0; u < VCS; u++) begin
      route_same_front[u] = (route_port == front_port[u]) & (route_ovc == front_ovc[u]);
      route_same_request[u] = (route_port == out_port_q[u]) & (route_ovc == out_vc_q[u]);
      for (int v = 0; v < VCS; v++) begin
        front_same_front[v][u] = (u < v) & (front_port[v] == front_port[u]) & (front_ovc[v] == front_ovc[u]);
        front_same_request[v][u] = (front_port[v] == out_port_q[u]) & (front_ovc[v] == out_vc_q[u]);
      end
    end
  end

  // Keep the output VCs of the slots distinct. A candidate waits while a
  // registered request, or a candidate ahead of it from the pointer on,
  // names the same output VC.
  logic [VCS-1:0] va_pick;
  logic [VCS-1:0] ahead [VCS];
  logic           same_target;
  logic           same_request;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      va_pick[v] = va_candidate[v];
      for (int u = 0; u < VCS; u++) begin
        ahead[v][u] = 2'(2'(u) - va_pointer) < 2'(2'(v) - va_pointer);
        if (u != v) begin
          same_target = route_pending[u] ? route_same_front[v] : (route_pending[v] ? route_same_front[u] : front_same_front[v][u] | front_same_front[u][v]);
          same_request = route_pending[v] ? route_same_request[u] : front_same_request[v][u];
          va_pick[v] &= ~(va_request_q[u] & same_request) & ~(va_candidate[u] & ahead[v][u] & same_target);
        end
      end
    end
  end

  // move the pointer past the last new request
  logic [VCS-1:0] va_last;
  logic [1:0]     va_pointer_next;

  always_comb begin
    va_pointer_next = (va_pick == '0) ? va_pointer : 2'd0;
    for (int v = 0; v < VCS; v++) begin
      va_last[v] = va_pick[v];
      for (int u = 0; u < VCS; u++) begin
        va_last[v] &= ~(ahead[u][v] & va_pick[u]);
      end
      va_pointer_next |= va_last[v] ? 2'(v + 1) : 2'd0;
    end
  end

  // The late VC grant only ends a registered request, through one gate. A
  // new request comes from a slot without one, since a candidate never has
  // a registered request, so the grant has nothing to select there.
  logic [VCS-1:0] va_new;
  logic [VCS-1:0] va_waiting;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      va_new[v] = ~reset & va_pick[v];
      va_waiting[v] = ~reset & ~flush & va_request_q[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      va_request_q[v] <= va_new[v] | (va_waiting[v] & ~va_gnt[v]);
    end
    va_pointer <= reset ? 2'd0 : va_pointer_next;
  end

  // The head of an owned output VC has left once a switch request of its
  // VC was granted. The grant arrives late, so it is kept behind flops.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      head_sent[v] = owns[v] & (head_sent_q[v] | (sa_granted_q & requested_q[v]));
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      head_sent_q[v] <= head_sent[v];
      requested_q[v] <= requested[v];
    end
  end

  // A flush leaves every owned output VC whose head has left with a zero
  // tail pending, which outlives the flush, so that the ready level never
  // waits for a credit. The VC sends nothing else and wins no new output
  // VC until its zero tail has won the switch.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      zero_tail[v] = owns[v] & (flush ? head_sent[v] : zero_tail_q[v]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      zero_tail_q[v] <= ~reset & zero_tail[v];
    end
  end

  // The ready level waits for the zero tails of a flush only so long: a
  // zero tail's credit can hang on another router's output to its host,
  // which waits for that router's own level, which waits for its own zero
  // tails, so two routers whose hosts dip together would otherwise keep
  // both levels low for good. The count runs while the partner is up and a
  // zero tail waits, and starts again at each dip.
  localparam int WAIT_W = $clog2(ZERO_TAIL_WAIT + 1);
  logic [WAIT_W-1:0] zero_wait_q;
  logic              zero_waited;

  assign zero_waited = zero_wait_q == WAIT_W'(ZERO_TAIL_WAIT);

  always_ff @(posedge clk) begin
    if (reset | ~link_up | ~flush_q) begin
      zero_wait_q <= '0;
    end else if (((owns & head_sent) != '0) & ~zero_waited) begin
      zero_wait_q <= zero_wait_q + WAIT_W'(1);
    end
  end

  // Release owned output VCs whose head has not left, one a cycle during a
  // flush, once no VC request is out. A VC whose head is in the switch
  // request in flight waits until that grant is seen.
  logic [VCS-1:0] release_candidate;
  logic           release_now;
  logic [1:0]     release_pick;

  assign release_candidate = owns & ~head_sent & ~requested;
  assign release_now = flush & (va_request_q == '0) & (release_candidate != '0);
  assign release_pick = round_robin(release_candidate, 2'd0);

  // Output VC ownership. The port and VC are loaded with the request, and
  // the ownership bit is formed behind its flops from the registered
  // grants, so that each grant reaches one gate and a flop. The request
  // pins get copies of the port and VC of their own, because the held ones
  // drive the pick and the credit selection.
  logic [2:0]     target_port [VCS];
  logic [1:0]     target_vc [VCS];
  logic [2:0]     va_port_q [VCS];
  logic [1:0]     va_vc_q [VCS];
  logic [VCS-1:0] owns_won;
  logic [VCS-1:0] owns_kept;
  logic [VCS-1:0] owns_ending;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      owns[v] = owns_won_q[v] | (owns_kept_q[v] & ~(sa_granted_q & owns_ending_q[v]));
      target_port[v] = route_pending[v] ? route_port : front_port[v];
      target_vc[v] = route_pending[v] ? route_ovc : front_ovc[v];
    end
  end

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      owns_won[v] = ~reset & va_request_q[v];
      owns_kept[v] = ~reset & owns[v] & ~(release_now & (release_pick == 2'(v)));
      owns_ending[v] = requested[v] & request_tail;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      owns_won_q[v] <= va_gnt[v] & owns_won[v];
      owns_kept_q[v] <= owns_kept[v];
      owns_ending_q[v] <= owns_ending[v];
      if (reset) begin
        out_port_q[v] <= 3'd0;
        out_vc_q[v] <= 2'd0;
        va_port_q[v] <= 3'd0;
        va_vc_q[v] <= 2'd0;
      end else if (va_pick[v]) begin
        out_port_q[v] <= target_port[v];
        out_vc_q[v] <= target_vc[v];
        va_port_q[v] <= target_port[v];
        va_vc_q[v] <= target_vc[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_q <= 1'b0;
      release_port_q <= 3'd0;
      release_vc_q <= 2'd0;
      flush_q <= 1'b0;
    end else begin
      release_q <= release_now;
      release_port_q <= out_port_q[release_pick];
      release_vc_q <= out_vc_q[release_pick];
      flush_q <= flush & ((request_valid & ~request_zero) | (va_request_q != '0) | ((owns & ~head_sent) != '0)
                          | (((owns & head_sent) != '0) & ~zero_waited));
    end
  end

  // configuration command register
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load_q | reset),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_cmd_data <= read_data[CMD_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_load_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_vc_q <= 2'd0;
    end else begin
      cfg_load_q <= cfg_load;
      cfg_valid_q <= ~flush & (cfg_load_q | (cfg_valid_q & ~cfg_cmd_ready));
      if (cfg_load) begin
        cfg_vc_q <= cfg_pick;
      end
    end
  end

  // FIFO read for the spine and the command register
  always_comb begin
    read_data = '0;
    read_head = 1'b0;
    read_tail = request_zero;
    for (int v = 0; v < VCS; v++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (~request_zero & (read_vc == 2'(v)) & read_pointer[v][i]) begin
          read_data |= entry_data[v][i];
          read_head |= entry_head[v][i];
          read_tail |= entry_tail[v][i];
        end
      end
    end
  end

  // Return credits, holding back a second credit of one VC due in the same
  // cycle (a freed entry and a discarded stray flit) for a later cycle.
  logic [VCS-1:0] credit_stray;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_stray[v] = error_stray & (in_vc_q == 2'(v));
    end
  end

  // The pending count also lags a late pop by one cycle: pending_adjust_q
  // adds the credit that the pop kept back.
  logic [2:0]     credit_pending [VCS];
  logic [VCS-1:0] credit_early;
  logic [VCS-1:0] adjust_granted;
  logic [VCS-1:0] adjust_accepted;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      credit_pending[v] = credit_pending_q[v] + 3'(pending_adjust_q[v]);
      credit_early[v] = ~reset_or_flush & (drain_pop[v] | credit_stray[v] | (credit_pending[v] != 3'd0));
      adjust_granted[v] = pop_granted[v] & ~drain_pop[v] & (credit_stray[v] | (credit_pending[v] != 3'd0));
      adjust_accepted[v] = pop_accepted[v] & ~drain_pop[v] & (credit_stray[v] | (credit_pending[v] != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      rx_credit[v] <= (sa_gnt & pop_granted[v]) | (cfg_cmd_ready & pop_accepted[v]) | credit_early[v];
      pending_adjust_q[v] <= (sa_gnt & adjust_granted[v]) | (cfg_cmd_ready & adjust_accepted[v]);
      if (reset_or_flush) begin
        credit_pending_q[v] <= 3'd0;
      end else begin
        credit_pending_q[v] <= pending_after(credit_pending[v], drain_pop[v], credit_stray[v]);
      end
    end
  end

  // Drop the ready level for a flush that has something to clear. A flit
  // ignored while the partner is down counts too, because the partner must
  // then restore the credit that it spent. A pending zero tail keeps the
  // level low only until the flush ends, after ZERO_TAIL_WAIT cycles at most.
  logic dirty;

  always_comb begin
    dirty = in_valid_q | rx_ignored_q | route_valid | (va_request_q != '0) | request_valid | cfg_load_q | cfg_valid_q;
    for (int v = 0; v < VCS; v++) begin
      dirty |= occupancy[v][0] | owns[v] | draining[v];
    end
  end

  // Once the level falls, keep it low for at least 3 cycles, so that a
  // partner one cycle away sees the fall before the level rises again.
  logic ready_low_one_q;
  logic ready_low_two_q;
  logic ready_may_rise;

  always_ff @(posedge clk) begin
    ready_low_one_q <= ~rx_ready_q;
    ready_low_two_q <= ready_low_one_q;
  end

  assign ready_may_rise = rx_ready_q | (ready_low_one_q & ready_low_two_q);
  assign rx_ready_next = ~(flush & dirty) & ~flush_q & ready_may_rise;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= rx_ready_next;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_rx_flit <= 1'b0;
      event_drop <= 1'b0;
      event_error <= 1'b0;
    end else begin
      event_rx_flit <= store;
      event_drop <= route_valid & route_drop & ~flush;
      event_error <= error_full | error_stray | error_head;
    end
  end

  // outputs
  assign rx_ready = rx_ready_q;
  assign va_req = va_request_q;
  assign va_release = release_q;
  assign va_release_port = release_port_q;
  assign va_release_vc = release_vc_q;
  assign sa_req = request_valid;
  assign sa_port = request_port;
  assign sa_vc = request_vc;
  assign sa_tail = request_tail;
  assign cfg_cmd_valid = cfg_valid_q;
  assign cfg_cmd_vc = cfg_vc_q;

  for (genvar v = 0; v < VCS; v++) begin : g_va
    assign va_port[v] = va_port_q[v];
    assign va_vc[v] = va_vc_q[v];
  end

endmodule
