module dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic        sym_first,
  input  logic        sym_last,
  output logic        sym_ready,

  output logic [3:0]  ld_valid,
  output logic [31:0] ld_data,
  output logic        ld_first,
  output logic        ld_last,
  input  logic [3:0]  ld_credit,

  output logic        in_frame,
  output logic        count_frame_in,
  output logic        count_dropped,
  output logic        count_short,
  output logic        count_cut,
  output logic        count_in_stall
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FILL
  } frame_state_t;

  logic              port_valid;
  logic [31:0]       port_data;
  logic              port_first;
  logic              port_last;
  logic              port_ready;
  logic              push;
  logic              pop;

  logic [1:0]        startup_count;
  logic              started;

  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        occupancy;
  logic [2:0]        occupancy_next;
  logic [33:0]       entry [DEPTH];
  logic              head_valid;
  logic [31:0]       head_data;
  logic              head_first;
  logic              head_last;

  frame_state_t      state;
  frame_state_t      state_next;
  logic [8:0]        index;
  logic [8:0]        index_next;
  logic [1:0]        engine;
  logic [1:0]        engine_next;
  logic [3:0][1:0]   owed;
  logic              credit_ok;
  logic              stalled;

  logic              arrival_open;
  logic [8:0]        arrival_index;
  logic [2:0]        openers_waiting;

  logic              send;
  logic              send_zero;
  logic              send_first;
  logic              send_last;
  logic              event_frame_in;
  logic              event_dropped;
  logic              event_short;
  logic              event_cut;
  logic              ld_clk;

  // port flops, nothing in front of them because the inputs arrive late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= sym_valid;
      port_data  <= sym_data;
      port_first <= sym_first;
      port_last  <= sym_last;
      port_ready <= sym_ready;
    end
  end

  assign push = port_valid && port_ready;

  // hold sym_ready low for 3 edges after reset so every engine synchronizer has released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 2'd1;
    end
  end

  assign started = (startup_count == 2'd3);

  // skid fifo
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [33:0] entry_bits;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_bits <= '0;
      end else begin
        entry_bits <= {port_first, port_last, port_data};
      end
    end

    assign entry[slot] = entry_bits;
  end

  assign head_valid = (occupancy != 3'd0);
  assign {head_first, head_last, head_data} = entry[read_pointer];
  assign occupancy_next = occupancy + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy_next;
    end
  end

  // sym_ready is a flop, so keep room for the word in the port flops, one in flight and one more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= started && !stalled && (occupancy_next + 3'(sym_ready) <= 3'd3);
    end
  end

  // framing by count
  assign credit_ok = (owed[engine] != 2'd2);
  assign stalled = (state_next == FILL) || (state == IDLE && head_valid && head_first && !credit_ok);

  always_comb begin
    state_next  = state;
    index_next  = index;
    engine_next = engine;
    pop         = 1'b0;
    send        = 1'b0;
    send_zero   = 1'b0;
    send_first  = 1'b0;
    send_last   = 1'b0;

    case (state)
      IDLE: begin
        if (head_valid && !head_first) begin
          pop = 1'b1;
        end else if (head_valid && credit_ok) begin
          pop        = 1'b1;
          send       = 1'b1;
          send_first = 1'b1;
          index_next = 9'd1;
          state_next = LOAD;
          if (head_last) begin
            state_next = FILL;
          end
        end
      end

      LOAD: begin
        if (head_valid) begin
          send       = 1'b1;
          send_last  = (index == 9'd511);
          index_next = index + 9'd1;
          if (head_first) begin
            send_zero  = 1'b1;
            state_next = FILL;
          end else begin
            pop = 1'b1;
            if (head_last) begin
              state_next = FILL;
            end
          end
          if (index == 9'd511) begin
            state_next  = IDLE;
            engine_next = engine + 2'd1;
          end
        end
      end

      default: begin
        send       = 1'b1;
        send_zero  = 1'b1;
        send_last  = (index == 9'd511);
        index_next = index + 9'd1;
        if (index == 9'd511) begin
          state_next  = IDLE;
          engine_next = engine + 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      index  <= '0;
      engine <= '0;
    end else begin
      state  <= state_next;
      index  <= index_next;
      engine <= engine_next;
    end
  end

  // framing in transfer order
  // The outcome of a symbol depends only on the symbols transferred before it, so it is decided as the
  // symbol leaves the port flops, and no count waits behind a fill or a credit wait ahead of it.
  assign event_frame_in = push && port_first;
  assign event_cut      = push && port_first && arrival_open;
  assign event_dropped  = push && !port_first && !arrival_open;
  assign event_short    = push && port_last && (port_first || (arrival_open && arrival_index != 9'd511));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_open  <= 1'b0;
      arrival_index <= '0;
    end else if (push) begin
      if (port_first) begin
        arrival_open  <= !port_last;
        arrival_index <= 9'd1;
      end else if (arrival_open) begin
        arrival_open  <= !port_last && arrival_index != 9'd511;
        arrival_index <= arrival_index + 9'd1;
      end
    end
  end

  // openers transferred and not yet sent to an engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      openers_waiting <= '0;
    end else begin
      openers_waiting <= openers_waiting + 3'(event_frame_in) - 3'(send_first);
    end
  end

  assign in_frame = (state != IDLE) || (openers_waiting != 3'd0) || event_frame_in;

  // slots in use per engine, two after reset
  for (genvar e = 0; e < 4; e++) begin : g_credit
    logic taken;

    assign taken = send_first && engine == 2'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed[e] <= '0;
      end else if (taken && !ld_credit[e]) begin
        owed[e] <= owed[e] + 2'd1;
      end else if (!taken && ld_credit[e]) begin
        owed[e] <= owed[e] - 2'd1;
      end
    end
  end

  // load bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        ld_valid[e] <= send && engine == 2'(e);
      end
    end
  end

  clock_gate u_ld_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (ld_clk)
  );

  always_ff @(posedge ld_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_data  <= '0;
      ld_first <= 1'b0;
      ld_last  <= 1'b0;
    end else begin
      ld_data  <= send_zero ? 32'd0 : head_data;
      ld_first <= send_first;
      ld_last  <= send_last;
    end
  end

  // event strobes for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame_in <= 1'b0;
      count_dropped  <= 1'b0;
      count_short    <= 1'b0;
      count_cut      <= 1'b0;
      count_in_stall <= 1'b0;
    end else begin
      count_frame_in <= event_frame_in;
      count_dropped  <= event_dropped;
      count_short    <= event_short;
      count_cut      <= event_cut;
      count_in_stall <= port_valid && !port_ready;
    end
  end

endmodule
