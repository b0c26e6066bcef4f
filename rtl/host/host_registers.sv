// Host register decode, interrupt, control and display commit.
module host_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_idle,
  input  logic        write_strobe,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        fetch_strobe,
  input  logic [7:0]  fetch_address,
  output logic [31:0] fetch_data,          // two cycles after fetch_address
  input  logic        sent_strobe,
  input  logic [7:0]  sent_address,

  input  logic        pll_core_locked,
  input  logic        pll_pix_locked,
  input  logic        front_lost,
  input  logic        rear_lost,
  input  logic        front_lost_rise,
  input  logic        rear_lost_rise,
  input  logic [15:0] front_frame_count,
  input  logic [15:0] rear_frame_count,
  input  logic        front_sync_error,
  input  logic        rear_sync_error,
  input  logic        front_marker_lost,
  input  logic        rear_marker_lost,
  input  logic        front_result_valid,
  input  logic        rear_result_valid,
  input  logic        front_published,
  input  logic        rear_published,
  input  logic        front_commit_busy,
  input  logic        rear_commit_busy,

  output logic        front_settings_write,
  output logic        rear_settings_write,
  input  logic [31:0] front_settings_data,  // shadow word at fetch_address
  input  logic [31:0] rear_settings_data,
  input  logic [31:0] front_result_data,    // one cycle after fetch_address
  input  logic [31:0] rear_result_data,
  output logic        front_commit,
  output logic        rear_commit,

  output logic        irq,
  output logic        soft_rst_front,
  output logic        soft_rst_rear,
  output logic        soft_rst_core,
  output logic        soft_rst_disp,
  output logic        front_cam_reset_n,
  output logic        rear_cam_reset_n,
  output logic        front_capture_falling,
  output logic        rear_capture_falling,
  output logic        disp_pclk_inverted,
  output logic        disp_draw_lanes,
  output logic        disp_draw_status,
  output logic [10:0] disp_active_width,
  output logic [10:0] disp_active_height,
  output logic [11:0] disp_line_length,
  output logic [11:0] disp_frame_lines,
  output logic [19:0] disp_delay,
  output logic        disp_tag
);

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h01;
  localparam logic [7:0]  ADDRESS_IRQ_STATUS   = 8'h02;
  localparam logic [7:0]  ADDRESS_IRQ_ENABLE   = 8'h03;
  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h04;
  localparam logic [7:0]  ADDRESS_COMMIT       = 8'h05;
  localparam logic [7:0]  ADDRESS_FRONT_CAMERA = 8'h06;
  localparam logic [7:0]  ADDRESS_REAR_CAMERA  = 8'h07;
  localparam logic [7:0]  ADDRESS_DISPLAY        = 8'h08;
  localparam logic [7:0]  ADDRESS_DISPLAY_ACTIVE = 8'h09;
  localparam logic [7:0]  ADDRESS_DISPLAY_TOTAL  = 8'h0a;
  localparam logic [7:0]  ADDRESS_DISPLAY_DELAY  = 8'h0b;
  localparam logic [7:0]  ADDRESS_IO_EDGES       = 8'h0c;
  localparam logic [31:0] ID_VALUE               = 32'h4c44_5731;   // "LDW1"
  localparam logic [3:0]  DISPLAY_HOLDOFF        = 4'd8;

  // CEA-861 720p60 with the lock 3.5 ms after the front frame end
  localparam logic [10:0] RESET_ACTIVE_WIDTH  = 11'd1280;
  localparam logic [10:0] RESET_ACTIVE_HEIGHT = 11'd720;
  localparam logic [11:0] RESET_LINE_LENGTH   = 12'd1650;
  localparam logic [11:0] RESET_FRAME_LINES   = 12'd750;
  localparam logic [19:0] RESET_DELAY         = 20'd259875;

  // WRITE DECODE
  logic write_irq_status;
  logic write_irq_enable;
  logic write_control;
  logic write_commit;
  logic write_display;
  logic write_display_active;
  logic write_display_total;
  logic write_display_delay;
  logic write_io_edges;

  assign write_irq_status     = write_strobe && write_address == ADDRESS_IRQ_STATUS;
  assign write_irq_enable     = write_strobe && write_address == ADDRESS_IRQ_ENABLE;
  assign write_control        = write_strobe && write_address == ADDRESS_CONTROL;
  assign write_commit         = write_strobe && write_address == ADDRESS_COMMIT;
  assign write_display        = write_strobe && write_address == ADDRESS_DISPLAY;
  assign write_display_active = write_strobe && write_address == ADDRESS_DISPLAY_ACTIVE;
  assign write_display_total  = write_strobe && write_address == ADDRESS_DISPLAY_TOTAL;
  assign write_display_delay  = write_strobe && write_address == ADDRESS_DISPLAY_DELAY;
  assign write_io_edges       = write_strobe && write_address == ADDRESS_IO_EDGES;
  assign front_settings_write = write_strobe && write_address[7:5] == 3'b001;
  assign rear_settings_write  = write_strobe && write_address[7:5] == 3'b010;
  assign front_commit         = write_commit && write_data[0];
  assign rear_commit          = write_commit && write_data[1];

  logic unused_write_bits;

  assign unused_write_bits = ^write_data[31:28];

  // INTERRUPT
  // A new event wins over a write-1-to-clear of the same bit in the same cycle.
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_events;

  assign irq_events = {rear_lost_rise, front_lost_rise, rear_published, front_published};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? write_data[3:0] : 4'd0)) | irq_events;
      if (write_irq_enable) irq_enable <= write_data[3:0];
    end
  end

  assign irq = |(irq_status & irq_enable);

  // CONTROL
  // A soft reset bit is set at once, but a bit written 0 is cleared RELEASE_DELAY
  // cycles after bus_idle rises at the end of the burst, so that CS_N falling in
  // the first host cycle after the domain leaves reset is never less than 200 ns
  // after that burst. Once started, the count ignores CS_N.
  localparam int RELEASE_DELAY = 4;

  logic [3:0] soft_resets;
  logic [3:0] release_pending;
  logic [1:0] release_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_resets                           <= 4'b0000;
      release_pending                       <= 4'b0000;
      release_count                         <= '0;
      {rear_cam_reset_n, front_cam_reset_n} <= 2'b11;
    end else if (write_control) begin
      soft_resets                           <= soft_resets | write_data[3:0];
      release_pending                       <= soft_resets & ~write_data[3:0];
      release_count                         <= '0;
      {rear_cam_reset_n, front_cam_reset_n} <= write_data[9:8];
    end else if (release_pending != '0 && (bus_idle || release_count != '0)) begin
      if (release_count == 2'(RELEASE_DELAY - 1)) begin
        soft_resets     <= soft_resets & ~release_pending;
        release_pending <= '0;
        release_count   <= '0;
      end else begin
        release_count <= release_count + 2'd1;
      end
    end
  end

  assign {soft_rst_disp, soft_rst_core, soft_rst_rear, soft_rst_front} = soft_resets;

  // I/O EDGES
  logic [2:0] io_edges;

  always_ff @(posedge clk) begin
    if (rst)                 io_edges <= 3'b000;
    else if (write_io_edges) io_edges <= write_data[2:0];
  end

  assign {disp_pclk_inverted, rear_capture_falling, front_capture_falling} = io_edges;

  // CAMERA EVENTS SEEN, CLEARED ON READ
  // Bit 0 is the sync error and bit 1 the marker loss. Only events after the
  // word was fetched survive a completed read of it.
  logic [1:0] front_events;
  logic [1:0] rear_events;
  logic [1:0] front_seen;
  logic [1:0] rear_seen;
  logic [1:0] front_since_fetch;
  logic [1:0] rear_since_fetch;

  assign front_events = {front_marker_lost, front_sync_error};
  assign rear_events  = {rear_marker_lost, rear_sync_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      front_seen        <= '0;
      rear_seen         <= '0;
      front_since_fetch <= '0;
      rear_since_fetch  <= '0;
    end else begin
      if (fetch_strobe && fetch_address == ADDRESS_FRONT_CAMERA) front_since_fetch <= front_events;
      else                                                       front_since_fetch <= front_since_fetch | front_events;

      if (fetch_strobe && fetch_address == ADDRESS_REAR_CAMERA) rear_since_fetch <= rear_events;
      else                                                      rear_since_fetch <= rear_since_fetch | rear_events;

      if (sent_strobe && sent_address == ADDRESS_FRONT_CAMERA) front_seen <= front_since_fetch | front_events;
      else                                                     front_seen <= front_seen | front_events;

      if (sent_strobe && sent_address == ADDRESS_REAR_CAMERA) rear_seen <= rear_since_fetch | rear_events;
      else                                                    rear_seen <= rear_seen | rear_events;
    end
  end

  // DISPLAY SETTINGS AND COMMIT
  // A second display commit is held for DISPLAY_HOLDOFF cycles after the tag
  // toggles, so the display has time to take the first one.
  logic [1:0]  display_shadow;
  logic [10:0] active_width_shadow;
  logic [10:0] active_height_shadow;
  logic [11:0] line_length_shadow;
  logic [11:0] frame_lines_shadow;
  logic [19:0] delay_shadow;
  logic        display_pending;
  logic        display_start;
  logic        display_toggle_next;
  logic [3:0]  display_holdoff;

  assign display_start = display_pending && bus_idle && !display_toggle_next && display_holdoff == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      display_shadow       <= 2'b11;
      active_width_shadow  <= RESET_ACTIVE_WIDTH;
      active_height_shadow <= RESET_ACTIVE_HEIGHT;
      line_length_shadow   <= RESET_LINE_LENGTH;
      frame_lines_shadow   <= RESET_FRAME_LINES;
      delay_shadow         <= RESET_DELAY;
      display_pending      <= 1'b0;
      display_toggle_next  <= 1'b0;
      display_holdoff      <= '0;
      disp_draw_lanes      <= 1'b1;
      disp_draw_status     <= 1'b1;
      disp_active_width    <= RESET_ACTIVE_WIDTH;
      disp_active_height   <= RESET_ACTIVE_HEIGHT;
      disp_line_length     <= RESET_LINE_LENGTH;
      disp_frame_lines     <= RESET_FRAME_LINES;
      disp_delay           <= RESET_DELAY;
      disp_tag             <= 1'b0;
    end else begin
      if (write_display) display_shadow <= write_data[1:0];
      if (write_display_active) begin
        active_width_shadow  <= write_data[10:0];
        active_height_shadow <= write_data[26:16];
      end
      if (write_display_total) begin
        line_length_shadow <= write_data[11:0];
        frame_lines_shadow <= write_data[27:16];
      end
      if (write_display_delay) delay_shadow <= write_data[19:0];

      display_pending     <= (write_commit && write_data[2]) || (display_pending && !display_start);
      display_toggle_next <= display_start;

      if (display_start) begin
        {disp_draw_status, disp_draw_lanes} <= display_shadow;
        disp_active_width                   <= active_width_shadow;
        disp_active_height                  <= active_height_shadow;
        disp_line_length                    <= line_length_shadow;
        disp_frame_lines                    <= frame_lines_shadow;
        disp_delay                          <= delay_shadow;
      end

      if (display_toggle_next) begin
        disp_tag        <= ~disp_tag;
        display_holdoff <= DISPLAY_HOLDOFF;
      end else if (display_holdoff != '0) begin
        display_holdoff <= display_holdoff - 4'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] register_value;
  logic [2:0]  fetch_block;

  always_ff @(posedge clk) begin
    fetch_block <= fetch_address[7:5];

    case (fetch_address[7:5])
      3'b000: begin
        case (fetch_address)
          ADDRESS_ID:             register_value <= ID_VALUE;
          ADDRESS_STATUS:         register_value <= {23'd0, display_pending, rear_commit_busy, front_commit_busy,
                                                     rear_result_valid, front_result_valid, rear_lost, front_lost,
                                                     pll_pix_locked, pll_core_locked};
          ADDRESS_IRQ_STATUS:     register_value <= {28'd0, irq_status};
          ADDRESS_IRQ_ENABLE:     register_value <= {28'd0, irq_enable};
          ADDRESS_CONTROL:        register_value <= {22'd0, rear_cam_reset_n, front_cam_reset_n, 4'd0,
                                                     soft_rst_disp, soft_rst_core, soft_rst_rear, soft_rst_front};
          ADDRESS_FRONT_CAMERA:   register_value <= {13'd0, front_seen, front_lost, front_frame_count};
          ADDRESS_REAR_CAMERA:    register_value <= {13'd0, rear_seen, rear_lost, rear_frame_count};
          ADDRESS_DISPLAY:        register_value <= {30'd0, display_shadow};
          ADDRESS_DISPLAY_ACTIVE: register_value <= {5'd0, active_height_shadow, 5'd0, active_width_shadow};
          ADDRESS_DISPLAY_TOTAL:  register_value <= {4'd0, frame_lines_shadow, 4'd0, line_length_shadow};
          ADDRESS_DISPLAY_DELAY:  register_value <= {12'd0, delay_shadow};
          ADDRESS_IO_EDGES:       register_value <= {29'd0, io_edges};
          default:                register_value <= 32'd0;
        endcase
      end
      3'b001:  register_value <= front_settings_data;
      3'b010:  register_value <= rear_settings_data;
      default: register_value <= 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    case (fetch_block)
      3'b100:  fetch_data <= front_result_data;
      3'b101:  fetch_data <= rear_result_data;
      default: fetch_data <= register_value;
    endcase
  end

endmodule
