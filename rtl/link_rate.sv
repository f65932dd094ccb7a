// Stream rate measurement for the link. We sample the synchronized clk_rx
// cycle counter every 8,192 link clocks, and every finished window gives
// Mvid = 8 x (rx cycles in the window) against the fixed Nvid of 32,768.
// Each eighth of a window is also checked against Mvid, so that a large step
// of the stream clock is seen well before the window ends.
// The fill accumulator hands the packer 52 or 53 (at 4K60) valid symbols per
// TU so that the average is exact, and a serial multiply and divide turns N,
// CTS and Mvid into Maud, carrying the remainder from one result to the next
// whenever it is below the CTS of the next.
module link_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] rx_cycle_gray,
  input  logic        timing_change,
  input  logic        align_lost,
  input  logic [39:0] acr,
  input  logic        acr_update,
  input  logic        tu_start,
  input  logic        fill_load,
  output logic [23:0] mvid,
  output logic [23:0] maud,
  output logic        mvid_ready,
  output logic        rate_change,
  output logic        rx_stopped,
  output logic [6:0]  tu_symbols
);

  localparam int WINDOW_LAST = 8191;
  localparam int PART_LAST = 1023;
  localparam int SETTLE_START = 8176;
  localparam int MULTIPLY_STEPS = 19;
  localparam int DIVIDE_STEPS = 42;

  // Counter crossing
  logic [15:0] cycle_synced;
  logic [15:0] cycle_previous;
  logic [15:0] cycle_binary;
  logic [15:0] cycle_count;

  for (genvar i = 0; i < 16; i++) begin : g_cycle_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_cycle_gray[i]),
      .q     (cycle_synced[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_gray_to_binary
    assign cycle_binary[i] = ^(cycle_synced >> i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_previous <= '0;
      cycle_count    <= '0;
    end else begin
      cycle_previous <= cycle_synced;
      cycle_count    <= cycle_binary;
    end
  end

  // Stopped receive clock
  // Until the synchronized counter first moves after reset, the limit is 512
  // clocks instead of 64 and the window waits. The receive counter first
  // changes up to five clk_rx cycles after the reset release, which is 216
  // link clocks at 3.125 MHz.
  // rx_stopped comes from a flop of its own, because cfg_regs takes it under
  // a reset that does not clear this unit.
  logic       cycle_moved;
  logic [9:0] still_count;
  logic       still_last;

  assign still_last = cycle_moved ? (still_count == 10'd63) : (still_count == 10'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_moved <= 1'b0;
      still_count <= '0;
      rx_stopped  <= 1'b0;
    end else if (cycle_synced != cycle_previous) begin
      cycle_moved <= 1'b1;
      still_count <= '0;
      rx_stopped  <= 1'b0;
    end else if (!rx_stopped) begin
      still_count <= still_count + 10'd1;
      rx_stopped  <= still_last;
    end
  end

  // Measurement window
  logic        restart;
  logic [12:0] window_count;
  logic        window_end;
  logic        part_last;
  logic        before_window_end;
  logic        before_part_end;
  logic        window_valid;
  logic        window_sample;
  logic [15:0] window_base;
  logic        window_base_clk;
  logic        window_done;
  logic        window_take;
  logic [15:0] window_cycles;
  logic        window_cycles_clk;

  assign restart       = timing_change | align_lost | rate_change | rx_stopped;
  assign window_sample = restart | window_end;
  assign window_take   = window_end & window_valid & ~restart;

  assign before_window_end = (window_count == 13'(WINDOW_LAST - 1));
  assign before_part_end   = (window_count[9:0] == 10'(PART_LAST - 1));

  // After reset the count waits 16 clocks short of a window end until the
  // synchronized counter first moves. That first end only takes the start
  // sample, so the first Mvid comes one window after the counter starts.
  // window_end and part_last are decoded from the count one cycle early and
  // registered, because they drive clock-gate enables and a gate's clock
  // arrives ahead of the count flops. Both are low after reset and after a
  // restart, since neither SETTLE_START nor 0 is the last count of a window
  // or of a part, and both hold while the count waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 13'(SETTLE_START);
      window_end   <= 1'b0;
      part_last    <= 1'b0;
      window_valid <= 1'b0;
      window_done  <= 1'b0;
    end else begin
      window_done <= window_take;
      window_end  <= ~restart & (cycle_moved ? before_window_end : window_end);
      part_last   <= ~restart & (cycle_moved ? before_part_end : part_last);
      if (restart) begin
        window_count <= '0;
        window_valid <= 1'b1;
      end else if (cycle_moved) begin
        window_count <= window_count + 13'd1;
        if (window_end) begin
          window_valid <= 1'b1;
        end
      end
    end
  end

  clock_gate u_window_base_gate (
    .clk         (clk),
    .enable      (window_sample),
    .test_enable (test_mode),
    .gated_clk   (window_base_clk)
  );

  always_ff @(posedge window_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= '0;
    end else begin
      window_base <= cycle_count;
    end
  end

  clock_gate u_window_cycles_gate (
    .clk         (clk),
    .enable      (window_take),
    .test_enable (test_mode),
    .gated_clk   (window_cycles_clk)
  );

  always_ff @(posedge window_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
    end else begin
      window_cycles <= cycle_count - window_base;
    end
  end

  // Part windows
  // The count of a part window may be two off the true value at the two
  // samples, 128 in Mvid units, so a part that differs from Mvid by more than
  // Mvid/16 + 128 is a rate change. Smaller steps wait for the whole window.
  logic        part_end;
  logic        part_base_clk;
  logic [10:0] part_base;
  logic        part_done;
  logic [10:0] part_cycles;
  logic        part_cycles_clk;

  assign part_end = part_last & ~restart;

  clock_gate u_part_base_gate (
    .clk         (clk),
    .enable      (restart | part_end),
    .test_enable (test_mode),
    .gated_clk   (part_base_clk)
  );

  always_ff @(posedge part_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_base <= '0;
    end else begin
      part_base <= cycle_count[10:0];
    end
  end

  clock_gate u_part_cycles_gate (
    .clk         (clk),
    .enable      (part_end),
    .test_enable (test_mode),
    .gated_clk   (part_cycles_clk)
  );

  always_ff @(posedge part_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_cycles <= '0;
    end else begin
      part_cycles <= cycle_count[10:0] - part_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_done <= 1'b0;
    end else begin
      part_done <= part_end;
    end
  end

  // Window history
  // Running sums of the last two, four and eight windows are kept next to
  // the history. A restart clears all of them, so each sum is exact as soon
  // as that many windows have passed.
  logic        measure_apply;
  logic        history_clk;
  logic [15:0] history [8];
  logic [16:0] sum_two;
  logic [17:0] sum_four;
  logic [18:0] sum_eight;
  logic [3:0]  windows_seen;

  assign measure_apply = window_done & ~restart;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (measure_apply | restart),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= '0;
      end
      sum_two      <= '0;
      sum_four     <= '0;
      sum_eight    <= '0;
      windows_seen <= '0;
    end else if (restart) begin
      for (int i = 0; i < 8; i++) begin
        history[i] <= '0;
      end
      sum_two      <= '0;
      sum_four     <= '0;
      sum_eight    <= '0;
      windows_seen <= '0;
    end else begin
      history[0] <= window_cycles;
      for (int i = 1; i < 8; i++) begin
        history[i] <= history[i - 1];
      end
      sum_two      <= sum_two + {1'b0, window_cycles} - {1'b0, history[1]};
      sum_four     <= sum_four + {2'd0, window_cycles} - {2'd0, history[3]};
      sum_eight    <= sum_eight + {3'd0, window_cycles} - {3'd0, history[7]};
      windows_seen <= windows_seen[3] ? windows_seen : windows_seen + 4'd1;
    end
  end

  // Scaled Mvid
  logic        select_pending;
  logic        mvid_pending;
  logic [18:0] mvid_selected;
  logic        mvid_selected_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_pending <= 1'b0;
      mvid_pending   <= 1'b0;
    end else begin
      select_pending <= measure_apply;
      mvid_pending   <= select_pending & ~restart;
    end
  end

  clock_gate u_mvid_selected_gate (
    .clk         (clk),
    .enable      (select_pending),
    .test_enable (test_mode),
    .gated_clk   (mvid_selected_clk)
  );

  always_ff @(posedge mvid_selected_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvid_selected <= '0;
    end else if (windows_seen[3]) begin
      mvid_selected <= sum_eight;
    end else if (windows_seen[2]) begin
      mvid_selected <= {sum_four, 1'b0};
    end else if (windows_seen[1]) begin
      mvid_selected <= {sum_two, 2'b0};
    end else begin
      mvid_selected <= {history[0], 3'b0};
    end
  end

  // Mvid update and rate change
  // The change test compares the newest single window, scaled by 8, with
  // the Mvid in use, so it reacts within one window.
  logic [19:0] window_scaled;
  logic [20:0] fill_step;
  logic        mvid_update;
  logic        mvid_clk;
  logic        rate_jump;
  logic [19:0] part_scaled;
  logic [19:0] part_tolerance;
  logic        part_apply;
  logic        part_jump;

  assign mvid_update   = mvid_pending & ~restart;
  assign window_scaled = {1'b0, window_cycles, 3'd0};
  assign rate_jump     = (window_scaled > {1'b0, mvid[18:0]} + 20'd16) |
                         ({1'b0, mvid[18:0]} > window_scaled + 20'd16);

  assign part_apply     = part_done & ~restart;
  assign part_scaled    = {3'd0, part_cycles, 6'd0};
  assign part_tolerance = {5'd0, mvid[18:4]} + 20'd128;
  assign part_jump      = (part_scaled > {1'b0, mvid[18:0]} + part_tolerance) |
                          ({1'b0, mvid[18:0]} > part_scaled + part_tolerance);

  clock_gate u_mvid_gate (
    .clk         (clk),
    .enable      (mvid_update),
    .test_enable (test_mode),
    .gated_clk   (mvid_clk)
  );

  always_ff @(posedge mvid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvid      <= '0;
      fill_step <= '0;
    end else begin
      mvid      <= {5'd0, mvid_selected};
      fill_step <= {1'b0, mvid_selected, 1'b0} + {2'd0, mvid_selected};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mvid_ready  <= 1'b0;
      rate_change <= 1'b0;
    end else begin
      rate_change <= mvid_ready & ((measure_apply & rate_jump) | (part_apply & part_jump));
      if (restart | (measure_apply & rate_jump) | (mvid_ready & part_apply & part_jump)) begin
        mvid_ready <= 1'b0;
      end else if (mvid_update) begin
        mvid_ready <= 1'b1;
      end
    end
  end

  // Fill bases for the frame
  logic [9:0] step_whole;
  logic [6:0] step_base;
  logic [6:0] step_base_plus;
  logic [6:0] fill_base;
  logic [6:0] fill_base_plus;
  logic [10:0] fill_fraction;
  logic       fill_frame_clk;

  assign step_whole = fill_step[20:11];

  always_comb begin
    if (step_whole[9:6] != 4'd0) begin
      step_base      = 7'd64;
      step_base_plus = 7'd64;
    end else begin
      step_base      = {1'b0, step_whole[5:0]};
      step_base_plus = {1'b0, step_whole[5:0]} + 7'd1;
    end
  end

  clock_gate u_fill_frame_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (test_mode),
    .gated_clk   (fill_frame_clk)
  );

  always_ff @(posedge fill_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_base      <= '0;
      fill_base_plus <= '0;
      fill_fraction  <= '0;
    end else begin
      fill_base      <= step_base;
      fill_base_plus <= step_base_plus;
      fill_fraction  <= fill_step[10:0];
    end
  end

  // Fill accumulator
  // This add and select is the one-cycle loop of the unit: keep it to the
  // 11-bit add and the 2:1 select of the precomputed bases.
  logic [11:0] fill_sum;
  logic [10:0] fill_accumulator;
  logic [10:0] accumulator_next;
  logic [6:0]  symbols_next;
  logic        fill_clk;

  assign fill_sum = {1'b0, fill_accumulator} + {1'b0, fill_fraction};

  always_comb begin
    if (fill_load) begin
      accumulator_next = fill_step[10:0];
      symbols_next     = step_base;
    end else begin
      accumulator_next = fill_sum[10:0];
      symbols_next     = fill_sum[11] ? fill_base_plus : fill_base;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load | tu_start),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_accumulator <= '0;
      tu_symbols       <= '0;
    end else begin
      fill_accumulator <= accumulator_next;
      tu_symbols       <= symbols_next;
    end
  end

  // Maud request
  logic maud_request;
  logic divider_busy;
  logic divider_start;

  assign divider_start = maud_request & ~divider_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maud_request <= 1'b0;
    end else if (mvid_update | acr_update) begin
      maud_request <= 1'b1;
    end else if (divider_start) begin
      maud_request <= 1'b0;
    end
  end

  // Serial multiply and divide
  // The product register holds 4 x N x Mvid + remainder. The carried
  // remainder is loaded at bit 19, where the 19 right shifts of the
  // multiply bring it down to bit 0.
  logic        cts_zero;
  logic [19:0] remainder_carried;
  logic        divider_multiply;
  logic [5:0]  divider_step;
  logic        divider_last;
  logic [19:0] divider_cts;
  logic [21:0] divider_multiplicand;
  logic        divider_operands_clk;
  logic [41:0] product;
  logic [41:0] product_next;
  logic [23:0] partial_sum;
  logic [20:0] trial;
  logic [19:0] remainder;
  logic [19:0] remainder_next;
  logic        product_clk;
  logic        maud_load;
  logic [23:0] maud_next;
  logic        maud_clk;

  assign cts_zero     = (acr[19:0] == 20'd0);
  assign divider_last = divider_multiply ? (divider_step == 6'(MULTIPLY_STEPS - 1))
                                         : (divider_step == 6'(DIVIDE_STEPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy     <= 1'b0;
      divider_multiply <= 1'b0;
      divider_step     <= '0;
      maud_load        <= 1'b0;
    end else begin
      maud_load <= divider_busy & ~divider_multiply & divider_last;
      if (divider_start) begin
        divider_busy     <= ~cts_zero;
        divider_multiply <= 1'b1;
        divider_step     <= '0;
      end else if (divider_busy) begin
        if (divider_last) begin
          divider_step     <= '0;
          divider_multiply <= 1'b0;
          divider_busy     <= divider_multiply;
        end else begin
          divider_step <= divider_step + 6'd1;
        end
      end
    end
  end

  clock_gate u_divider_operands_gate (
    .clk         (clk),
    .enable      (divider_start),
    .test_enable (test_mode),
    .gated_clk   (divider_operands_clk)
  );

  always_ff @(posedge divider_operands_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_cts          <= '0;
      divider_multiplicand <= '0;
    end else begin
      divider_cts          <= acr[19:0];
      divider_multiplicand <= {acr[39:20], 2'd0};
    end
  end

  assign partial_sum = {1'b0, product[41:19]} + (product[0] ? {2'd0, divider_multiplicand} : 24'd0);
  assign trial       = {remainder, product[41]} - {1'b0, divider_cts};

  // The remainder is a fraction of the CTS it came from. Below the CTS of the
  // next division it adds less than one count, so it is carried and the mean
  // stays exact while CTS dithers. A larger one is dropped, because a
  // remainder of CTS 594,000 carried into CTS 1,000 could add up to 594.
  assign remainder_carried = (remainder < acr[19:0]) ? remainder : 20'd0;

  // A zero CTS gives Maud 0 and drops the carried remainder
  always_comb begin
    if (divider_start & cts_zero) begin
      product_next   = '0;
      remainder_next = '0;
    end else if (divider_start) begin
      product_next   = {3'd0, remainder_carried, mvid[18:0]};
      remainder_next = remainder;
    end else if (divider_multiply) begin
      product_next   = {partial_sum, product[18:1]};
      remainder_next = '0;
    end else if (!trial[20]) begin
      product_next   = {product[40:0], 1'b1};
      remainder_next = trial[19:0];
    end else begin
      product_next   = {product[40:0], 1'b0};
      remainder_next = {remainder[18:0], product[41]};
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (divider_start | divider_busy),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product   <= '0;
      remainder <= '0;
    end else begin
      product   <= product_next;
      remainder <= remainder_next;
    end
  end

  // Maud result, saturated at 24 bits
  always_comb begin
    if (divider_start & cts_zero) begin
      maud_next = '0;
    end else if (product[41:24] != 18'd0) begin
      maud_next = 24'hFF_FFFF;
    end else begin
      maud_next = product[23:0];
    end
  end

  clock_gate u_maud_gate (
    .clk         (clk),
    .enable      (maud_load | (divider_start & cts_zero)),
    .test_enable (test_mode),
    .gated_clk   (maud_clk)
  );

  always_ff @(posedge maud_clk or negedge rst_n) begin
    if (!rst_n) begin
      maud <= '0;
    end else begin
      maud <= maud_next;
    end
  end

endmodule
