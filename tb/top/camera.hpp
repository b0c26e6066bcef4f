#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "ldw/gradient.hpp"
#include "sim.hpp"

namespace tb {

// CEA-861 style raster, syncs at the start of the line and of the frame
struct Geometry {
    int width = 1280;
    int height = 720;
    int line_length = 1650;
    int frame_lines = 750;
    int hsync = 40;
    int vsync = 5;
    int vback = 20;

    // 220 of 330 blanking clocks at 720p
    int hback() const { return (line_length - width - hsync) * 2 / 3; }
    int first_active_line() const { return vsync + vback; }
};

// One frame as it left the camera pins
struct SentFrame {
    int camera = 0;
    int index = 0;                          // frames since the camera started
    Geometry geometry;
    std::shared_ptr<const ldw::Frame> image;
    Time vsync_time = 0;
    Time end_time = 0;                      // last region pixel, 0 until sent
    bool faulted = false;                   // a fault was injected into it
    bool disturbed = false;                 // a reset or a loss touched it
    bool wrong_edge = false;                // the capture is meant to take it at the edge where it changes
    int count = -1;                         // capture frame count from its start-of-frame marker
    int tag = -1;
    Time end_event = 0;                     // frame-end event in the core clock, 0 until seen
    uint64_t end_event_cycle = 0;           // core cycle of that event
};

enum class FaultKind { clock_stop, line_length, no_vsync };

struct Fault {
    FaultKind kind = FaultKind::clock_stop;
    int frame = 0;     // camera frame index
    int row = 0;       // active row where it starts
    int lines = 0;     // clock stop length in line periods, or frames without VSYNC
    int delta = 0;     // line length change in clocks

    // Clock stop placed by launch edges to the next VSYNC instead of by row, with its length in
    // time, and a sensor that resumes that many clocks before its next VSYNC
    int before_vsync = -1;
    Time length = 0;
    int resume_before_vsync = -1;
};

// Sensor edge at which the outputs change. A falling launch leaves them stable at the rising
// edge. With a rising launch every output that changes shows a pseudo-random level from the
// rising edge until it settles, as a flip-flop sampling inside its hold window would see it.
enum class Launch { falling, rising };

struct CameraPins {
    uint8_t* pclk;
    uint8_t* vsync;
    uint8_t* hsync;
    uint8_t* de;
    uint16_t* d;
};

class Camera {
public:
    using Source = std::function<std::shared_ptr<const ldw::Frame>(int index, const Geometry& geometry)>;

    Camera(int id, Sim& sim, SourceClock& clock, CameraPins pins, Source source);

    int id() const { return id_; }

    // Streaming begins with a VSYNC at the next line start
    void start(const Geometry& geometry);
    void add_fault(const Fault& fault) { faults_.push_back(fault); }

    // The launch edge changes after the first clock of the given frame, as a sensor takes a new
    // PCLK polarity at its next frame. Before streaming it changes at once.
    void set_launch(Launch launch, int from_frame);
    Launch launch() const { return launch_; }
    Time settle_ps = 3000;

    int frame_index() const { return frame_index_; }
    int active_row() const { return line_ - geometry_.first_active_line(); }
    int line() const { return line_; }
    // Launch edges from now to line 0, column 0 of the next frame
    long clocks_to_next_frame() const { return long(geometry_.frame_lines - line_) * geometry_.line_length - column_; }
    bool in_region() const;
    const Geometry& geometry() const { return geometry_; }
    double line_time_ps() const { return geometry_.line_length * clock_.nominal_period_ps(); }
    double frame_time_ps() const { return line_time_ps() * geometry_.frame_lines; }

    std::shared_ptr<SentFrame> current() const { return current_; }
    std::shared_ptr<SentFrame> frame(int index) const;
    const std::deque<std::shared_ptr<SentFrame>>& history() const { return history_; }

    std::function<void(Time stop, Time restart)> on_clock_stop;

private:
    void edge(bool level, Time at);
    void begin_frame();
    void drive(bool vsync, bool hsync, bool de, uint16_t d, Time at);

    int id_;
    Sim& sim_;
    SourceClock& clock_;
    CameraPins pins_;
    Source source_;
    Geometry geometry_;
    bool streaming_ = false;
    bool start_pending_ = false;
    int frame_index_ = -1;
    int column_ = 0;       // clock within the line
    int line_ = 0;         // line within the frame
    int line_length_ = 0;  // of the current line
    bool vsync_off_ = false;
    std::shared_ptr<SentFrame> current_;
    std::deque<std::shared_ptr<SentFrame>> history_;
    std::vector<Fault> faults_;
    Launch launch_ = Launch::falling;
    Launch next_launch_ = Launch::falling;
    int launch_frame_ = -1;     // frame from which next_launch_ applies, -1 for none
    uint64_t noise_ = 0x9E3779B97F4A7C15ull;
    uint64_t settle_serial_ = 0;
};

}  // namespace tb
