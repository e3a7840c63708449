// Configuration decoder

module config_decoder
  import router_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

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
  input  logic [VCS-1:0]                host_credit,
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

  typedef enum logic [2:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_READ,
    COUNT_READ,
    VC_WAIT,
    SWITCH_WAIT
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
    if (accept) begin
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
  always_ff @(posedge clk) begin
    if (state == TABLE_READ) begin
      value <= COUNT_W'(cfg_rdata[target]);
    end else if (state == COUNT_READ) begin
      value <= count_value;
    end
  end

  // request an output VC, then the switch with a host credit
  assign response_vc = command_vc;
  assign response_va_req = (state == VC_WAIT);
  assign response_sa_req = (state == SWITCH_WAIT) & host_credit[command_vc];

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
