#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <optional>
#include <vector>

#include "ldw/fifo.hpp"
#include "ldw/fitter.hpp"
#include "ldw/lane.hpp"
#include "ldw/peaks.hpp"
#include "ldw/projection.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"
#include "ldw/vote.hpp"

namespace ldw {

// RESULT BLOCK

constexpr int result_word_count = 32;
using ResultBlock = std::array<uint32_t, result_word_count>;

enum ResultOffset : int {
    result_frame = 0,
    result_flags = 1,
    result_latency = 2,
    result_points = 3,
    result_dropped = 4,
    result_votes = 5,
    result_out_range = 6,
    result_saturated = 7,
    result_lane_base = 8,   // five words per lane: STATUS, VOTES, C0, C1, C2
    result_placed = 28,
    result_voted = 29,
    result_crc = 31,
};

enum ResultFlag : uint32_t {
    flag_lost = 1u << 0,
    flag_sync_error = 1u << 1,
    flag_dropped = 1u << 2,
    flag_dense = 1u << 3,
    flag_out_range = 1u << 4,
    flag_saturated = 1u << 5,
};

constexpr uint32_t dense_limit = 57600;

struct LaneResult {
    bool valid = false;
    bool matched = false;
    bool refined = false;
    int slot = 0;          // matched lane slot
    Peak peak;
    int fit_points = 0;    // n of the last successful pass
    Coefficients coefficients;
    bool held = false;     // HELD and CLEAR for the lane state
    int clear_frames = 0;
    bool foot = false;     // refined near the camera's foot without a held slot
};

uint32_t lane_status_word(const LaneResult& lane);

// CRC-32C, reflected, with initial value and final XOR of all ones
uint32_t crc32c(const uint8_t* bytes, std::size_t count);

// Of words 0 to 30, each taken as four bytes, least significant first
uint32_t block_crc(const ResultBlock& block);

// Everything one frame produced, from its start-of-frame to its publication
struct FrameRecord {
    uint16_t frame_count = 0;
    int tag = 0;
    bool lost = false;
    bool sync_error = false;

    uint32_t points_read = 0;
    uint32_t dropped = 0;
    uint32_t placed = 0;
    uint32_t voted = 0;
    VoteCounters counters;   // at frame end or at the loss

    // Filled when recording points
    std::vector<Point> points;
    std::vector<Projection> projections;

    // Filled when recording the accumulator, contents before the peak pass
    std::vector<uint32_t> accumulator;

    LaneState lanes_before;
    std::array<std::vector<BandPoint>, lane_slots> bands;              // per lane slot, at frame end
    PeakScan peaks;
    std::array<int, candidate_count> matches{{-1, -1, -1, -1}};        // lane slot, -1 when unmatched
    std::array<FitResult, candidate_count> fits;                        // matched candidates only
    std::array<LaneResult, candidate_count> lanes;
    ResultBlock result{};
};

// LATENCY reads zero, and so does CRC unless the frame was lost
ResultBlock build_result(const FrameRecord& record);

struct RecordOptions {
    bool points = true;
    bool accumulator = false;
};

// Runs one camera's FIFO entry stream as the core channel does
class CoreChannel {
public:
    explicit CoreChannel(const Tables& tables);

    // Settings set selected by the tag of a start-of-frame marker
    void set_settings(int tag, const Settings& settings);
    const Settings& settings(int tag) const { return settings_[tag & 1]; }

    void set_record_options(const RecordOptions& options) { options_ = options; }

    // Returns the record of a frame published by this entry
    std::optional<FrameRecord> push(uint64_t entry);

    // Reset of the FIFO unit (camera reset): an open frame ends as lost
    std::optional<FrameRecord> reset_fifo();

    // Core reset: no result, banks swept, lane state cleared
    void reset();

    bool frame_open() const { return open_; }
    const LaneState& lane_state() const { return lanes_; }
    const Accumulator& accumulator() const { return accumulator_; }

private:
    void start_frame(const Entry& entry);
    void take_point(const Point& point);
    FrameRecord finish_frame(uint32_t dropped);
    FrameRecord lose_frame(bool sync_error);
    void drop_trust();

    Tables tables_;
    std::array<Settings, 2> settings_;
    RecordOptions options_;

    bool open_ = false;
    Settings frame_settings_;   // set of the open frame, fixed from its start-of-frame
    FrameRecord record_;
    Accumulator accumulator_;
    std::array<PointStore, lane_slots> stores_;
    LaneState lanes_{};
    uint16_t count_before_ = 0;   // frame count of the last start-of-frame
    int radius_before_ = 0;       // FOOT_RADIUS of the last start-of-frame's set
};

}  // namespace ldw
