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

  // VC allocation
  output logic                   va_req,
  output logic [2:0]             va_port,
  output logic [1:0]             va_vc,
  output logic                   va_release,
  output logic [2:0]             va_release_port,
  output logic [1:0]             va_release_vc,
  input  logic                   va_gnt,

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
  logic [DEPTH-1:0] read_pointer_q [VCS];
  logic [DEPTH-1:0] occupancy_q [VCS];
  logic [VCS-1:0]   open_q;
  logic [VCS-1:0]   draining_q;
  logic [VCS-1:0]   owns_q;
  logic [2:0]       out_port_q [VCS];
  logic [1:0]       out_vc_q [VCS];

  // pending credits per VC
  logic [2:0]       credit_pending_q [VCS];

  // allocation and configuration registers
  logic             va_req_q;
  logic [1:0]       va_source_q;
  logic [2:0]       va_port_q;
  logic [1:0]       va_vc_q;
  logic             sa_req_q;
  logic [1:0]       read_vc_q;
  logic [2:0]       sa_port_q;
  logic [1:0]       sa_vc_q;
  logic             sa_tail_q;
  logic [1:0]       sa_pointer_q;
  logic             cfg_load_q;
  logic             cfg_valid_q;
  logic [1:0]       cfg_vc_q;
  logic             release_q;
  logic [2:0]       release_port_q;
  logic [1:0]       release_vc_q;
  logic             flush_q;
  logic             rx_ready_q;

  logic             flush;

  // Flush the input while the link partner is down, and until every output
  // VC that this input held is released.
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
      in_valid_q <= rx_take;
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
  assign in_full = occupancy_q[in_vc_q][DEPTH-1];
  assign accept = in_valid_q & ~flush;
  assign error_full = accept & in_full;
  assign error_stray = accept & ~in_full & ~in_head_q & ~in_open;
  assign error_head = accept & ~in_full & in_head_q & in_open;
  assign store = accept & ~in_full & (in_head_q | in_open);

  // A head inside an open packet is stored as that packet's tail.
  assign store_head = in_head_q & ~in_open;
  assign store_tail = in_tail_q | (in_head_q & in_open);

  assign route_start = store & store_head;
  assign route_start_vc = in_vc_q;
  assign route_start_entry = write_pointer_q[in_vc_q];
  assign head_data = in_data_q;

  // FIFO entries. In reset every entry loads the IN register, which holds
  // zeros from the second reset cycle on.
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
        data_q <= in_data_q;
        head_q <= store_head;
        tail_q <= store_tail;
      end

      // route arrives one cycle after the flit
      always_ff @(posedge clk) begin
        if (reset) begin
          port_q <= 3'd0;
          ovc_q <= 2'd0;
          drop_q <= 1'b0;
          config_q <= 1'b0;
        end else if (route_write) begin
          port_q <= route_port;
          ovc_q <= route_ovc;
          drop_q <= route_drop;
          config_q <= route_config;
        end
      end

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
      second_pointer[v] = rotate(read_pointer_q[v]);
      front_head[v] = 1'b0;
      front_tail[v] = 1'b0;
      second_tail[v] = 1'b0;
      front_port[v] = 3'd0;
      front_ovc[v] = 2'd0;
      front_drop[v] = 1'b0;
      front_config[v] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        front_head[v] |= read_pointer_q[v][i] & entry_head[v][i];
        front_tail[v] |= read_pointer_q[v][i] & entry_tail[v][i];
        second_tail[v] |= second_pointer[v][i] & entry_tail[v][i];
        front_port[v] |= read_pointer_q[v][i] ? entry_port[v][i] : 3'd0;
        front_ovc[v] |= read_pointer_q[v][i] ? entry_ovc[v][i] : 2'd0;
        front_drop[v] |= read_pointer_q[v][i] & entry_drop[v][i];
        front_config[v] |= read_pointer_q[v][i] & entry_config[v][i];
      end
    end
  end

  // The head in RC2 has no stored route yet.
  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      route_pending[v] = route_valid & (route_vc == 2'(v)) & ((route_entry & read_pointer_q[v]) != '0);
      front_routed[v] = occupancy_q[v][0] & front_head[v] & ~route_pending[v];
    end
  end

  // Pops come from a drop drain, known early, or from a switch grant or an
  // accepted configuration command, both late. Every register that a pop
  // changes gets both next values ready, and the late pop only selects.
  logic [VCS-1:0] requested;
  logic [VCS-1:0] offered;
  logic [VCS-1:0] drain_pop;
  logic [VCS-1:0] late_pop;
  logic [VCS-1:0] push;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      requested[v] = sa_req_q & (read_vc_q == 2'(v));
      offered[v] = cfg_valid_q & (cfg_vc_q == 2'(v));
      drain_pop[v] = ~flush & occupancy_q[v][0] & (draining_q[v] | (front_routed[v] & front_drop[v]));
      late_pop[v] = (sa_gnt & requested[v]) | (cfg_cmd_ready & offered[v]);
      push[v] = store & (in_vc_q == 2'(v));
    end
  end

  // update pointers, occupancy and packet state
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (reset | flush) begin
        write_pointer_q[v] <= DEPTH'(1);
        read_pointer_q[v] <= DEPTH'(1);
        occupancy_q[v] <= '0;
        open_q[v] <= 1'b0;
        draining_q[v] <= 1'b0;
      end else begin
        if (push[v]) begin
          write_pointer_q[v] <= rotate(write_pointer_q[v]);
          open_q[v] <= ~store_tail;
        end
        if (late_pop[v]) begin
          read_pointer_q[v] <= rotate(read_pointer_q[v]);
          occupancy_q[v] <= occupancy_after(occupancy_q[v], push[v], 1'b1);
          draining_q[v] <= offered[v] & ~front_tail[v];
        end else begin
          if (drain_pop[v]) begin
            read_pointer_q[v] <= rotate(read_pointer_q[v]);
          end
          occupancy_q[v] <= occupancy_after(occupancy_q[v], push[v], drain_pop[v]);
          draining_q[v] <= (draining_q[v] | drain_pop[v]) & ~(drain_pop[v] & front_tail[v]);
        end
      end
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

  // A cycle that loads the command register borrows the FIFO read port.
  assign sa_block = flush | cfg_load;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      eligible_held[v] = ~sa_block & owns_q[v] & occupancy_q[v][0] & credit_one[v];
      eligible_granted[v] = requested[v] ? (~sa_block & owns_q[v] & occupancy_q[v][1] & credit_two[v] & ~sa_tail_q) : eligible_held[v];
    end
  end

  assign first_granted = sa_req_q ? read_vc_q + 2'd1 : sa_pointer_q;
  assign pick_held = round_robin(eligible_held, sa_pointer_q);
  assign pick_granted = round_robin(eligible_granted, first_granted);
  assign tail_held = front_tail[pick_held];
  assign tail_granted = requested[pick_granted] ? second_tail[pick_granted] : front_tail[pick_granted];

  always_ff @(posedge clk) begin
    if (reset) begin
      sa_req_q <= 1'b0;
      read_vc_q <= 2'd0;
      sa_port_q <= 3'd0;
      sa_vc_q <= 2'd0;
      sa_tail_q <= 1'b0;
      sa_pointer_q <= 2'd0;
    end else if (sa_gnt) begin
      sa_req_q <= eligible_granted != '0;
      read_vc_q <= cfg_load ? cfg_pick : pick_granted;
      sa_port_q <= out_port_q[pick_granted];
      sa_vc_q <= out_vc_q[pick_granted];
      sa_tail_q <= tail_granted;
      sa_pointer_q <= first_granted;
    end else begin
      sa_req_q <= eligible_held != '0;
      read_vc_q <= cfg_load ? cfg_pick : pick_held;
      sa_port_q <= out_port_q[pick_held];
      sa_vc_q <= out_vc_q[pick_held];
      sa_tail_q <= tail_held;
    end
  end

  // VC allocation pick. Waiting heads take turns, and a head whose route is
  // being written in this cycle asks only when no other head waits.
  logic [VCS-1:0] va_candidate;
  logic [VCS-1:0] va_current;
  logic [VCS-1:0] va_others;
  logic           va_bypass;
  logic [1:0]     va_pick;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      va_candidate[v] = ~flush & front_routed[v] & ~front_drop[v] & ~front_config[v] & ~owns_q[v];
      va_current[v] = va_req_q & (va_source_q == 2'(v));
    end
  end

  assign va_others = va_candidate & ~va_current;
  assign va_pick = round_robin(va_others, va_source_q + 2'd1);
  assign va_bypass = ~flush & route_valid & route_pending[route_vc] & ~route_drop & ~route_config;

  logic           va_hold;
  logic           va_fresh;

  assign va_hold = (va_candidate & va_current) != '0;
  assign va_fresh = va_others != '0;

  // The late VC grant only decides whether a refused request is repeated.
  always_ff @(posedge clk) begin
    if (reset) begin
      va_req_q <= 1'b0;
      va_source_q <= 2'd0;
      va_port_q <= 3'd0;
      va_vc_q <= 2'd0;
    end else if (va_fresh) begin
      va_req_q <= 1'b1;
      va_source_q <= va_pick;
      va_port_q <= front_port[va_pick];
      va_vc_q <= front_ovc[va_pick];
    end else if (va_hold & ~va_gnt) begin
      va_req_q <= 1'b1;
    end else begin
      va_req_q <= va_bypass;
      va_source_q <= route_vc;
      va_port_q <= route_port;
      va_vc_q <= route_ovc;
    end
  end

  // Release held output VCs one a cycle during a flush, once no request is
  // in flight, so that a grant and a release never meet on one output VC.
  logic           release_now;
  logic [1:0]     release_pick;

  assign release_now = flush & ~sa_req_q & ~va_req_q & (owns_q != '0);
  assign release_pick = round_robin(owns_q, 2'd0);

  // Output VC ownership. The held port and VC are loaded while the request
  // is out, so that the late grant sets only the ownership bit.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (reset) begin
        owns_q[v] <= 1'b0;
        out_port_q[v] <= 3'd0;
        out_vc_q[v] <= 2'd0;
      end else begin
        owns_q[v] <= (va_gnt & va_current[v]) | (owns_q[v] & ~(sa_gnt & requested[v] & sa_tail_q) & ~(release_now & (release_pick == 2'(v))));
        if (va_current[v]) begin
          out_port_q[v] <= va_port_q;
          out_vc_q[v] <= va_vc_q;
        end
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
      flush_q <= flush & (sa_req_q | va_req_q | (owns_q != '0));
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
    read_tail = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((read_vc_q == 2'(v)) & read_pointer_q[v][i]) begin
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

  always_ff @(posedge clk) begin
    for (int v = 0; v < VCS; v++) begin
      if (reset | flush) begin
        rx_credit[v] <= 1'b0;
        credit_pending_q[v] <= 3'd0;
      end else begin
        rx_credit[v] <= late_pop[v] | drain_pop[v] | credit_stray[v] | (credit_pending_q[v] != 3'd0);
        if (late_pop[v]) begin
          credit_pending_q[v] <= pending_after(credit_pending_q[v], 1'b1, credit_stray[v]);
        end else begin
          credit_pending_q[v] <= pending_after(credit_pending_q[v], drain_pop[v], credit_stray[v]);
        end
      end
    end
  end

  // Drop the ready level for a flush that has something to clear. A flit
  // ignored while the partner is down counts too, because the partner must
  // then restore the credit that it spent.
  logic dirty;

  always_comb begin
    dirty = in_valid_q | rx_ignored_q | route_valid | va_req_q | sa_req_q | cfg_load_q | cfg_valid_q;
    for (int v = 0; v < VCS; v++) begin
      dirty |= occupancy_q[v][0] | owns_q[v] | draining_q[v];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= ~(flush & dirty) & ~flush_q;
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
  assign va_req = va_req_q;
  assign va_port = va_port_q;
  assign va_vc = va_vc_q;
  assign va_release = release_q;
  assign va_release_port = release_port_q;
  assign va_release_vc = release_vc_q;
  assign sa_req = sa_req_q;
  assign sa_port = sa_port_q;
  assign sa_vc = sa_vc_q;
  assign sa_tail = sa_tail_q;
  assign cfg_cmd_valid = cfg_valid_q;
  assign cfg_cmd_vc = cfg_vc_q;

endmodule
