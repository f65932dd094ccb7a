// ACR crossing against a copy with the request synchronizer output inverted,
// clk_rx and clk_link free, both sides reset from one input as in h2dp_top
module acr_sync_miter #(
  parameter int SPACING       = 6,
  parameter int SETTLE_EDGES  = 2,
  parameter bit RELEASE_ORDER = 1'b1,
  parameter int STILL_EDGES   = 0
) (
  input logic        clk_rx,
  input logic        clk_link,
  input logic        both_rst_n,
  input logic [39:0] rx_acr
);

  // Reset synchronizers of both sides, function mode
  logic rx_crossing_rst_n;
  logic link_crossing_rst_n;

  reset_sync u_rx_any_reset (
    .clk(clk_rx), .rst_n_in(both_rst_n), .test_mode(1'b0), .rst_n_out(rx_crossing_rst_n)
  );

  reset_sync u_link_any_reset (
    .clk(clk_link), .rst_n_in(both_rst_n), .test_mode(1'b0), .rst_n_out(link_crossing_rst_n)
  );

  // Crossings
  // acr_sync.sby elaborates both at WIDTH 40 (read_slang -G), as u_acr_crossing.
  logic [39:0] design_acr,    mutant_acr;
  logic        design_update, mutant_update;

  sync_handshake u_design (
    .src_clk(clk_rx), .src_rst_n(rx_crossing_rst_n), .src_data(rx_acr), .test_mode(1'b0),
    .dst_clk(clk_link), .dst_rst_n(link_crossing_rst_n),
    .dst_data(design_acr), .dst_update(design_update)
  );

  sync_handshake_mutant u_mutant (
    .src_clk(clk_rx), .src_rst_n(rx_crossing_rst_n), .src_data(rx_acr), .test_mode(1'b0),
    .dst_clk(clk_link), .dst_rst_n(link_crossing_rst_n),
    .dst_data(mutant_acr), .dst_update(mutant_update)
  );

  initial assume (!both_rst_n);

  // Previous step
  reg        rx_last;
  reg        link_last;
  reg        rx_rst_n_last = 1'b0;
  reg        link_rst_n_last = 1'b0;
  reg [39:0] acr_last;
  wire       rx_rise   = clk_rx && !rx_last;
  wire       link_rise = clk_link && !link_last;

  always @($global_clock) begin
    rx_last         <= clk_rx;
    link_last       <= clk_link;
    rx_rst_n_last   <= rx_crossing_rst_n;
    link_rst_n_last <= link_crossing_rst_n;
    acr_last        <= rx_acr;
  end

  // A clk_link edge between any two clk_rx edges
  reg link_between = 1'b1;

  always @($global_clock) begin
    if (rx_rise) begin
      link_between <= 1'b0;
    end else if (link_rise) begin
      link_between <= 1'b1;
    end
  end

  always @* begin
    if (rx_rise) begin
      assume (link_between);
    end
  end

  // Link side out of reset no later than the receive side
  always @* begin
    if (RELEASE_ORDER) begin
      assume (link_crossing_rst_n || !rx_crossing_rst_n);
    end
  end

  // rx_acr is a clk_rx register. Once the receive side is out of reset it
  // changes only SPACING or more clk_rx edges after the releasing edge or
  // after its last change.
  reg [3:0] rx_edges = 4'd0;
  wire      acr_change = rx_acr != acr_last;

  always @($global_clock) begin
    if (!rx_rst_n_last || acr_change) begin
      rx_edges <= 4'd0;
    end else if (rx_rise && rx_edges != 4'd15) begin
      rx_edges <= rx_edges + 4'd1;
    end
  end

  always @* begin
    if (!rx_rise) begin
      assume (!acr_change);
    end else if (rx_rst_n_last && acr_change) begin
      assume ({1'b0, rx_edges} + 5'd1 >= SPACING);
    end
  end

  // clk_link edges that find the link side out of reset
  reg [1:0] link_edges = 2'd0;

  always @($global_clock) begin
    if (!link_crossing_rst_n) begin
      link_edges <= 2'd0;
    end else if (link_rise && link_rst_n_last && link_edges != 2'd3) begin
      link_edges <= link_edges + 2'd1;
    end
  end

  // Link side outputs equal from the SETTLE_EDGES-th edge after the release.
  // With STILL_EDGES set, only link_acr is compared, once rx_acr has held
  // for that many clk_rx edges.
  wire settled = link_crossing_rst_n &&
                 {1'b0, link_edges} + {2'd0, link_rise && link_rst_n_last} >= SETTLE_EDGES;

  always @* begin
    if (STILL_EDGES == 0 && settled) begin
      assert (design_acr == mutant_acr);
      assert (design_update == mutant_update);
    end
    if (STILL_EDGES != 0 && settled && rx_edges >= STILL_EDGES) begin
      assert (design_acr == mutant_acr);
    end
  end

endmodule
