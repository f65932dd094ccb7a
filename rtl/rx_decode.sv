// TMDS, TERC4, guard band and control token decoding of one channel
module rx_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [79:0] chars,
  output logic        valid,
  output logic [63:0] data,
  output logic [31:0] terc4,
  output logic [15:0] ctl,
  output logic [7:0]  is_ctl,
  output logic [7:0]  is_2cc,
  output logic [7:0]  is_133
);

  function automatic logic [7:0] video_decode(input logic [9:0] code);
    logic [7:0] plain;
    logic [7:0] result;
    plain = code[9] ? ~code[7:0] : code[7:0];
    result[0] = plain[0];
    for (int i = 1; i < 8; i++) begin
      result[i] = code[8] ? (plain[i] ^ plain[i-1]) : ~(plain[i] ^ plain[i-1]);
    end
    return result;
  endfunction

  function automatic logic [3:0] terc4_decode(input logic [9:0] code);
    logic [3:0] result;
    case (code)
      10'b1010011100: result = 4'h0;
      10'b1001100011: result = 4'h1;
      10'b1011100100: result = 4'h2;
      10'b1011100010: result = 4'h3;
      10'b0101110001: result = 4'h4;
      10'b0100011110: result = 4'h5;
      10'b0110001110: result = 4'h6;
      10'b0100111100: result = 4'h7;
      10'b1011001100: result = 4'h8;
      10'b0100111001: result = 4'h9;
      10'b0110011100: result = 4'hA;
      10'b1011000110: result = 4'hB;
      10'b1010001110: result = 4'hC;
      10'b1001110001: result = 4'hD;
      10'b0101100011: result = 4'hE;
      10'b1011000011: result = 4'hF;
      default:        result = 4'h0;
    endcase
    return result;
  endfunction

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

  logic [63:0] data_next;
  logic [31:0] terc4_next;
  logic [15:0] ctl_next;
  logic [7:0]  is_ctl_next;
  logic [7:0]  is_2cc_next;
  logic [7:0]  is_133_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [9:0] code;
      logic [2:0] control;
      code = chars[10*k +: 10];
      control = control_decode(code);
      data_next[8*k +: 8] = video_decode(code);
      terc4_next[4*k +: 4] = terc4_decode(code);
      ctl_next[2*k +: 2] = control[1:0];
      is_ctl_next[k] = control[2];
      is_2cc_next[k] = (code == 10'h2CC);
      is_133_next[k] = (code == 10'h133);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid  <= 1'b0;
      data   <= '0;
      terc4  <= '0;
      ctl    <= '0;
      is_ctl <= '0;
      is_2cc <= '0;
      is_133 <= '0;
    end else begin
      valid  <= in_valid;
      data   <= data_next;
      terc4  <= terc4_next;
      ctl    <= ctl_next;
      is_ctl <= is_ctl_next;
      is_2cc <= is_2cc_next;
      is_133 <= is_133_next;
    end
  end

endmodule
