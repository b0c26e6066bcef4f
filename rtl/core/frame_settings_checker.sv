// Simulation check that the settings set of a frame holds still from the VSYNC that tags it to the core's read of its start.
module frame_settings_checker #(
  parameter int WIDTH = 278,
  parameter int DEPTH = 8192                 // twice the entries of the point FIFO
) (
  input  logic             camera_clock,
  input  logic             camera_reset,     // capture reset, which drops a start not yet written
  input  logic             vsync_rise,
  input  logic             start_tag,        // capture's start-of-frame fields, set at vsync_rise
  input  logic [15:0]      start_count,
  input  logic             start_taken,      // start-of-frame leaves its slot in the capture
  input  logic             start_written,    // and the FIFO accepts it
  input  logic             write_in_reset,
  input  logic [98:0]      capture_set,      // camera fields the capture holds, in the order of camera_set

  input  logic             core_clock,
  input  logic             core_reset,
  input  logic             read_in_reset,
  input  logic             start_read,       // FIFO read of a start-of-frame entry
  input  logic             read_tag,
  input  logic [15:0]      read_count,
  input  logic             copy,
  input  logic             publish,
  input  logic             publish_lost,

  input  logic             lost,             // host domain, camera flagged lost
  input  logic [WIDTH-1:0] set0,             // host domain
  input  logic [WIDTH-1:0] set1,

  input  logic             host_clock,
  input  logic             host_reset,
  input  logic             commit_tag,       // set_tag
  input  logic [98:0]      camera_set0,      // STRIPE_SLOPE, STRIPE_BASE, STRIPE_ALL, LUMA_MIN, MAG_MIN, frame lines, line length, H, W
  input  logic [98:0]      camera_set1
);

  // The capture tags a frame with set s at its VSYNC, and the core copies set
  // s only once it reads the start-of-frame entry, which can be long after
  // when the core is busy or the FIFO is full. This checker keeps the set as
  // it stood at each tagging VSYNC, carries it with the frame in FIFO order,
  // and compares it with the set whenever a set changes. The window ends at
  // the core edge before the read, where core_settings_checker takes over.
  //
  // A commit while the camera is flagged lost may rewrite the set of a frame
  // in flight, because that frame is aborted when the camera returns. Such a
  // rewrite is allowed here, but the frame must then be published LOST.
  //
  // A start-of-frame that the FIFO does not accept, or that the capture or a
  // FIFO unit reset drops, closes its window.

  // COMMITTED CAMERA FIELDS
  // The capture takes its geometry, thresholds and STRIPE word straight from
  // the host flops of the set that its synchronised tag names, and the commit
  // writes that set one host cycle before it toggles the tag. The set is
  // recorded with its tag at the falling host edge after the toggle. The tag
  // passes two camera flops before a VSYNC can take it, so the first frame
  // with it is compared at least 20 ns after the record. A host reset commits
  // tag 0.
  logic [98:0] committed_set[2];
  logic        committed_known[2];
  logic        commit_tag_last;
  logic        host_started;

  initial begin
    committed_known[0] = 1'b0;
    committed_known[1] = 1'b0;
    host_started       = 1'b0;
  end

  always @(negedge host_clock) begin
    if (host_reset || !host_started || commit_tag != commit_tag_last) begin
      committed_set[commit_tag]   <= commit_tag ? camera_set1 : camera_set0;
      committed_known[commit_tag] <= 1'b1;
    end
    commit_tag_last <= commit_tag;
    host_started    <= 1'b1;
  end

  // Lowest field in which two sets of camera fields differ
  function automatic string camera_field(input logic [98:0] taken, input logic [98:0] committed);
    int bit_index;
    bit_index = 0;
    while (bit_index < 98 && taken[bit_index] === committed[bit_index]) bit_index++;
    if (bit_index < 11)      camera_field = "W";
    else if (bit_index < 22) camera_field = "H";
    else if (bit_index < 34) camera_field = "line length";
    else if (bit_index < 46) camera_field = "frame lines";
    else if (bit_index < 58) camera_field = "MAG_MIN";
    else if (bit_index < 66) camera_field = "LUMA_MIN";
    else if (bit_index < 67) camera_field = "STRIPE_ALL";
    else if (bit_index < 83) camera_field = "STRIPE_BASE";
    else                     camera_field = "STRIPE_SLOPE";
  endfunction

  // CAMERA SIDE
  // Frames are kept at their position in FIFO order. The frame at position
  // tail is the one tagged last, until its start-of-frame is written.
  logic [WIDTH-1:0] frame_set[DEPTH];
  logic             frame_tag[DEPTH];
  logic [15:0]      frame_count[DEPTH];
  int               frame_serial[DEPTH];     // VSYNC number, increasing with the position

  int               tail;
  int               head;                    // next start-of-frame the core reads
  int               flush_tail;              // positions before it dropped by a write-side reset
  int               serial;
  logic             tagging;                 // frame at tail tagged, start not yet written
  logic             tag_known;
  logic [WIDTH-1:0] vsync_set0;
  logic [WIDTH-1:0] vsync_set1;

  initial begin
    tail       = 0;
    head       = 0;
    flush_tail = 0;
    serial     = 0;
    tagging    = 1'b0;
    tag_known  = 1'b0;
  end

  always @(posedge camera_clock) begin
    int   position;
    logic pending;

    position = tail;
    pending  = tagging && !camera_reset;

    if (pending && !tag_known) begin
      capture_as_tagged: assert (committed_known[start_tag] && capture_set == committed_set[start_tag])
        else $error("capture_as_tagged: frame %0d with set %0d takes a %s that differs from its commit (taken %h, committed %h)",
                    start_count, start_tag, camera_field(capture_set, committed_set[start_tag]),
                    capture_set, committed_set[start_tag]);
      frame_tag[tail % DEPTH]   <= start_tag;
      frame_count[tail % DEPTH] <= start_count;
      frame_set[tail % DEPTH]   <= start_tag ? vsync_set1 : vsync_set0;
      tag_known                 <= 1'b1;
    end

    if (pending && start_taken) begin
      if (start_written) position = tail + 1;
      pending = 1'b0;
    end

    if (!camera_reset && vsync_rise) begin
      in_capacity: assert (position - head < DEPTH)
        else $error("in_capacity: more than %0d frames wait for the core", DEPTH - 1);
      frame_serial[position % DEPTH] <= serial + 1;
      serial                         <= serial + 1;
      vsync_set0                     <= set0;
      vsync_set1                     <= set1;
      tag_known                      <= 1'b0;
      pending                         = 1'b1;
    end

    tail    <= position;
    tagging <= pending;
    if (write_in_reset) flush_tail <= position;
  end

  // CORE SIDE
  int               checked_serial;          // newest frame compared at least once
  logic             read_in_reset_last;
  logic             lost_last;
  logic [WIDTH-1:0] set0_last;
  logic [WIDTH-1:0] set1_last;
  logic             read_excused;            // read, not copied yet
  logic             open_excused;            // copied, not published yet
  logic [15:0]      read_frame;
  logic [15:0]      open_frame;

  // Verdicts by position, valid while their serial matches the frame's
  int               verdict_serial[DEPTH];
  logic             excused[DEPTH];

  // Edges with a set change while a frame waits in its window. Testbenches
  // read it to show that a commit fell inside a window.
  int               window_changes;

  initial begin
    window_changes     = 0;
    checked_serial     = 0;
    read_in_reset_last = 1'b0;
    lost_last          = 1'b0;
    read_excused       = 1'b0;
    open_excused       = 1'b0;
  end

  function automatic logic has_verdict(input int position);
    has_verdict = verdict_serial[position % DEPTH] == frame_serial[position % DEPTH];
  endfunction

  // Gives a verdict on the first change of the frame's set
  task automatic compare(input int position, input logic lost_recent, output logic broken);
    broken = 1'b0;
    if (!has_verdict(position)
        && (frame_tag[position % DEPTH] ? set1 : set0) != frame_set[position % DEPTH]) begin
      verdict_serial[position % DEPTH] <= frame_serial[position % DEPTH];
      excused[position % DEPTH]        <= lost_recent;
      broken                            = !lost_recent;
    end
  endtask

  always @(posedge core_clock) begin
    int   first;
    int   last;
    int   broken;                            // oldest frame whose set changed
    logic unexcused;
    logic lost_recent;
    logic changed;
    logic excused_now;
    logic open_now;

    lost_recent = lost || lost_last;
    changed     = set0 != set0_last || set1 != set1_last;

    // FLUSH
    first = head;
    if (read_in_reset && !read_in_reset_last) first = tail;
    if (first < flush_tail)                   first = flush_tail;

    // READ
    excused_now = read_excused;
    if (!core_reset && start_read) begin
      start_as_tagged: assert (first < tail && frame_tag[first % DEPTH] == read_tag
                               && frame_count[first % DEPTH] == read_count)
        else $error("start_as_tagged: start-of-frame entry of frame %0d with set %0d does not match the VSYNC that tagged it",
                    read_count, read_tag);
      if (first < tail) begin
        excused_now = has_verdict(first) && excused[first % DEPTH];
        first       = first + 1;
      end
      read_frame <= read_count;
    end
    head <= first;

    // WINDOW
    // Every frame is compared once when it is first seen with its tag, which
    // covers a change between its VSYNC and that edge, and again at every
    // later change of a set.
    last   = (tagging && tag_known && !write_in_reset) ? tail : tail - 1;
    broken = -1;
    for (int position = last; position >= first; position--) begin
      if (!changed && frame_serial[position % DEPTH] <= checked_serial) break;
      compare(position, lost_recent, unexcused);
      if (unexcused) broken = position;
    end
    if (last >= first && frame_serial[last % DEPTH] > checked_serial) checked_serial <= frame_serial[last % DEPTH];
    if (changed && last >= first) window_changes <= window_changes + 1;

    tagged_set_stable: assert (broken < 0)
      else $error("tagged_set_stable: set %0d changes between the VSYNC of frame %0d and the read of its start-of-frame entry",
                  frame_tag[broken % DEPTH], frame_count[broken % DEPTH]);

    // PUBLICATION AND COPY
    // The LOST publication of an open frame and the copy of the frame whose
    // start ended it fall on the same edge.
    open_now = open_excused;
    if (!core_reset && publish) begin
      rewritten_frame_lost: assert (!open_now || publish_lost)
        else $error("rewritten_frame_lost: frame %0d is published as a result, but its set was rewritten while the camera was flagged lost",
                    open_frame);
      open_now = 1'b0;
    end
    if (!core_reset && copy) begin
      open_now    = excused_now;
      excused_now = 1'b0;
      open_frame <= read_frame;
    end

    read_excused       <= excused_now && !core_reset && !read_in_reset;
    open_excused       <= open_now && !core_reset;
    read_in_reset_last <= read_in_reset;
    lost_last          <= lost;
    set0_last          <= set0;
    set1_last          <= set1;
  end

endmodule
