// Testbench of the router's own ready level

`timescale 1ns / 1ps

module link_levels_tb;

  localparam int PORTS = router_pkg::PORTS;
  localparam int VCS = router_pkg::VCS;
  localparam int DEPTH = router_pkg::DEPTH;
  localparam int CREDIT_DELAY = 4;
  localparam int PARTNER_LOW = 3;
  localparam int LONG_PACKET = 2 * DEPTH + 2;
  localparam int MAX_PACKETS = 16384;
  localparam int WATCHDOG = 100000;

  // After a fall of tx_ready in cycle 0 that lasts d cycles, a zero tail can
  // win its output from cycle max(d, 3) + 2. It may then wait 8 cycles for a
  // credit, 7 grant cycles of other inputs and 3 picks of its input's other
  // VCs, and the level needs 2 cycles to rise once the output VCs are free.
  localparam int LEVEL_SLACK = 2 + 8 + 7 + 3 + 2;

  // A zero tail for an output that is up holds rx_ready low for at most
  // ZERO_TAIL_WAIT cycles with the partner up. From cycle r, the first with
  // tx_ready up after the last dip, the level rises in cycle r + WAIT_RISE
  // while the zero tail still waits.
  localparam int ZERO_TAIL_WAIT = 64;
  localparam int WAIT_RISE = ZERO_TAIL_WAIT + 3;

  // Offsets of the edge sweep's second dip from the rise of rx_ready[p], and
  // the cycles from the first dip to the release of the credits that hold
  // the flush of input p
  localparam int EDGE_FIRST = -8;
  localparam int EDGE_LAST = 6;
  localparam int EDGE_HOLD = 16;

  localparam int PENDING = 0;
  localparam int DELIVERED = 1;
  localparam int CUT = 2;

  // clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // router pins
  logic [7:0]    rx_valid = '0;
  logic [7:0]    rx_head = '0;
  logic [7:0]    rx_tail = '0;
  logic [15:0]   rx_vc = '0;
  logic [1023:0] rx_data = '0;
  logic [31:0]   rx_credit;
  logic [7:0]    rx_ready;
  logic [7:0]    tx_valid;
  logic [7:0]    tx_head;
  logic [7:0]    tx_tail;
  logic [15:0]   tx_vc;
  logic [1023:0] tx_data;
  logic [31:0]   tx_credit = '0;
  logic [7:0]    tx_ready = '1;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  router dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_head   (rx_head),
    .rx_tail   (rx_tail),
    .rx_vc     (rx_vc),
    .rx_data   (rx_data),
    .rx_credit (rx_credit),
    .rx_ready  (rx_ready),
    .tx_valid  (tx_valid),
    .tx_head   (tx_head),
    .tx_tail   (tx_tail),
    .tx_vc     (tx_vc),
    .tx_data   (tx_data),
    .tx_credit (tx_credit),
    .tx_ready  (tx_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  typedef struct packed {
    longint       not_before;
    logic         head;
    logic         tail;
    logic [127:0] data;
  } item_t;

  string  test_name = "own_level";
  longint cycle = 0;
  int     errors = 0;
  bit     started = 0;
  longint random_state = 64'h2545F4914F6CDD1D;

  // packets, numbered from 1
  int next_id = 1;
  int packet_source[MAX_PACKETS];
  int packet_vc[MAX_PACKETS];
  int packet_dest[MAX_PACKETS];
  int packet_hops[MAX_PACKETS];
  int packet_length[MAX_PACKETS];
  int packet_sequence[MAX_PACKETS];
  int packet_state[MAX_PACKETS];
  int flow_next[PORTS][VCS][PORTS];
  int flow_last[PORTS][VCS][PORTS];
  int expected[$];
  int whole[PORTS][PORTS];
  int behind[MAX_PACKETS];
  int closed_index[MAX_PACKETS];
  longint closed_cycle[MAX_PACKETS];

  // partners sending into rx
  item_t source_queue[PORTS][VCS][$];
  int    source_credits[PORTS][VCS];
  bit    source_open[PORTS][VCS];
  int    source_pointer[PORTS];

  // partners taking from tx
  bit       hold[PORTS];
  bit       paced[PORTS];
  int       pace_tokens[PORTS];
  int       withheld[PORTS][VCS];
  int       outstanding[PORTS][VCS];
  bit [7:0] credit_due[PORTS][VCS];
  int       taken[PORTS][VCS];
  int       open_id[PORTS][VCS];
  int       open_next[PORTS][VCS];
  int       reactive_low[PORTS];
  longint   dip_start[PORTS];
  int       dip_length[PORTS];
  bit       level_next[PORTS];
  bit       strays_allowed = 0;
  int       strays = 0;
  longint   stray_cycle[PORTS];
  int       ignored[PORTS];

  // level history
  bit     tx_ready_before[PORTS];
  bit     rx_ready_before[PORTS];
  longint tx_fall[PORTS];
  longint quiet_end[PORTS];
  longint rx_fall[PORTS];
  longint rx_rise[PORTS];
  int     rx_low[PORTS];
  int     rx_low_longest[PORTS];
  int     rx_falls[PORTS];
  bit [7:0] bound_ports = '0;
  longint bound_deadline = 0;
  bit     bound_reported[PORTS];

  // edge sweep
  int     edge_rise[PORTS];
  bit     edge_reached[PORTS][EDGE_LAST - EDGE_FIRST + 1];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  // Every flit carries its packet and index in bits 127:88, and the head
  // carries the routing fields in bits 9:0.
  function automatic logic [127:0] flit_data(int id, int index);
    logic [127:0] data;
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA6B;
    data[127:96] = 32'(id);
    data[95:88] = 8'(index);
    data[87:56] = mix;
    data[55:24] = ~mix ^ 32'h5BD1E995;
    data[23:0] = mix[31:8] ^ 24'(index);
    if (index == 0) begin
      data[5:0] = 6'(packet_dest[id]);
      data[8:6] = 3'(packet_hops[id]);
      data[9] = 1'b0;
    end
    return data;
  endfunction

  // the head as it leaves on tx, with hops + 1 on a fabric port
  function automatic logic [127:0] head_out(int id);
    logic [127:0] data;
    data = flit_data(id, 0);
    if (packet_dest[id] != 0) data[8:6] = 3'(packet_hops[id] + 1);
    return data;
  endfunction

  function automatic int output_vc(int id);
    return packet_dest[id] == 0 ? packet_vc[id] : packet_hops[id];
  endfunction

  // Queue a data packet at a partner. Flit k may leave no earlier than
  // cycle first + k * spacing.
  function automatic int send_packet(int source, int vc, int dest, int hops, int length,
                                     longint first = 0, int spacing = 0);
    int id;
    id = next_id;
    next_id++;
    packet_source[id] = source;
    packet_vc[id] = vc;
    packet_dest[id] = dest;
    packet_hops[id] = hops;
    packet_length[id] = length;
    packet_state[id] = PENDING;
    packet_sequence[id] = flow_next[source][vc][dest];
    flow_next[source][vc][dest]++;
    for (int k = 0; k < length; k++) begin
      item_t item;
      item.not_before = first + longint'(k) * spacing;
      item.head = k == 0;
      item.tail = k == length - 1;
      item.data = flit_data(id, k);
      source_queue[source][vc].push_back(item);
    end
    return id;
  endfunction

  function automatic string describe(int id);
    return $sformatf("packet %0d (input %0d VC %0d to port %0d, hops %0d, %0d flits)", id, packet_source[id],
                     packet_vc[id], packet_dest[id], packet_hops[id], packet_length[id]);
  endfunction

  // Drop the unsent rest of every open packet of a partner, which the
  // router has closed
  function automatic void close_source(int p);
    for (int v = 0; v < VCS; v++) begin
      if (!source_open[p][v]) continue;
      while (source_queue[p][v].size() > 0) begin
        item_t item;
        item = source_queue[p][v].pop_front();
        if (item.tail) break;
      end
      source_open[p][v] = 0;
    end
  endfunction

  // Discard what a partner holds from the router, with no credit for it
  function automatic bit discard(int p);
    bit held;
    held = 0;
    for (int v = 0; v < VCS; v++) begin
      if (outstanding[p][v] != 0) held = 1;
      outstanding[p][v] = 0;
      withheld[p][v] = 0;
      credit_due[p][v] = '0;
      open_id[p][v] = 0;
    end
    return held;
  endfunction

  function automatic void delivered(int p, int id);
    int s;
    int v;
    s = packet_source[id];
    v = packet_vc[id];
    if (packet_state[id] != PENDING)
      fail($sformatf("port %0d: %s delivered a second time", p, describe(id)));
    if (packet_sequence[id] <= flow_last[s][v][p])
      fail($sformatf("port %0d: %s delivered after a later packet of its flow", p, describe(id)));
    flow_last[s][v][p] = packet_sequence[id];
    packet_state[id] = DELIVERED;
    closed_cycle[id] = cycle;
    whole[s][p]++;
  endfunction

  // Check a flit that the partner of port p takes
  function automatic void take(int p, int vc, logic head, logic tail, logic [127:0] data, longint n);
    int id;
    outstanding[p][vc]++;
    taken[p][vc]++;
    if (outstanding[p][vc] > DEPTH)
      fail($sformatf("output %0d VC %0d: %0d flits held by the partner, more than DEPTH", p, vc, outstanding[p][vc]));
    credit_due[p][vc][(n + CREDIT_DELAY) % 8] = 1'b1;

    if (p == 0 && head && data[9]) begin
      fail("port 0: a configuration response that no read asked for");
      return;
    end
    id = int'(data[127:96]);
    if (!head && tail && data == '0) begin
      if (open_id[p][vc] != 0) begin
        packet_state[open_id[p][vc]] = CUT;
        closed_cycle[open_id[p][vc]] = n;
        closed_index[open_id[p][vc]] = taken[p][vc];
        open_id[p][vc] = 0;
      end else begin
        strays++;
        stray_cycle[p] = n;
        if (!strays_allowed) fail($sformatf("port %0d VC %0d: zero tail with no open packet", p, vc));
      end
      return;
    end
    if (id <= 0 || id >= next_id || data != flit_data(id, int'(data[95:88])) && !head) begin
      fail($sformatf("port %0d VC %0d: flit with unknown data %h", p, vc, data));
      return;
    end
    if (behind[id] != 0 && packet_state[behind[id]] != CUT)
      fail($sformatf("port %0d VC %0d: flit %0d of %s left before the zero tail of packet %0d that its input VC waits for",
                     p, vc, data[95:88], describe(id), behind[id]));
    if (head) begin
      if (open_id[p][vc] != 0)
        fail($sformatf("port %0d VC %0d: head of packet %0d inside open packet %0d", p, vc, id, open_id[p][vc]));
      open_id[p][vc] = 0;
      if (packet_dest[id] != p || output_vc(id) != vc || data != head_out(id) || data[95:88] != 0) begin
        fail($sformatf("port %0d VC %0d: head %h does not match %s", p, vc, data, describe(id)));
        return;
      end
      if (tail) begin
        if (packet_length[id] != 1) fail($sformatf("port %0d: %s ends at its head", p, describe(id)));
        else delivered(p, id);
      end else begin
        open_id[p][vc] = id;
        open_next[p][vc] = 1;
      end
      return;
    end
    if (open_id[p][vc] == 0) begin
      strays++;
      stray_cycle[p] = n;
      if (!strays_allowed)
        fail($sformatf("port %0d VC %0d: flit %0d of packet %0d with no open packet", p, vc, data[95:88], id));
      return;
    end
    if (open_id[p][vc] != id || open_next[p][vc] != int'(data[95:88])) begin
      fail($sformatf("port %0d VC %0d: flit %0d of packet %0d inside packet %0d, which expects flit %0d", p, vc,
                     data[95:88], id, open_id[p][vc], open_next[p][vc]));
      return;
    end
    open_next[p][vc]++;
    if (tail != (open_next[p][vc] == packet_length[id]))
      fail($sformatf("port %0d: %s has tail %0d on flit %0d", p, describe(id), tail, data[95:88]));
    if (tail) begin
      open_id[p][vc] = 0;
      delivered(p, id);
    end
  endfunction

  // Check the levels and tx in cycle n
  function automatic void check_levels(longint n);
    bit any_low;
    any_low = 0;
    for (int p = 0; p < PORTS; p++) begin
      bit sent;
      sent = tx_valid[p] === 1'b1;

      // check tx against the own level
      if (sent && rx_ready[p] !== 1'b1)
        fail($sformatf("tx[%0d] sent a flit on VC %0d while rx_ready[%0d] was 0", p, tx_vc[2*p +: 2], p));

      // check the quiet cycles 1 to max(d, 3) + 3 after a fall of tx_ready
      if (tx_ready[p] !== 1'b1) begin
        if (tx_ready_before[p]) tx_fall[p] = n;
        if (quiet_end[p] < tx_fall[p] + max_of(int'(n - tx_fall[p] + 1), 3) + 3)
          quiet_end[p] = tx_fall[p] + max_of(int'(n - tx_fall[p] + 1), 3) + 3;
      end
      if (sent && n > tx_fall[p] && n <= quiet_end[p])
        fail($sformatf("tx[%0d] sent a flit in cycle %0d of a dip of tx_ready, quiet up to cycle %0d", p,
                       n - tx_fall[p], quiet_end[p] - tx_fall[p]));

      // check that the own level stays 0 for at least 3 cycles
      if (rx_ready[p] !== 1'b1) begin
        if (rx_ready_before[p]) begin
          rx_fall[p] = n;
          rx_falls[p]++;
        end
        rx_low[p]++;
        if (rx_low[p] > rx_low_longest[p]) rx_low_longest[p] = rx_low[p];
      end else begin
        if (!rx_ready_before[p]) rx_rise[p] = n;
        if (rx_low[p] > 0 && rx_low[p] < 3)
          fail($sformatf("rx_ready[%0d] was 0 for %0d cycles, fewer than 3", p, rx_low[p]));
        rx_low[p] = 0;
      end

      // check the quiet cycles b to b + 7 after a rise of the own level in b
      if (sent && rx_ready[p] === 1'b1 && rx_rise[p] >= 0 && n <= rx_rise[p] + 7)
        fail($sformatf("tx[%0d] sent a flit in cycle b + %0d, where rx_ready[%0d] rose in cycle b, quiet up to b + 7", p,
                       n - rx_rise[p], p));

      // move the deadline of the watched levels at the end of each dip
      if (bound_ports[p]) begin
        if (tx_ready[p] !== 1'b1) any_low = 1;
        else if (!tx_ready_before[p]) begin
          longint deadline;
          deadline = tx_fall[p] + max_of(int'(n - tx_fall[p]), 3) + LEVEL_SLACK;
          if (deadline > bound_deadline) bound_deadline = deadline;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!bound_ports[p] || rx_ready[p] === 1'b1) begin
        bound_reported[p] = 0;
      end else if (!any_low && n > bound_deadline && !bound_reported[p]) begin
        fail($sformatf("rx_ready[%0d] still 0, %0d cycles after the deadline of the last dip", p, n - bound_deadline));
        bound_reported[p] = 1;
      end
    end
  endfunction

  // Per-cycle partners, at the edge that ends cycle n
  always @(posedge clk) begin : step
    longint n;
    n = cycle;

    if (started) check_levels(n);

    // take flits while both levels are 1
    for (int p = 0; p < PORTS; p++) begin
      bit own;
      bit router_up;
      own = tx_ready[p] === 1'b1;
      router_up = rx_ready[p] === 1'b1;
      if (started && tx_valid[p] === 1'b1) begin
        if (own && router_up) begin
          take(p, int'(tx_vc[2*p +: 2]), tx_head[p], tx_tail[p], tx_data[128*p +: 128], n);
          if (p == 0)
            for (int q = 0; q < PORTS; q++)
              if (paced[q]) pace_tokens[q]++;
        end else begin
          ignored[p]++;
        end
      end
      if (!own) void'(discard(p));
      if (started && !router_up) begin
        if (discard(p)) reactive_low[p] = PARTNER_LOW;
      end
    end

    // drive credits and own levels for cycle n+1. A paced partner returns a
    // VC 0 credit only for a flit that the host has taken from output 0.
    for (int p = 0; p < PORTS; p++) begin
      bit up;
      for (int v = 0; v < VCS; v++) begin
        bit pulse;
        bit gated;
        pulse = 0;
        gated = paced[p] && v == 0;
        if (credit_due[p][v][(n + 1) % 8]) begin
          credit_due[p][v][(n + 1) % 8] = 1'b0;
          if (hold[p] || gated) withheld[p][v]++;
          else pulse = 1;
        end
        if (!pulse && !hold[p] && withheld[p][v] > 0 && (!gated || pace_tokens[p] > 0)) begin
          withheld[p][v]--;
          if (gated) pace_tokens[p]--;
          pulse = 1;
        end
        if (pulse) outstanding[p][v]--;
        tx_credit[VCS*p + v] <= pulse;
      end
      up = !(dip_start[p] >= 0 && n + 1 >= dip_start[p] && n + 1 < dip_start[p] + dip_length[p]) && reactive_low[p] == 0;
      if (reactive_low[p] > 0) reactive_low[p]--;
      tx_ready[p] <= up;
      level_next[p] = up;
    end

    // send one flit a cycle on a VC with a credit
    for (int p = 0; p < PORTS; p++) begin
      bit router_up;
      int chosen;
      router_up = rx_ready[p] === 1'b1;
      if (!router_up) begin
        close_source(p);
        for (int v = 0; v < VCS; v++) source_credits[p][v] = DEPTH;
      end else begin
        for (int v = 0; v < VCS; v++)
          if (rx_credit[VCS*p + v] === 1'b1) begin
            if (source_credits[p][v] >= DEPTH) fail($sformatf("rx_credit[%0d] VC %0d returned beyond DEPTH", p, v));
            else source_credits[p][v]++;
          end
      end
      if (tx_ready[p] === 1'b1 && !level_next[p]) close_source(p);
      rx_valid[p] <= 1'b0;
      chosen = -1;
      if (started && router_up && level_next[p]) begin
        for (int i = 0; i < VCS; i++) begin
          int v;
          v = (source_pointer[p] + i) % VCS;
          if (chosen < 0 && source_queue[p][v].size() > 0 && source_credits[p][v] > 0
              && source_queue[p][v][0].not_before <= n + 1)
            chosen = v;
        end
      end
      if (chosen >= 0) begin
        item_t item;
        item = source_queue[p][chosen].pop_front();
        source_credits[p][chosen]--;
        source_open[p][chosen] = !item.tail;
        source_pointer[p] = (chosen + 1) % VCS;
        rx_valid[p] <= 1'b1;
        rx_head[p] <= item.head;
        rx_tail[p] <= item.tail;
        rx_vc[2*p +: 2] <= 2'(chosen);
        rx_data[128*p +: 128] <= item.data;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      tx_ready_before[p] = tx_ready[p] === 1'b1;
      rx_ready_before[p] = rx_ready[p] === 1'b1;
    end
    cycle = n + 1;
  end

  // The bench thread changes stimulus between edges.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic int backlog(int p);
    int total;
    total = 0;
    for (int v = 0; v < VCS; v++) total += source_queue[p][v].size();
    return total;
  endfunction

  // Wait until every partner has sent its flits, nothing has left for
  // 40 cycles and every level is 1
  task automatic wait_idle(string phase, int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      int left;
      left = 0;
      for (int p = 0; p < PORTS; p++) left += backlog(p);
      if (left == 0 && tx_valid === '0 && rx_ready === '1 && tx_ready === '1) quiet++;
      else quiet = 0;
      cycles(1);
      waited++;
    end
    if (quiet < 40) begin
      for (int p = 0; p < PORTS; p++)
        if (backlog(p) > 0 || rx_ready[p] !== 1'b1)
          fail($sformatf("%s: port %0d not idle after %0d cycles, %0d flits unsent, rx_ready %b", phase, p, limit,
                         backlog(p), rx_ready[p]));
      stop_run("the router did not drain, so the later steps cannot run");
    end
  endtask

  task automatic stop_run(string reason);
    $display("%s: stopped in cycle %0d, %s", test_name, cycle, reason);
    $display("%s: %0d errors", test_name, errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic check_expected(string phase);
    int missing;
    missing = 0;
    foreach (expected[i]) begin
      if (packet_state[expected[i]] != DELIVERED) begin
        missing++;
        if (missing <= 8) fail($sformatf("%s: %s not delivered whole", phase, describe(expected[i])));
      end
    end
    $display("%s: %0d of %0d packets delivered whole", phase, expected.size() - missing, expected.size());
    expected.delete();
  endtask

  // Each partner holds DEPTH credits again, and holds no flit of the router
  task automatic check_credits(string phase);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++) begin
        if (source_credits[p][v] != DEPTH)
          fail($sformatf("%s: partner %0d holds %0d credits of DEPTH on VC %0d", phase, p, source_credits[p][v], v));
        if (outstanding[p][v] != 0)
          fail($sformatf("%s: output %0d VC %0d has %0d flits without their credit", phase, p, v, outstanding[p][v]));
      end
  endtask

  // Hold the partner's credits on output p and send DEPTH + 2 packets on
  // every output VC from input a. Exactly DEPTH per VC must leave before
  // the router stops, and the rest once the credits return. Flits that the
  // partner already holds, with its credits held since it took them, count
  // towards DEPTH.
  task automatic count_output_credits(int p, int a);
    int sent_before[VCS];
    int held_before[VCS];
    int quiet;
    int waited;
    hold[p] = 1;
    for (int v = 0; v < VCS; v++) begin
      sent_before[v] = taken[p][v];
      held_before[v] = outstanding[p][v];
      for (int k = 0; k < DEPTH + 2; k++) expected.push_back(send_packet(a, v, p, p == 0 ? 0 : v, 1));
    end
    quiet = 0;
    waited = 0;
    while ((quiet < 30 || backlog(a) > VCS * 2) && waited < 600) begin
      quiet = tx_valid[p] === 1'b1 ? 0 : quiet + 1;
      cycles(1);
      waited++;
    end
    for (int v = 0; v < VCS; v++) begin
      int sent;
      string held;
      sent = taken[p][v] - sent_before[v];
      held = held_before[v] == 0 ? "" : $sformatf(" after %0d held", held_before[v]);
      $display("credits: output %0d VC %0d sent %0d flits on held credits%s, DEPTH %0d", p, v, sent, held, DEPTH);
      if (sent + held_before[v] != DEPTH)
        fail($sformatf("output %0d VC %0d sent %0d flits on its credits%s, not DEPTH %0d", p, v, sent, held, DEPTH));
    end
    hold[p] = 0;
    wait_idle($sformatf("credits of output %0d", p), 600);
    check_expected($sformatf("credits of output %0d", p));
  endtask

  // Hold rst_n low for the minimum of 4 cycles and wait for every level
  task automatic reset_router();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    while (rx_ready !== 8'hFF) cycles(1);
    cycles(4);
    started = 1;
  endtask

  // configuration command on the host port
  function automatic logic [127:0] command(int opcode, int index, logic [27:0] wdata);
    logic [127:0] data;
    data = '0;
    data[9] = 1'b1;
    data[25:10] = 16'(next_random());
    data[27:26] = 2'(opcode);
    data[38:33] = 6'(index);
    data[66:39] = wdata;
    return data;
  endfunction

  // Route destination d to port d, distance 0 and weight 1, for d below 8
  task automatic configure();
    for (int d = 0; d < PORTS; d++) begin
      item_t item;
      item.not_before = 0;
      item.head = 1'b1;
      item.tail = 1'b1;
      item.data = command(0, d, {21'd0, 2'd1, 2'd0, 3'(d)});
      source_queue[0][0].push_back(item);
    end
    wait_idle("configuration", 200);
  endtask

  // Start a dip of partner p's level in cycle start
  task automatic dip(int p, longint start, int length);
    dip_start[p] = start;
    dip_length[p] = length;
  endtask

  // Input 5's flush waits for a zero tail on output 6, which has no credit,
  // while input 7 sends four packets for port 5.
  task automatic run_own_level();
    int cut_packet;
    int packets[VCS];
    longint release_cycle;
    longint dip_cycle;

    configure();
    bound_ports = 8'hFF;
    bound_ports[5] = 0;
    bound_deadline = cycle;
    $display("own_level: DEPTH %0d, input 5 VC 2 sends a %0d-flit packet for port 6 with hops 1", DEPTH, LONG_PACKET);
    $display("own_level: output 6 returns no credit for 400 cycles");
    hold[6] = 1;
    release_cycle = cycle + 400;
    cut_packet = send_packet(5, 2, 6, 1, LONG_PACKET);
    cycles(60);
    $display("own_level: output 6 VC 1 sent %0d flits, input 5 holds %0d, partner 5 holds %0d unsent", taken[6][1],
             DEPTH - source_credits[5][2], backlog(5));
    if (taken[6][1] != DEPTH)
      fail($sformatf("output 6 VC 1 sent %0d flits of the long packet, expected DEPTH %0d", taken[6][1], DEPTH));
    if (source_credits[5][2] != 0)
      fail($sformatf("input 5 VC 2 holds %0d flits, expected DEPTH %0d", DEPTH - source_credits[5][2], DEPTH));

    // dip tx_ready[5] and send four packets for port 5 from input 7
    dip_cycle = cycle + 2;
    dip(5, dip_cycle, 1);
    $display("own_level: cycle %0d is cycle 0, tx_ready[5] falls for one cycle", dip_cycle);
    for (int v = 0; v < VCS; v++) begin
      packets[v] = send_packet(7, v, 5, v, 3, dip_cycle + 3 + v, 4);
      expected.push_back(packets[v]);
    end
    until_cycle(dip_cycle + 20);
    if (rx_falls[5] == 0 || rx_fall[5] < dip_cycle)
      fail("rx_ready[5] did not fall, though input 5 held flits and an output VC");
    else
      $display("own_level: rx_ready[5] fell in cycle %0d", rx_fall[5] - dip_cycle);

    // return the credits of output 6, so that the zero tail leaves
    until_cycle(release_cycle);
    hold[6] = 0;
    $display("own_level: output 6 returns its credits from cycle %0d", cycle - dip_cycle);
    cycles(LEVEL_SLACK);
    if (rx_ready[5] !== 1'b1)
      fail($sformatf("rx_ready[5] still 0 %0d cycles after output 6 returned its credits", LEVEL_SLACK));
    else
      $display("own_level: rx_ready[5] rose in cycle %0d", rx_rise[5] - dip_cycle);
    wait_idle("own_level", 600);
    $display("own_level: tx[5] sent %0d flits while rx_ready[5] was 0", ignored[5]);
    if (packet_state[cut_packet] != CUT)
      fail($sformatf("%s was not closed by a zero tail on output 6", describe(cut_packet)));
    else
      $display("own_level: output 6 took head, %0d bodies and a zero tail of packet %0d", DEPTH - 1, cut_packet);
    check_expected("own_level");

    // count every credit of outputs 5 and 6, with input 5 in use again
    count_output_credits(5, 7);
    count_output_credits(6, 5);
    check_credits("own_level");
  endtask

  // Check the rise of rx_ready[p] in cycle r + WAIT_RISE, with the zero tail
  // of packet cut still waiting and the level fallen falls times in all
  task automatic check_wait_rise(string phase, int p, longint r, int cut, int falls);
    until_cycle(r + WAIT_RISE + 1);
    if (rx_falls[p] != falls)
      fail($sformatf("%s: rx_ready[%0d] fell %0d times, expected %0d", phase, p, rx_falls[p], falls));
    if (!rx_ready_before[p]) begin
      fail($sformatf("%s: rx_ready[%0d] still 0 in cycle r + %0d, where tx_ready[%0d] is up from cycle r = %0d", phase, p,
                     WAIT_RISE, p, r));
      stop_run($sformatf("rx_ready[%0d] did not rise, so the later steps cannot run", p));
    end
    if (rx_rise[p] != r + WAIT_RISE)
      fail($sformatf("%s: rx_ready[%0d] rose in cycle r + %0d, expected r + %0d with the zero tail of packet %0d waiting",
                     phase, p, rx_rise[p] - r, WAIT_RISE, cut));
    if (packet_state[cut] == CUT && closed_cycle[cut] <= rx_rise[p])
      fail($sformatf("%s: the zero tail of packet %0d left in cycle r + %0d, before the rise, so it did not wait", phase,
                     cut, closed_cycle[cut] - r));
    $display("%s: tx_ready[%0d] up from cycle %0d, rx_ready[%0d] rose in cycle r + %0d, zero tail of packet %0d %s",
             phase, p, r, p, rx_rise[p] - r, cut, packet_state[cut] == CUT ? "sent" : "waiting");
  endtask

  // Partner 3 returns output 3's VC 0 credits only as fast as output 0
  // delivers to the slow host, and input 3 VC 0 is full of packets for the
  // host. A host packet has its head out on output 3 VC 0 and its tail
  // unsent when the host's level dips, so its zero tail needs a credit that
  // only output 0 can bring, and rx_ready[0] rises while it waits.
  task automatic run_host_cycle();
    int cut_packet;
    int dip_length;
    int falls;
    longint first_dip;
    longint dip_cycle;

    configure();
    bound_ports = 8'hFF;
    bound_ports[0] = 0;
    bound_deadline = cycle;
    dip_length = 3;
    $display("host_cycle: DEPTH %0d, the host holds its credits, input 3 VC 0 sends %0d packets for the host", DEPTH,
             3 * DEPTH);
    hold[0] = 1;
    for (int k = 0; k < 3 * DEPTH; k++) expected.push_back(send_packet(3, 0, 0, 0, 1));
    cycles(60);
    $display("host_cycle: output 0 VC 0 sent %0d flits, input 3 holds %0d, partner 3 holds %0d unsent", taken[0][0],
             DEPTH - source_credits[3][0], backlog(3));
    if (taken[0][0] != DEPTH || source_credits[3][0] != 0)
      fail($sformatf("output 0 VC 0 sent %0d flits and input 3 VC 0 holds %0d, expected DEPTH %0d for both",
                     taken[0][0], DEPTH - source_credits[3][0], DEPTH));

    // send a host packet on output 3 VC 0, whose credits now follow output 0
    $display("host_cycle: partner 3 returns VC 0 credits only for flits that the host takes");
    paced[3] = 1;
    pace_tokens[3] = 0;
    cut_packet = send_packet(0, 0, 3, 0, LONG_PACKET);
    cycles(60);
    $display("host_cycle: output 3 VC 0 sent %0d flits of packet %0d, input 0 holds %0d, the host holds %0d unsent",
             taken[3][0], cut_packet, DEPTH - source_credits[0][0], backlog(0));
    if (taken[3][0] != DEPTH)
      fail($sformatf("output 3 VC 0 sent %0d flits of the host packet, expected DEPTH %0d", taken[3][0], DEPTH));

    // dip the host's level, after which the host takes flits again
    falls = rx_falls[0];
    first_dip = cycle + 2;
    dip(0, first_dip, dip_length);
    $display("host_cycle: cycle %0d is cycle 0, tx_ready[0] falls for %0d cycles", first_dip, dip_length);
    until_cycle(first_dip + 1);
    hold[0] = 0;

    // Dip again while the zero tail still waits. The level is still low
    // from the first dip, and the count starts again.
    dip_cycle = first_dip + 7;
    until_cycle(dip_cycle - 2);
    $display("host_cycle: in cycle 7 tx_ready[0] falls again for %0d cycles, packet %0d %s, rx_ready[0] %b",
             dip_length, cut_packet, packet_state[cut_packet] == CUT ? "closed" : "still open", rx_ready[0]);
    dip(0, dip_cycle, dip_length);
    until_cycle(dip_cycle + 1);
    if (rx_falls[0] != falls + 1 || rx_fall[0] != first_dip + 2)
      fail($sformatf("rx_ready[0] fell %0d times, last in cycle %0d, expected once in cycle 2", rx_falls[0] - falls,
                     rx_fall[0] - first_dip));
    if (rx_ready_before[0])
      fail("rx_ready[0] was 1 at the second dip, though input 0 held an output VC");
    check_wait_rise("host_cycle", 0, dip_cycle + dip_length, cut_packet, falls + 1);
    $display("host_cycle: rx_ready[0] fell in cycle 2 and rose in cycle %0d", rx_rise[0] - first_dip);

    // the host takes its flits, and the zero tail then closes the packet
    wait_idle("host_cycle", 600);
    paced[3] = 0;
    if (packet_state[cut_packet] != CUT)
      fail($sformatf("%s was not closed by a zero tail on output 3", describe(cut_packet)));
    else
      $display("host_cycle: output 3 took head, %0d bodies and a zero tail of packet %0d in cycle %0d", DEPTH - 1,
               cut_packet, closed_cycle[cut_packet] - first_dip);
    $display("host_cycle: the host took %0d flits on VC 0", taken[0][0]);
    if (taken[0][0] != 3 * DEPTH) fail($sformatf("the host took %0d flits on VC 0, expected %0d", taken[0][0], 3 * DEPTH));
    check_expected("host_cycle");

    // count every credit of outputs 0 and 3, with both inputs in use again
    count_output_credits(0, 3);
    count_output_credits(3, 0);
    check_credits("host_cycle");
  endtask

  // Input 5's zero tail for output 6 outwaits the flush, since output 6
  // holds its credits past both rises. Partner 5 dips again before and after
  // the first rise, and input 5 VC 2 takes new packets behind the zero tail.
  task automatic run_zero_tail_wait();
    int cut_packet;
    int falls;
    int first_index;
    int stored[$];
    int free_packet;
    int late_packet;
    longint dip_cycle;
    longint release_cycle;

    configure();
    bound_ports = 8'hFF;
    bound_ports[5] = 0;
    bound_deadline = cycle;
    $display("zero_tail_wait: DEPTH %0d, input 5 VC 2 sends a %0d-flit packet for port 6 with hops 1", DEPTH,
             LONG_PACKET);
    hold[6] = 1;
    cut_packet = send_packet(5, 2, 6, 1, LONG_PACKET);
    cycles(60);
    if (taken[6][1] != DEPTH || source_credits[5][2] != 0)
      fail($sformatf("output 6 VC 1 sent %0d flits and input 5 VC 2 holds %0d, expected DEPTH %0d for both",
                     taken[6][1], DEPTH - source_credits[5][2], DEPTH));

    // dip for 2 cycles, then for 1 cycle while the level is still low
    falls = rx_falls[5];
    dip_cycle = cycle + 2;
    dip(5, dip_cycle, 2);
    until_cycle(dip_cycle + 2 + 40);
    if (rx_falls[5] != falls + 1 || rx_fall[5] != dip_cycle + 2)
      fail($sformatf("rx_ready[5] fell %0d times, last in cycle %0d of the dip, expected once in cycle 2",
                     rx_falls[5] - falls, rx_fall[5] - dip_cycle));
    $display("zero_tail_wait: tx_ready[5] up from cycle %0d, dips again in cycle r + 42 with rx_ready[5] %b",
             dip_cycle + 2, rx_ready[5]);
    dip_cycle = cycle + 2;
    dip(5, dip_cycle, 1);
    check_wait_rise("zero_tail_wait", 5, dip_cycle + 1, cut_packet, falls + 1);

    // store new packets behind the zero tail, while VC 0 still flows
    stored.push_back(send_packet(5, 2, 7, 1, 3));
    stored.push_back(send_packet(5, 2, 1, 2, DEPTH - 1));
    foreach (stored[i]) behind[stored[i]] = cut_packet;
    free_packet = send_packet(5, 0, 7, 1, 3);
    expected.push_back(free_packet);
    cycles(40);
    $display("zero_tail_wait: input 5 VC 2 holds %0d flits behind the zero tail, partner 5 holds %0d unsent",
             DEPTH - source_credits[5][2], source_queue[5][2].size());
    if (source_credits[5][2] != 0 || source_queue[5][2].size() != 2)
      fail($sformatf("input 5 VC 2 holds %0d flits and partner 5 holds %0d unsent, expected DEPTH %0d and 2",
                     DEPTH - source_credits[5][2], source_queue[5][2].size(), DEPTH));
    if (packet_state[free_packet] != DELIVERED)
      fail($sformatf("%s not delivered while the zero tail waited on VC 2", describe(free_packet)));
    if (rx_falls[5] != falls + 1 || rx_ready[5] !== 1'b1)
      fail("rx_ready[5] fell while input 5 stored flits behind the zero tail");

    // dip while the zero tail waits: the level falls, and the count starts again
    dip_cycle = cycle + 2;
    dip(5, dip_cycle, 3);
    until_cycle(dip_cycle + 4);
    if (rx_falls[5] != falls + 2 || rx_fall[5] != dip_cycle + 2)
      fail($sformatf("rx_ready[5] fell %0d times at the dip after the rise, last in cycle %0d, expected once in cycle 2",
                     rx_falls[5] - falls - 1, rx_fall[5] - dip_cycle));
    check_wait_rise("zero_tail_wait", 5, dip_cycle + 3, cut_packet, falls + 2);

    // store packets behind the zero tail again, and one for its output VC
    stored.delete();
    stored.push_back(send_packet(5, 2, 7, 1, 2));
    stored.push_back(send_packet(5, 2, 1, 2, 3));
    foreach (stored[i]) begin
      behind[stored[i]] = cut_packet;
      expected.push_back(stored[i]);
    end
    late_packet = send_packet(7, 1, 6, 1, 2);
    expected.push_back(late_packet);
    free_packet = send_packet(5, 3, 1, 3, 2);
    expected.push_back(free_packet);
    cycles(40);
    if (packet_state[free_packet] != DELIVERED)
      fail($sformatf("%s not delivered while the zero tail waited on VC 2", describe(free_packet)));

    // return the credits of output 6, so that the zero tail leaves first
    first_index = taken[6][1];
    release_cycle = cycle;
    hold[6] = 0;
    $display("zero_tail_wait: output 6 returns its credits from cycle %0d", release_cycle);
    wait_idle("zero_tail_wait", 600);
    if (packet_state[cut_packet] != CUT)
      fail($sformatf("%s was not closed by a zero tail on output 6", describe(cut_packet)));
    else if (closed_index[cut_packet] != first_index + 1)
      fail($sformatf("output 6 VC 1 sent %0d flits after the credits returned before the zero tail of packet %0d",
                     closed_index[cut_packet] - first_index - 1, cut_packet));
    else if (closed_cycle[cut_packet] > release_cycle + LEVEL_SLACK)
      fail($sformatf("the zero tail of packet %0d left %0d cycles after the credits returned, more than %0d", cut_packet,
                     closed_cycle[cut_packet] - release_cycle, LEVEL_SLACK));
    else
      $display("zero_tail_wait: the zero tail of packet %0d was the first flit on output 6 VC 1, %0d cycles after the release",
               cut_packet, closed_cycle[cut_packet] - release_cycle);
    if (rx_falls[5] != falls + 2)
      fail($sformatf("rx_ready[5] fell %0d times after the last rise", rx_falls[5] - falls - 2));
    check_expected("zero_tail_wait");

    // count every credit of outputs 5, 6 and 7, with input 5 in use again
    count_output_credits(5, 7);
    count_output_credits(6, 5);
    count_output_credits(7, 5);
    check_credits("zero_tail_wait");
  endtask

  // Inputs a and b each hold an open packet whose head has left on the
  // other's port, and both partners dip in the same cycle.
  task automatic crossing_dip(int a, int b, int length);
    int first;
    int second;
    longint dip_cycle;
    int va;
    int vb;
    int sent_a;
    int sent_b;

    va = pick(0, VCS - 1);
    vb = pick(0, VCS - 1);
    $display("crossing: inputs %0d and %0d send packets of %0d flits to each other, dip of %0d cycles", a, b,
             LONG_PACKET, length);
    strays_allowed = 1;
    sent_a = taken[a][2];
    sent_b = taken[b][1];
    hold[a] = 1;
    hold[b] = 1;
    first = send_packet(a, va, b, 1, LONG_PACKET);
    second = send_packet(b, vb, a, 2, LONG_PACKET);
    cycles(60);
    if (taken[b][1] - sent_b != DEPTH || taken[a][2] - sent_a != DEPTH)
      fail($sformatf("before the dip output %0d VC 1 sent %0d and output %0d VC 2 sent %0d flits, expected DEPTH",
                     b, taken[b][1] - sent_b, a, taken[a][2] - sent_a));

    dip_cycle = cycle + 2;
    dip(a, dip_cycle, length);
    dip(b, dip_cycle, length);
    until_cycle(dip_cycle + 1);
    hold[a] = 0;
    hold[b] = 0;
    until_cycle(dip_cycle + max_of(length, 3) + LEVEL_SLACK + 10);
    for (int i = 0; i < 2; i++) begin
      int p;
      p = i == 0 ? a : b;
      if (rx_fall[p] < dip_cycle)
        fail($sformatf("rx_ready[%0d] did not fall, though input %0d held flits and an output VC", p, p));
      else if (rx_rise[p] < rx_fall[p])
        $display("crossing: rx_ready[%0d] fell in cycle %0d and has not risen, bound %0d", p, rx_fall[p] - dip_cycle,
                 max_of(length, 3) + LEVEL_SLACK);
      else
        $display("crossing: rx_ready[%0d] fell in cycle %0d and rose in cycle %0d, bound %0d", p, rx_fall[p] - dip_cycle,
                 rx_rise[p] - dip_cycle, max_of(length, 3) + LEVEL_SLACK);
    end
    wait_idle("crossing dip", 400);
    strays_allowed = 0;
  endtask

  // Send fresh traffic between a and b and to other ports, all of which must
  // be delivered, and count the credits of both outputs
  task automatic fresh_traffic(int a, int b, string phase);
    for (int v = 0; v < VCS; v++)
      for (int k = 0; k < 3; k++) begin
        expected.push_back(send_packet(a, v, b, v, pick(1, LONG_PACKET)));
        expected.push_back(send_packet(b, v, a, v, pick(1, LONG_PACKET)));
        expected.push_back(send_packet(a, v, 1, v, pick(1, 4)));
        expected.push_back(send_packet(b, v, 2, v, pick(1, 4)));
        expected.push_back(send_packet(a, v, 0, 0, pick(1, 4)));
        expected.push_back(send_packet(1, v, a, v, pick(1, 4)));
        expected.push_back(send_packet(2, v, b, v, pick(1, 4)));
      end
    wait_idle(phase, 2000);
    check_expected(phase);
    count_output_credits(a, b);
    count_output_credits(b, a);
    check_credits(phase);
  endtask

  task automatic run_crossing();
    int lengths[4] = '{1, 2, 3, 6};
    configure();
    bound_ports = 8'hFF;
    bound_deadline = cycle;
    foreach (lengths[i]) begin
      crossing_dip(3, 4, lengths[i]);
      fresh_traffic(3, 4, $sformatf("crossing after a dip of %0d", lengths[i]));
    end
  endtask

  // Random dips of both partners while traffic crosses between them
  task automatic run_crossing_random();
    longint next_dip[PORTS];
    longint finish;
    int dips;
    configure();
    bound_ports = 8'hFF;
    bound_deadline = cycle;
    strays_allowed = 1;
    next_dip[3] = cycle + pick(20, 200);
    next_dip[4] = cycle + pick(20, 200);
    finish = cycle + 4000;
    dips = 0;
    $display("crossing_random: random dips of partners 3 and 4 for 4000 cycles");
    while (cycle < finish) begin
      int senders[4] = '{3, 4, 1, 2};
      foreach (senders[i]) begin
        int s;
        int dest;
        s = senders[i];
        if (backlog(s) < 2 * LONG_PACKET) begin
          int choice;
          choice = pick(0, 9);
          if (s == 3) dest = choice < 6 ? 4 : (choice < 8 ? 1 : 0);
          else if (s == 4) dest = choice < 6 ? 3 : (choice < 8 ? 2 : 0);
          else dest = choice < 5 ? 3 : 4;
          void'(send_packet(s, pick(0, VCS - 1), dest, dest == 0 ? 0 : pick(0, 3), pick(1, LONG_PACKET)));
        end
      end
      for (int p = 3; p <= 4; p++) begin
        if (cycle >= next_dip[p]) begin
          int length;
          length = pick(1, 6);
          dip(p, cycle + 2, length);
          dips++;
          if (pick(0, 2) == 0) begin
            dip(7 - p, cycle + 2, pick(1, 6));
            next_dip[7 - p] = cycle + 2 + dip_length[7 - p] + pick(10, 200);
            dips++;
          end
          next_dip[p] = cycle + 2 + length + pick(10, 200);
        end
      end
      if ((finish - cycle) % 1000 == 0)
        $display("crossing_random: cycle %0d, %0d dips, %0d and %0d packets whole from 3 to 4 and 4 to 3", cycle, dips,
                 whole[3][4], whole[4][3]);
      cycles(1);
    end
    $display("crossing_random: %0d dips, longest rx_ready low %0d cycles on port 3 and %0d on port 4", dips,
             rx_low_longest[3], rx_low_longest[4]);
    $display("crossing_random: %0d packets whole from 3 to 4, %0d from 4 to 3, %0d strays", whole[3][4], whole[4][3], strays);
    if (whole[3][4] == 0 || whole[4][3] == 0) fail("no packet crossed whole between ports 3 and 4");
    wait_idle("crossing_random", 2000);
    strays_allowed = 0;
    fresh_traffic(3, 4, "crossing_random after the dips");
  endtask

  // Input r holds the head of an open packet that has left on port p, and a
  // flush of input p waits for output q's credits. Partner r then dips in
  // cycle b + offset, where rx_ready[p] rises in cycle b, so that the flush
  // of input r asks for the switch with its zero tail for port p in the
  // cycles around b. Partner p holds its credits from the start, so the
  // fill afterwards counts the zero tail if it left without a credit.
  task automatic edge_case(int p, int r, int q, int offset, int index);
    int open_packet;
    int held_packet;
    int vc;
    int sent_q;
    int falls_p;
    int falls_r;
    int strays_before;
    int waited;
    int actual;
    longint dip_cycle;
    longint other_dip;
    string phase;

    phase = $sformatf("edge_sweep port %0d offset %0d", p, offset);
    vc = index % VCS;
    bound_ports = 8'hFF;
    bound_ports[p] = 0;
    bound_deadline = cycle;
    strays_allowed = 1;
    strays_before = strays;
    falls_p = rx_falls[p];
    falls_r = rx_falls[r];
    sent_q = taken[q][1];
    hold[p] = 1;
    hold[q] = 1;

    // open a packet of input r on port p, whose tail is never due
    open_packet = send_packet(r, p % VCS, p, vc, 2, cycle, WATCHDOG);

    // fill input p behind output q, which returns no credit
    held_packet = send_packet(p, (p + 1) % VCS, q, 1, LONG_PACKET);
    waited = 0;
    while ((taken[q][1] - sent_q < DEPTH || source_credits[p][(p + 1) % VCS] != 0 || open_id[p][vc] != open_packet)
           && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (taken[q][1] - sent_q != DEPTH || source_credits[p][(p + 1) % VCS] != 0)
      fail($sformatf("%s: output %0d VC 1 sent %0d flits and input %0d holds %0d before the dip, expected DEPTH %0d",
                     phase, q, taken[q][1] - sent_q, p, DEPTH - source_credits[p][(p + 1) % VCS], DEPTH));
    if (open_id[p][vc] != open_packet)
      fail($sformatf("%s: port %0d has not taken the head of %s before the dip", phase, p, describe(open_packet)));

    // dip partner p for one cycle, and partner r at the offset once the rise is known
    dip_cycle = cycle + 2;
    dip(p, dip_cycle, 1);
    other_dip = -1;
    if (edge_rise[p] >= 0) begin
      other_dip = dip_cycle + edge_rise[p] + offset;
      if (other_dip < cycle + 2) stop_run($sformatf("%s: the dip of partner %0d would start in the past", phase, r));
      dip(r, other_dip, 1);
    end

    // return output q's credits, so that the flush of input p ends
    until_cycle(dip_cycle + EDGE_HOLD);
    hold[q] = 0;

    // on the first case of a port, wait for the rise and dip partner r after it
    if (other_dip < 0) begin
      waited = 0;
      while (!(rx_falls[p] > falls_p && rx_rise[p] > rx_fall[p]) && waited < 100) begin
        cycles(1);
        waited++;
      end
      if (waited >= 100) stop_run($sformatf("%s: rx_ready[%0d] did not fall and rise", phase, p));
      other_dip = rx_rise[p] + offset;
      if (other_dip < cycle + 2) stop_run($sformatf("%s: the dip of partner %0d would start in the past", phase, r));
      dip(r, other_dip, 1);
    end
    until_cycle(other_dip + 1);
    wait_idle(phase, 400);
    strays_allowed = 0;

    // check both flushes and the offset that was reached
    if (rx_falls[p] != falls_p + 1 || rx_fall[p] != dip_cycle + 2)
      fail($sformatf("%s: rx_ready[%0d] fell %0d times, last in cycle %0d of the dip, expected once in cycle 2", phase,
                     p, rx_falls[p] - falls_p, rx_fall[p] - dip_cycle));
    if (rx_falls[r] != falls_r + 1)
      fail($sformatf("%s: rx_ready[%0d] fell %0d times, though input %0d held an output VC", phase, r,
                     rx_falls[r] - falls_r, r));
    if (edge_rise[p] < 0) edge_rise[p] = int'(rx_rise[p] - dip_cycle);
    actual = int'(other_dip - rx_rise[p]);
    if (actual >= EDGE_FIRST && actual <= EDGE_LAST) edge_reached[p][actual - EDGE_FIRST] = 1;
    if (packet_state[held_packet] != CUT) fail($sformatf("%s: %s was not closed by a zero tail", phase, describe(held_packet)));
    if (strays - strays_before > 1)
      fail($sformatf("%s: port %0d took %0d flits of closed packets, more than the zero tail", phase, p,
                     strays - strays_before));
    $display("%s: rx_ready[%0d] fell in cycle 2 and rose in cycle %0d of the dip, partner %0d dipped in cycle b %s%0d, %s",
             phase, p, rx_rise[p] - dip_cycle, r, actual < 0 ? "- " : "+ ", actual < 0 ? -actual : actual,
             strays == strays_before ? "zero tail discarded" :
             $sformatf("zero tail on tx[%0d] VC %0d in cycle b + %0d", p, vc, stray_cycle[p] - rx_rise[p]));

    // fill every VC of port p on the credits held since the rise
    count_output_credits(p, r);
    check_credits(phase);
  endtask

  // Sweep the second dip over every offset on every fabric port. The first
  // case of a port measures the rise of its own level from the first dip.
  task automatic run_edge_sweep();
    configure();
    for (int p = 1; p < PORTS; p++) begin
      int r;
      int q;
      int index;
      int missing;
      r = p % (PORTS - 1) + 1;
      q = (p + 1) % (PORTS - 1) + 1;
      edge_rise[p] = -1;
      for (int k = 0; k <= EDGE_LAST - EDGE_FIRST; k++) edge_reached[p][k] = 0;
      $display("edge_sweep: port %0d, input %0d holds an open packet for it, input %0d waits for output %0d", p, r, p, q);
      index = 0;
      edge_case(p, r, q, EDGE_LAST, index);
      for (int offset = EDGE_FIRST; offset < EDGE_LAST; offset++) begin
        index++;
        edge_case(p, r, q, offset, index);
      end
      missing = 0;
      for (int k = 0; k <= EDGE_LAST - EDGE_FIRST; k++)
        if (!edge_reached[p][k]) begin
          missing++;
          fail($sformatf("edge_sweep port %0d: no case dipped partner %0d in cycle b %s%0d", p, r,
                         k + EDGE_FIRST < 0 ? "- " : "+ ", k + EDGE_FIRST < 0 ? -(k + EDGE_FIRST) : k + EDGE_FIRST));
        end
      $display("edge_sweep: port %0d done in cycle %0d, %0d of %0d offsets reached, %0d errors so far", p, cycle,
               EDGE_LAST - EDGE_FIRST + 1 - missing, EDGE_LAST - EDGE_FIRST + 1, errors);
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ longint'(seed) * 64'h9E3779B97F4A7C15;
    for (int p = 0; p < PORTS; p++) begin
      source_pointer[p] = 0;
      hold[p] = 0;
      paced[p] = 0;
      pace_tokens[p] = 0;
      reactive_low[p] = 0;
      dip_start[p] = -1;
      dip_length[p] = 0;
      level_next[p] = 1;
      ignored[p] = 0;
      stray_cycle[p] = -1;
      edge_rise[p] = -1;
      tx_ready_before[p] = 1;
      rx_ready_before[p] = 1;
      tx_fall[p] = -100;
      quiet_end[p] = -100;
      rx_fall[p] = -1;
      rx_rise[p] = -1;
      rx_low[p] = 0;
      rx_low_longest[p] = 0;
      rx_falls[p] = 0;
      bound_reported[p] = 0;
      for (int d = 0; d < PORTS; d++) whole[p][d] = 0;
      for (int v = 0; v < VCS; v++) begin
        source_credits[p][v] = DEPTH;
        source_open[p][v] = 0;
        withheld[p][v] = 0;
        outstanding[p][v] = 0;
        credit_due[p][v] = '0;
        taken[p][v] = 0;
        open_id[p][v] = 0;
        open_next[p][v] = 0;
        for (int d = 0; d < PORTS; d++) begin
          flow_next[p][v][d] = 0;
          flow_last[p][v][d] = -1;
        end
      end
    end
    reset_router();
    $display("%s: DEPTH %0d, reset done in cycle %0d", test_name, DEPTH, cycle);
    if (test_name == "own_level") run_own_level();
    else if (test_name == "crossing") run_crossing();
    else if (test_name == "crossing_random") run_crossing_random();
    else if (test_name == "edge_sweep") run_edge_sweep();
    else if (test_name == "host_cycle") run_host_cycle();
    else if (test_name == "zero_tail_wait") run_zero_tail_wait();
    else fail($sformatf("no test %s", test_name));
    $display("%s: %0d errors", test_name, errors);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
