# Delay clock gate of rx_deskew as a clock enable. ungate.py does not fit here,
# because the reset branch of the delay flops holds a loop of its own.
s/^  logic delay_clk;$/  logic delay_clk_enable;/
/^  clock_gate u_delay_gate ($/,/^  );$/c\
  assign delay_clk_enable = load_delays | test_mode;
s/^  always_ff @(posedge delay_clk or negedge rst_n) begin$/  always_ff @(posedge clk or negedge rst_n) begin/
s/^      delay <= delay_next;$/      if (delay_clk_enable) delay <= delay_next;/
