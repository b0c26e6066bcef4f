// Triple-buffered result crossing of one camera from the core clock to the host clock.
module result_xfer (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_host,
  input  logic        rst_host,

  output logic        res_ready,
  input  logic        res_we,
  input  logic [4:0]  res_addr,
  input  logic [31:0] res_wdata,
  input  logic        res_publish,
  input  logic        res_tag,
  input  logic        res_lost,

  input  logic        freeze,               // CS_N falling
  input  logic [4:0]  read_word,
  output logic [31:0] read_data,            // one cycle after read_word
  output logic        result_valid,
  output logic        published,
  output logic        published_tag,
  output logic        published_lost
);

  // RESET UNIT
  // The core half is released after the host half, so res_ready stays low
  // until both halves are out of reset.
  logic core_reset;
  logic host_reset;

  sync_reset_either u_host_reset (.clk(clk_host), .reset_a(rst_host), .reset_b(rst_core), .reset_out(host_reset));
  sync_reset_either u_core_reset (.clk(clk_core), .reset_a(rst_core), .reset_b(host_reset), .reset_out(core_reset));

  // RESULT RAM
  // Bank 3 is never used. The host port is read only, so no collision is possible.
  logic [31:0] memory [0:127];
  logic [1:0]  write_bank;
  logic [1:0]  frozen;
  logic [31:0] read_q;

  always_ff @(posedge clk_core) begin
    if (res_we && res_ready) memory[{write_bank, res_addr}] <= res_wdata;
  end

  always_ff @(posedge clk_host) begin
    read_q <= memory[{frozen, read_word}];
  end

  // CORE HALF
  typedef enum logic [1:0] {CORE_START, CORE_WRITE, CORE_REQUEST, CORE_WAIT} core_state_t;

  core_state_t state;
  logic [1:0]  publish_bank;
  logic        publish_tag;
  logic        publish_lost;
  logic        request_toggle;
  logic        ack_toggle;
  logic [1:0]  ack_frozen;
  logic        ack_sync;
  logic        ack_last;

  sync_stages u_ack_sync (.clk(clk_core), .rst(core_reset), .async_in(ack_toggle), .sync_out(ack_sync));

  // Lowest bank that is neither the one just published nor the one the host holds
  function automatic logic [1:0] free_bank(input logic [1:0] latest, input logic [1:0] held);
    if (latest != 2'd0 && held != 2'd0)      free_bank = 2'd0;
    else if (latest != 2'd1 && held != 2'd1) free_bank = 2'd1;
    else                                     free_bank = 2'd2;
  endfunction

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state          <= CORE_START;
      res_ready      <= 1'b0;
      write_bank     <= 2'd0;
      request_toggle <= 1'b0;
      ack_last       <= 1'b0;
    end else begin
      ack_last <= ack_sync;

      case (state)
        CORE_START: begin
          state     <= CORE_WRITE;
          res_ready <= 1'b1;
        end

        CORE_WRITE: begin
          if (res_publish) begin
            publish_bank <= write_bank;
            publish_tag  <= res_tag;
            publish_lost <= res_lost;
            res_ready    <= 1'b0;
            state        <= CORE_REQUEST;
          end
        end

        CORE_REQUEST: begin
          request_toggle <= ~request_toggle;
          state          <= CORE_WAIT;
        end

        CORE_WAIT: begin
          if (ack_sync != ack_last) begin
            write_bank <= free_bank(publish_bank, ack_frozen);
            res_ready  <= 1'b1;
            state      <= CORE_WRITE;
          end
        end
      endcase
    end
  end

  // HOST HALF
  logic [1:0] latest;
  logic       frozen_valid;
  logic       request_sync;
  logic       request_last;
  logic       ack_capture;
  logic       ack_send;
  logic       read_valid;

  sync_stages u_request_sync (.clk(clk_host), .rst(host_reset), .async_in(request_toggle), .sync_out(request_sync));

  // A freeze in the publishing cycle takes the older bank, and ack_frozen is
  // captured one cycle later so that it includes that freeze.
  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      request_last   <= 1'b0;
      latest         <= 2'd0;
      result_valid   <= 1'b0;
      frozen         <= 2'd0;
      frozen_valid   <= 1'b0;
      published      <= 1'b0;
      published_tag  <= 1'b0;
      published_lost <= 1'b0;
      ack_capture    <= 1'b0;
      ack_send       <= 1'b0;
      ack_toggle     <= 1'b0;
      ack_frozen     <= 2'd0;
      read_valid     <= 1'b0;
    end else begin
      request_last <= request_sync;
      published    <= request_sync != request_last;
      ack_capture  <= request_sync != request_last;
      ack_send     <= ack_capture;
      read_valid   <= frozen_valid;

      if (request_sync != request_last) begin
        latest         <= publish_bank;
        result_valid   <= 1'b1;
        published_tag  <= publish_tag;
        published_lost <= publish_lost;
      end

      if (freeze) begin
        frozen       <= latest;
        frozen_valid <= result_valid;
      end

      if (ack_capture) ack_frozen <= frozen;
      if (ack_send)    ack_toggle <= ~ack_toggle;
    end
  end

  assign read_data = read_valid ? read_q : 32'd0;

endmodule
