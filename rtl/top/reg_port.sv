module reg_port #(
  parameter int WINDOW = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        count_frame_in,
  input  logic        count_frame_out,
  input  logic        count_dropped,
  input  logic        count_short,
  input  logic        count_cut,
  input  logic        count_in_stall,
  input  logic        count_out_stall,
  input  logic [3:0]  st_start,
  input  logic [3:0]  st_busy,
  input  logic [3:0]  dec_done,
  input  logic [3:0]  buffer_full,
  input  logic        in_frame
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    LOAD,
    ACK,
    WAIT_RELEASE
  } handshake_state_t;

  localparam logic [15:0] ID_VALUE = 16'h1D08;
  localparam logic [3:0]  ENGINES  = 4'd4;

  logic                   port_req;
  logic                   port_write;
  logic [7:0]             port_addr;
  logic [15:0]            port_wdata;
  handshake_state_t       state;
  logic                   req_to_core;
  logic                   done_seen;
  logic                   core_running;

  logic                   request_seen;
  logic                   done;
  logic                   access;
  logic                   clear;
  logic [15:0]            read_value;
  logic                   low_half_read;
  logic [15:0]            read_hold;
  logic                   hold_rst_n;
  logic [15:0]            high_half;
  logic [7:0][31:0]       counter_value;
  logic [31:0]            selected_counter;

  // reg_clk side: port flops
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  // The core decodes these flops without a register in between, so they have no reset. A reset would change
  // them with no timing relation to clk and could tear an access that the core is making.
  always_ff @(posedge reg_clk) begin
    port_write <= reg_write;
    port_addr  <= reg_addr;
    port_wdata <= reg_wdata;
  end

  synchronizer #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (done),
    .sync_out (done_seen)
  );

  // core reset as seen from reg_clk, used only as a synchronous input
  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  // handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state       <= IDLE;
      req_to_core <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (port_req && !done_seen && core_running) begin
            state       <= REQUEST;
            req_to_core <= 1'b1;
          end
        end

        // a core reset seen before the acknowledge withdraws the request, which stays pending and is made
        // again once the core is seen out of reset
        REQUEST: begin
          if (!core_running) begin
            state       <= IDLE;
            req_to_core <= 1'b0;
          end else if (done_seen) begin
            state     <= LOAD;
            reg_rdata <= read_hold;
          end
        end

        LOAD: begin
          if (core_running) begin
            state       <= ACK;
            req_to_core <= 1'b0;
            reg_ack     <= 1'b1;
          end else begin
            state       <= IDLE;
            req_to_core <= 1'b0;
          end
        end

        ACK: begin
          if (!core_running) begin
            state   <= WAIT_RELEASE;
            reg_ack <= 1'b0;
          end else if (!port_req && !done_seen) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          if (!port_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // clk side: one access per request
  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_to_core),
    .sync_out (request_seen)
  );

  assign access = request_seen && !done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end else if (!request_seen) begin
      done <= 1'b0;
    end
  end

  // address and data come from reg_clk flops that are stable while the request is up
  assign clear = access && port_write && port_addr == 8'h02 && port_wdata[0];
  assign selected_counter = counter_value[port_addr[3:1]];

  always_comb begin
    read_value    = '0;
    low_half_read = 1'b0;
    case (port_addr)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {4'd0, ENGINES, 8'(WINDOW)};
      8'h03: read_value = {7'd0, in_frame, buffer_full, st_busy};
      default: begin
        if (port_addr[7:4] == 4'h1 && !port_addr[0]) begin
          read_value    = selected_counter[15:0];
          low_half_read = 1'b1;
        end else if (port_addr[7:4] == 4'h1) begin
          read_value = high_half;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= '0;
    end else if (clear) begin
      high_half <= '0;
    end else if (access && !port_write && low_half_read) begin
      high_half <= selected_counter[31:16];
    end
  end

  // the read data is kept out of the core reset. a completion cut short by
  // rst_n can still reach reg_clk and be acknowledged, so its data must survive
  // the reset. only a completed access is ever acknowledged, so the value after
  // power-up is never returned.
  assign hold_rst_n = 1'b1;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      read_hold <= '0;
    end else if (access) begin
      read_hold <= port_write ? 16'd0 : read_value;
    end
  end

  counter_bank u_counter_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .count_frame_in  (count_frame_in),
    .count_frame_out (count_frame_out),
    .count_dropped   (count_dropped),
    .count_short     (count_short),
    .count_cut       (count_cut),
    .count_in_stall  (count_in_stall),
    .count_out_stall (count_out_stall),
    .st_start        (st_start),
    .st_busy         (st_busy),
    .dec_done        (dec_done),
    .counter_value   (counter_value)
  );

endmodule
