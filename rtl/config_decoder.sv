// Configuration decoder

module config_decoder
  import router_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // command from the host tile, bits 66:10 used
  input  logic                          cfg_cmd_valid,
  input  logic [1:0]                    cfg_cmd_vc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CMD_W-1:0]              cfg_cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          cfg_cmd_ready,

  // table access in every tile
  output logic                          cfg_wr,
  output logic [5:0]                    cfg_index,
  output logic [ENTRY_W-1:0]            cfg_wdata,
  input  logic [PORTS-1:0][ENTRY_W-1:0] cfg_rdata,

  // counter access
  output logic [2:0]                    count_port,
  output logic [1:0]                    count_select,
  output logic                          count_clear,
  input  logic [COUNT_W-1:0]            count_value,

  // response allocation on output 0
  input  logic                          host_ready,
  input  logic                          host_link_up,
  input  logic [VCS-1:0]                host_credit,
  input  logic [$clog2(QUEUE+1)-1:0]    host_queue,
  input  logic                          response_second,
  output logic [1:0]                    response_vc,
  output logic                          response_va_req,
  input  logic                          response_va_gnt,
  output logic                          response_sa_req,
  input  logic                          response_sa_gnt,

  // response word into the spine
  output logic [SPINE_W-1:0]            response_word,
  output logic                          response_select
);

  localparam int FIELDS_W = INDEX_LSB + 6 - LABEL_LSB;
  localparam int QUEUE_COUNT_W = $clog2(QUEUE + 1);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_READ,
    COUNT_READ,
    VC_WAIT,
    SWITCH_WAIT,
    LEAVE_WAIT
  } state_t;

  state_t                               state;
  logic                                 accept;
  logic [1:0]                           opcode;
  logic [2:0]                           target;
  logic [FIELDS_W-1:0]                  fields;
  logic [1:0]                           command_vc;
  logic [COUNT_W-1:0]                   value;

  assign cfg_cmd_ready = (state == IDLE);
  assign accept = cfg_cmd_valid & cfg_cmd_ready;
  assign opcode = cfg_cmd_data[OPCODE_LSB +: 2];

  // step through one command at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept && opcode == OP_TABLE_READ) begin
            state <= TABLE_WAIT;
          end else if (accept && (opcode == OP_COUNT_READ || opcode == OP_COUNT_CLEAR)) begin
            state <= COUNT_READ;
          end
        end
        TABLE_WAIT: begin
          state <= TABLE_READ;
        end
        TABLE_READ: begin
          state <= VC_WAIT;
        end
        COUNT_READ: begin
          state <= VC_WAIT;
        end
        VC_WAIT: begin
          if (response_va_gnt) begin
            state <= SWITCH_WAIT;
          end
        end
        SWITCH_WAIT: begin
          if (response_sa_gnt) begin
            state <= LEAVE_WAIT;
          end
        end
        LEAVE_WAIT: begin
          if (!host_ready_q) begin
            state <= VC_WAIT;
          end else if (leave_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the command fields that the response returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields <= '0;
    end else if (accept) begin
      fields <= cfg_cmd_data[LABEL_LSB +: FIELDS_W];
    end
  end

  // The VC and the table index are reset because they reach the tiles, the
  // VC through the allocators and the index at every table's read port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_vc <= 2'd0;
      cfg_index <= '0;
    end else if (accept) begin
      command_vc <= cfg_cmd_vc;
      cfg_index <= cfg_cmd_data[INDEX_LSB +: 6];
    end
  end

  // Write the table one cycle after the command is taken. The write data is
  // loaded every cycle, since only the cycle with cfg_wr set is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr <= 1'b0;
    end else begin
      cfg_wr <= accept & (opcode == OP_TABLE_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    cfg_wdata <= cfg_cmd_data[WDATA_LSB +: ENTRY_W];
  end

  // read the counter, and clear it in the same cycle
  assign target = fields[TARGET_LSB - LABEL_LSB +: 3];
  assign count_port = target;
  assign count_select = fields[COUNTER_LSB - LABEL_LSB +: 2];
  assign count_clear = (state == COUNT_READ) & (fields[OPCODE_LSB - LABEL_LSB +: 2] == OP_COUNT_CLEAR);

  // capture the value read
  logic value_clk;

  clock_gate u_value_gate (
    .clk       (clk),
    .enable    ((state == TABLE_READ) | (state == COUNT_READ) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (state == TABLE_READ) begin
      value <= COUNT_W'(cfg_rdata[target]);
    end else begin
      value <= count_value;
    end
  end

  // The response asks for the switch only while the host credit level of
  // its VC is 1 in this cycle and the one before, as a tile's pick reads it
  // a cycle early, so that it wins no earlier than any flit after a dip. It
  // also waits while port 0's own ready level was low in the cycle before,
  // since the host ignores every flit while a flush holds that level low.
  logic                                 host_credit_q;

  always_ff @(posedge clk) begin
    host_credit_q <= host_credit[command_vc] & host_link_up;
  end

  // request an output VC, then the switch with a host credit
  assign response_vc = command_vc;
  assign response_va_req = (state == VC_WAIT);
  assign response_sa_req = (state == SWITCH_WAIT) & host_credit[command_vc] & host_credit_q;

  // After its grant the response waits in tile 0 behind the words of output
  // 0's queue, plus the first word of its own cycle when it won as the
  // second. It is lost if the host's level falls from the grant to the cycle
  // after it is sent, which LEAVE_WAIT sees one cycle late through
  // host_ready_q. The tail runs down the two or three cycles that follow
  // the grant and the send, then the count runs down the words ahead.
  logic                                 host_ready_q;
  logic [QUEUE_COUNT_W-1:0]             leave_count;
  logic [1:0]                           leave_tail;
  logic                                 leave_done;

  always_ff @(posedge clk) begin
    host_ready_q <= host_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_count <= '0;
      leave_tail <= '0;
    end else if (response_sa_gnt) begin
      leave_count <= host_queue;
      leave_tail <= {1'b1, response_second};
    end else if (leave_tail != '0) begin
      leave_tail <= leave_tail - 2'd1;
    end else if (state == LEAVE_WAIT) begin
      leave_count <= leave_count - QUEUE_COUNT_W'(1);
    end
  end

  assign leave_done = (leave_count == '0) & (leave_tail == '0);

  // Switch tile 0's slot 0 to the response for the cycle after its grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_select <= 1'b0;
    end else begin
      response_select <= response_sa_gnt;
    end
  end

  // build the single-flit response
  always_comb begin
    response_word = '0;
    response_word[TYPE_BIT] = 1'b1;
    response_word[LABEL_LSB +: FIELDS_W] = fields;
    response_word[RDATA_LSB +: COUNT_W] = value;
    response_word[SW_HEAD] = 1'b1;
    response_word[SW_TAIL] = 1'b1;
    response_word[SW_VC_LSB +: 2] = command_vc;
  end

endmodule
