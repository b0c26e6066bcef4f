#include "ldw/detector.hpp"

#include <stdexcept>

namespace ldw {

Channel::Channel(const Tables& tables, const Settings& settings) : tables_(tables), core_(tables) {
    core_.set_settings(0, settings);
}

void Channel::commit(const Settings& settings) { pending_ = settings; }

FrameRecord Channel::process(const Frame& frame) {
    // Settings and frame count are taken at VSYNC
    if (pending_) {
        tag_ ^= 1;
        core_.set_settings(tag_, *pending_);
        pending_.reset();
    }
    ++frame_count_;

    const Settings& settings = core_.settings(tag_);
    entries_ = frame_entries(marking_points(frame, settings, tables_), frame_count_, tag_);

    std::optional<FrameRecord> published;
    for (uint64_t entry : entries_) {
        std::optional<FrameRecord> record = core_.push(entry);
        if (record)
            published = std::move(record);
    }
    if (!published || published->lost)
        throw std::logic_error("frame entries did not publish a result");
    last_result_ = published->result;
    return std::move(*published);
}

Detector::Detector(const Tables& tables, const Settings& front_settings, const Settings& rear_settings)
    : front(tables, front_settings), rear(tables, rear_settings) {}

DisplayImage Detector::display() const {
    const ResultBlock none{};
    return render_display(front.active_settings(), front.last_result().value_or(none),
                          rear.last_result().value_or(none), display_control);
}

}  // namespace ldw
