#pragma once

#include <cstdint>
#include <optional>
#include <vector>

#include "ldw/core.hpp"
#include "ldw/display.hpp"
#include "ldw/fifo.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"

namespace ldw {

// One camera from frames to results, with no FIFO loss
class Channel {
public:
    explicit Channel(const Tables& tables, const Settings& settings = Settings());

    // Taken at the next frame under the other tag
    void commit(const Settings& settings);

    FrameRecord process(const Frame& frame);

    const Settings& active_settings() const { return core_.settings(tag_); }
    uint16_t frame_count() const { return frame_count_; }
    const std::vector<uint64_t>& last_entries() const { return entries_; }
    const std::optional<ResultBlock>& last_result() const { return last_result_; }

    CoreChannel& core() { return core_; }
    const CoreChannel& core() const { return core_; }

private:
    Tables tables_;
    CoreChannel core_;
    std::optional<Settings> pending_;
    int tag_ = 0;
    uint16_t frame_count_ = 0;
    std::vector<uint64_t> entries_;
    std::optional<ResultBlock> last_result_;
};

class Detector {
public:
    explicit Detector(const Tables& tables, const Settings& front = Settings(), const Settings& rear = Settings());

    Channel front;
    Channel rear;
    DisplaySettings display_settings;

    // The front lanes of the last result with the lost flags of the host monitor
    DisplayImage display(bool front_lost = false, bool rear_lost = false) const;
};

}  // namespace ldw
