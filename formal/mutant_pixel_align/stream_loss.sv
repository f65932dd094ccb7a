// Receive chain of h2dp_top from the aligners to the stream valid, function mode
module stream_loss #(
  parameter int LOSS_EDGES = 6
) (
  input logic        clk,
  input logic        rst_n,
  input logic [79:0] rx_ch0,
  input logic [79:0] rx_ch1,
  input logic [79:0] rx_ch2
);

  // Aligners
  logic [79:0] align_chars [3];
  logic [2:0]  align_locked;
  logic [2:0]  align_lost;

  rx_align u_align0 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rx_data(rx_ch0),
    .chars(align_chars[0]), .locked(align_locked[0]), .lock_lost(align_lost[0])
  );

  rx_align u_align1 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rx_data(rx_ch1),
    .chars(align_chars[1]), .locked(align_locked[1]), .lock_lost(align_lost[1])
  );

  rx_align u_align2 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rx_data(rx_ch2),
    .chars(align_chars[2]), .locked(align_locked[2]), .lock_lost(align_lost[2])
  );

  // Deskew at the DESKEW_DEPTH of h2dp_top
  logic [79:0] deskew_ch0;
  logic        deskew_valid;
  logic        deskew_lost;

  rx_deskew #(
    .DEPTH (2)
  ) u_deskew (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .chars0(align_chars[0]), .chars1(align_chars[1]), .chars2(align_chars[2]),
    .locked(align_locked), .out0(deskew_ch0), .out1(), .out2(),
    .valid(deskew_valid), .fail(), .lost(deskew_lost)
  );

  // Decode, descrambling and period classification of channel 0 carry the valid
  logic        dec_valid;
  logic [63:0] dec_data;
  logic [31:0] dec_terc4;
  logic [15:0] dec_ctl;
  logic [7:0]  dec_is_ctl;
  logic [7:0]  dec_is_2cc;
  logic [7:0]  dec_is_133;

  rx_decode u_decode0 (
    .clk(clk), .rst_n(rst_n), .in_valid(deskew_valid), .chars(deskew_ch0),
    .valid(dec_valid), .data(dec_data), .terc4(dec_terc4), .ctl(dec_ctl),
    .is_ctl(dec_is_ctl), .is_2cc(dec_is_2cc), .is_133(dec_is_133)
  );

  logic        descrambled_valid;
  logic [63:0] descrambled_data   [3];
  logic [31:0] descrambled_terc4  [3];
  logic [15:0] descrambled_ctl    [3];
  logic [7:0]  descrambled_is_ctl [3];
  logic [7:0]  descrambled_is_vgb [3];
  logic [7:0]  descrambled_is_igb [3];

  rx_descramble #(
    .CHANNEL (0)
  ) u_descramble0 (
    .clk(clk), .rst_n(rst_n), .enable(1'b0), .in_valid(dec_valid), .ucp(8'd0), .reload(8'd0),
    .in_data(dec_data), .in_terc4(dec_terc4), .in_ctl(dec_ctl), .in_is_ctl(dec_is_ctl),
    .in_is_2cc(dec_is_2cc), .in_is_133(dec_is_133),
    .valid(descrambled_valid), .data(descrambled_data[0]), .terc4(descrambled_terc4[0]),
    .ctl(descrambled_ctl[0]), .is_ctl(descrambled_is_ctl[0]), .is_vgb(descrambled_is_vgb[0]),
    .is_igb(descrambled_is_igb[0])
  );

  for (genvar c = 1; c < 3; c++) begin : g_other_channels
    assign descrambled_data[c]   = '0;
    assign descrambled_terc4[c]  = '0;
    assign descrambled_ctl[c]    = '0;
    assign descrambled_is_ctl[c] = '0;
    assign descrambled_is_vgb[c] = '0;
    assign descrambled_is_igb[c] = '0;
  end

  logic stream_valid;

  rx_period u_period (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .in_valid(descrambled_valid),
    .in_data(descrambled_data), .in_terc4(descrambled_terc4), .in_ctl(descrambled_ctl),
    .in_is_ctl(descrambled_is_ctl), .in_is_vgb(descrambled_is_vgb), .in_is_igb(descrambled_is_igb),
    .valid(stream_valid), .char_class(), .hsync(), .vsync(), .data(), .terc4()
  );

  // In reset at the start
  reg first_step = 1'b1;

  always @(posedge clk) begin
    first_step <= 1'b0;
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  // Losses of the last 8 edges, the pulse that h2dp_top sends as ALIGN_LOST
  reg [7:0] lost_history = 8'd0;
  reg       valid_last = 1'b0;

  always @(posedge clk) begin
    lost_history <= {lost_history[6:0], |align_lost | deskew_lost};
    valid_last   <= stream_valid;
  end

  // Out of reset the stream valid falls only LOSS_EDGES edges after a loss
  always @* begin
    if (rst_n && valid_last && !stream_valid) begin
      assert (lost_history[LOSS_EDGES - 1]);
    end
  end

endmodule
