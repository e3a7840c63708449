// Spine

module spine
  import router_pkg::*;
(
  // flits broadcast from each input
  input  logic [PORTS-1:0][SPINE_W-1:0]     spine_out,
  output logic [PORTS-1:0][7*SPINE_W-1:0]   spine_in,

  // configuration response into tile 0
  input  logic [SPINE_W-1:0]                response_word,
  input  logic                              response_select,

  // credit levels of every output
  input  logic [PORTS-1:0][VCS-1:0]         credit_one,
  input  logic [PORTS-1:0][VCS-1:0]         credit_two,
  output logic [PORTS*VCS-1:0]              credit_one_in,
  output logic [PORTS*VCS-1:0]              credit_two_in
);

  // Slot j of tile k carries tile j below k and tile j + 1 from k on. The
  // response takes slot 0 of tile 0, the branch from tile 1.
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int j = 0; j < PORTS - 1; j++) begin
        spine_in[k][j*SPINE_W +: SPINE_W] = spine_out[(j < k) ? j : j + 1];
      end
    end
    spine_in[0][0 +: SPINE_W] = response_select ? response_word : spine_out[1];
  end

  // fan the credit levels out to every tile
  assign credit_one_in = credit_one;
  assign credit_two_in = credit_two;

endmodule
