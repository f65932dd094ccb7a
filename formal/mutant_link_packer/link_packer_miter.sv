// link_packer against its line hold mutant, one step per link clock edge
module link_packer_miter #(
  parameter int ENTRY_DELAY = 2
) (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         enable,
  input logic [1:0]   training,
  input logic [7:0]   threshold,
  input logic         avmute,
  input logic [129:0] timing_params,
  input logic [23:0]  mvid,
  input logic [23:0]  maud,
  input logic         mvid_ready,
  input logic         rate_change,
  input logic         fifo_clear,
  input logic [6:0]   tu_symbols,
  input logic         ls_valid,
  input logic         ls_frame,
  input logic         ls_last,
  input logic         ls_blank,
  input logic         line_ready,
  input logic [127:0] bytes,
  input logic [4:0]   bytes_avail,
  input logic [127:0] msa_sym,
  input logic [15:0]  msa_k,
  input logic         msa_last,
  input logic         sdp_pending,
  input logic [127:0] sdp_sym,
  input logic [15:0]  sdp_k,
  input logic         sdp_last
);

  logic         design_tu_start,       mutant_tu_start;
  logic         design_fill_load,      mutant_fill_load;
  logic         design_line_load,      mutant_line_load;
  logic [12:0]  design_line_words,     mutant_line_words;
  logic [12:0]  design_line_need,      mutant_line_need;
  logic [2:0]   design_take,           mutant_take;
  logic         design_underflow,      mutant_underflow;
  logic         design_msa_start,      mutant_msa_start;
  logic         design_sdp_start,      mutant_sdp_start;
  logic [127:0] design_sym,            mutant_sym;
  logic [15:0]  design_k,              mutant_k;
  logic         design_bypass,         mutant_bypass;
  logic         design_video_ready,    mutant_video_ready;
  logic [15:0]  design_underflow_count, mutant_underflow_count;
  logic [7:0]   design_state,          mutant_state;

  // The RTL sees the line-start FIFO empty while the mutant still holds
  logic entry_late;
  logic design_ls_valid;

  assign design_ls_valid = ls_valid & ~entry_late;

  link_packer u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(enable), .training(training),
    .threshold(threshold), .avmute(avmute), .timing_params(timing_params), .mvid(mvid),
    .maud(maud), .mvid_ready(mvid_ready), .rate_change(rate_change), .fifo_clear(fifo_clear),
    .tu_symbols(tu_symbols), .tu_start(design_tu_start), .fill_load(design_fill_load),
    .ls_valid(design_ls_valid), .ls_frame(ls_frame), .ls_last(ls_last), .ls_blank(ls_blank),
    .line_load(design_line_load), .line_words(design_line_words), .line_need(design_line_need),
    .line_ready(line_ready), .take(design_take), .bytes(bytes), .bytes_avail(bytes_avail),
    .underflow(design_underflow), .msa_start(design_msa_start), .msa_sym(msa_sym),
    .msa_k(msa_k), .msa_last(msa_last), .sdp_pending(sdp_pending),
    .sdp_start(design_sdp_start), .sdp_sym(sdp_sym), .sdp_k(sdp_k), .sdp_last(sdp_last),
    .sym(design_sym), .k(design_k), .scramble_bypass(design_bypass),
    .video_ready(design_video_ready), .underflow_count(design_underflow_count),
    .state(design_state)
  );

  link_packer_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .enable(enable), .training(training),
    .threshold(threshold), .avmute(avmute), .timing_params(timing_params), .mvid(mvid),
    .maud(maud), .mvid_ready(mvid_ready), .rate_change(rate_change), .fifo_clear(fifo_clear),
    .tu_symbols(tu_symbols), .tu_start(mutant_tu_start), .fill_load(mutant_fill_load),
    .ls_valid(ls_valid), .ls_frame(ls_frame), .ls_last(ls_last), .ls_blank(ls_blank),
    .line_load(mutant_line_load), .line_words(mutant_line_words), .line_need(mutant_line_need),
    .line_ready(line_ready), .take(mutant_take), .bytes(bytes), .bytes_avail(bytes_avail),
    .underflow(mutant_underflow), .msa_start(mutant_msa_start), .msa_sym(msa_sym),
    .msa_k(msa_k), .msa_last(msa_last), .sdp_pending(sdp_pending),
    .sdp_start(mutant_sdp_start), .sdp_sym(sdp_sym), .sdp_k(sdp_k), .sdp_last(sdp_last),
    .sym(mutant_sym), .k(mutant_k), .scramble_bypass(mutant_bypass),
    .video_ready(mutant_video_ready), .underflow_count(mutant_underflow_count),
    .state(mutant_state)
  );

  initial assume (!rst_n);

  // End of a shown line, seen at the RTL's ports
  // The line state going from TU data to none is the last data clock unless
  // a flush, an underflow or a training pattern ended the line. The
  // underflow of that clock shows on the port one edge later, together with
  // the new state.
  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_DATA = 2'd2;

  reg       data_last = 1'b0;
  reg       quiet_last = 1'b0;
  reg [1:0] late = 2'd0;
  logic     line_end;

  assign line_end = data_last & quiet_last & (design_state[3:2] == LINE_IDLE) & ~design_underflow;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_last  <= 1'b0;
      quiet_last <= 1'b0;
      late       <= 2'd0;
    end else begin
      data_last  <= (design_state[3:2] == LINE_DATA);
      quiet_last <= (training == 2'd0) & ~fifo_clear;
      late       <= {late[0], line_end};
    end
  end

  // The RTL's hold of 1 ends one edge after line_end, and the mutant holds
  // for 2 more. The RTL gets no entry in the first ENTRY_DELAY of them.
  always @* begin
    entry_late = 1'b0;
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      if (edge_index < ENTRY_DELAY && late[edge_index]) begin
        entry_late = 1'b1;
      end
    end
  end

  // Every output equal at every edge
  always @* begin
    assert (design_tu_start == mutant_tu_start);
    assert (design_fill_load == mutant_fill_load);
    assert (design_line_load == mutant_line_load);
    assert (design_line_words == mutant_line_words);
    assert (design_line_need == mutant_line_need);
    assert (design_take == mutant_take);
    assert (design_underflow == mutant_underflow);
    assert (design_msa_start == mutant_msa_start);
    assert (design_sdp_start == mutant_sdp_start);
    assert (design_sym == mutant_sym);
    assert (design_k == mutant_k);
    assert (design_bypass == mutant_bypass);
    assert (design_video_ready == mutant_video_ready);
    assert (design_underflow_count == mutant_underflow_count);
    assert (design_state == mutant_state);
  end

endmodule
