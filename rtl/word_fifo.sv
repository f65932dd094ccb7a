// Word FIFO from the receive clock to the link clock in one 256 x 32 SRAM.
// Pointers cross as Gray codes through two-flop synchronizers and are
// published one edge after the SRAM access they cover. The writer checks
// wr_free before it starts a packet, and a write to a full FIFO is dropped.
// wr_open is low while the write side is closed by a clear and its restart,
// so the writer can wait there instead of taking the FIFO for full.
module word_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic [31:0] wr_data,
  input  logic        wr_en,
  output logic [8:0]  wr_free,
  output logic        wr_open,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic [8:0]  rd_count,

  input  logic        test_mode
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Published pointers
  logic [8:0] wr_gray;
  logic [8:0] rd_gray;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------
  logic [8:0]  wr_ptr;
  logic [8:0]  wr_written;
  logic [8:0]  rd_gray_synced;
  logic [8:0]  rd_ptr_at_writer;
  logic [8:0]  words_used;
  logic [2:0]  clear_tail;
  logic        writing;
  logic        accept;
  logic [31:0] sram_wr_data;
  logic [7:0]  sram_wr_addr;
  logic        sram_wr_en;
  logic        write_clk;

  for (genvar i = 0; i < 9; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_synced[i])
    );
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_at_writer <= '0;
    end else begin
      rd_ptr_at_writer <= from_gray(rd_gray_synced);
    end
  end

  // Restart after a clear
  // For three edges after wr_clear falls the synchronized read pointer can
  // still show a value from before the reader was cleared, and a stale zero
  // would later turn into a false full. We ignore it until then.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      clear_tail <= '0;
      writing    <= 1'b1;
    end else begin
      clear_tail <= {clear_tail[1:0], wr_clear};
      writing    <= ~wr_clear & (writing | (~|clear_tail & (rd_ptr_at_writer == 9'd0)));
    end
  end

  assign words_used = wr_ptr - rd_ptr_at_writer;
  assign wr_open    = writing & ~wr_clear;
  assign wr_free    = wr_open ? 9'd256 - words_used : 9'd0;
  assign accept     = wr_en & wr_open & ~words_used[8];

  // Pointer
  // A write is published one edge after the SRAM write. A clear reaches the
  // published pointer at the first edge, so that the reader has the zero
  // before the acknowledge can fall, even when wr_clear lasts two edges.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr     <= '0;
      wr_written <= '0;
      wr_gray    <= '0;
    end else if (wr_clear) begin
      wr_ptr     <= '0;
      wr_written <= '0;
      wr_gray    <= '0;
    end else begin
      wr_ptr     <= wr_ptr + {8'd0, accept};
      wr_written <= wr_ptr;
      wr_gray    <= to_gray(wr_written);
    end
  end

  // SRAM write registers
  clock_gate u_write_gate (
    .clk         (wr_clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      sram_wr_data <= '0;
      sram_wr_addr <= '0;
    end else begin
      sram_wr_data <= wr_data;
      sram_wr_addr <= wr_ptr[7:0];
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      sram_wr_en <= 1'b0;
    end else begin
      sram_wr_en <= accept;
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  logic [8:0]  rd_ptr;
  logic [8:0]  rd_done;
  logic [8:0]  wr_gray_synced;
  logic [8:0]  wr_ptr_at_reader;
  logic        read_hold;
  logic        blocked;
  logic        read_issue;
  logic        read_pending;
  logic [31:0] sram_rd_data;
  logic [3:0]  capture_clk;

  for (genvar i = 0; i < 9; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_synced[i])
    );
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_ptr_at_reader <= '0;
    end else begin
      wr_ptr_at_reader <= from_gray(wr_gray_synced);
    end
  end

  // Clear and restart
  // After rd_clear falls we read nothing until the writer's cleared pointer
  // has arrived.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= rd_clear | (read_hold & (wr_ptr_at_reader != 9'd0));
    end
  end

  assign blocked    = rd_clear | read_hold;
  assign rd_count   = blocked ? 9'd0 : wr_ptr_at_reader - rd_ptr;
  // The reader pops only words that rd_count shows, so the SRAM enable needs
  // no empty compare in front of the macro's setup time.
  assign read_issue = rd_en & ~blocked;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_done <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_ptr  <= '0;
      rd_done <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr + {8'd0, read_issue};
      rd_done <= rd_ptr;
      rd_gray <= to_gray(rd_done);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_pending <= read_issue;
      rd_valid     <= read_pending & ~rd_clear;
    end
  end

  // SRAM and capture registers at its output
  sram_2p u_sram (
    .wr_clk    (wr_clk),
    .wr_en     (sram_wr_en),
    .wr_addr   (sram_wr_addr),
    .wr_data   (sram_wr_data),
    .rd_clk    (rd_clk),
    .rd_en     (read_issue),
    .rd_addr   (rd_ptr[7:0]),
    .rd_data   (sram_rd_data),
    .test_mode (test_mode)
  );

  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic [7:0] captured;

    clock_gate u_capture_gate (
      .clk         (rd_clk),
      .enable      (read_pending),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[k])
    );

    always_ff @(posedge capture_clk[k] or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        captured <= '0;
      end else begin
        captured <= sram_rd_data[8*k +: 8];
      end
    end

    assign rd_data[8*k +: 8] = captured;
  end

endmodule
