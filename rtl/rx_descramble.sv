// Descrambling of one channel. Every character outside the UCP takes the next
// byte of the 16-bit LFSR, whatever its class: the TMDS data reading is XORed
// with the byte, the TERC4 reading with bits 3:0, the control reading with
// bits 1:0, and bit 0 turns a guard band token over. A word can use up to
// eight bytes, so the state after m bytes and byte m come from constant XOR
// maps of the register instead of 64 chained LFSR steps.
module rx_descramble #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [7:0]  ucp,
  input  logic [7:0]  reload,
  input  logic [63:0] in_data,
  input  logic [31:0] in_terc4,
  input  logic [15:0] in_ctl,
  input  logic [7:0]  in_is_ctl,
  input  logic [7:0]  in_is_2cc,
  input  logic [7:0]  in_is_133,
  output logic        valid,
  output logic [63:0] data,
  output logic [31:0] terc4,
  output logic [15:0] ctl,
  output logic [7:0]  is_ctl,
  output logic [7:0]  is_vgb,
  output logic [7:0]  is_igb
);

  localparam logic [15:0] SEED = 16'hFFFF - 16'(CHANNEL);

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    logic [15:0] result;
    result = {state[14:0], 1'b0};
    if (state[15]) begin
      result = result ^ 16'h0039;
    end
    return result;
  endfunction

  // Row j of entry m selects the register bits whose XOR is state bit j after m bytes
  function automatic logic [8:0][15:0][15:0] state_map();
    logic [8:0][15:0][15:0] rows;
    logic [15:0]            column;
    rows = '0;
    for (int b = 0; b < 16; b++) begin
      column = 16'd1 << b;
      for (int m = 0; m < 9; m++) begin
        for (int j = 0; j < 16; j++) begin
          rows[m][j][b] = column[j];
        end
        for (int s = 0; s < 8; s++) begin
          column = lfsr_step(column);
        end
      end
    end
    return rows;
  endfunction

  // Row i of entry m selects the register bits whose XOR is bit i of byte m
  function automatic logic [7:0][7:0][15:0] byte_map();
    logic [7:0][7:0][15:0] rows;
    logic [15:0]           column;
    rows = '0;
    for (int b = 0; b < 16; b++) begin
      column = 16'd1 << b;
      for (int n = 0; n < 64; n++) begin
        rows[n / 8][n % 8][b] = column[15];
        column = lfsr_step(column);
      end
    end
    return rows;
  endfunction

  function automatic logic [8:0][15:0] seed_states();
    logic [8:0][15:0] states;
    logic [15:0]      state;
    state = SEED;
    for (int m = 0; m < 9; m++) begin
      states[m] = state;
      for (int s = 0; s < 8; s++) begin
        state = lfsr_step(state);
      end
    end
    return states;
  endfunction

  function automatic logic [7:0][7:0] seed_bytes();
    logic [7:0][7:0] bytes;
    logic [15:0]     state;
    state = SEED;
    for (int n = 0; n < 64; n++) begin
      bytes[n / 8][n % 8] = state[15];
      state = lfsr_step(state);
    end
    return bytes;
  endfunction

  localparam logic [8:0][15:0][15:0] STATE_MAP   = state_map();
  localparam logic [7:0][7:0][15:0]  BYTE_MAP    = byte_map();
  localparam logic [8:0][15:0]       SEED_STATES = seed_states();
  localparam logic [7:0][7:0]        SEED_BYTES  = seed_bytes();

  logic [15:0] lfsr;
  logic [15:0] lfsr_next;

  // States and bytes ahead of the register
  logic [8:0][15:0] state_after;
  logic [7:0][7:0]  byte_after;

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      for (int j = 0; j < 16; j++) begin
        state_after[m][j] = ^(STATE_MAP[m][j] & lfsr);
      end
    end
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 8; i++) begin
        byte_after[m][i] = ^(BYTE_MAP[m][i] & lfsr);
      end
    end
  end

  // Byte position of each character
  // The select is one-hot over the bytes used so far since the register or
  // the last reload, and moves up one place after every character outside
  // the UCP.
  logic [7:0] scrambled;
  logic [7:0] char_select [8];
  logic [7:0] char_seeded;
  logic [8:0] final_select;
  logic       final_seeded;

  always_comb begin
    logic [8:0] select;
    logic       seeded;
    select = 9'd1;
    seeded = 1'b0;
    for (int k = 0; k < 8; k++) begin
      scrambled[k] = in_valid && !ucp[k];
      if (in_valid && reload[k]) begin
        select = 9'd1;
        seeded = 1'b1;
      end
      char_select[k] = select[7:0];
      char_seeded[k] = seeded;
      if (scrambled[k]) begin
        select = {select[7:0], 1'b0};
      end
    end
    final_select = select;
    final_seeded = seeded;
  end

  // Key bytes and next state
  logic [7:0] key [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      key[k] = '0;
      for (int m = 0; m < 8; m++) begin
        if (char_select[k][m]) begin
          key[k] = key[k] | (char_seeded[k] ? SEED_BYTES[m] : byte_after[m]);
        end
      end
    end
    lfsr_next = '0;
    for (int m = 0; m < 9; m++) begin
      if (final_select[m]) begin
        lfsr_next = lfsr_next | (final_seeded ? SEED_STATES[m] : state_after[m]);
      end
    end
  end

  // Descrambled readings
  // A guard band token is sent inverted when key bit 0 is set, and 0x2CC and
  // 0x133 are complements, so the bit swaps the two flags. Channel 2 uses
  // both, 0x2CC for video and 0x133 for islands.
  logic [63:0] data_next;
  logic [31:0] terc4_next;
  logic [15:0] ctl_next;
  logic [7:0]  is_vgb_next;
  logic [7:0]  is_igb_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [7:0] mask;
      logic       is_2cc;
      logic       is_133;
      mask = (enable && scrambled[k]) ? key[k] : 8'h00;
      data_next[8*k +: 8] = in_data[8*k +: 8] ^ mask;
      terc4_next[4*k +: 4] = in_terc4[4*k +: 4] ^ mask[3:0];
      ctl_next[2*k +: 2] = in_ctl[2*k +: 2] ^ mask[1:0];
      is_2cc = mask[0] ? in_is_133[k] : in_is_2cc[k];
      is_133 = mask[0] ? in_is_2cc[k] : in_is_133[k];
      is_vgb_next[k] = (CHANNEL == 1) ? is_133 : is_2cc;
      is_igb_next[k] = (CHANNEL != 0) && is_133;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr   <= SEED;
      valid  <= 1'b0;
      data   <= '0;
      terc4  <= '0;
      ctl    <= '0;
      is_ctl <= '0;
      is_vgb <= '0;
      is_igb <= '0;
    end else begin
      lfsr   <= lfsr_next;
      valid  <= in_valid;
      data   <= data_next;
      terc4  <= terc4_next;
      ctl    <= ctl_next;
      is_ctl <= in_is_ctl;
      is_vgb <= is_vgb_next;
      is_igb <= is_igb_next;
    end
  end

endmodule
