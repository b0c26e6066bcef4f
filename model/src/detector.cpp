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

DisplayImage Detector::display(bool front_lost, bool rear_lost) const {
    const DisplaySnapshot snapshot = front.last_result()
                                         ? make_snapshot(*front.last_result(), front.active_settings(), front_lost,
                                                         rear_lost)
                                         : empty_snapshot(front_lost, rear_lost);
    return render_display(snapshot, display_settings);
}

}  // namespace ldw
