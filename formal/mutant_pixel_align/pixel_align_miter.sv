// rx_pixel_align against a copy with the countdown mutant, one step per clk_rx edge
module pixel_align_miter #(
  parameter bit FUNCTION_MODE = 1'b1,
  parameter bit EXTRA_START   = 1'b1,
  parameter bit SPACED_STARTS = 1'b0,
  parameter bit LATE_LAST     = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         in_valid,
  input logic [23:0]  char_class,
  input logic [7:0]   hsync,
  input logic [7:0]   vsync,
  input logic [129:0] params,
  input logic [63:0]  data0,
  input logic [63:0]  data1,
  input logic [63:0]  data2
);

  logic [191:0] design_word,        mutant_word;
  logic         design_word_valid,  mutant_word_valid;
  logic         design_line_start,  mutant_line_start;
  logic         design_line_last,   mutant_line_last;
  logic         design_line_blank,  mutant_line_blank;
  logic         design_frame_start, mutant_frame_start;

  rx_pixel_align u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .in_valid(in_valid),
    .char_class(char_class), .hsync(hsync), .vsync(vsync), .params(params),
    .data0(data0), .data1(data1), .data2(data2),
    .word(design_word), .word_valid(design_word_valid), .line_start(design_line_start),
    .line_last(design_line_last), .line_blank(design_line_blank), .frame_start(design_frame_start)
  );

  rx_pixel_align_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .in_valid(in_valid),
    .char_class(char_class), .hsync(hsync), .vsync(vsync), .params(params),
    .data0(data0), .data1(data1), .data2(data2),
    .word(mutant_word), .word_valid(mutant_word_valid), .line_start(mutant_line_start),
    .line_last(mutant_line_last), .line_blank(mutant_line_blank), .frame_start(mutant_frame_start)
  );

  // Function mode, both copies in reset at the start
  initial assume (!rst_n);

  always @* begin
    if (FUNCTION_MODE) begin
      assume (!test_mode);
    end
  end

  // Stream valid and reset of the last three words
  reg [2:0] valid_history = 3'b000;
  reg [2:0] reset_history = 3'b000;

  always @(posedge clk) begin
    valid_history <= {valid_history[1:0], in_valid};
    reset_history <= {reset_history[1:0], rst_n};
  end

  // The outputs of a stream word come 2 edges after it, so this is the
  // place of the first word after a fall of in_valid outside reset.
  wire after_fall = !valid_history[1] && valid_history[2] && reset_history[1];

  // VIDEO starts in the stream, as the unit finds them
  reg  [7:0] video_last = 8'd0;
  reg        start_last = 1'b0;
  wire [7:0] video;
  wire       start_found;

  for (genvar k = 0; k < 8; k++) begin : g_video
    assign video[k] = in_valid && (char_class[3*k +: 3] == 3'd5);
  end

  assign start_found = |(video & ~{video[6:0], video_last[7]});

  always @(posedge clk) begin
    video_last <= video;
    start_last <= start_found;
  end

  // Line starts at least two words apart
  always @* begin
    if (SPACED_STARTS) begin
      assume (!(start_found && start_last));
    end
  end

  // A line start right after a frame start takes line_last from the line
  // index of the frame before, which the mutant's extra start has moved.
  reg frame_start_last = 1'b0;

  always @(posedge clk) begin
    frame_start_last <= design_frame_start;
  end

  // Outputs equal at every edge, but for one extra blank line start of the
  // mutant after a fall
  always @* begin
    assert (design_word == mutant_word);
    assert (design_word_valid == mutant_word_valid);
    assert (design_frame_start == mutant_frame_start);
    if (!LATE_LAST || !frame_start_last) begin
      assert (design_line_last == mutant_line_last);
    end
    if (EXTRA_START && after_fall) begin
      assert (!design_line_start && !design_line_blank);
      assert (mutant_line_start == mutant_line_blank);
    end else begin
      assert (design_line_start == mutant_line_start);
      assert (design_line_blank == mutant_line_blank);
    end
  end

endmodule
