// Shared field layout of the camera channel stream and FIFO entries.
package camera_pkg;

  // Each unit uses part of these.
  /* verilator lint_off UNUSEDPARAM */

  // FIFO ENTRY KINDS
  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam logic [1:0] REASON_SYNC = 2'd0;
  localparam logic [1:0] REASON_LOSS = 2'd1;

  // PIXEL TAG
  // Travels with every pixel from capture through the gradient and CORDIC.
  localparam int TAG_X          = 0;    // 11 bits, u - W/2
  localparam int TAG_Y          = 11;   // 10 bits, v - H/2
  localparam int TAG_REGION     = 21;
  localparam int TAG_EPOCH      = 22;
  localparam int TAG_FRAME_LAST = 23;
  localparam int TAG_WIDTH      = 24;

  // Luma maximum and the stripe verdict ride above the pixel tag through the CORDIC.
  localparam int CORDIC_LUMA_MAX  = TAG_WIDTH;        // 8 bits
  localparam int CORDIC_STRIPE    = TAG_WIDTH + 8;
  localparam int CORDIC_TAG_WIDTH = TAG_WIDTH + 9;

  // CAPTURE SET
  // Capture fields of one committed settings set, as the host keeps them.
  localparam int SET_W            = 0;    // 11 bits
  localparam int SET_H            = 11;   // 11 bits
  localparam int SET_LINE_LENGTH  = 22;   // 12 bits
  localparam int SET_FRAME_LINES  = 34;   // 12 bits
  localparam int SET_MAG_MIN      = 46;   // 12 bits
  localparam int SET_LUMA_MIN     = 58;   // 8 bits
  localparam int SET_STRIPE_ALL   = 66;
  localparam int SET_STRIPE_BASE  = 67;   // 16 bits
  localparam int SET_STRIPE_SLOPE = 83;   // 16 bits
  localparam int SET_WIDTH        = 99;

  /* verilator lint_on UNUSEDPARAM */

endpackage
