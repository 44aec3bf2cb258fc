module decision_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [3:0]  write_lane,
  input  logic [1:0]  write_bits,
  input  logic        read_next,
  output logic [31:0] read_word
);

  // Lane k holds the decisions of steps k, 16 + k, ..., 496 + k as a shift
  // register, with the oldest entry at its head. This relies on the engine's
  // decision order: two steps of one lane are further apart than a window,
  // so each lane is written in ascending step order. A write shifts one lane,
  // and taking a word shifts all sixteen, which needs neither a hold mux nor
  // a read mux.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic             lane_clk;
    logic [31:0][1:0] entries;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (read_next || (write_valid && write_lane == 4'(lane))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        entries <= {write_bits, entries[31:1]};
      end
    end

    assign read_word[2*lane +: 2] = entries[0];
  end

endmodule
