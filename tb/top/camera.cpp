#include "camera.hpp"

namespace tb {

Camera::Camera(int id, SourceClock& clock, CameraPins pins, Source source)
    : id_(id), clock_(clock), pins_(pins), source_(std::move(source)) {
    clock_.on_edge = [this](bool level, Time at) { edge(level, at); };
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
    // Outputs change at the falling edge and are taken at the next rising edge
    *pins_.pclk = level;
    if (level) return;

    if (!streaming_) {
        *pins_.vsync = 0;
        *pins_.hsync = 0;
        *pins_.de = 0;
        *pins_.d = 0x0080;
        if (!start_pending_) return;
        start_pending_ = false;
        streaming_ = true;
        column_ = 0;
        line_ = 0;
        line_length_ = geometry_.line_length;
    }

    const Geometry& g = geometry_;
    if (column_ == 0 && line_ == 0) begin_frame();

    int row = line_ - g.first_active_line();
    int column = column_ - (g.hsync + g.hback());
    bool de = row >= 0 && row < g.height && column >= 0 && column < g.width;

    *pins_.vsync = line_ < g.vsync && !vsync_off_;
    *pins_.hsync = column_ < g.hsync;
    *pins_.de = de;
    *pins_.d = de ? (*current_->image)[size_t(row) * g.width + column] : 0x0080;

    if (de && row == g.height - 1 && column == g.width - 1) {
        current_->end_time = clock_.next_edge();
    }

    // FAULTS
    for (const Fault& fault : faults_) {
        if (fault.frame != frame_index_ || fault.row != row) continue;
        if (fault.kind == FaultKind::clock_stop && column == g.width / 2) {
            Time restart = at + Time(fault.lines * line_time_ps());
            clock_.pause_until(restart);
            current_->faulted = true;
            if (on_clock_stop) on_clock_stop(at, restart);
        }
        if (fault.kind == FaultKind::line_length && column_ == 0) {
            line_length_ = g.line_length + fault.delta;
            current_->faulted = true;
        }
    }

    // NEXT POSITION
    if (++column_ < line_length_) return;
    column_ = 0;
    line_length_ = g.line_length;
    if (++line_ >= g.frame_lines) line_ = 0;
}

}  // namespace tb
