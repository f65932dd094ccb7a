// UCP detection for the three descramblers. A UCP is 8 characters with control
// tokens on all channels, one token throughout on channel 0 and 0x354 on
// channels 1 and 2, as received. The character that ends such a run takes the
// seed, and the last 8 characters of the run pass undescrambled. A run can end
// in the next word, so the flags are for the decoders' output word and the
// deskewed word, which is one word ahead of it, is the look-ahead.
module rx_descramble_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] chars0,
  input  logic [79:0] chars1,
  input  logic [79:0] chars2,
  output logic [7:0]  ucp,
  output logic [7:0]  reload
);

  localparam int UCP_LENGTH = 8;

  // Returns {is control token, C1, C0}
  function automatic logic [2:0] control_decode(input logic [9:0] code);
    logic [2:0] result;
    case (code)
      10'h354: result = 3'b100;
      10'h0AB: result = 3'b101;
      10'h154: result = 3'b110;
      10'h2AB: result = 3'b111;
      default: result = 3'b000;
    endcase
    return result;
  endfunction

  // Joins in the look-ahead word
  // A join is set on a character that matches, follows a match and carries
  // the same channel 0 token as that one.
  logic [7:0] join_next;
  logic       last_match;
  logic       last_match_next;
  logic [1:0] last_token;
  logic [1:0] last_token_next;

  always_comb begin
    logic       previous_match;
    logic [1:0] previous_token;
    previous_match = last_match;
    previous_token = last_token;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] token;
      logic       match;
      token = control_decode(chars0[10*k +: 10]);
      match = in_valid && token[2] && (chars1[10*k +: 10] == 10'h354) && (chars2[10*k +: 10] == 10'h354);
      join_next[k] = match && previous_match && (token[1:0] == previous_token);
      previous_match = match;
      previous_token = token[1:0];
    end
    last_match_next = previous_match;
    last_token_next = previous_token;
  end

  logic [7:0] join_now;
  logic [7:0] join_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_match <= 1'b0;
      last_token <= '0;
      join_now   <= '0;
      join_old   <= '0;
    end else begin
      last_match <= last_match_next;
      last_token <= last_token_next;
      join_now   <= join_next;
      join_old   <= join_now;
    end
  end

  // Seed points
  // Position 8 + k of the chain is character k of the decoders' word. A seed
  // point ends a run of 8, and the UCP is the 8 characters before it.
  logic [23:0] chain;
  logic [23:0] seed_point;

  assign chain = {join_next, join_now, join_old};

  always_comb begin
    seed_point = '0;
    for (int p = UCP_LENGTH; p < 24; p++) begin
      seed_point[p] = (&chain[p - (UCP_LENGTH - 1) +: UCP_LENGTH - 1]) && !chain[p];
    end
    for (int k = 0; k < 8; k++) begin
      reload[k] = seed_point[8 + k];
      ucp[k] = |seed_point[9 + k +: UCP_LENGTH];
    end
  end

endmodule
