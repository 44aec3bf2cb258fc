`timescale 1ns/1ps

module pitta_idd_rules_tb;

  localparam int SYMBOLS = 512;
  localparam int COUNT_LATENCY = 16;
  localparam int HISTORY = 64;
  localparam int ACK_TIMEOUT = 40;
  localparam int PRINT_LIMIT = 25;

  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_COUNTER = 8'h10;
  localparam logic [7:0] ADDR_HOLDING = 8'h11;
  localparam logic [7:0] ADDR_FRAME_MAX = 8'h1E;

  // counters in register map order
  localparam int FRAMES_IN = 0;
  localparam int FRAMES_OUT = 1;
  localparam int SYMBOLS_DROPPED = 2;
  localparam int FRAMES_SHORT = 3;
  localparam int FRAMES_CUT = 4;
  localparam int IN_STALL = 5;
  localparam int OUT_STALL = 6;
  localparam int EVENTS = 7;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic sym_valid = 1'b0;
  logic [31:0] sym_data = '0;
  logic sym_first = 1'b0;
  logic sym_last = 1'b0;
  wire sym_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire out_first;
  wire out_last;
  logic out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [21:0] scan_out;

  pitta_idd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_ready(sym_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_ready(out_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 8.695;
  real reg_phase_ns;
  int errors = 0;

  longint cycle = 0;
  longint reg_edges = 0;
  event tick;

  // symbol source and own counts
  logic [33:0] offer [$];
  longint taken_at [$];
  bit out_hold = 1'b0;
  longint ready_edges = 0;
  longint total [EVENTS];
  longint history [EVENTS][HISTORY];
  longint clear_from [EVENTS];
  longint clear_to [EVENTS];
  bit framing = 1'b0;
  int position = 0;

  // last register access
  longint request_cycle = 0;
  longint floor_count [EVENTS];
  longint ceiling_count [EVENTS];
  bit ready_seen = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string counter_name(int c);
    case (c)
      FRAMES_IN: return "FRAMES_IN";
      FRAMES_OUT: return "FRAMES_OUT";
      SYMBOLS_DROPPED: return "SYMBOLS_DROPPED";
      FRAMES_SHORT: return "FRAMES_SHORT";
      FRAMES_CUT: return "FRAMES_CUT";
      IN_STALL: return "IN_STALL";
      default: return "OUT_STALL";
    endcase
  endfunction

  // framing outcomes at the symbol input

  function automatic void account(bit first, bit last);
    if (first) begin
      if (framing) total[FRAMES_CUT]++;
      total[FRAMES_IN]++;
      framing = 1'b1;
      position = 0;
    end else if (!framing) begin
      total[SYMBOLS_DROPPED]++;
      return;
    end
    if (position == SYMBOLS - 1) begin
      framing = 1'b0;
    end else if (last) begin
      total[FRAMES_SHORT]++;
      framing = 1'b0;
    end else begin
      position++;
    end
  endfunction

  function automatic void forget_core();
    offer.delete();
    taken_at.delete();
    framing = 1'b0;
    position = 0;
    for (int c = 0; c < EVENTS; c++) begin
      total[c] = 0;
      clear_from[c] = 0;
      clear_to[c] = 0;
      for (int i = 0; i < HISTORY; i++) history[c][i] = 0;
    end
  endfunction

  function automatic longint past(int c, longint at);
    return at <= 0 ? 0 : history[c][at % HISTORY];
  endfunction

  task automatic clk_side();
    bit fire;
    bit stall;
    bit delivered;
    bit blocked;
    bit ready;
    logic [33:0] word;
    forever begin
      @(negedge clk);
      if (rst_n && offer.size() != 0) begin
        sym_valid = 1'b1;
        {sym_last, sym_first, sym_data} = offer[0];
      end else begin
        sym_valid = 1'b0;
        sym_first = 1'b0;
        sym_last = 1'b0;
        sym_data = $urandom;
      end
      out_ready = !out_hold;
      word = {sym_last, sym_first, sym_data};
      ready = sym_ready;
      fire = sym_valid && sym_ready;
      stall = sym_valid && !sym_ready;
      delivered = out_valid && out_ready && out_last;
      blocked = out_valid && !out_ready;

      @(posedge clk);
      cycle++;
      if (rst_n) begin
        if (ready) ready_edges++;
        if (fire) begin
          void'(offer.pop_front());
          taken_at.push_back(cycle);
          account(word[32], word[33]);
        end
        if (stall) total[IN_STALL]++;
        if (delivered) total[FRAMES_OUT]++;
        if (blocked) total[OUT_STALL]++;
      end
      for (int c = 0; c < EVENTS; c++) history[c][cycle % HISTORY] = total[c];
      -> tick;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) @(tick);
  endtask

  task automatic wait_taken(int index);
    while (taken_at.size() <= index) @(tick);
  endtask

  task automatic wait_ready();
    longint mark;
    mark = ready_edges;
    while (ready_edges == mark) @(tick);
  endtask

  task automatic wait_stall();
    longint mark;
    do begin
      mark = ready_edges;
      @(tick);
    end while (ready_edges != mark);
  endtask

  task automatic queue_symbols(int count, bit first, bit last);
    repeat (count) offer.push_back({last, first, 32'($urandom)});
  endtask

  task automatic queue_frames(int count);
    for (int f = 0; f < count; f++)
      for (int n = 0; n < SYMBOLS; n++) offer.push_back({n == SYMBOLS - 1, n == 0, 32'($urandom)});
  endtask

  task automatic core_reset();
    @(negedge clk);
    #1.0;
    rst_n = 1'b0;
    forget_core();
    #160.0;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // register host

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value);
    longint mark;
    int edges;
    value = '0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;
    for (int c = 0; c < EVENTS; c++) floor_count[c] = past(c, cycle - COUNT_LATENCY);
    mark = ready_edges;
    for (edges = 0; edges < ACK_TIMEOUT && !reg_ack; edges++) begin
      @(posedge reg_clk);
      #1.0;
    end
    for (int c = 0; c < EVENTS; c++) ceiling_count[c] = total[c];
    ready_seen = ready_edges != mark;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for 0x%02h", ACK_TIMEOUT, address));
      reg_req = 1'b0;
      return;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    for (edges = 0; edges < ACK_TIMEOUT && reg_ack; edges++) begin
      @(posedge reg_clk);
      #1.0;
    end
    if (reg_ack) fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    reg_access(1'b0, address, 16'($urandom), value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  // A count is due 16 cycles after its event and cannot come before it, so a read made between the request and
  // the acknowledge lies between the own count 16 cycles before the request and the own count at the acknowledge.
  task automatic check_count(input int c, input longint expected, input string what);
    logic [15:0] low;
    longint low_bound;
    longint high_bound;
    longint value;
    read_register(8'(ADDR_COUNTER + 2 * c), low);
    low_bound = floor_count[c] - clear_to[c];
    if (low_bound < 0) low_bound = 0;
    high_bound = ceiling_count[c] - clear_from[c];
    value = low_bound + longint'(16'(low - 16'(low_bound)));
    if (expected >= 0 && (low_bound != expected || high_bound != expected))
      fail($sformatf("%s: own count of %s is %0d to %0d, the case plans %0d", what, counter_name(c), low_bound,
                     high_bound, expected));
    if (value > high_bound)
      fail($sformatf("%s: %s low half reads %0d, expected the count %s (read raised at cycle %0d)", what,
                     counter_name(c), low, low_bound == high_bound ? $sformatf("%0d", low_bound) :
                     $sformatf("%0d to %0d", low_bound, high_bound), request_cycle));
  endtask

  task automatic clear_counters();
    write_register(ADDR_CONTROL, 16'h0001);
    clear_from = floor_count;
    clear_to = ceiling_count;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                                 input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h under mask %04h", what, address, value,
                     expected, mask));
  endtask

  // test count_at_transfer

  task automatic held_for_credit();
    longint opener;
    core_reset();
    queue_frames(10);
    wait_taken(8 * SYMBOLS);
    opener = taken_at[8 * SYMBOLS];
    wait_until(opener + COUNT_LATENCY);
    check_count(FRAMES_IN, 9, "ninth opener waiting for engine 0");
    if (ready_seen) note("the ninth opener was dispatched before its read was acknowledged");
  endtask

  task automatic behind_fills();
    core_reset();

    // cut at position 10 by a one-symbol frame, then a drop and an opener
    queue_symbols(1, 1'b1, 1'b0);
    queue_symbols(9, 1'b0, 1'b0);
    queue_symbols(1, 1'b1, 1'b1);
    queue_symbols(1, 1'b0, 1'b0);
    queue_symbols(1, 1'b1, 1'b0);

    wait_taken(10);
    wait_until(taken_at[10] + COUNT_LATENCY);
    check_count(FRAMES_CUT, 1, "cut by first and last together");
    check_count(FRAMES_SHORT, 1, "one-symbol frame");
    wait_taken(11);
    wait_until(taken_at[11] + COUNT_LATENCY);
    check_count(SYMBOLS_DROPPED, 1, "drop behind the fills");
    wait_taken(12);
    wait_until(taken_at[12] + COUNT_LATENCY);
    check_count(FRAMES_IN, 3, "opener behind the fills");
    if (ready_seen) note("the fills ended before the counts behind them were read");

    // CLEAR while the opener still waits
    clear_counters();
    expect_register(ADDR_HOLDING, 16'h0000, 16'hFFFF, "holding register after CLEAR");
    for (int c = 0; c < EVENTS; c++) check_count(c, 0, "after CLEAR, fills still running");
    expect_register(ADDR_FRAME_MAX, 16'h0000, 16'hFFFF, "FRAME_CYCLES_MAX after CLEAR");
    if (ready_seen) note("the fills ended before the reads after CLEAR");

    wait_ready();
    wait_cycles(COUNT_LATENCY + 4);
    check_count(FRAMES_IN, 0, "after CLEAR, the waiting opener dispatched");
    check_count(SYMBOLS_DROPPED, 0, "after CLEAR, the waiting drop taken");
    check_count(FRAMES_SHORT, 0, "after CLEAR, the one-symbol frame dispatched");
    check_count(FRAMES_CUT, 0, "after CLEAR, fills over");

    // short frame, with the next opener behind its fill
    queue_symbols(19, 1'b0, 1'b0);
    queue_symbols(1, 1'b0, 1'b1);
    queue_symbols(1, 1'b1, 1'b0);
    wait_taken(32);
    wait_until(taken_at[32] + COUNT_LATENCY);
    check_count(FRAMES_SHORT, 1, "frame ended by sym_last at position 20");
    wait_taken(33);
    wait_until(taken_at[33] + COUNT_LATENCY);
    check_count(FRAMES_IN, 1, "opener behind the fill of a short frame");
    check_count(FRAMES_CUT, 0, "no cut since CLEAR");
    check_count(SYMBOLS_DROPPED, 0, "no drop since CLEAR");
    if (ready_seen) note("the short frame's fill ended before its counts were read");
  endtask

  task automatic engines_full();
    longint opener;
    core_reset();
    out_hold = 1'b1;
    queue_frames(16);
    queue_symbols(1, 1'b1, 1'b0);
    for (int f = 0; f <= 16; f++) begin
      wait_taken(f * SYMBOLS);
      opener = taken_at[f * SYMBOLS];
      wait_until(opener + COUNT_LATENCY);
      check_count(FRAMES_IN, f + 1, $sformatf("opener %0d with out_ready low", f));
    end
    if (ready_seen) note("the last opener was dispatched with out_ready low");

    // CLEAR with the engines full and the last opener waiting
    clear_counters();
    expect_register(ADDR_HOLDING, 16'h0000, 16'hFFFF, "holding register after CLEAR, engines full");
    for (int c = 0; c < EVENTS; c++)
      check_count(c, c == OUT_STALL ? -1 : 0, "after CLEAR, engines full");
    expect_register(ADDR_FRAME_MAX, 16'h0000, 16'hFFFF, "FRAME_CYCLES_MAX after CLEAR, engines waiting");
    out_hold = 1'b0;
  endtask

  task automatic test_count_at_transfer();
    held_for_credit();
    behind_fills();
    engines_full();
  endtask

  // test status_in_frame

  task automatic test_status_in_frame();
    longint opener;
    logic [15:0] value;
    logic [15:0] mask;
    int late_reads;

    core_reset();
    expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after reset");
    queue_symbols(3, 1'b0, 1'b0);
    wait_taken(2);
    wait_cycles(COUNT_LATENCY);
    expect_register(ADDR_STATUS, 16'h0000, 16'hFFFF, "STATUS after dropped symbols");

    // ninth opener waiting for credit
    core_reset();
    queue_frames(10);
    wait_taken(100);
    expect_register(ADDR_STATUS, 16'h0100, 16'hFFFF, "STATUS while frame 0 is received");
    wait_taken(8 * SYMBOLS);
    opener = taken_at[8 * SYMBOLS];
    wait_until(opener + 60);
    expect_register(ADDR_STATUS, 16'h010F, 16'hFFFF, "STATUS with the ninth opener waiting for credit");
    if (ready_seen) note("the ninth opener was dispatched before STATUS was read");

    // fill of a short frame with the next opener behind it
    core_reset();
    queue_symbols(1, 1'b1, 1'b0);
    queue_symbols(29, 1'b0, 1'b0);
    queue_symbols(1, 1'b0, 1'b1);
    queue_symbols(1, 1'b1, 1'b0);
    wait_taken(31);
    wait_stall();
    late_reads = 0;
    for (int reads = 0; late_reads < 3 && reads < 40; reads++) begin
      read_register(ADDR_STATUS, value);
      // Engine 0 can start only once the fill is over, and sym_ready stays low until the cycle after.
      mask = ready_seen ? 16'h01FE : 16'h01FF;
      if ((value & mask) != 16'h0100)
        fail($sformatf("STATUS reads %04h with the next opener waiting behind the fill of a short frame, expected 0100 under mask %04h",
                       value, mask));
      if (ready_seen) late_reads++;
    end

    queue_symbols(SYMBOLS - 1, 1'b0, 1'b0);
    wait_taken(31 + SYMBOLS - 1);
    wait_cycles(COUNT_LATENCY);
    expect_register(ADDR_STATUS, 16'h0000, 16'h01F0, "STATUS with no frame open and nothing queued");
  endtask

  // test read_over_reset

  // One read of address, cut by rst_n asserted offset_ns after R1. The value before the reset is allowed only if
  // reg_ack rose by the third reg_clk edge after the assertion.
  task automatic cut_read(input logic [7:0] address, input logic [15:0] old_value, input logic [15:0] new_value,
                          input real offset_ns, input real length_ns, input string what);
    logic [15:0] value;
    longint assert_edges;
    longint release_edges;
    longint ack_edges;
    bit asserted;
    bit released;
    bit acked;
    longint since_assert;
    longint since_release;
    asserted = 1'b0;
    released = 1'b0;
    acked = 1'b0;
    value = '0;
    assert_edges = 0;
    release_edges = 0;
    ack_edges = 0;

    @(posedge reg_clk);
    #10.0;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 16'($urandom);
    reg_req = 1'b1;
    fork
      begin
        @(posedge reg_clk);
        #(offset_ns);
        rst_n = 1'b0;
        forget_core();
        assert_edges = reg_edges;
        asserted = 1'b1;
        #(length_ns);
        rst_n = 1'b1;
        release_edges = reg_edges;
        released = 1'b1;
      end
      begin
        for (int i = 0; i < ACK_TIMEOUT && !acked; i++) begin
          @(posedge reg_clk);
          #1.0;
          if (reg_ack) begin
            acked = 1'b1;
            ack_edges = reg_edges;
            value = reg_rdata;
            reg_req = 1'b0;
          end
        end
        for (int i = 0; i < ACK_TIMEOUT && reg_ack; i++) begin
          @(posedge reg_clk);
          #1.0;
        end
      end
      begin
        wait (asserted);
        while (!released) begin
          @(posedge reg_clk);
          #1.0;
          if (!released && reg_edges - assert_edges >= 4 && reg_ack)
            fail($sformatf("%s: reg_ack high at reg_clk edge %0d after rst_n was asserted", what,
                           reg_edges - assert_edges));
        end
      end
    join
    reg_req = 1'b0;

    since_assert = ack_edges - assert_edges;
    since_release = ack_edges - release_edges;
    if (!acked)
      fail($sformatf("%s: no reg_ack for a read cut by rst_n %0.1f ns after R1", what, offset_ns));
    else if (reg_ack)
      fail($sformatf("%s: reg_ack still high long after reg_req fell", what));
    else if (since_assert <= 3) begin
      if (value != old_value)
        fail($sformatf("%s, rst_n %0.1f ns after R1: reg_ack at edge %0d after the assertion returned %04h, not the value before the reset %04h",
                       what, offset_ns, since_assert, value, old_value));
    end else if (value != new_value || since_release < 7) begin
      fail($sformatf("%s, rst_n %0.1f ns after R1: reg_ack rose at edge %0d after the assertion (%0d after the release) with %04h; expected the value after the reset %04h, no earlier than edge 7 after the release",
                     what, offset_ns, since_assert, since_release, value, new_value));
    end
    repeat (2) @(posedge reg_clk);
  endtask

  task automatic drop_three();
    queue_symbols(3, 1'b0, 1'b0);
    wait_taken(2);
    wait_cycles(COUNT_LATENCY + 4);
  endtask

  task automatic test_read_over_reset();
    logic [15:0] value;
    real offset;

    // read of SYMBOLS_DROPPED just after R3
    core_reset();
    drop_three();
    check_count(SYMBOLS_DROPPED, 3, "three symbols outside a frame");
    cut_read(ADDR_COUNTER + 8'(2 * SYMBOLS_DROPPED), 16'd3, 16'd0, 81.0, 120.0, "SYMBOLS_DROPPED");

    // frames in flight
    core_reset();
    queue_frames(2);
    wait_taken(2 * SYMBOLS - 1);
    wait_cycles(60);
    read_register(ADDR_STATUS, value);
    if (value[3:0] == 4'h0) fail($sformatf("STATUS reads %04h with two frames in the engines", value));
    cut_read(ADDR_STATUS, value, 16'h0000, 81.0, 120.0, "STATUS");

    // a finished frame
    core_reset();
    queue_frames(1);
    for (int i = 0; i < 8000 && total[FRAMES_OUT] == 0; i++) wait_cycles(1);
    if (total[FRAMES_OUT] == 0) fail("no frame delivered within 8000 cycles");
    wait_cycles(4);
    read_register(ADDR_FRAME_MAX, value);
    if (value == 0) fail("FRAME_CYCLES_MAX reads 0 after a frame was delivered");
    cut_read(ADDR_FRAME_MAX, value, 16'h0000, 81.0, 120.0, "FRAME_CYCLES_MAX");

    // every edge of the handshake, a few instants in each period
    core_reset();
    drop_three();
    for (int edge_index = 0; edge_index < 9; edge_index++)
      for (int slot = 0; slot < 8; slot++) begin
        offset = 40.0 * edge_index + 1.5 + 4.8 * slot + 0.005 * $urandom_range(200);
        cut_read(ADDR_COUNTER + 8'(2 * SYMBOLS_DROPPED), 16'd3, 16'd0, offset, slot % 2 ? 150.0 : 120.0,
                 $sformatf("sweep R%0d", edge_index + 1));
        drop_three();
      end
  endtask

  // test port_reset_tear

  // One access cut by reg_rst_n asserted offset_ns after R1. The host gives the access up at the reset.
  task automatic cut_access(input bit write, input logic [7:0] address, input logic [15:0] data, input real offset_ns);
    bit cut;
    cut = 1'b0;
    @(posedge reg_clk);
    #10.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      begin
        @(posedge reg_clk);
        #(offset_ns);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        cut = 1'b1;
        #0.1;
        if (reg_ack || reg_rdata != 16'h0)
          fail("reg_ack or reg_rdata not 0 as soon as reg_rst_n was asserted");
        #79.9;
        reg_rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < ACK_TIMEOUT && !cut; i++) begin
          @(posedge reg_clk);
          #1.0;
          if (!cut && reg_req && reg_ack) reg_req = 1'b0;
        end
      end
    join
    repeat (3) @(posedge reg_clk);
  endtask

  function automatic logic [15:0] upper(int c);
    return 16'((total[c] - clear_from[c]) >> 16);
  endfunction

  task automatic check_untouched(input logic [15:0] frame_max, input logic [15:0] status, input string what);
    for (int c = 0; c < EVENTS; c++) begin
      check_count(c, -1, what);
      if (c == SYMBOLS_DROPPED)
        expect_register(ADDR_COUNTER + 8'(2 * c + 1), upper(c), 16'hFFFF, {what, ", high half"});
    end
    expect_register(ADDR_FRAME_MAX, frame_max, 16'hFFFF, what);
    expect_register(ADDR_STATUS, status, 16'hFFFF, what);
  endtask

  task automatic test_port_reset_tear();
    logic [15:0] value;
    logic [15:0] held;
    logic [15:0] frame_max;
    int source;
    int target;
    int steps;
    int count;
    real offset;
    bit wiped;

    // counts with distinct values, one of them past 16 bits
    core_reset();
    queue_symbols(1, 1'b1, 1'b0);
    queue_symbols(1, 1'b1, 1'b1);
    queue_symbols(65536 + 300, 1'b0, 1'b0);
    queue_symbols(1, 1'b1, 1'b0);
    queue_symbols(5, 1'b0, 1'b0);
    count = 2 + 65836 + 6;
    wait_taken(count - 1);
    for (int i = 0; i < 8000 && total[FRAMES_OUT] < 2; i++) wait_cycles(1);
    wait_cycles(COUNT_LATENCY + 4);
    if (total[SYMBOLS_DROPPED] != 65836 || total[FRAMES_IN] != 3 || total[FRAMES_OUT] != 2 || total[IN_STALL] == 0)
      fail($sformatf("setup gave own counts in %0d, out %0d, dropped %0d, in stall %0d", total[FRAMES_IN],
                     total[FRAMES_OUT], total[SYMBOLS_DROPPED], total[IN_STALL]));
    read_register(ADDR_FRAME_MAX, frame_max);
    if (frame_max == 0) fail("FRAME_CYCLES_MAX reads 0 after two frames were delivered");
    check_untouched(frame_max, 16'h0100, "before the port resets");

    // the assertion walks from R1 to past reg_ack in clk periods
    steps = int'(280.0 / period_ns) + 1;

    // low-half reads
    count = 0;
    for (int step = 0; step < steps; step++)
      for (int direction = 0; direction < 2; direction++) begin
        offset = step * period_ns + 0.37;
        source = direction ? FRAMES_IN : SYMBOLS_DROPPED;
        target = direction ? SYMBOLS_DROPPED : FRAMES_IN;
        read_register(ADDR_COUNTER + 8'(2 * source), value);
        cut_access(1'b0, ADDR_COUNTER + 8'(2 * target), 16'h0, offset);
        read_register(ADDR_HOLDING, held);
        if (held != upper(source) && held != upper(target))
          fail($sformatf("low read of %s cut %0.2f ns after R1 left the holding register at %04h, not %04h or %04h",
                         counter_name(target), offset, held, upper(source), upper(target)));
        if (held == upper(target)) count++;
        check_untouched(frame_max, 16'h0100, $sformatf("after a low read cut %0.2f ns after R1", offset));
      end

    $display("low reads cut by reg_rst_n: %0d of %0d made", count, 2 * steps);

    // the open frame carries on
    queue_symbols(SYMBOLS - 6, 1'b0, 1'b0);
    for (int i = 0; i < 8000 && total[FRAMES_OUT] < 3; i++) wait_cycles(1);
    if (total[FRAMES_OUT] < 3) fail("the frame open across the port resets was not delivered");
    wait_cycles(COUNT_LATENCY + 4);
    read_register(ADDR_FRAME_MAX, frame_max);
    check_untouched(frame_max, 16'h0000, "after the frame open across the port resets");

    // CLEAR writes
    count = 0;
    for (int step = 0; step < steps; step++) begin
      offset = step * period_ns + 0.37;
      read_register(ADDR_COUNTER + 8'(2 * SYMBOLS_DROPPED), value);
      cut_access(1'b1, ADDR_CONTROL, 16'h0001, offset);
      read_register(ADDR_HOLDING, held);
      read_register(ADDR_COUNTER + 8'(2 * SYMBOLS_DROPPED), value);
      wiped = value == 16'h0;
      if (held != (wiped ? 16'h0 : upper(SYMBOLS_DROPPED)))
        fail($sformatf("CLEAR cut %0.2f ns after R1: holding register %04h with SYMBOLS_DROPPED low %04h",
                       offset, held, value));
      if (wiped) begin
        clear_from = total;
        clear_to = total;
        frame_max = 16'h0;
        count++;
      end
      check_untouched(frame_max, 16'h0000, $sformatf("after a CLEAR cut %0.2f ns after R1 (%s)", offset,
                                                     wiped ? "made" : "not made"));
      if (wiped) begin
        queue_symbols(5 + step, 1'b0, 1'b0);
        while (offer.size() != 0) wait_cycles(1);
        wait_cycles(COUNT_LATENCY + 4);
      end
    end
    $display("CLEAR writes cut by reg_rst_n: %0d of %0d made", count, steps);
    if (count == 0) fail("no cut CLEAR was made, even one cut after reg_ack");
  endtask

  // run control

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failed checks", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real high_ns;
    real limit_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    // a phase off the clk grid, so that no reg_clk edge meets a clk edge
    reg_phase_ns = 5.001 + 0.005 * $urandom_range(6000);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk 40 ns from %0.3f ns", test_name, seed, period_ns, reg_phase_ns);
    forget_core();

    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          reg_edges++;
          #20.0 reg_clk = 1'b0;
          #20.0;
        end
      end
      clk_side();
    join_none

    case (test_name)
      "count_at_transfer": limit_us = 500.0;
      "status_in_frame": limit_us = 200.0;
      "read_over_reset": limit_us = 400.0;
      default: limit_us = 2500.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    // Both resets rise from high with the clocks running, so that the synchronizers hold known values.
    repeat (4) @(posedge reg_clk);
    #7.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "count_at_transfer": test_count_at_transfer();
      "status_in_frame": test_status_in_frame();
      "read_over_reset": test_read_over_reset();
      "port_reset_tear": test_port_reset_tear();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
