#include "camera.hpp"

#include <stdexcept>

namespace tb {

Camera::Camera(int id, Sim& sim, SourceClock& clock, CameraPins pins, Source source)
    : id_(id), sim_(sim), clock_(clock), pins_(pins), source_(std::move(source)) {
    clock_.on_edge = [this](bool level, Time at) { edge(level, at); };
    noise_ += uint64_t(id) * 0x632BE59BD9B4E019ull;
}

void Camera::set_launch(Launch launch, int from_frame) {
    if (!streaming_) {
        launch_ = launch;
        launch_frame_ = -1;
        return;
    }
    next_launch_ = launch;
    launch_frame_ = from_frame;
}

// PINS

void Camera::drive(bool vsync, bool hsync, bool de, uint16_t d, Time at) {
    uint32_t wanted = uint32_t(vsync) << 18 | uint32_t(hsync) << 17 | uint32_t(de) << 16 | d;
    auto apply = [this](uint32_t bits) {
        *pins_.vsync = (bits >> 18) & 1;
        *pins_.hsync = (bits >> 17) & 1;
        *pins_.de = (bits >> 16) & 1;
        *pins_.d = uint16_t(bits);
    };
    ++settle_serial_;
    if (launch_ == Launch::falling || settle_ps == 0) {
        apply(wanted);
        return;
    }

    // Changing bits take a pseudo-random level at the edge and the new one settle_ps later
    uint32_t shown = uint32_t(*pins_.vsync) << 18 | uint32_t(*pins_.hsync) << 17 | uint32_t(*pins_.de) << 16 | *pins_.d;
    uint32_t changing = shown ^ wanted;
    if (changing == 0) return;
    noise_ ^= noise_ << 13;
    noise_ ^= noise_ >> 7;
    noise_ ^= noise_ << 17;
    apply((wanted & ~changing) | (uint32_t(noise_) & changing));
    sim_.at(at + settle_ps, [this, wanted, apply, serial = settle_serial_] {
        if (serial == settle_serial_) apply(wanted);
    });
}

void Camera::start(const Geometry& geometry) {
    geometry_ = geometry;
    start_pending_ = true;
}

bool Camera::in_region() const {
    int row = active_row();
    return streaming_ && row >= geometry_.height / 2 && row < geometry_.height;
}

std::shared_ptr<SentFrame> Camera::frame(int index) const {
    for (auto& sent : history_) {
        if (sent->index == index) return sent;
    }
    return nullptr;
}

void Camera::begin_frame() {
    ++frame_index_;
    auto sent = std::make_shared<SentFrame>();
    sent->camera = id_;
    sent->index = frame_index_;
    sent->geometry = geometry_;
    sent->image = source_(frame_index_, geometry_);
    sent->vsync_time = clock_.next_edge();

    vsync_off_ = false;
    for (const Fault& fault : faults_) {
        if (fault.kind == FaultKind::no_vsync && frame_index_ >= fault.frame && frame_index_ < fault.frame + fault.lines) {
            vsync_off_ = true;
            sent->faulted = true;
        }
    }

    current_ = sent;
    history_.push_back(sent);
    if (history_.size() > 64) history_.pop_front();
}

void Camera::edge(bool level, Time at) {
    *pins_.pclk = level;
    if (level != (launch_ == Launch::rising)) return;

    if (!streaming_) {
        drive(false, false, false, 0x0080, at);
        if (!start_pending_) return;
        start_pending_ = false;
        streaming_ = true;
        column_ = 0;
        line_ = 0;
        line_length_ = geometry_.line_length;
    }

    const Geometry& g = geometry_;
    if (column_ == 0 && line_ == 0) begin_frame();

    // A new launch edge takes over after the first clock of the frame, so the leading edge of
    // VSYNC still leaves at the old one and the extra half period falls in the HSYNC interval
    // that starts there
    if (column_ == 1 && line_ == 0 && launch_frame_ >= 0 && frame_index_ >= launch_frame_) {
        launch_frame_ = -1;
        if (next_launch_ != launch_) {
            launch_ = next_launch_;
            return;
        }
    }

    int row = line_ - g.first_active_line();
    int column = column_ - (g.hsync + g.hback());
    bool de = row >= 0 && row < g.height && column >= 0 && column < g.width;

    drive(line_ < g.vsync && !vsync_off_, column_ < g.hsync, de, de ? (*current_->image)[size_t(row) * g.width + column] : 0x0080,
          at);

    if (de && row == g.height - 1 && column == g.width - 1) {
        current_->end_time = clock_.next_edge();
    }

    // FAULTS
    int resume = -1;
    for (const Fault& fault : faults_) {
        if (fault.frame != frame_index_) continue;
        bool placed = fault.before_vsync >= 0 ? clocks_to_next_frame() == fault.before_vsync
                                              : fault.row == row && column == g.width / 2;
        if (fault.kind == FaultKind::clock_stop && placed) {
            if (launch_ == Launch::rising) throw std::runtime_error("a clock stop is modelled for a falling-edge launch only");
            Time restart = at + (fault.length > 0 ? fault.length : Time(fault.lines * line_time_ps()));
            clock_.pause_until(restart);

            // A stop after the flush line leaves the frame whole
            if (line_ <= g.first_active_line() + g.height || fault.resume_before_vsync >= 0) current_->faulted = true;
            resume = fault.resume_before_vsync;
            if (on_clock_stop) on_clock_stop(at, restart);
        }
        if (fault.kind == FaultKind::line_length && fault.row == row && column_ == 0) {
            line_length_ = g.line_length + fault.delta;
            current_->faulted = true;
        }
    }

    // NEXT POSITION
    // A resuming sensor drops the rest of its frame, so that the first launch edge after the
    // stop is resume - 1 edges before the one that raises VSYNC
    if (resume > 0) {
        long position = long(g.frame_lines) * g.line_length - resume + 1;
        line_ = int(position / g.line_length) % g.frame_lines;
        column_ = int(position % g.line_length);
        line_length_ = g.line_length;
        return;
    }
    if (++column_ < line_length_) return;
    column_ = 0;
    line_length_ = g.line_length;
    if (++line_ >= g.frame_lines) line_ = 0;
}

}  // namespace tb
