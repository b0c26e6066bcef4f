// SPI mode 0 slave oversampled in the host clock, with a turnaround byte before read data.
module spi_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        burst_start,
  output logic        bus_idle,

  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,

  output logic        fetch_strobe,
  output logic [7:0]  fetch_address,
  input  logic [31:0] fetch_data,      // two cycles after fetch_strobe

  output logic        sent_strobe,
  output logic [7:0]  sent_address
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_WRITE,
    PHASE_TURNAROUND,
    PHASE_READ,
    PHASE_IGNORE
  } phase_t;

  // PIN SYNCHRONISERS
  logic sck;
  logic cs_n;
  logic mosi;

  sync_stages #(.WIDTH(3), .RESET_VALUE(3'b010)) u_pins (
    .clk      (clk),
    .rst      (rst),
    .async_in ({spi_sck, spi_cs_n, spi_mosi}),
    .sync_out ({sck, cs_n, mosi})
  );

  // EDGES
  logic sck_last;
  logic cs_n_last;
  logic sck_rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      sck_last  <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sck_last  <= sck;
      cs_n_last <= cs_n;
    end
  end

  assign sck_rise    = sck & ~sck_last & ~cs_n;
  assign burst_start = cs_n_last & ~cs_n;
  assign bus_idle    = cs_n;

  // PREFETCHED WORD
  logic [1:0]  fetch_pipe;
  logic [31:0] next_word;
  logic [7:0]  next_address;

  always_ff @(posedge clk) begin
    if (rst) fetch_pipe <= '0;
    else     fetch_pipe <= {fetch_pipe[0], fetch_strobe};
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe[1]) begin
      next_word    <= fetch_data;
      next_address <= fetch_address;
    end
  end

  // BYTE AND WORD ENGINE
  phase_t      phase;
  logic        reading;
  logic [2:0]  bit_count;
  logic [6:0]  shift_in;
  logic [7:0]  byte_in;
  logic [1:0]  byte_in_word;
  logic [23:0] word_in;
  logic [7:0]  word_address;
  logic [31:0] shift_out;
  logic [4:0]  word_bit;
  logic [7:0]  shift_address;

  assign byte_in = {shift_in, mosi};

  always_ff @(posedge clk) begin
    write_strobe <= 1'b0;
    fetch_strobe <= 1'b0;
    sent_strobe  <= 1'b0;

    if (rst || cs_n) begin
      phase        <= PHASE_COMMAND;
      bit_count    <= '0;
      byte_in_word <= '0;
      spi_miso     <= 1'b0;
      if (rst) begin
        fetch_address <= '0;
        write_address <= '0;
        sent_address  <= '0;
      end
    end else if (sck_rise) begin
      bit_count <= bit_count + 3'd1;
      shift_in  <= byte_in[6:0];

      case (phase)
        PHASE_COMMAND: begin
          if (bit_count == 3'd7) begin
            reading <= byte_in == COMMAND_READ;
            if (byte_in == COMMAND_WRITE || byte_in == COMMAND_READ) phase <= PHASE_ADDRESS;
            else                                                     phase <= PHASE_IGNORE;
          end
        end

        PHASE_ADDRESS: begin
          if (bit_count == 3'd7) begin
            if (reading) begin
              fetch_strobe  <= 1'b1;
              fetch_address <= byte_in;
              phase         <= PHASE_TURNAROUND;
            end else begin
              word_address  <= byte_in;
              phase         <= PHASE_WRITE;
            end
          end
        end

        PHASE_WRITE: begin
          if (bit_count == 3'd7) begin
            byte_in_word <= byte_in_word + 2'd1;
            word_in      <= {word_in[15:0], byte_in};
            if (byte_in_word == 2'd3) begin
              write_strobe  <= 1'b1;
              write_address <= word_address;
              write_data    <= {word_in, byte_in};
              word_address  <= word_address + 8'd1;
            end
          end
        end

        // MISO is launched here, one edge ahead of the master's sampling edge
        PHASE_TURNAROUND, PHASE_READ: begin
          if ((phase == PHASE_TURNAROUND && bit_count == 3'd7) || (phase == PHASE_READ && word_bit == 5'd31)) begin
            if (phase == PHASE_READ) begin
              sent_strobe  <= 1'b1;
              sent_address <= shift_address;
            end
            phase         <= PHASE_READ;
            spi_miso      <= next_word[31];
            shift_out     <= {next_word[30:0], 1'b0};
            word_bit      <= '0;
            shift_address <= next_address;
            fetch_strobe  <= 1'b1;
            fetch_address <= next_address + 8'd1;
          end else if (phase == PHASE_READ) begin
            spi_miso  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
            word_bit  <= word_bit + 5'd1;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
