module collector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      dec_valid,
  input  logic [3:0][8:0] dec_step,
  input  logic [3:0][1:0] dec_bits,
  input  logic [3:0]      dec_done,
  output logic [3:0]      buffer_full,

  output logic            out_valid,
  output logic [31:0]     out_data,
  output logic            out_first,
  output logic            out_last,
  input  logic            out_ready,

  output logic            count_frame_out,
  output logic            count_out_stall
);

  logic [3:0]       capture_valid;
  logic [3:0][3:0]  capture_lane;
  logic [3:0][1:0]  capture_bits;
  logic [3:0]       capture_done;
  logic [3:0][31:0] buffer_word;

  logic [1:0]       read_engine;
  logic [4:0]       read_row;
  logic [31:0]      read_word;
  logic             issue;

  logic             fetch_valid;
  logic [31:0]      fetch_data;
  logic             fetch_first;
  logic             fetch_last;
  logic             fetch_load;
  logic             fetch_clk;

  logic             skid_valid;
  logic [31:0]      skid_data;
  logic             skid_first;
  logic             skid_last;
  logic             out_load;

  logic [1:0]       release_engine;

  // decision capture, next to the buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_lane  <= '0;
      capture_bits  <= '0;
      capture_done  <= '0;
    end else begin
      capture_valid <= dec_valid;
      capture_lane  <= {dec_step[3][3:0], dec_step[2][3:0], dec_step[1][3:0], dec_step[0][3:0]};
      capture_bits  <= dec_bits;
      capture_done  <= dec_done;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_buffer
    decision_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (capture_valid[e]),
      .write_lane  (capture_lane[e]),
      .write_bits  (capture_bits[e]),
      .read_next   (issue && read_engine == 2'(e)),
      .read_word   (buffer_word[e])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_full[e] <= 1'b0;
      end else if (capture_done[e]) begin
        buffer_full[e] <= 1'b1;
      end else if (count_frame_out && release_engine == 2'(e)) begin
        buffer_full[e] <= 1'b0;
      end
    end
  end

  // read in dispatch order
  assign fetch_load = !fetch_valid || !skid_valid;
  assign issue = fetch_load && buffer_full[read_engine];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_engine <= '0;
      read_row    <= '0;
    end else if (issue) begin
      read_row <= read_row + 5'd1;
      if (read_row == 5'd31) begin
        read_engine <= read_engine + 2'd1;
      end
    end
  end

  assign read_word = buffer_word[read_engine];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= issue;
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // word 31 drops the decisions of tail steps 510 and 511
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data  <= '0;
      fetch_first <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_data  <= (read_row == 5'd31) ? {4'd0, read_word[27:0]} : read_word;
      fetch_first <= (read_row == 5'd0);
      fetch_last  <= (read_row == 5'd31);
    end
  end

  // output register and skid, out_ready only steers flops
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        out_data   <= skid_data;
        out_first  <= skid_first;
        out_last   <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= fetch_valid;
        out_data  <= fetch_data;
        out_first <= fetch_first;
        out_last  <= fetch_last;
      end
    end else if (fetch_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid follows the fetch register while it is empty, which is the only
  // time it can be filled, so that out_ready reaches none of its 34 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= '0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else if (!skid_valid) begin
      skid_data  <= fetch_data;
      skid_first <= fetch_first;
      skid_last  <= fetch_last;
    end
  end

  // release in dispatch order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame_out <= 1'b0;
      count_out_stall <= 1'b0;
      release_engine  <= '0;
    end else begin
      count_frame_out <= out_valid && out_ready && out_last;
      count_out_stall <= out_valid && !out_ready;
      if (count_frame_out) begin
        release_engine <= release_engine + 2'd1;
      end
    end
  end

endmodule
