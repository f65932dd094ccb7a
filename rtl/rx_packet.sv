// Sorts corrected data island packets by type. ACR and GCP packets update
// registers directly, while audio sample packets and InfoFrames are held whole
// in three staging slots per FIFO and drained one word per clock. An audio
// group or an SDP entry goes into its FIFO only when it fits there whole, so
// the link side always finds whole groups and entries.
module rx_packet (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sdp_slot_rst_n,
  input  logic         fifo_rst_n,
  input  logic         test_mode,
  input  logic         flush,
  input  logic         pkt_valid,
  input  logic [23:0]  pkt_header,
  input  logic [223:0] pkt_body,
  input  logic         pkt_corrected,
  input  logic         pkt_uncorrectable,
  output logic [39:0]  acr,
  output logic         avmute,
  output logic [31:0]  aud_wr_data,
  output logic         aud_wr_en,
  input  logic [8:0]   aud_wr_free,
  input  logic         aud_wr_open,
  output logic [31:0]  sdp_wr_data,
  output logic         sdp_wr_en,
  input  logic [8:0]   sdp_wr_free,
  input  logic         sdp_wr_open,
  output logic [15:0]  bch_corrected,
  output logic [15:0]  bch_uncorrectable,
  output logic [15:0]  packets_dropped
);

  localparam int SLOTS = 3;

  localparam logic [7:0] TYPE_ACR   = 8'h01;
  localparam logic [7:0] TYPE_AUDIO = 8'h02;
  localparam logic [7:0] TYPE_GCP   = 8'h03;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Packet decode
  logic [7:0] header_byte0;
  logic [7:0] header_byte1;
  logic [7:0] header_byte2;
  logic       packet_good;
  logic       is_acr;
  logic       is_audio;
  logic       is_gcp;
  logic       is_infoframe;

  assign header_byte0 = pkt_header[7:0];
  assign header_byte1 = pkt_header[15:8];
  assign header_byte2 = pkt_header[23:16];
  assign packet_good  = pkt_valid && !pkt_uncorrectable;
  assign is_acr       = packet_good && (header_byte0 == TYPE_ACR);
  assign is_audio     = packet_good && (header_byte0 == TYPE_AUDIO) && (|header_byte1[3:0]);
  assign is_gcp       = packet_good && (header_byte0 == TYPE_GCP);
  assign is_infoframe = packet_good && (header_byte0[7:4] == 4'h8);

  // Clock regeneration values
  logic acr_clk;

  clock_gate u_acr_gate (
    .clk         (clk),
    .enable      (is_acr),
    .test_enable (test_mode),
    .gated_clk   (acr_clk)
  );

  always_ff @(posedge acr_clk or negedge rst_n) begin
    if (!rst_n) begin
      acr <= 40'd0;
    end else begin
      acr <= {pkt_body[35:32], pkt_body[47:40], pkt_body[55:48],
              pkt_body[11:8], pkt_body[23:16], pkt_body[31:24]};
    end
  end

  // AVMUTE from the general control packet
  // A packet with both set and clear bits is ignored, as HDMI leaves it undefined.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avmute <= 1'b0;
    end else if (is_gcp && (pkt_body[0] != pkt_body[4])) begin
      avmute <= pkt_body[0];
    end
  end

  // Audio staging slots
  // Slot layout: [223:0] subpackets, [227:224] sample present, [231:228] B flags.
  logic [231:0] audio_slot [SLOTS];
  logic [1:0]   audio_write;
  logic [1:0]   audio_read;
  logic [1:0]   audio_count;
  logic         audio_pop;
  logic         audio_accept;
  logic         audio_full_drop;

  assign audio_accept    = is_audio && !flush && ((audio_count != 2'(SLOTS)) || audio_pop);
  assign audio_full_drop = is_audio && !flush && !audio_accept;

  for (genvar s = 0; s < SLOTS; s++) begin : g_audio_slot
    logic [231:0] slot_data;
    logic         slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (audio_accept && (audio_write == 2'(s))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_data <= '0;
      end else begin
        slot_data <= {header_byte2[7:4], header_byte1[3:0], pkt_body};
      end
    end

    assign audio_slot[s] = slot_data;
  end

  // Audio drain
  // A group is a left and a right word of one subpacket. The fit check
  // counts the words still on their way into the FIFO, so it holds even when
  // the free count lags the write by a cycle. After a flush the free count
  // reads 0 until the FIFO's write side has reopened, so both drains wait for
  // the open level rather than drop against it. The drain and write port
  // flops of both queues are reset with the FIFO write sides (fifo_rst_n),
  // because the free count can read low while a link reset clears the FIFO.
  logic [231:0] audio_head;
  logic [3:0]   audio_remaining;
  logic [3:0]   audio_done;
  logic         audio_phase;
  logic [1:0]   audio_current;
  logic [1:0]   audio_next;
  logic [1:0]   audio_subpacket;
  logic [55:0]  audio_bytes;
  logic         audio_busy;
  logic         audio_fit;
  logic         audio_left;
  logic         audio_right;
  logic         audio_group_drop;
  logic         audio_last;
  logic         audio_dropped;
  logic         audio_packet_drop;
  logic         audio_write_en;
  logic [31:0]  audio_word;
  logic         aud_wr_en_previous;
  logic [9:0]   audio_needed;

  assign audio_head      = audio_slot[audio_read];
  assign audio_remaining = audio_head[227:224] & ~audio_done;
  assign audio_busy      = (audio_count != 2'd0) && !flush && aud_wr_open;
  assign audio_needed    = 10'd2 + 10'(aud_wr_en) + 10'(aud_wr_en_previous);
  assign audio_fit       = {1'b0, aud_wr_free} >= audio_needed;

  always_comb begin
    audio_next = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (audio_remaining[n]) begin
        audio_next = 2'(n);
      end
    end
  end

  assign audio_left        = audio_busy && !audio_phase && audio_fit;
  assign audio_group_drop  = audio_busy && !audio_phase && !audio_fit;
  assign audio_right       = audio_busy && audio_phase;
  assign audio_last        = audio_phase ? (audio_remaining == 4'd0)
                                         : ((audio_remaining & ~(4'd1 << audio_next)) == 4'd0);
  assign audio_pop         = (audio_right || audio_group_drop) && audio_last;
  assign audio_packet_drop = audio_pop && (audio_dropped || audio_group_drop);
  assign audio_write_en    = audio_left || audio_right;

  assign audio_subpacket = audio_phase ? audio_current : audio_next;
  assign audio_bytes     = audio_head[56*audio_subpacket +: 56];
  assign audio_word      = audio_phase
                         ? {2'b00, audio_head[228 + 32'(audio_subpacket)], 1'b1, audio_bytes[55:52], audio_bytes[47:24]}
                         : {2'b00, audio_head[228 + 32'(audio_subpacket)], 1'b0, audio_bytes[51:48], audio_bytes[23:0]};

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      audio_write   <= 2'd0;
      audio_read    <= 2'd0;
      audio_count   <= 2'd0;
      audio_phase   <= 1'b0;
      audio_current <= 2'd0;
      audio_done    <= 4'd0;
      audio_dropped <= 1'b0;
    end else if (flush) begin
      audio_write   <= 2'd0;
      audio_read    <= 2'd0;
      audio_count   <= 2'd0;
      audio_phase   <= 1'b0;
      audio_done    <= 4'd0;
      audio_dropped <= 1'b0;
    end else begin
      if (audio_accept) begin
        audio_write <= next_slot(audio_write);
      end
      if (audio_pop) begin
        audio_read <= next_slot(audio_read);
      end
      audio_count <= audio_count + 2'(audio_accept) - 2'(audio_pop);

      if (audio_left) begin
        audio_phase   <= 1'b1;
        audio_current <= audio_next;
      end else if (audio_right) begin
        audio_phase <= 1'b0;
      end

      if (audio_pop) begin
        audio_done    <= 4'd0;
        audio_dropped <= 1'b0;
      end else if (audio_busy && !audio_phase) begin
        audio_done    <= audio_done | (4'd1 << audio_next);
        audio_dropped <= audio_dropped || audio_group_drop;
      end
    end
  end

  // SDP staging slots
  // Slot layout: [223:0] PB0 to PB27, [231:224] HDMI HB0, [237:232] HDMI HB1[5:0].
  logic [237:0] sdp_slot [SLOTS];
  logic [1:0]   sdp_write;
  logic [1:0]   sdp_read;
  logic [1:0]   sdp_count;
  logic         sdp_pop;
  logic         sdp_accept;
  logic         sdp_full_drop;

  assign sdp_accept    = is_infoframe && !flush && ((sdp_count != 2'(SLOTS)) || sdp_pop);
  assign sdp_full_drop = is_infoframe && !flush && !sdp_accept;

  for (genvar s = 0; s < SLOTS; s++) begin : g_sdp_slot
    logic [237:0] slot_data;
    logic         slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (sdp_accept && (sdp_write == 2'(s))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge sdp_slot_rst_n) begin
      if (!sdp_slot_rst_n) begin
        slot_data <= '0;
      end else begin
        slot_data <= {header_byte1[5:0], header_byte0, pkt_body};
      end
    end

    assign sdp_slot[s] = slot_data;
  end

  // SDP drain
  logic [237:0] sdp_head;
  logic [3:0]   sdp_index;
  logic         sdp_busy;
  logic         sdp_fit;
  logic         sdp_entry_drop;
  logic         sdp_write_en;
  logic [31:0]  sdp_word;
  logic         sdp_wr_en_previous;
  logic [9:0]   sdp_needed;

  assign sdp_head       = sdp_slot[sdp_read];
  assign sdp_busy       = (sdp_count != 2'd0) && !flush && sdp_wr_open;
  assign sdp_needed     = 10'd9 + 10'(sdp_wr_en) + 10'(sdp_wr_en_previous);
  assign sdp_fit        = {1'b0, sdp_wr_free} >= sdp_needed;
  assign sdp_entry_drop = sdp_busy && (sdp_index == 4'd0) && !sdp_fit;
  assign sdp_write_en   = sdp_busy && ((sdp_index != 4'd0) || sdp_fit);
  assign sdp_pop        = sdp_entry_drop || (sdp_busy && (sdp_index == 4'd8));

  always_comb begin
    case (sdp_index)
      4'd0:    sdp_word = {sdp_head[237:232], 2'b00, 8'h1B, sdp_head[231:224], 8'h00};
      4'd1:    sdp_word = sdp_head[31:0];
      4'd2:    sdp_word = sdp_head[63:32];
      4'd3:    sdp_word = sdp_head[95:64];
      4'd4:    sdp_word = sdp_head[127:96];
      4'd5:    sdp_word = sdp_head[159:128];
      4'd6:    sdp_word = sdp_head[191:160];
      4'd7:    sdp_word = sdp_head[223:192];
      default: sdp_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      sdp_write <= 2'd0;
      sdp_read  <= 2'd0;
      sdp_count <= 2'd0;
      sdp_index <= 4'd0;
    end else if (flush) begin
      sdp_write <= 2'd0;
      sdp_read  <= 2'd0;
      sdp_count <= 2'd0;
      sdp_index <= 4'd0;
    end else begin
      if (sdp_accept) begin
        sdp_write <= next_slot(sdp_write);
      end
      if (sdp_pop) begin
        sdp_read <= next_slot(sdp_read);
      end
      sdp_count <= sdp_count + 2'(sdp_accept) - 2'(sdp_pop);

      if (sdp_pop) begin
        sdp_index <= 4'd0;
      end else if (sdp_write_en) begin
        sdp_index <= sdp_index + 4'd1;
      end
    end
  end

  // FIFO write ports
  logic audio_word_clk;
  logic sdp_word_clk;

  clock_gate u_audio_word_gate (
    .clk         (clk),
    .enable      (audio_write_en),
    .test_enable (test_mode),
    .gated_clk   (audio_word_clk)
  );

  clock_gate u_sdp_word_gate (
    .clk         (clk),
    .enable      (sdp_write_en),
    .test_enable (test_mode),
    .gated_clk   (sdp_word_clk)
  );

  always_ff @(posedge audio_word_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      aud_wr_data <= 32'd0;
    end else begin
      aud_wr_data <= audio_word;
    end
  end

  always_ff @(posedge sdp_word_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      sdp_wr_data <= 32'd0;
    end else begin
      sdp_wr_data <= sdp_word;
    end
  end

  // The write enables are masked by flush after their flops, so a word
  // decided in the cycle before a flush never reaches the FIFO.
  logic audio_write_q;
  logic sdp_write_q;

  assign aud_wr_en = audio_write_q && !flush;
  assign sdp_wr_en = sdp_write_q && !flush;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      audio_write_q      <= 1'b0;
      aud_wr_en_previous <= 1'b0;
      sdp_write_q        <= 1'b0;
      sdp_wr_en_previous <= 1'b0;
    end else begin
      audio_write_q      <= audio_write_en;
      aud_wr_en_previous <= aud_wr_en;
      sdp_write_q        <= sdp_write_en;
      sdp_wr_en_previous <= sdp_wr_en;
    end
  end

  // Error and drop counters
  logic [1:0]  drop_events;
  logic [1:0]  drops;
  logic [1:0]  drops_counted;
  logic [16:0] dropped_sum;
  logic        corrected_load;
  logic        uncorrectable_load;
  logic        dropped_load;

  assign drop_events        = 2'(audio_full_drop || sdp_full_drop) + 2'(audio_packet_drop) + 2'(sdp_entry_drop);
  assign dropped_sum        = {1'b0, packets_dropped} + 17'(drops_counted);
  assign corrected_load     = pkt_valid && pkt_corrected && !(&bch_corrected);
  assign uncorrectable_load = pkt_valid && pkt_uncorrectable && !(&bch_uncorrectable);
  assign dropped_load       = (drops_counted != 2'd0) && !(&packets_dropped);

  // Drops reach the counter through two flops, because a link reset does not
  // clear the counter. While that reset clears the FIFO and drain flops one
  // by one, the drop decision can pulse, and drops, which the same reset
  // clears, never passes it on. drops_counted copies it bit by bit, so the
  // adder sees only flops that a link reset leaves alone.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      drops <= 2'd0;
    end else begin
      drops <= drop_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_counted <= 2'd0;
    end else begin
      drops_counted <= drops;
    end
  end

  logic corrected_clk;
  logic uncorrectable_clk;
  logic dropped_clk;

  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_load),
    .test_enable (test_mode),
    .gated_clk   (corrected_clk)
  );

  clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (uncorrectable_load),
    .test_enable (test_mode),
    .gated_clk   (uncorrectable_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (test_mode),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge corrected_clk or negedge rst_n) begin
    if (!rst_n) begin
      bch_corrected <= 16'd0;
    end else begin
      bch_corrected <= bch_corrected + 16'd1;
    end
  end

  always_ff @(posedge uncorrectable_clk or negedge rst_n) begin
    if (!rst_n) begin
      bch_uncorrectable <= 16'd0;
    end else begin
      bch_uncorrectable <= bch_uncorrectable + 16'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_dropped <= 16'd0;
    end else begin
      packets_dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

endmodule
