// Route unit

module route_unit
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [2:0]           tile_id,

  // head entering RC1
  input  logic                 head_valid,
  input  logic                 start,
  input  logic [1:0]           start_vc,
  input  logic [DEPTH-1:0]     start_entry,
  input  logic [FLIT_W-1:0]    head_data,

  // RC2 result
  output logic                 route_valid,
  output logic [1:0]           route_vc,
  output logic [DEPTH-1:0]     route_entry,
  output logic [2:0]           route_port,
  output logic [1:0]           route_ovc,
  output logic                 route_drop,
  output logic                 route_config,

  // table write and read-back
  input  logic                 cfg_wr,
  input  logic [5:0]           cfg_index,
  input  logic [ENTRY_W-1:0]   cfg_wdata,
  output logic [ENTRY_W-1:0]   cfg_rdata
);

  localparam int CANDIDATES = 4;
  localparam int MAX_SUM = 12;

  logic host;

  assign host = tile_id == 3'd0;

  // route table
  logic [ENTRY_W-1:0] table_rows [TABLE_ROWS];
  logic [ENTRY_W-1:0] write_data;

  assign write_data = reset ? '0 : cfg_wdata;

  for (genvar row = 0; row < TABLE_ROWS; row++) begin : g_row
    logic               row_clk;
    logic [ENTRY_W-1:0] row_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (cfg_wr & (cfg_index == 6'(row)))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign table_rows[row] = row_q;
  end

  // read back for the configuration decoder
  always_ff @(posedge clk) begin
    cfg_rdata <= table_rows[cfg_index];
  end

  // Hold the head fields at zero unless the IN register holds a head, so
  // that body flits and idle cycles leave the table read, the hash and the
  // legality logic still. head_valid is set whenever start can be.
  localparam int FIELDS_W = LABEL_LSB + 16;

  logic [FIELDS_W-1:0] head_fields;

  assign head_fields = head_data[FIELDS_W-1:0] & {FIELDS_W{head_valid}};

  // RC1 table read and head fields
  logic [ENTRY_W-1:0] entry;
  logic [2:0]         hops;
  logic [7:0]         hash;
  logic [3:0]         reach;

  assign entry = table_rows[head_fields[DEST_LSB +: 6]];
  assign hops = head_fields[HOPS_LSB +: 3];
  assign hash = head_fields[LABEL_LSB + 8 +: 8] ^ head_fields[LABEL_LSB +: 8];

  // decode from the hop count alone which distances stay within MAX_HOPS
  for (genvar distance = 0; distance < 4; distance++) begin : g_reach
    assign reach[distance] = 4'(hops) + 4'(distance) + 4'd1 <= 4'(MAX_HOPS);
  end

  // RC1 legality per candidate
  logic [1:0] legal_weight [CANDIDATES];
  logic [1:0] candidate_ovc [CANDIDATES];

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_legal
    logic [2:0] port;
    logic [1:0] distance;
    logic [1:0] weight;
    logic       legal;

    assign port = entry[7*k +: 3];
    assign distance = entry[7*k + 3 +: 2];
    assign weight = entry[7*k + 5 +: 2];
    assign legal = (weight != 2'd0) & (port != tile_id) & ((port == 3'd0) | reach[distance]);
    assign legal_weight[k] = legal ? weight : 2'd0;
    assign candidate_ovc[k] = (port == 3'd0) ? start_vc : hops[1:0];
  end

  // RC1 registers
  logic                 valid_q;
  logic [1:0]           vc_q;
  logic [DEPTH-1:0]     entry_q;
  logic [1:0]           weight_q [CANDIDATES];
  logic [2:0]           port_q [CANDIDATES];
  logic [1:0]           ovc_q [CANDIDATES];
  logic                 hops_bad_q;
  logic                 config_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= start;
    end
  end

  // Load the route registers only with a head, behind one gate. The
  // hop-count and packet-type decision bits stay on the free clock.
  logic rc1_clk;

  clock_gate u_rc1_gate (
    .clk       (clk),
    .enable    (start | reset),
    .scan_en   (scan_en),
    .gated_clk (rc1_clk)
  );

  always_ff @(posedge rc1_clk) begin
    vc_q <= reset ? 2'd0 : start_vc;
    entry_q <= reset ? '0 : start_entry;
    for (int k = 0; k < CANDIDATES; k++) begin
      weight_q[k] <= reset ? 2'd0 : legal_weight[k];
      port_q[k] <= reset ? 3'd0 : entry[7*k +: 3];
      ovc_q[k] <= reset ? 2'd0 : candidate_ovc[k];
    end
  end

  always_ff @(posedge clk) begin
    hops_bad_q <= hops > 3'(MAX_HOPS);
    config_q <= head_fields[TYPE_BIT];
  end

  // Scale the hash by every possible weight sum in RC1, because the sum
  // itself is known only after the table read. (x * s) >> 8 fits in
  // clog2(s) bits.
  logic [3:0] scaled [MAX_SUM + 1];

  assign scaled[0] = 4'd0;
  assign scaled[1] = 4'd0;

  for (genvar s = 2; s <= MAX_SUM; s++) begin : g_scale
    localparam int WIDTH = $clog2(s);
    logic [WIDTH-1:0] scaled_q;

    always_ff @(posedge rc1_clk) begin
      scaled_q <= reset ? '0 : WIDTH'((12'(hash) * 12'(s)) >> 8);
    end

    assign scaled[s] = 4'(scaled_q);
  end

  // RC2 weighted pick
  logic [3:0] prefix [CANDIDATES];
  logic [3:0] sum;
  logic [3:0] threshold;
  logic [2:0] above;
  logic [3:0] choose;

  assign prefix[0] = 4'(weight_q[0]);

  for (genvar k = 1; k < CANDIDATES; k++) begin : g_prefix
    assign prefix[k] = prefix[k-1] + 4'(weight_q[k]);
  end

  assign sum = prefix[CANDIDATES-1];
  assign threshold = scaled[sum];

  for (genvar k = 0; k < CANDIDATES - 1; k++) begin : g_above
    assign above[k] = prefix[k] > threshold;
  end

  // take the first candidate whose prefix passes the threshold
  assign choose[0] = above[0];
  assign choose[1] = above[1] & ~above[0];
  assign choose[2] = above[2] & ~above[1];
  assign choose[3] = ~above[2];

  always_comb begin
    route_port = '0;
    route_ovc = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      route_port |= choose[k] ? port_q[k] : 3'd0;
      route_ovc |= choose[k] ? ovc_q[k] : 2'd0;
    end
  end

  // RC2 drop and configuration decisions
  assign route_valid = valid_q;
  assign route_vc = vc_q;
  assign route_entry = entry_q;
  assign route_config = config_q & host & ~hops_bad_q;
  assign route_drop = hops_bad_q | (config_q & ~host) | (~config_q & (sum == 4'd0));

`ifndef SYNTHESIS
  // Compare only after a first reset, since valid_q and the gated
  // registers start from unrelated values.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Ungated copies of the RC1 registers load from the raw head in every
  // cycle. The input unit reads the route only while route_valid is set, so
  // the gated registers must equal the copies then.
  logic [1:0]       vc_copy_q;
  logic [DEPTH-1:0] entry_copy_q;
  logic [1:0]       weight_copy_q [CANDIDATES];
  logic [2:0]       port_copy_q [CANDIDATES];
  logic [1:0]       ovc_copy_q [CANDIDATES];
  logic [3:0]       scaled_copy_q [MAX_SUM + 1];
  logic             hops_bad_copy_q;
  logic             config_copy_q;

  always_ff @(posedge clk) begin
    logic [ENTRY_W-1:0] raw_entry;
    logic [2:0]         raw_hops;
    logic [7:0]         raw_hash;
    logic [2:0]         port;
    logic [1:0]         distance;
    logic [1:0]         weight;
    logic               legal;

    raw_entry = table_rows[head_data[DEST_LSB +: 6]];
    raw_hops = head_data[HOPS_LSB +: 3];
    raw_hash = head_data[LABEL_LSB + 8 +: 8] ^ head_data[LABEL_LSB +: 8];
    vc_copy_q <= start_vc;
    entry_copy_q <= start_entry;
    hops_bad_copy_q <= raw_hops > 3'(MAX_HOPS);
    config_copy_q <= head_data[TYPE_BIT];
    for (int k = 0; k < CANDIDATES; k++) begin
      port = raw_entry[7*k +: 3];
      distance = raw_entry[7*k + 3 +: 2];
      weight = raw_entry[7*k + 5 +: 2];
      legal = (weight != 2'd0) & (port != tile_id) & ((port == 3'd0) | (4'(raw_hops) + 4'(distance) + 4'd1 <= 4'(MAX_HOPS)));
      weight_copy_q[k] <= legal ? weight : 2'd0;
      port_copy_q[k] <= port;
      ovc_copy_q[k] <= (port == 3'd0) ? start_vc : raw_hops[1:0];
    end
    for (int s = 0; s <= MAX_SUM; s++) begin
      scaled_copy_q[s] <= (s < 2) ? 4'd0 : 4'((12'(raw_hash) * 12'(s)) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && valid_q) begin
      assert (vc_q === vc_copy_q && entry_q === entry_copy_q && hops_bad_q === hops_bad_copy_q && config_q === config_copy_q)
        else $error("RC2 reads route state %0d/%0h/%0d/%0d against ungated copies %0d/%0h/%0d/%0d",
                    vc_q, entry_q, hops_bad_q, config_q, vc_copy_q, entry_copy_q, hops_bad_copy_q, config_copy_q);
      for (int k = 0; k < CANDIDATES; k++) begin
        assert (weight_q[k] === weight_copy_q[k] && port_q[k] === port_copy_q[k] && ovc_q[k] === ovc_copy_q[k])
          else $error("RC2 reads candidate %0d as %0d/%0d/%0d against ungated copies %0d/%0d/%0d",
                      k, weight_q[k], port_q[k], ovc_q[k], weight_copy_q[k], port_copy_q[k], ovc_copy_q[k]);
      end
      for (int s = 0; s <= MAX_SUM; s++) begin
        assert (scaled[s] === scaled_copy_q[s])
          else $error("RC2 reads the hash scaled by %0d as %0d against an ungated copy %0d", s, scaled[s], scaled_copy_q[s]);
      end
    end
  end
`endif

endmodule
