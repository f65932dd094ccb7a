// HDMI 2.0 receive datapath to DisplayPort 1.2 SST transmit datapath.
// Three TMDS channels are aligned, deskewed, decoded and descrambled in the
// receive clock domain. Pixels, audio samples and InfoFrames cross to the
// link clock domain through three SRAM FIFOs, where the packer builds four
// 8b/10b lanes with MSA, SDPs and transfer units sized from the measured Mvid.
module h2dp_top #(
  parameter int DESKEW_DEPTH = 2
) (
  // Receive PHY, west edge
  input  logic        clk_rx,
  input  logic [79:0] rx_ch0,
  input  logic [79:0] rx_ch1,
  input  logic [79:0] rx_ch2,

  // Transmit PHY, east edge
  output logic [39:0] tx_lane0,
  output logic [39:0] tx_lane1,
  output logic [39:0] tx_lane2,
  output logic [39:0] tx_lane3,

  // Management controller, north edge
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic [31:0] cfg_req_data,
  input  logic        cfg_req_first,
  input  logic        cfg_req_last,
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic [31:0] cfg_rsp_data,
  output logic        cfg_rsp_first,
  output logic        cfg_rsp_last,
  output logic        cfg_irq,

  // Clock, resets and test, south edge
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        rst_rx_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  // Each synchronized reset has one release flop per group of units, and
  // every copy of a reset releases on the same edge. A single receive reset
  // net reached about 7,200 flops, and placement's repair could not buffer it.
  logic rx_ch0_rst_n;
  logic rx_ch1_rst_n;
  logic rx_ch2_rst_n;
  logic rx_deskew_rst_n;
  logic rx_period_rst_n;
  logic rx_timing_rst_n;
  logic rx_pixel_rst_n;
  logic rx_island_rst_n;
  logic rx_packet_rst_n;
  logic rx_sdp_slot_rst_n;
  logic rx_fifo_rst_n;
  logic rx_crossing_rst_n;
  logic link_cfg_rst_n;
  logic link_steer_rst_n;
  logic link_output_rst_n;
  logic link_sdp_rst_n;
  logic link_rate_rst_n;
  logic link_crossing_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_rx_n & rst_link_n;

  reset_sync #(
    .COPIES (10)
  ) u_rx_reset (
    .clk       (clk_rx),
    .rst_n_in  (rst_rx_n),
    .test_mode (test_mode),
    .rst_n_out ({rx_sdp_slot_rst_n, rx_packet_rst_n, rx_island_rst_n, rx_pixel_rst_n, rx_timing_rst_n,
                 rx_period_rst_n, rx_deskew_rst_n, rx_ch2_rst_n, rx_ch1_rst_n, rx_ch0_rst_n})
  );

  reset_sync #(
    .COPIES (1)
  ) u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (link_cfg_rst_n)
  );

  reset_sync #(
    .COPIES (2)
  ) u_rx_any_reset (
    .clk       (clk_rx),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out ({rx_crossing_rst_n, rx_fifo_rst_n})
  );

  reset_sync #(
    .COPIES (5)
  ) u_link_any_reset (
    .clk       (clk_link),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out ({link_crossing_rst_n, link_rate_rst_n, link_sdp_rst_n, link_output_rst_n, link_steer_rst_n})
  );

  // ------------------------------------------------------------------
  // Receive: alignment, deskew, decode
  // ------------------------------------------------------------------
  logic [79:0]  align_chars0;
  logic [79:0]  align_chars1;
  logic [79:0]  align_chars2;
  logic [2:0]   align_locked;
  logic [2:0]   align_lost;

  rx_align u_align0 (
    .clk       (clk_rx),
    .rst_n     (rx_ch0_rst_n),
    .test_mode (test_mode),
    .rx_data   (rx_ch0),
    .chars     (align_chars0),
    .locked    (align_locked[0]),
    .lock_lost (align_lost[0])
  );

  rx_align u_align1 (
    .clk       (clk_rx),
    .rst_n     (rx_ch1_rst_n),
    .test_mode (test_mode),
    .rx_data   (rx_ch1),
    .chars     (align_chars1),
    .locked    (align_locked[1]),
    .lock_lost (align_lost[1])
  );

  rx_align u_align2 (
    .clk       (clk_rx),
    .rst_n     (rx_ch2_rst_n),
    .test_mode (test_mode),
    .rx_data   (rx_ch2),
    .chars     (align_chars2),
    .locked    (align_locked[2]),
    .lock_lost (align_lost[2])
  );

  logic [79:0] deskew_ch0;
  logic [79:0] deskew_ch1;
  logic [79:0] deskew_ch2;
  logic        deskew_valid;
  logic        deskew_fail;
  logic        deskew_lost;

  rx_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk       (clk_rx),
    .rst_n     (rx_deskew_rst_n),
    .test_mode (test_mode),
    .chars0    (align_chars0),
    .chars1    (align_chars1),
    .chars2    (align_chars2),
    .locked    (align_locked),
    .out0      (deskew_ch0),
    .out1      (deskew_ch1),
    .out2      (deskew_ch2),
    .valid     (deskew_valid),
    .fail      (deskew_fail),
    .lost      (deskew_lost)
  );

  logic [63:0] dec_data   [3];
  logic [31:0] dec_terc4  [3];
  logic [15:0] dec_ctl    [3];
  logic [7:0]  dec_is_ctl [3];
  logic [7:0]  dec_is_2cc [3];
  logic [7:0]  dec_is_133 [3];
  logic [2:0]  dec_valid;

  rx_decode u_decode0 (
    .clk      (clk_rx),
    .rst_n    (rx_ch0_rst_n),
    .in_valid (deskew_valid),
    .chars    (deskew_ch0),
    .valid    (dec_valid[0]),
    .data     (dec_data[0]),
    .terc4    (dec_terc4[0]),
    .ctl      (dec_ctl[0]),
    .is_ctl   (dec_is_ctl[0]),
    .is_2cc   (dec_is_2cc[0]),
    .is_133   (dec_is_133[0])
  );

  rx_decode u_decode1 (
    .clk      (clk_rx),
    .rst_n    (rx_ch1_rst_n),
    .in_valid (deskew_valid),
    .chars    (deskew_ch1),
    .valid    (dec_valid[1]),
    .data     (dec_data[1]),
    .terc4    (dec_terc4[1]),
    .ctl      (dec_ctl[1]),
    .is_ctl   (dec_is_ctl[1]),
    .is_2cc   (dec_is_2cc[1]),
    .is_133   (dec_is_133[1])
  );

  rx_decode u_decode2 (
    .clk      (clk_rx),
    .rst_n    (rx_ch2_rst_n),
    .in_valid (deskew_valid),
    .chars    (deskew_ch2),
    .valid    (dec_valid[2]),
    .data     (dec_data[2]),
    .terc4    (dec_terc4[2]),
    .ctl      (dec_ctl[2]),
    .is_ctl   (dec_is_ctl[2]),
    .is_2cc   (dec_is_2cc[2]),
    .is_133   (dec_is_133[2])
  );

  // ------------------------------------------------------------------
  // Receive: descrambling and period classification
  // ------------------------------------------------------------------
  logic        rx_scramble_en;
  logic [7:0]  scramble_ucp;
  logic [7:0]  scramble_reload;
  logic        descrambled_valid;
  logic [63:0] descrambled_data   [3];
  logic [31:0] descrambled_terc4  [3];
  logic [15:0] descrambled_ctl    [3];
  logic [7:0]  descrambled_is_ctl [3];
  logic [7:0]  descrambled_is_vgb [3];
  logic [7:0]  descrambled_is_igb [3];
  logic        stream_valid;
  logic [23:0] stream_class;
  logic [7:0]  stream_hsync;
  logic [7:0]  stream_vsync;
  logic [63:0] stream_data  [3];
  logic [31:0] stream_terc4 [3];

  // The deskewed words are one word ahead of the decoders
  rx_descramble_sync u_descramble_sync (
    .clk      (clk_rx),
    .rst_n    (rx_deskew_rst_n),
    .in_valid (deskew_valid),
    .chars0   (deskew_ch0),
    .chars1   (deskew_ch1),
    .chars2   (deskew_ch2),
    .ucp      (scramble_ucp),
    .reload   (scramble_reload)
  );

  rx_descramble #(
    .CHANNEL (0)
  ) u_descramble0 (
    .clk       (clk_rx),
    .rst_n     (rx_ch0_rst_n),
    .enable    (rx_scramble_en),
    .in_valid  (dec_valid[0]),
    .ucp       (scramble_ucp),
    .reload    (scramble_reload),
    .in_data   (dec_data[0]),
    .in_terc4  (dec_terc4[0]),
    .in_ctl    (dec_ctl[0]),
    .in_is_ctl (dec_is_ctl[0]),
    .in_is_2cc (dec_is_2cc[0]),
    .in_is_133 (dec_is_133[0]),
    .valid     (descrambled_valid),
    .data      (descrambled_data[0]),
    .terc4     (descrambled_terc4[0]),
    .ctl       (descrambled_ctl[0]),
    .is_ctl    (descrambled_is_ctl[0]),
    .is_vgb    (descrambled_is_vgb[0]),
    .is_igb    (descrambled_is_igb[0])
  );

  rx_descramble #(
    .CHANNEL (1)
  ) u_descramble1 (
    .clk       (clk_rx),
    .rst_n     (rx_ch1_rst_n),
    .enable    (rx_scramble_en),
    .in_valid  (dec_valid[1]),
    .ucp       (scramble_ucp),
    .reload    (scramble_reload),
    .in_data   (dec_data[1]),
    .in_terc4  (dec_terc4[1]),
    .in_ctl    (dec_ctl[1]),
    .in_is_ctl (dec_is_ctl[1]),
    .in_is_2cc (dec_is_2cc[1]),
    .in_is_133 (dec_is_133[1]),
    .valid     (),
    .data      (descrambled_data[1]),
    .terc4     (descrambled_terc4[1]),
    .ctl       (descrambled_ctl[1]),
    .is_ctl    (descrambled_is_ctl[1]),
    .is_vgb    (descrambled_is_vgb[1]),
    .is_igb    (descrambled_is_igb[1])
  );

  rx_descramble #(
    .CHANNEL (2)
  ) u_descramble2 (
    .clk       (clk_rx),
    .rst_n     (rx_ch2_rst_n),
    .enable    (rx_scramble_en),
    .in_valid  (dec_valid[2]),
    .ucp       (scramble_ucp),
    .reload    (scramble_reload),
    .in_data   (dec_data[2]),
    .in_terc4  (dec_terc4[2]),
    .in_ctl    (dec_ctl[2]),
    .in_is_ctl (dec_is_ctl[2]),
    .in_is_2cc (dec_is_2cc[2]),
    .in_is_133 (dec_is_133[2]),
    .valid     (),
    .data      (descrambled_data[2]),
    .terc4     (descrambled_terc4[2]),
    .ctl       (descrambled_ctl[2]),
    .is_ctl    (descrambled_is_ctl[2]),
    .is_vgb    (descrambled_is_vgb[2]),
    .is_igb    (descrambled_is_igb[2])
  );

  rx_period u_period (
    .clk        (clk_rx),
    .rst_n      (rx_period_rst_n),
    .test_mode  (test_mode),
    .in_valid   (descrambled_valid),
    .in_data    (descrambled_data),
    .in_terc4   (descrambled_terc4),
    .in_ctl     (descrambled_ctl),
    .in_is_ctl  (descrambled_is_ctl),
    .in_is_vgb  (descrambled_is_vgb),
    .in_is_igb  (descrambled_is_igb),
    .valid      (stream_valid),
    .char_class (stream_class),
    .hsync      (stream_hsync),
    .vsync      (stream_vsync),
    .data       (stream_data),
    .terc4      (stream_terc4)
  );

  // ------------------------------------------------------------------
  // Receive: timing measurement and the clk_rx cycle counter
  // ------------------------------------------------------------------
  logic [129:0] rx_timing_params;
  logic         rx_timing_valid;
  logic         rx_timing_change;
  logic [15:0]  rx_cycle_gray;

  rx_timing u_timing (
    .clk          (clk_rx),
    .rst_n        (rx_timing_rst_n),
    .test_mode    (test_mode),
    .in_valid     (stream_valid),
    .char_class   (stream_class),
    .hsync        (stream_hsync),
    .vsync        (stream_vsync),
    .params       (rx_timing_params),
    .params_valid (rx_timing_valid),
    .change       (rx_timing_change),
    .cycle_gray   (rx_cycle_gray)
  );

  // ------------------------------------------------------------------
  // Receive: pixels to the video FIFO
  // ------------------------------------------------------------------
  logic         rx_flush;
  logic [191:0] pix_word;
  logic         pix_valid;
  logic         pix_line_start;
  logic         pix_line_last;
  logic         pix_line_blank;
  logic         pix_frame_start;
  logic         vf_wr_overflow;

  rx_pixel_align u_pixel_align (
    .clk          (clk_rx),
    .rst_n        (rx_pixel_rst_n),
    .test_mode    (test_mode),
    .in_valid     (stream_valid),
    .char_class   (stream_class),
    .hsync        (stream_hsync),
    .vsync        (stream_vsync),
    .params       (rx_timing_params),
    .data0        (stream_data[0]),
    .data1        (stream_data[1]),
    .data2        (stream_data[2]),
    .word         (pix_word),
    .word_valid   (pix_valid),
    .line_start   (pix_line_start),
    .line_last    (pix_line_last),
    .line_blank   (pix_line_blank),
    .frame_start  (pix_frame_start)
  );

  // ------------------------------------------------------------------
  // Receive: data islands and packets
  // ------------------------------------------------------------------
  logic         isl_valid;
  logic [23:0]  isl_header;
  logic [223:0] isl_body;
  logic         isl_corrected;
  logic         isl_uncorrectable;
  logic [39:0]  rx_acr;
  logic         rx_avmute;
  logic [31:0]  aud_wr_data;
  logic         aud_wr_en;
  logic [8:0]   aud_wr_free;
  logic         aud_wr_open;
  logic [31:0]  sdp_wr_data;
  logic         sdp_wr_en;
  logic [8:0]   sdp_wr_free;
  logic         sdp_wr_open;
  logic [15:0]  rx_bch_corrected;
  logic [15:0]  rx_bch_uncorrectable;
  logic [15:0]  rx_packets_dropped;

  rx_island u_island (
    .clk           (clk_rx),
    .rst_n         (rx_island_rst_n),
    .test_mode     (test_mode),
    .in_valid      (stream_valid),
    .char_class    (stream_class),
    .terc4_0       (stream_terc4[0]),
    .terc4_1       (stream_terc4[1]),
    .terc4_2       (stream_terc4[2]),
    .pkt_valid     (isl_valid),
    .pkt_header    (isl_header),
    .pkt_body      (isl_body),
    .corrected     (isl_corrected),
    .uncorrectable (isl_uncorrectable)
  );

  rx_packet u_packet (
    .clk                (clk_rx),
    .rst_n              (rx_packet_rst_n),
    .sdp_slot_rst_n     (rx_sdp_slot_rst_n),
    .fifo_rst_n         (rx_fifo_rst_n),
    .test_mode          (test_mode),
    .flush              (rx_flush),
    .pkt_valid          (isl_valid),
    .pkt_header         (isl_header),
    .pkt_body           (isl_body),
    .pkt_corrected      (isl_corrected),
    .pkt_uncorrectable  (isl_uncorrectable),
    .acr                (rx_acr),
    .avmute             (rx_avmute),
    .aud_wr_data        (aud_wr_data),
    .aud_wr_en          (aud_wr_en),
    .aud_wr_free        (aud_wr_free),
    .aud_wr_open        (aud_wr_open),
    .sdp_wr_data        (sdp_wr_data),
    .sdp_wr_en          (sdp_wr_en),
    .sdp_wr_free        (sdp_wr_free),
    .sdp_wr_open        (sdp_wr_open),
    .bch_corrected      (rx_bch_corrected),
    .bch_uncorrectable  (rx_bch_uncorrectable),
    .packets_dropped    (rx_packets_dropped)
  );

  // ------------------------------------------------------------------
  // FIFOs between the domains
  // ------------------------------------------------------------------
  logic         link_fifo_clear;
  logic         vf_rd_load;
  logic         vf_rd_en;
  logic [191:0] vf_rd_data;
  logic         vf_rd_valid;
  logic [8:0]   vf_rd_count;
  logic         vf_ls_valid;
  logic         vf_ls_frame;
  logic         vf_ls_last;
  logic         vf_ls_blank;
  logic [15:0]  rx_overflow_count;

  video_fifo u_video_fifo (
    .wr_clk          (clk_rx),
    .wr_rst_n        (rx_fifo_rst_n),
    .wr_clear        (rx_flush),
    .wr_data         (pix_word),
    .wr_valid        (pix_valid),
    .wr_line_start   (pix_line_start),
    .wr_frame_start  (pix_frame_start),
    .wr_line_last    (pix_line_last),
    .wr_line_blank   (pix_line_blank),
    .wr_overflow     (vf_wr_overflow),
    .overflow_count  (rx_overflow_count),
    .rd_clk          (clk_link),
    .rd_rst_n        (link_crossing_rst_n),
    .rd_clear        (link_fifo_clear),
    .rd_load         (vf_rd_load),
    .rd_en           (vf_rd_en),
    .rd_data         (vf_rd_data),
    .rd_valid        (vf_rd_valid),
    .rd_count        (vf_rd_count),
    .ls_valid        (vf_ls_valid),
    .ls_frame        (vf_ls_frame),
    .ls_last         (vf_ls_last),
    .ls_blank        (vf_ls_blank),
    .test_mode       (test_mode)
  );

  logic        aud_rd_en;
  logic [31:0] aud_rd_data;
  logic        aud_rd_valid;
  logic [8:0]  aud_rd_count;

  word_fifo u_audio_fifo (
    .wr_clk    (clk_rx),
    .wr_rst_n  (rx_fifo_rst_n),
    .wr_clear  (rx_flush),
    .wr_data   (aud_wr_data),
    .wr_en     (aud_wr_en),
    .wr_free   (aud_wr_free),
    .wr_open   (aud_wr_open),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_sdp_rst_n),
    .rd_clear  (link_fifo_clear),
    .rd_en     (aud_rd_en),
    .rd_data   (aud_rd_data),
    .rd_valid  (aud_rd_valid),
    .rd_count  (aud_rd_count),
    .test_mode (test_mode)
  );

  logic        sdp_rd_en;
  logic [31:0] sdp_rd_data;
  logic        sdp_rd_valid;
  logic [8:0]  sdp_rd_count;

  word_fifo u_sdp_fifo (
    .wr_clk    (clk_rx),
    .wr_rst_n  (rx_fifo_rst_n),
    .wr_clear  (rx_flush),
    .wr_data   (sdp_wr_data),
    .wr_en     (sdp_wr_en),
    .wr_free   (sdp_wr_free),
    .wr_open   (sdp_wr_open),
    .rd_clk    (clk_link),
    .rd_rst_n  (link_sdp_rst_n),
    .rd_clear  (link_fifo_clear),
    .rd_en     (sdp_rd_en),
    .rd_data   (sdp_rd_data),
    .rd_valid  (sdp_rd_valid),
    .rd_count  (sdp_rd_count),
    .test_mode (test_mode)
  );

  // ------------------------------------------------------------------
  // Crossings of parameters, levels and events
  // ------------------------------------------------------------------
  logic [129:0] link_timing_params;
  logic         link_timing_update;
  logic [39:0]  link_acr;
  logic         link_acr_update;
  logic [63:0]  rx_counts;
  logic [63:0]  link_rx_counts;
  logic [3:0]   rx_levels;
  logic [3:0]   link_rx_levels;
  logic         link_timing_change;
  logic         link_align_lost;
  logic         link_deskew_fail;
  logic         link_overflow;
  logic         link_flush_req;
  logic         link_flush_ack;
  logic         cfg_hdmi_scramble;

  assign rx_counts = {rx_packets_dropped, rx_overflow_count, rx_bch_uncorrectable, rx_bch_corrected};
  // The three lock flags are combined in a register, so that the level's
  // synchronizer samples one flop and never a gate that can glitch
  logic rx_all_locked;

  always_ff @(posedge clk_rx or negedge rx_deskew_rst_n) begin
    if (!rx_deskew_rst_n) begin
      rx_all_locked <= 1'b0;
    end else begin
      rx_all_locked <= &align_locked;
    end
  end

  assign rx_levels = {rx_timing_valid, rx_avmute, deskew_valid, rx_all_locked};

  sync_handshake #(
    .WIDTH (130)
  ) u_timing_crossing (
    .src_clk    (clk_rx),
    .src_rst_n  (rx_crossing_rst_n),
    .src_data   (rx_timing_params),
    .test_mode  (test_mode),
    .dst_clk    (clk_link),
    .dst_rst_n  (link_crossing_rst_n),
    .dst_data   (link_timing_params),
    .dst_update (link_timing_update)
  );

  sync_handshake #(
    .WIDTH (40)
  ) u_acr_crossing (
    .src_clk    (clk_rx),
    .src_rst_n  (rx_crossing_rst_n),
    .src_data   (rx_acr),
    .test_mode  (test_mode),
    .dst_clk    (clk_link),
    .dst_rst_n  (link_crossing_rst_n),
    .dst_data   (link_acr),
    .dst_update (link_acr_update)
  );

  sync_handshake #(
    .WIDTH (64)
  ) u_counts_crossing (
    .src_clk    (clk_rx),
    .src_rst_n  (rx_crossing_rst_n),
    .src_data   (rx_counts),
    .test_mode  (test_mode),
    .dst_clk    (clk_link),
    .dst_rst_n  (link_crossing_rst_n),
    .dst_data   (link_rx_counts),
    .dst_update ()
  );

  for (genvar i = 0; i < 4; i++) begin : g_level_sync
    sync_bit u_sync (
      .clk   (clk_link),
      .rst_n (link_crossing_rst_n),
      .d     (rx_levels[i]),
      .q     (link_rx_levels[i])
    );
  end

  sync_pulse u_change_event (
    .src_clk   (clk_rx),
    .src_rst_n (rx_crossing_rst_n),
    .src_pulse (rx_timing_change),
    .dst_clk   (clk_link),
    .dst_rst_n (link_crossing_rst_n),
    .dst_pulse (link_timing_change)
  );

  sync_pulse u_align_lost_event (
    .src_clk   (clk_rx),
    .src_rst_n (rx_crossing_rst_n),
    .src_pulse (|align_lost | deskew_lost),
    .dst_clk   (clk_link),
    .dst_rst_n (link_crossing_rst_n),
    .dst_pulse (link_align_lost)
  );

  sync_pulse u_deskew_fail_event (
    .src_clk   (clk_rx),
    .src_rst_n (rx_crossing_rst_n),
    .src_pulse (deskew_fail),
    .dst_clk   (clk_link),
    .dst_rst_n (link_crossing_rst_n),
    .dst_pulse (link_deskew_fail)
  );

  sync_pulse u_overflow_event (
    .src_clk   (clk_rx),
    .src_rst_n (rx_crossing_rst_n),
    .src_pulse (vf_wr_overflow),
    .dst_clk   (clk_link),
    .dst_rst_n (link_crossing_rst_n),
    .dst_pulse (link_overflow)
  );

  // Flush: request to the receive side, acknowledge back
  sync_bit u_flush_req_sync (
    .clk   (clk_rx),
    .rst_n (rx_crossing_rst_n),
    .d     (link_flush_req),
    .q     (rx_flush)
  );

  sync_bit u_flush_ack_sync (
    .clk   (clk_link),
    .rst_n (link_crossing_rst_n),
    .d     (rx_flush),
    .q     (link_flush_ack)
  );

  // Descrambler enable is a static configuration bit
  sync_bit u_scramble_sync (
    .clk   (clk_rx),
    .rst_n (rx_crossing_rst_n),
    .d     (cfg_hdmi_scramble),
    .q     (rx_scramble_en)
  );

  // ------------------------------------------------------------------
  // Link: rate, flush, steering, packing
  // ------------------------------------------------------------------
  logic [23:0] link_mvid;
  logic [23:0] link_maud;
  logic        link_mvid_ready;
  logic        link_rate_change;
  logic        link_rx_stopped;
  logic [6:0]  link_tu_symbols;
  logic        link_tu_start;
  logic        link_fill_load;
  logic        link_underflow;
  logic        link_video_ready;
  logic        cfg_flush;
  logic [1:0]  cfg_training;
  logic        cfg_enable;
  logic        cfg_dp_scramble_off;
  logic [7:0]  cfg_threshold;
  logic [15:0] link_flush_count;
  logic [15:0] link_underflow_count;
  logic [7:0]  link_state;

  link_rate u_rate (
    .clk            (clk_link),
    .rst_n          (link_rate_rst_n),
    .test_mode      (test_mode),
    .rx_cycle_gray  (rx_cycle_gray),
    .timing_change  (link_timing_change),
    .align_lost     (link_align_lost),
    .acr            (link_acr),
    .acr_update     (link_acr_update),
    .tu_start       (link_tu_start),
    .fill_load      (link_fill_load),
    .mvid           (link_mvid),
    .maud           (link_maud),
    .mvid_ready     (link_mvid_ready),
    .rate_change    (link_rate_change),
    .rx_stopped     (link_rx_stopped),
    .tu_symbols     (link_tu_symbols)
  );

  link_flush u_flush (
    .clk            (clk_link),
    .rst_n          (link_rate_rst_n),
    .training       (cfg_training),
    .manual_flush   (cfg_flush),
    .underflow      (link_underflow),
    .overflow       (link_overflow),
    .align_lost     (link_align_lost),
    .rx_stopped     (link_rx_stopped),
    .hold           (~link_video_ready),
    .flush_req      (link_flush_req),
    .flush_ack      (link_flush_ack),
    .fifo_clear     (link_fifo_clear),
    .flush_count    (link_flush_count)
  );

  logic         steer_line_load;
  logic [12:0]  steer_line_words;
  logic [12:0]  steer_line_need;
  logic         steer_line_ready;
  logic [2:0]   steer_take;
  logic [127:0] steer_bytes;
  logic [4:0]   steer_avail;

  link_steer u_steer (
    .clk         (clk_link),
    .rst_n       (link_steer_rst_n),
    .test_mode   (test_mode),
    .clear       (link_fifo_clear),
    .line_load   (steer_line_load),
    .line_words  (steer_line_words),
    .line_need   (steer_line_need),
    .line_ready  (steer_line_ready),
    .take        (steer_take),
    .bytes       (steer_bytes),
    .avail       (steer_avail),
    .fifo_load   (vf_rd_load),
    .fifo_rd_en  (vf_rd_en),
    .fifo_data   (vf_rd_data),
    .fifo_valid  (vf_rd_valid),
    .fifo_count  (vf_rd_count)
  );

  logic         msa_start;
  logic [127:0] msa_sym;
  logic [15:0]  msa_k;
  logic         msa_last;

  link_msa u_msa (
    .clk           (clk_link),
    .rst_n         (link_rate_rst_n),
    .test_mode     (test_mode),
    .timing_params (link_timing_params),
    .mvid          (link_mvid),
    .start         (msa_start),
    .sym           (msa_sym),
    .k             (msa_k),
    .last          (msa_last)
  );

  logic         sdp_pending;
  logic         sdp_start;
  logic [127:0] sdp_sym;
  logic [15:0]  sdp_k;
  logic         sdp_last;

  link_sdp u_sdp (
    .clk          (clk_link),
    .rst_n        (link_sdp_rst_n),
    .test_mode    (test_mode),
    .clear        (link_fifo_clear),
    .maud         (link_maud),
    .acr          (link_acr),
    .msa_start    (msa_start),
    .aud_rd_en    (aud_rd_en),
    .aud_rd_data  (aud_rd_data),
    .aud_rd_valid (aud_rd_valid),
    .aud_rd_count (aud_rd_count),
    .sdp_rd_en    (sdp_rd_en),
    .sdp_rd_data  (sdp_rd_data),
    .sdp_rd_valid (sdp_rd_valid),
    .sdp_rd_count (sdp_rd_count),
    .pending      (sdp_pending),
    .start        (sdp_start),
    .sym          (sdp_sym),
    .k            (sdp_k),
    .last         (sdp_last)
  );

  logic [127:0] pk_sym;
  logic [15:0]  pk_k;
  logic         pk_bypass;

  // Video waits for a measured receive timing, so that a reset of the
  // receive side alone never starts a line with empty MSA parameters
  logic link_video_enable;

  assign link_video_enable = cfg_enable & link_rx_levels[3];

  link_packer u_packer (
    .clk             (clk_link),
    .rst_n           (link_output_rst_n),
    .test_mode       (test_mode),
    .enable          (link_video_enable),
    .training        (cfg_training),
    .threshold       (cfg_threshold),
    .avmute          (link_rx_levels[2]),
    .timing_params   (link_timing_params),
    .mvid            (link_mvid),
    .maud            (link_maud),
    .mvid_ready      (link_mvid_ready),
    .rate_change     (link_rate_change),
    .fifo_clear      (link_fifo_clear),
    .tu_symbols      (link_tu_symbols),
    .tu_start        (link_tu_start),
    .fill_load       (link_fill_load),
    .ls_valid        (vf_ls_valid),
    .ls_frame        (vf_ls_frame),
    .ls_last         (vf_ls_last),
    .ls_blank        (vf_ls_blank),
    .line_load       (steer_line_load),
    .line_words      (steer_line_words),
    .line_need       (steer_line_need),
    .line_ready      (steer_line_ready),
    .take            (steer_take),
    .bytes           (steer_bytes),
    .bytes_avail     (steer_avail),
    .underflow       (link_underflow),
    .msa_start       (msa_start),
    .msa_sym         (msa_sym),
    .msa_k           (msa_k),
    .msa_last        (msa_last),
    .sdp_pending     (sdp_pending),
    .sdp_start       (sdp_start),
    .sdp_sym         (sdp_sym),
    .sdp_k           (sdp_k),
    .sdp_last        (sdp_last),
    .sym             (pk_sym),
    .k               (pk_k),
    .scramble_bypass (pk_bypass),
    .video_ready     (link_video_ready),
    .underflow_count (link_underflow_count),
    .state           (link_state)
  );

  logic [127:0] scr_sym;
  logic [15:0]  scr_k;

  link_scramble u_scramble (
    .clk         (clk_link),
    .rst_n       (link_output_rst_n),
    .disable_all (cfg_dp_scramble_off),
    .in_sym      (pk_sym),
    .in_k        (pk_k),
    .bypass      (pk_bypass),
    .out_sym     (scr_sym),
    .out_k       (scr_k)
  );

  link_encode u_encode (
    .clk      (clk_link),
    .rst_n    (link_output_rst_n),
    .in_sym   (scr_sym),
    .in_k     (scr_k),
    .lane0    (tx_lane0),
    .lane1    (tx_lane1),
    .lane2    (tx_lane2),
    .lane3    (tx_lane3)
  );

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        port_resync;

  cfg_port u_cfg_port (
    .clk           (clk_link),
    .rst_n         (link_cfg_rst_n),
    .test_mode     (test_mode),
    .req_valid     (cfg_req_valid),
    .req_ready     (cfg_req_ready),
    .req_data      (cfg_req_data),
    .req_first     (cfg_req_first),
    .req_last      (cfg_req_last),
    .rsp_valid     (cfg_rsp_valid),
    .rsp_ready     (cfg_rsp_ready),
    .rsp_data      (cfg_rsp_data),
    .rsp_first     (cfg_rsp_first),
    .rsp_last      (cfg_rsp_last),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .resync        (port_resync)
  );

  cfg_regs u_cfg_regs (
    .clk              (clk_link),
    .rst_n            (link_cfg_rst_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .port_resync      (port_resync),
    .rx_timing_params (link_timing_params),
    .rx_acr           (link_acr),
    .rx_counts        (link_rx_counts),
    .rx_levels        (link_rx_levels),
    .timing_change    (link_timing_change),
    .align_lost       (link_align_lost),
    .deskew_fail      (link_deskew_fail),
    .overflow         (link_overflow),
    .underflow        (link_underflow),
    .rate_change      (link_rate_change),
    .rx_stopped       (link_rx_stopped),
    .mvid             (link_mvid),
    .maud             (link_maud),
    .mvid_ready       (link_mvid_ready),
    .tu_symbols       (link_tu_symbols),
    .flush_count      (link_flush_count),
    .underflow_count  (link_underflow_count),
    .link_state       (link_state),
    .enable           (cfg_enable),
    .training         (cfg_training),
    .dp_scramble_off  (cfg_dp_scramble_off),
    .hdmi_scramble    (cfg_hdmi_scramble),
    .threshold        (cfg_threshold),
    .flush            (cfg_flush),
    .irq              (cfg_irq)
  );

endmodule
