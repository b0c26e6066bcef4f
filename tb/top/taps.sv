// Testbench taps on the point FIFOs, the host unit and the reset synchronisers.

module tb_fifo_tap (
  input logic        write_clock,
  input logic        write_enable,
  input logic        write_ready_marker,
  input logic [35:0] write_data,
  input logic        read_clock,
  input logic        read_enable,
  input logic        read_empty,
  input logic [35:0] read_data,
  input logic        read_in_reset,
  input logic        frame_end_pulse
);

  import "DPI-C" function int  tb_fifo_register(input string path);
  import "DPI-C" function void tb_fifo_write(input int camera, input longint entry);
  import "DPI-C" function void tb_fifo_read(input int camera, input longint entry);
  import "DPI-C" function void tb_fifo_reset(input int camera, input bit in_reset);
  import "DPI-C" function void tb_frame_end(input int camera);

  int   camera;
  logic in_reset_last;

  initial begin
    camera        = tb_fifo_register($sformatf("%m"));
    in_reset_last = 1'b0;
  end

  always @(posedge write_clock)
    if (write_enable && write_ready_marker) tb_fifo_write(camera, 64'(write_data));

  always @(posedge read_clock) begin
    if (read_enable && !read_empty) tb_fifo_read(camera, 64'(read_data));
    if (frame_end_pulse) tb_frame_end(camera);
    if (read_in_reset != in_reset_last) tb_fifo_reset(camera, read_in_reset);
    in_reset_last <= read_in_reset;
  end

endmodule

module tb_host_tap (
  input logic clk_core,
  input logic front_res_publish,
  input logic front_res_tag,
  input logic front_res_lost,
  input logic rear_res_publish,
  input logic rear_res_tag,
  input logic rear_res_lost,
  input logic front_set_tag,
  input logic rear_set_tag
);

  import "DPI-C" function void tb_publish(input int camera, input bit tag, input bit lost);
  import "DPI-C" function void tb_set_tag(input int camera, input bit tag);

  always @(posedge clk_core) begin
    if (front_res_publish) tb_publish(0, front_res_tag, front_res_lost);
    if (rear_res_publish)  tb_publish(1, rear_res_tag, rear_res_lost);
  end

  always @(front_set_tag) tb_set_tag(0, front_set_tag);
  always @(rear_set_tag)  tb_set_tag(1, rear_set_tag);

endmodule

module tb_reset_tap (
  input logic rst_host,
  input logic rst_core,
  input logic rst_pix,
  input logic rst_front,
  input logic rst_rear
);

  import "DPI-C" function void tb_reset_change(input int domain, input bit asserted);

  always @(rst_host)  tb_reset_change(0, rst_host);
  always @(rst_core)  tb_reset_change(1, rst_core);
  always @(rst_pix)   tb_reset_change(2, rst_pix);
  always @(rst_front) tb_reset_change(3, rst_front);
  always @(rst_rear)  tb_reset_change(4, rst_rear);

endmodule

bind point_fifo tb_fifo_tap u_tb_fifo_tap (
  .write_clock        (write_clock),
  .write_enable       (write_enable),
  .write_ready_marker (write_ready_marker),
  .write_data         (write_data),
  .read_clock         (read_clock),
  .read_enable        (read_enable),
  .read_empty         (read_empty),
  .read_data          (read_data),
  .read_in_reset      (read_in_reset),
  .frame_end_pulse    (frame_end_pulse)
);

bind host_unit tb_host_tap u_tb_host_tap (
  .clk_core          (clk_core),
  .front_res_publish (front_res_publish),
  .front_res_tag     (front_res_tag),
  .front_res_lost    (front_res_lost),
  .rear_res_publish  (rear_res_publish),
  .rear_res_tag      (rear_res_tag),
  .rear_res_lost     (rear_res_lost),
  .front_set_tag     (front_set_tag),
  .rear_set_tag      (rear_set_tag)
);

bind clocks_resets tb_reset_tap u_tb_reset_tap (
  .rst_host  (rst_host),
  .rst_core  (rst_core),
  .rst_pix   (rst_pix),
  .rst_front (rst_front),
  .rst_rear  (rst_rear)
);
