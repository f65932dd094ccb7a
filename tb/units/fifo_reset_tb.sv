// Link reset against the FIFO free counts, with one reset leaf of the write side late
`timescale 1ns/1ps

module fifo_reset_tb;

  localparam real LINK_HALF_NS  = 3.7035;
  localparam real RX_HALF_NS    = 6.6665;
  localparam real LEAF_LATE_NS  = 0.2;
  localparam real STEP_NS       = 0.05;
  localparam int  STEPS         = 267;
  localparam int  AUDIO_PACKETS = 32;
  localparam int  SDP_ENTRIES   = 29;

  localparam logic [23:0] AUDIO_HEADER     = {8'h20, 8'h0F, 8'h02};
  localparam logic [23:0] INFOFRAME_HEADER = {8'h0D, 8'h02, 8'h84};

  logic clk_link = 1'b0;
  logic clk_rx   = 1'b0;
  logic rst_link_n;
  logic rst_rx_n;
  logic both_rst_n;
  logic rx_packet_rst_n;
  logic rx_sdp_slot_rst_n;
  logic rx_fifo_rst_n;
  logic rx_crossing_rst_n;
  logic link_sdp_rst_n;
  logic link_crossing_rst_n;

  logic         pkt_valid;
  logic [23:0]  pkt_header;
  logic [223:0] pkt_body;
  logic [31:0]  aud_wr_data;
  logic         aud_wr_en;
  logic [8:0]   aud_wr_free;
  logic         aud_wr_open;
  logic [31:0]  sdp_wr_data;
  logic         sdp_wr_en;
  logic [8:0]   sdp_wr_free;
  logic         sdp_wr_open;
  logic [15:0]  packets_dropped;

  logic        aud_rd_en;
  logic [31:0] aud_rd_data;
  logic        aud_rd_valid;
  logic [8:0]  aud_rd_count;
  logic        sdp_rd_en;
  logic [31:0] sdp_rd_data;
  logic        sdp_rd_valid;
  logic [8:0]  sdp_rd_count;

  always #(LINK_HALF_NS) clk_link = ~clk_link;
  always #(RX_HALF_NS) clk_rx = ~clk_rx;

  assign both_rst_n = rst_rx_n & rst_link_n;

  // Resets, packet unit and FIFOs as in h2dp_top
  reset_sync #(
    .COPIES (2)
  ) u_rx_reset (
    .clk       (clk_rx),
    .rst_n_in  (rst_rx_n),
    .test_mode (1'b0),
    .rst_n_out ({rx_sdp_slot_rst_n, rx_packet_rst_n})
  );

  reset_sync #(
    .COPIES (2)
  ) u_rx_any_reset (
    .clk       (clk_rx),
    .rst_n_in  (both_rst_n),
    .test_mode (1'b0),
    .rst_n_out ({rx_crossing_rst_n, rx_fifo_rst_n})
  );

  reset_sync #(
    .COPIES (2)
  ) u_link_any_reset (
    .clk       (clk_link),
    .rst_n_in  (both_rst_n),
    .test_mode (1'b0),
    .rst_n_out ({link_crossing_rst_n, link_sdp_rst_n})
  );

  rx_packet u_packet (
    .clk               (clk_rx),
    .rst_n             (rx_packet_rst_n),
    .sdp_slot_rst_n    (rx_sdp_slot_rst_n),
    .fifo_rst_n        (rx_fifo_rst_n),
    .test_mode         (1'b0),
    .flush             (1'b0),
    .pkt_valid         (pkt_valid),
    .pkt_header        (pkt_header),
    .pkt_body          (pkt_body),
    .pkt_corrected     (1'b0),
    .pkt_uncorrectable (1'b0),
    .acr               (),
    .avmute            (),
    .aud_wr_data       (aud_wr_data),
    .aud_wr_en         (aud_wr_en),
    .aud_wr_free       (aud_wr_free),
    .aud_wr_open       (aud_wr_open),
    .sdp_wr_data       (sdp_wr_data),
    .sdp_wr_en         (sdp_wr_en),
    .sdp_wr_free       (sdp_wr_free),
    .sdp_wr_open       (sdp_wr_open),
    .bch_corrected     (),
    .bch_uncorrectable (),
    .packets_dropped   (packets_dropped)
  );

  word_fifo u_audio_fifo (
    .wr_clk    (clk_rx),
    .wr_rst_n  (rx_fifo_rst_n),
    .wr_clear  (1'b0),
    .wr_data   (aud_wr_data),
    .wr_en     (aud_wr_en),
    .wr_free   (aud_wr_free),
    .wr_open   (aud_wr_open),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_sdp_rst_n),
    .rd_clear  (1'b0),
    .rd_en     (aud_rd_en),
    .rd_data   (aud_rd_data),
    .rd_valid  (aud_rd_valid),
    .rd_count  (aud_rd_count),
    .test_mode (1'b0)
  );

  word_fifo u_sdp_fifo (
    .wr_clk    (clk_rx),
    .wr_rst_n  (rx_fifo_rst_n),
    .wr_clear  (1'b0),
    .wr_data   (sdp_wr_data),
    .wr_en     (sdp_wr_en),
    .wr_free   (sdp_wr_free),
    .wr_open   (sdp_wr_open),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_sdp_rst_n),
    .rd_clear  (1'b0),
    .rd_en     (sdp_rd_en),
    .rd_data   (sdp_rd_data),
    .rd_valid  (sdp_rd_valid),
    .rd_count  (sdp_rd_count),
    .test_mode (1'b0)
  );

  // Reader and word check
  assign aud_rd_en = aud_rd_count != 9'd0;
  assign sdp_rd_en = sdp_rd_count != 9'd0;

  logic [31:0] audio_expected [$];
  logic [31:0] sdp_expected [$];
  int          word_errors = 0;

  always @(posedge clk_link) begin
    if (aud_rd_valid) begin
      if (audio_expected.size() == 0 || aud_rd_data != audio_expected[0]) begin
        if (word_errors < 10) $display("FAIL audio word 0x%08x read, %0d expected", aud_rd_data, audio_expected.size());
        word_errors++;
      end
      if (audio_expected.size() != 0) void'(audio_expected.pop_front());
    end
    if (sdp_rd_valid) begin
      if (sdp_expected.size() == 0 || sdp_rd_data != sdp_expected[0]) begin
        if (word_errors < 10) $display("FAIL SDP word 0x%08x read, %0d expected", sdp_rd_data, sdp_expected.size());
        word_errors++;
      end
      if (sdp_expected.size() != 0) void'(sdp_expected.pop_front());
    end
  end

  // Packets
  int packet_number = 0;

  function automatic logic [223:0] packet_body(input int number);
    logic [223:0] body;
    for (int b = 0; b < 28; b++) body[8*b +: 8] = 8'(number * 29 + b * 7 + 1);
    return body;
  endfunction

  task automatic send(input logic [23:0] header, input logic [223:0] body);
    @(negedge clk_rx);
    pkt_valid  = 1'b1;
    pkt_header = header;
    pkt_body   = body;
    @(negedge clk_rx);
    pkt_valid = 1'b0;
  endtask

  // Four samples, B flag on subpacket 1
  task automatic send_audio;
    logic [223:0] body;
    logic [55:0]  subpacket;
    logic [23:0]  header;
    body   = packet_body(packet_number++);
    header = AUDIO_HEADER;
    for (int n = 0; n < 4; n++) begin
      subpacket = body[56*n +: 56];
      audio_expected.push_back({2'b00, header[20 + n], 1'b0, subpacket[51:48], subpacket[23:0]});
      audio_expected.push_back({2'b00, header[20 + n], 1'b1, subpacket[55:52], subpacket[47:24]});
    end
    send(header, body);
  endtask

  task automatic send_infoframe;
    logic [223:0] body;
    logic [23:0]  header;
    body   = packet_body(packet_number++);
    header = INFOFRAME_HEADER;
    sdp_expected.push_back({header[13:8], 2'b00, 8'h1B, header[7:0], 8'h00});
    for (int w = 0; w < 7; w++) sdp_expected.push_back(body[32*w +: 32]);
    sdp_expected.push_back(32'd0);
    send(header, body);
  endtask

  int failures = 0;
  int resets   = 0;

  initial begin
    logic [8:0]  held;
    logic [8:0]  pointer;
    logic [15:0] dropped_before;
    real         offset_ns;
    string       where;

    rst_link_n = 1'b1;
    rst_rx_n   = 1'b1;
    pkt_valid  = 1'b0;
    pkt_header = '0;
    pkt_body   = '0;

    #20;
    rst_link_n = 1'b0;
    rst_rx_n   = 1'b0;
    #60;
    rst_link_n = 1'b1;
    rst_rx_n   = 1'b1;
    repeat (8) @(posedge clk_rx);

    // A probe packet arrives with the write and read pointers of its FIFO
    // equal, and the link reset falls at every 50 ps step through the clk_rx
    // period before the probe's fit check. In the audio FIFO wr_ptr clears
    // 200 ps late, in the SDP FIFO rd_ptr_at_writer, which we model by holding
    // the register at its old value until the clear reaches it. At 256 audio
    // words (only wr_ptr[8] set) and 261 SDP words the late flops give a free
    // count below the size of a group or an entry.
    for (int queue = 0; queue < 2; queue++) begin
      pointer = (queue == 0) ? 9'd256 : 9'd261;

      for (int step = 0; step < STEPS; step++) begin
        offset_ns = step * STEP_NS;
        if (queue == 0) where = $sformatf("audio probe, link reset %0d ps after its accept edge, wr_ptr", step * 50);
        else where = $sformatf("SDP probe, link reset %0d ps after its accept edge, rd_ptr_at_writer", step * 50);
        where = $sformatf("%s cleared %0d ps late", where, int'(LEAF_LATE_NS * 1000.0));

        // Fill through the reader, one packet per drain time
        if (queue == 0) begin
          repeat (AUDIO_PACKETS) begin
            send_audio();
            repeat (6) @(negedge clk_rx);
          end
        end else begin
          repeat (SDP_ENTRIES) begin
            send_infoframe();
            repeat (7) @(negedge clk_rx);
          end
        end
        repeat (24) @(posedge clk_rx);

        if (queue == 0 && (u_audio_fifo.wr_ptr != pointer || u_audio_fifo.rd_ptr_at_writer != pointer)
            || queue == 1 && (u_sdp_fifo.wr_ptr != pointer || u_sdp_fifo.rd_ptr_at_writer != pointer)
            || audio_expected.size() != 0 || sdp_expected.size() != 0) begin
          $display("FAIL %s: pointers not at %0d after the fill, or %0d audio and %0d SDP words unread", where,
                   pointer, audio_expected.size(), sdp_expected.size());
          failures++;
        end
        dropped_before = packets_dropped;

        // Probe, then the link reset with one late leaf
        @(negedge clk_rx);
        pkt_valid  = 1'b1;
        pkt_header = (queue == 0) ? AUDIO_HEADER : INFOFRAME_HEADER;
        pkt_body   = packet_body(packet_number++);
        fork
          begin
            @(negedge clk_rx);
            pkt_valid = 1'b0;
          end
        join_none
        @(posedge clk_rx);
        #(offset_ns);
        if (queue == 0) begin
          held = u_audio_fifo.wr_ptr;
          force u_audio_fifo.wr_ptr = held;
        end else begin
          held = u_sdp_fifo.rd_ptr_at_writer;
          force u_sdp_fifo.rd_ptr_at_writer = held;
        end
        rst_link_n = 1'b0;
        #(LEAF_LATE_NS);
        if (queue == 0) begin
          force u_audio_fifo.wr_ptr = '0;
          release u_audio_fifo.wr_ptr;
        end else begin
          force u_sdp_fifo.rd_ptr_at_writer = '0;
          release u_sdp_fifo.rd_ptr_at_writer;
        end
        resets++;

        repeat (10) @(posedge clk_rx);
        rst_link_n = 1'b1;
        repeat (8) @(posedge clk_rx);

        if (packets_dropped != dropped_before) begin
          $display("FAIL %s: PACKETS_DROPPED went from %0d to %0d", where, dropped_before, packets_dropped);
          failures++;
        end
      end
    end

    // Every word after the last reset must arrive whole and in order
    for (int round = 0; round < 4; round++) begin
      send_audio();
      repeat (3) @(negedge clk_rx);
      send_infoframe();
      repeat (3) @(negedge clk_rx);
    end
    repeat (40) @(posedge clk_rx);
    if (audio_expected.size() != 0 || sdp_expected.size() != 0) begin
      $display("FAIL %0d audio and %0d SDP words not read after the last reset", audio_expected.size(),
               sdp_expected.size());
      failures++;
    end
    failures += word_errors;

    if (failures == 0) $display("PASS fifo_reset: no drop at %0d link reset times", resets);
    else $display("FAIL fifo_reset: %0d of %0d link reset times failed", failures, resets);
    $finish(0);
  end

endmodule
