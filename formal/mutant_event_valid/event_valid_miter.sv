// rx_timing against a copy with the event_valid mutant, one step per clk_rx edge
module event_valid_miter #(
  parameter int RESET_EDGES   = 3,
  parameter bit FUNCTION_MODE = 1'b1
) (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         in_valid,
  input logic [23:0]  char_class,
  input logic [7:0]   hsync,
  input logic [7:0]   vsync
);

  logic [129:0] design_params,       mutant_params;
  logic         design_params_valid, mutant_params_valid;
  logic         design_change,       mutant_change;
  logic [15:0]  design_cycle_gray,   mutant_cycle_gray;

  rx_timing u_design (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .in_valid(in_valid),
    .char_class(char_class), .hsync(hsync), .vsync(vsync),
    .params(design_params), .params_valid(design_params_valid),
    .change(design_change), .cycle_gray(design_cycle_gray)
  );

  rx_timing_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .in_valid(in_valid),
    .char_class(char_class), .hsync(hsync), .vsync(vsync),
    .params(mutant_params), .params_valid(mutant_params_valid),
    .change(mutant_change), .cycle_gray(mutant_cycle_gray)
  );

  // Function mode, both copies in reset at the start
  initial assume (!rst_n);

  always @* begin
    if (FUNCTION_MODE) begin
      assume (!test_mode);
    end
  end

  // Edges in reset
  reg       rst_n_last = 1'b0;
  reg [1:0] reset_edges = 2'd0;

  always @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always @* begin
    if (rst_n && !rst_n_last) begin
      assume (reset_edges >= RESET_EDGES);
    end
  end

  // Outputs equal at every edge
  always @* begin
    assert (design_params == mutant_params);
    assert (design_params_valid == mutant_params_valid);
    assert (design_change == mutant_change);
    assert (design_cycle_gray == mutant_cycle_gray);
  end

endmodule
