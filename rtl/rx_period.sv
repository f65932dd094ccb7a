// Period classification of the descrambled characters, eight per clock. The
// first stage turns the channel flags into per-character flags, including the
// preamble runs that carry across words. The second stage resolves the period
// state across the eight characters as a prefix of per-character transition
// maps, so only a small mux closes the state loop. A third stage gives hsync
// and vsync.
module rx_period (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [63:0] in_data   [3],
  input  logic [31:0] in_terc4  [3],
  input  logic [15:0] in_ctl    [3],
  input  logic [7:0]  in_is_ctl [3],
  input  logic [7:0]  in_is_vgb [3],
  input  logic [7:0]  in_is_igb [3],
  output logic        valid,
  output logic [23:0] char_class,
  output logic [7:0]  hsync,
  output logic [7:0]  vsync,
  output logic [63:0] data  [3],
  output logic [31:0] terc4 [3]
);

  localparam logic [2:0] CLASS_CONTROL    = 3'd0;
  localparam logic [2:0] CLASS_PRE_VIDEO  = 3'd1;
  localparam logic [2:0] CLASS_PRE_ISLAND = 3'd2;
  localparam logic [2:0] CLASS_GB_VIDEO   = 3'd3;
  localparam logic [2:0] CLASS_GB_ISLAND  = 3'd4;
  localparam logic [2:0] CLASS_VIDEO      = 3'd5;
  localparam logic [2:0] CLASS_ISLAND     = 3'd6;
  localparam logic [2:0] CLASS_ERROR      = 3'd7;

  localparam logic [2:0] MODE_CONTROL      = 3'd0;
  localparam logic [2:0] MODE_VIDEO_GUARD  = 3'd1;
  localparam logic [2:0] MODE_VIDEO        = 3'd2;
  localparam logic [2:0] MODE_ISLAND_GUARD = 3'd3;
  localparam logic [2:0] MODE_ISLAND       = 3'd4;
  localparam logic [2:0] MODE_TRAIL_GUARD  = 3'd5;

  localparam int RUN_LENGTH = 8;

  // Per-character flags
  // An island ends only where channel 0 TERC4 bit 3 is set as well, since the
  // bit is 0 on the first character of every packet. After descrambling, island
  // data shows the island guard band on channels 1 and 2 at about one packet
  // start in 1,000.
  logic [7:0] control;
  logic [7:0] video_pre;
  logic [7:0] island_pre;
  logic [7:0] video_guard;
  logic [7:0] island_guard;
  logic [7:0] island_end;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      control[k] = in_is_ctl[0][k] & in_is_ctl[1][k] & in_is_ctl[2][k];
      video_pre[k] = control[k] && (in_ctl[1][2*k +: 2] == 2'b01) && (in_ctl[2][2*k +: 2] == 2'b00);
      island_pre[k] = control[k] && (in_ctl[1][2*k +: 2] == 2'b01) && (in_ctl[2][2*k +: 2] == 2'b01);
      video_guard[k] = in_is_vgb[0][k] & in_is_vgb[1][k] & in_is_vgb[2][k];
      island_guard[k] = in_is_igb[1][k] & in_is_igb[2][k];
      island_end[k] = island_guard[k] & in_terc4[0][4*k + 3];
    end
  end

  // Runs across words
  // A run register holds the length (up to 8) of the run that ended the
  // previous word. A start flag marks the character that follows a run of 8.
  function automatic logic [7:0] run_end(input logic [7:0] flags, input logic [3:0] run);
    logic [7:0] ends;
    logic       unbroken;
    ends = '0;
    unbroken = 1'b1;
    for (int k = 0; k < 8; k++) begin
      ends[k] = unbroken && ({1'b0, run} + 5'(k) >= 5'(RUN_LENGTH));
      unbroken = unbroken & flags[k];
    end
    return ends;
  endfunction

  function automatic logic [3:0] run_update(input logic [7:0] flags);
    logic [3:0] count;
    logic       unbroken;
    count = '0;
    unbroken = 1'b1;
    for (int k = 7; k >= 0; k--) begin
      unbroken = unbroken & flags[k];
      count = count + {3'b000, unbroken};
    end
    return (&flags) ? 4'(RUN_LENGTH) : count;
  endfunction

  logic [3:0] video_run;
  logic [3:0] island_run;
  logic [4:0] island_phase;
  logic [4:0] island_phase_next;
  logic [7:0] video_start;
  logic [7:0] island_start;
  logic [7:0] boundary;
  logic [2:0] island_start_char;

  assign video_start = video_guard & run_end(video_pre, video_run);
  assign island_start = island_guard & run_end(island_pre, island_run);

  // Packet boundaries
  // island_phase is the packet phase of character 0 of the next word: a
  // boundary falls on character k when it equals k. The first packet starts
  // two characters after the island's first guard band character.
  always_comb begin
    island_start_char = '0;
    for (int k = 7; k >= 0; k--) begin
      if (island_start[k]) begin
        island_start_char = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (|island_start) begin
        boundary[k] = (k >= 2) && island_start[(k + 6) % 8];
      end else begin
        boundary[k] = (island_phase == 5'(k));
      end
    end
    if (|island_start) begin
      island_phase_next = {2'b00, island_start_char} - 5'd6;
    end else begin
      island_phase_next = island_phase - 5'd8;
    end
  end

  // First stage registers
  logic        valid_a;
  logic [63:0] data_a         [3];
  logic [31:0] terc4_a        [3];
  logic [7:0]  control_a;
  logic [7:0]  video_pre_a;
  logic [7:0]  island_pre_a;
  logic [7:0]  video_guard_a;
  logic [7:0]  island_guard_a;
  logic [7:0]  island_end_a;
  logic [7:0]  video_start_a;
  logic [7:0]  island_start_a;
  logic [7:0]  boundary_a;
  logic [15:0] sync_control_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a        <= 1'b0;
      video_run      <= '0;
      island_run     <= '0;
      island_phase   <= '0;
      control_a      <= '0;
      video_pre_a    <= '0;
      island_pre_a   <= '0;
      video_guard_a  <= '0;
      island_guard_a <= '0;
      island_end_a   <= '0;
      video_start_a  <= '0;
      island_start_a <= '0;
      boundary_a     <= '0;
      sync_control_a <= '0;
      for (int c = 0; c < 3; c++) begin
        data_a[c]  <= '0;
        terc4_a[c] <= '0;
      end
    end else begin
      valid_a        <= in_valid;
      video_run      <= in_valid ? run_update(video_pre) : 4'd0;
      island_run     <= in_valid ? run_update(island_pre) : 4'd0;
      island_phase   <= island_phase_next;
      control_a      <= control;
      video_pre_a    <= video_pre;
      island_pre_a   <= island_pre;
      video_guard_a  <= video_guard;
      island_guard_a <= island_guard;
      island_end_a   <= island_end;
      video_start_a  <= in_valid ? video_start : 8'd0;
      island_start_a <= in_valid ? island_start : 8'd0;
      boundary_a     <= boundary;
      sync_control_a <= in_ctl[0];
      data_a         <= in_data;
      terc4_a        <= in_terc4;
    end
  end

  // Transition map of each character
  logic [2:0] step [8][8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 8; s++) begin
        step[k][s] = MODE_CONTROL;
        if (!control_a[k]) begin
          case (3'(s))
            MODE_CONTROL: begin
              if (video_start_a[k]) begin
                step[k][s] = MODE_VIDEO_GUARD;
              end else if (island_start_a[k]) begin
                step[k][s] = MODE_ISLAND_GUARD;
              end
            end
            MODE_VIDEO_GUARD: begin
              if (video_guard_a[k]) begin
                step[k][s] = MODE_VIDEO;
              end
            end
            MODE_VIDEO: begin
              step[k][s] = MODE_VIDEO;
            end
            MODE_ISLAND_GUARD: begin
              if (island_guard_a[k]) begin
                step[k][s] = MODE_ISLAND;
              end
            end
            MODE_ISLAND: begin
              step[k][s] = (boundary_a[k] && island_end_a[k]) ? MODE_TRAIL_GUARD : MODE_ISLAND;
            end
            default: begin
              step[k][s] = MODE_CONTROL;
            end
          endcase
        end
      end
    end
  end

  // Prefix of the maps
  // After the last level, span[3][k] maps the mode at the start of the word to
  // the mode after character k.
  logic [2:0] span [4][8][8];
  logic [2:0] mode;
  logic [2:0] mode_before [8];

  always_comb begin
    span[0] = step;
    for (int level = 0; level < 3; level++) begin
      for (int k = 0; k < 8; k++) begin
        for (int s = 0; s < 8; s++) begin
          if (k >= (1 << level)) begin
            span[level + 1][k][s] = span[level][k][span[level][k - (1 << level)][s]];
          end else begin
            span[level + 1][k][s] = span[level][k][s];
          end
        end
      end
    end
    mode_before[0] = mode;
    for (int k = 1; k < 8; k++) begin
      mode_before[k] = span[3][k - 1][mode];
    end
  end

  // Character classes
  logic [23:0] class_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] kind;
      kind = CLASS_ERROR;
      if (control_a[k]) begin
        if (mode_before[k] == MODE_CONTROL || mode_before[k] == MODE_VIDEO) begin
          if (video_pre_a[k]) begin
            kind = CLASS_PRE_VIDEO;
          end else if (island_pre_a[k]) begin
            kind = CLASS_PRE_ISLAND;
          end else begin
            kind = CLASS_CONTROL;
          end
        end
      end else begin
        case (mode_before[k])
          MODE_CONTROL: begin
            if (video_start_a[k]) begin
              kind = CLASS_GB_VIDEO;
            end else if (island_start_a[k]) begin
              kind = CLASS_GB_ISLAND;
            end
          end
          MODE_VIDEO_GUARD: begin
            if (video_guard_a[k]) begin
              kind = CLASS_GB_VIDEO;
            end
          end
          MODE_VIDEO: begin
            kind = CLASS_VIDEO;
          end
          MODE_ISLAND_GUARD, MODE_TRAIL_GUARD: begin
            if (island_guard_a[k]) begin
              kind = CLASS_GB_ISLAND;
            end
          end
          MODE_ISLAND: begin
            kind = (boundary_a[k] && island_end_a[k]) ? CLASS_GB_ISLAND : CLASS_ISLAND;
          end
          default: begin
            kind = CLASS_ERROR;
          end
        endcase
      end
      class_next[3*k +: 3] = valid_a ? kind : CLASS_CONTROL;
    end
  end

  // Second stage registers
  logic        valid_b;
  logic [23:0] class_b;
  logic [63:0] data_b         [3];
  logic [31:0] terc4_b        [3];
  logic [7:0]  control_b;
  logic [15:0] sync_control_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_CONTROL;
      valid_b        <= 1'b0;
      class_b        <= '0;
      control_b      <= '0;
      sync_control_b <= '0;
      for (int c = 0; c < 3; c++) begin
        data_b[c]  <= '0;
        terc4_b[c] <= '0;
      end
    end else begin
      mode           <= valid_a ? span[3][7][mode] : MODE_CONTROL;
      valid_b        <= valid_a;
      class_b        <= class_next;
      control_b      <= control_a;
      sync_control_b <= sync_control_a;
      data_b         <= data_a;
      terc4_b        <= terc4_a;
    end
  end

  // Sync hold
  // Sync values come from control characters and from island characters,
  // and hold through video guard bands, video and errors.
  logic [1:0] sync_last;
  logic [1:0] sync_value [8];

  always_comb begin
    logic [1:0] held;
    held = sync_last;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] kind;
      kind = class_b[3*k +: 3];
      if (valid_b && control_b[k]) begin
        held = sync_control_b[2*k +: 2];
      end else if (valid_b && (kind == CLASS_ISLAND || kind == CLASS_GB_ISLAND)) begin
        held = terc4_b[0][4*k +: 2];
      end
      sync_value[k] = held;
    end
  end

  // Third stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_last  <= '0;
      valid      <= 1'b0;
      char_class <= '0;
      hsync      <= '0;
      vsync      <= '0;
      for (int c = 0; c < 3; c++) begin
        data[c]  <= '0;
        terc4[c] <= '0;
      end
    end else begin
      sync_last  <= sync_value[7];
      valid      <= valid_b;
      char_class <= class_b;
      data       <= data_b;
      terc4      <= terc4_b;
      for (int k = 0; k < 8; k++) begin
        hsync[k] <= sync_value[k][0];
        vsync[k] <= sync_value[k][1];
      end
    end
  end

endmodule
