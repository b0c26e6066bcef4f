#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "camera.hpp"
#include "ldw/display.hpp"
#include "ldw/settings.hpp"
#include "sim.hpp"

namespace tb {

class Bench;
struct Expected;

// What the display monitor judges
enum class DisplayCheck {
    none,
    raster,   // active rows and pixels a line against the committed settings
    full,     // timing, lock rule, lock window and every pixel against the model
};

// One frame as it left the display pins
struct DisplayFrame {
    long index = 0;
    Time start = 0;                  // first DE of line 0
    int64_t start_clock = 0;         // display clocks counted at that DE
    bool after_reset = false;        // first frame after a display reset
    int width = 0;                   // DE run of the first active line
    int line_length = 0;             // clocks between HSYNC rises
    int rows = 0;
    std::vector<uint8_t> rgb;        // rows x width pixels, three bytes each
    int64_t vsync_rise = -1;         // clocks after the start
    int64_t vsync_fall = -1;
    std::vector<std::string> raster_errors;

    // Lock window of this frame's start, from the previous frame's decision
    bool window_known = false;
    bool in_window = false;
    int64_t window_offset = 0;       // start less the event, display clocks at the pins
    std::shared_ptr<SentFrame> window_frame;   // front frame whose end that event was
    Time window_event = 0;
    bool locked = false;             // inside the window with the lock held

    // Filled when the frame is judged
    ldw::DisplaySettings settings;
    int lines = 0;
    int n = 0;
    int64_t decision_error = 0;      // e at the pins, with the event the decision saw
    bool decision_event = false;
    Time decision_event_time = 0;
    bool judged = false;
    bool equal = false;
    std::string drawn;               // which snapshot the frame equals
    int drawn_count = -1;            // front frame count of the drawn result, -1 for none
    Time drawn_publication = 0;
};

class DisplayMonitor {
public:
    explicit DisplayMonitor(Sim& sim);
    void attach(Bench& bench);

    DisplayCheck level = DisplayCheck::raster;
    std::string dump_folder;   // a frame that differs from the model is written there as PPM
    std::function<void(const DisplayFrame&)> on_judged;   // called while the frame still holds its pixels

    // HOST SIDE
    void shadow_written(const ldw::DisplaySettings& settings) { shadow_ = settings; }

    // IO_EDGES bit 2 about to be written. The monitor samples at the falling edge of disp_pclk
    // while it is set, and takes the new edge at the first disp_pclk phase of a whole period or
    // at the next release of a display reset. A running display that shows no such phase by the
    // deadline fails.
    void edges_written(bool inverted, Time deadline);
    void edges_deadline(Time deadline) { change_deadline_ = deadline; }
    bool sampling_falling() const { return sample_falling_; }
    int polarity_changes() const { return polarity_changes_; }
    void committed(const ldw::DisplaySettings& host_values);
    void host_reset();

    // TAPS
    void reset_changed(int domain, bool asserted);
    void lost_changed(int camera, bool lost);
    void front_event_delivered();

    // SCENARIO VIEW
    long frames() const { return frames_; }
    const std::deque<DisplayFrame>& judged() const { return judged_; }
    const DisplayFrame* current() const { return frame_.get(); }
    bool locked() const { return locked_; }
    int locks() const { return lock_count_; }
    int shortened() const { return shortened_; }
    int lengthened() const { return lengthened_; }
    int lock_limit(const ldw::DisplaySettings& settings) const { return (settings.frame_lines + 29) / 30 + 2; }
    const ldw::DisplaySettings& committed_settings() const { return committed_; }
    double period_ps() const { return period_ps_; }
    int64_t clock() const { return clock_; }
    Time last_edge() const { return last_edge_; }

    // Time of the next frame start, known once VSYNC of the current frame has risen
    Time next_start() const;

    // Pixel clocks at the pins from the latest delivered front frame end to now, -1 for none
    int64_t clocks_since_event() const;
    Time last_event() const { return events_.empty() ? 0 : events_.back().time; }

    // Checks that need the whole run, and the summary lines
    void finish();

private:
    struct PinEvent {
        Time time = 0;
        int64_t clock = 0;
        std::shared_ptr<SentFrame> frame;
        bool delivered = false;
    };
    struct Commit {
        Time time = 0;
        ldw::DisplaySettings settings;
    };
    struct ResetSpan {
        int domain = 0;
        Time assert_time = 0;
        Time release_time = never;
    };
    struct FlagChange {
        Time time = 0;
        bool lost = false;
    };
    struct Candidate {
        ldw::DisplaySnapshot snapshot;
        std::string label;
        int count = -1;
        Time publication = 0;
        bool near_release = false;   // published within 100 ns after a reset of the crossing ended
    };

    void sample();
    void poll_front_end();
    void begin_frame(bool after_reset);
    void judge(DisplayFrame& frame, int64_t next_start_clock);
    std::vector<ldw::DisplaySettings> settings_candidates(const DisplayFrame& frame) const;
    std::vector<std::string> timing_problems(const DisplayFrame& frame, const ldw::DisplaySettings& settings,
                                             int64_t next_start_clock) const;
    std::vector<std::string> rule_problems(DisplayFrame& frame, const ldw::DisplaySettings& settings, Time decision);
    void track_lock(DisplayFrame& next);
    void check_pixels(DisplayFrame& frame);
    std::vector<Candidate> snapshot_candidates(const DisplayFrame& frame) const;
    Candidate holder_at(Time at, bool front_lost, bool rear_lost) const;
    bool flag_at(int camera, Time at) const;
    void fail(const std::string& text);

    Sim& sim_;
    Bench* bench_ = nullptr;
    const Time window_ = from_us(2);   // publications, flags and resets this close to a frame start allow either state

    // Sampling edge and the pin timing around it
    bool sample_falling_ = false;
    bool wanted_falling_ = false;
    bool change_pending_ = false;
    Time change_deadline_ = never;
    Time phase_start_ = 0;          // last disp_pclk edge out of reset, 0 for none
    bool high_in_reset_ = false;
    uint64_t data_last_ = 0;
    Time data_change_ = 0;
    Time last_sample_ = 0;
    int polarity_changes_ = 0;
    double shortest_phase_ps_ = 1e12;
    double worst_setup_ps_ = 1e12;
    double worst_hold_ps_ = 1e12;

    // Pins
    uint8_t clock_last_ = 0;
    bool de_last_ = false, hsync_last_ = false, vsync_last_ = false;
    int64_t clock_ = 0;
    Time last_edge_ = 0;
    double period_ps_ = 1e6 / 74.25;
    bool running_ = false;           // a frame has started since the last display reset
    bool in_reset_ = true;
    bool vsync_since_de_ = false;
    int64_t line_de_rise_ = -1;      // DE rise of the current line, until its HSYNC
    int64_t hsync_rise_ = -1;
    int run_ = 0;
    std::vector<uint8_t> line_;
    int64_t release_clock_ = 0;
    bool release_checked_ = true;
    std::unique_ptr<DisplayFrame> frame_;
    long frames_ = 0;
    std::deque<DisplayFrame> judged_;

    // Settings
    ldw::DisplaySettings shadow_;
    ldw::DisplaySettings committed_;
    std::vector<Commit> commits_;
    Time display_reset_release_ = 0;

    // Front frame ends and flags
    std::deque<PinEvent> pending_;
    std::vector<PinEvent> events_;
    int last_end_index_ = -1;
    std::vector<ResetSpan> resets_;
    std::vector<FlagChange> flags_[2];

    // Lock
    bool locked_ = false;
    bool restart_pending_ = true;
    Time restart_after_ = 0;
    Time restart_event_ = 0;
    bool acquiring_ = false;
    ldw::DisplaySettings previous_settings_;
    bool previous_known_ = false;

    // Summary
    int failures_ = 0;
    long compared_ = 0, equal_ = 0, with_lanes_ = 0, cut_ = 0, late_checked_ = 0;
    int lock_count_ = 0, worst_lock_frames_ = 0;
    int64_t offset_low_ = INT64_MAX, offset_high_ = INT64_MIN;
    int shortened_ = 0, lengthened_ = 0;
    int first_de_worst_ = -1;
};

}  // namespace tb
