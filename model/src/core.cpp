#include "ldw/core.hpp"

namespace ldw {

uint32_t lane_status_word(const LaneResult& lane) {
    if (!lane.valid)
        return 0;
    return 1u | (uint32_t(lane.matched) << 1) | (uint32_t(lane.refined) << 2) | (uint32_t(lane.slot & 3) << 3) |
           (uint32_t(lane.peak.offset & 0x3f) << 5) | (uint32_t(lane.peak.curvature & 0xf) << 11) |
           (uint32_t(lane.peak.heading & 0x1f) << 15) | (uint32_t(lane.fit_points & 0x7ff) << 20) |
           (uint32_t(lane.foot) << 31);
}

uint32_t crc32c(const uint8_t* bytes, std::size_t count) {
    uint32_t crc = 0xFFFFFFFFu;
    for (std::size_t i = 0; i < count; ++i) {
        crc ^= bytes[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 1u) ? (crc >> 1) ^ 0x82F63B78u : crc >> 1;
    }
    return crc ^ 0xFFFFFFFFu;
}

uint32_t block_crc(const ResultBlock& block) {
    std::array<uint8_t, 4 * result_crc> bytes{};
    for (int word = 0; word < result_crc; ++word)
        for (int byte = 0; byte < 4; ++byte)
            bytes[size_t(4 * word + byte)] = uint8_t(block[size_t(word)] >> (8 * byte));
    return crc32c(bytes.data(), bytes.size());
}

ResultBlock build_result(const FrameRecord& record) {
    ResultBlock block{};
    block[result_frame] = record.frame_count | (uint32_t(record.tag & 1) << 16);
    block[result_points] = record.points_read;

    // A lost frame has no end-of-frame marker, so its drop count is unknown and its
    // vote counters are cleared with the banks. Those words read zero.
    if (record.lost) {
        block[result_flags] = flag_lost | (record.sync_error ? flag_sync_error : 0u);
        block[result_crc] = block_crc(block);
        return block;
    }

    uint32_t flags = 0;
    if (record.dropped > 0)
        flags |= flag_dropped;
    if (uint64_t(record.points_read) > dense_limit)
        flags |= flag_dense;
    if (record.counters.out_range > 0)
        flags |= flag_out_range;
    if (record.counters.saturated > 0)
        flags |= flag_saturated;
    block[result_flags] = flags;

    block[result_dropped] = record.dropped;
    block[result_votes] = record.counters.votes;
    block[result_out_range] = record.counters.out_range;
    block[result_saturated] = record.counters.saturated;

    for (int i = 0; i < candidate_count; ++i) {
        const LaneResult& lane = record.lanes[i];
        if (!lane.valid)
            continue;
        const int base = result_lane_base + 5 * i;
        block[base] = lane_status_word(lane);
        block[base + 1] = lane.peak.votes & bin_limit;
        block[base + 2] = static_cast<uint32_t>(lane.coefficients.c0);
        block[base + 3] = static_cast<uint32_t>(lane.coefficients.c1);
        block[base + 4] = static_cast<uint32_t>(lane.coefficients.c2);
    }

    block[result_placed] = record.placed;
    block[result_voted] = record.voted;

    // CRC covers LATENCY, which only the RTL knows, so word 31 of a frame that was not lost
    // stays zero here. The testbenches compare both words for a lost frame and skip both
    // otherwise.
    return block;
}

CoreChannel::CoreChannel(const Tables& tables) : tables_(tables) {}

void CoreChannel::set_settings(int tag, const Settings& settings) { settings_[tag & 1] = settings; }

std::optional<FrameRecord> CoreChannel::push(uint64_t word) {
    const Entry entry = decode_entry(word & entry_mask);

    // Entries outside a frame are discarded, an abort or end-of-frame included
    switch (entry.kind) {
    case EntryKind::point:
        if (open_)
            take_point(entry.point);
        return std::nullopt;

    case EntryKind::start_of_frame: {
        // A start-of-frame inside an open frame loses that frame and opens the next one
        std::optional<FrameRecord> lost;
        if (open_)
            lost = lose_frame(false);
        start_frame(entry);
        return lost;
    }

    case EntryKind::end_of_frame:
        if (open_)
            return finish_frame(entry.dropped);
        return std::nullopt;

    // Reasons other than 0 count as a lost frame without SYNC_ERROR. Between frames an abort
    // means the camera stopped or restarted, so the slots lose their trust and keep their lanes.
    case EntryKind::abort:
        if (open_)
            return lose_frame(entry.reason == static_cast<int>(AbortReason::sync_error));
        drop_trust();
        return std::nullopt;
    }
    return std::nullopt;
}

std::optional<FrameRecord> CoreChannel::reset_fifo() {
    if (open_)
        return lose_frame(false);
    drop_trust();
    return std::nullopt;
}

void CoreChannel::reset() {
    open_ = false;
    record_ = FrameRecord();
    accumulator_.clear();
    for (PointStore& store : stores_)
        store.clear();
    lanes_ = LaneState{};
    count_before_ = 0;
    radius_before_ = 0;
}

void CoreChannel::drop_trust() {
    for (Lane& lane : lanes_) {
        lane.held = false;
        lane.clear_frames = 0;
    }
}

// FRAME

// The result takes its frame count from this marker, not from the closing one
void CoreChannel::start_frame(const Entry& entry) {
    frame_settings_ = settings_[entry.tag & 1];

    // A skipped frame count or a new radius ends the trust of every slot
    if (entry.frame_count != uint16_t(count_before_ + 1) || frame_settings_.foot_radius != radius_before_)
        drop_trust();
    count_before_ = entry.frame_count;
    radius_before_ = frame_settings_.foot_radius;

    record_ = FrameRecord();
    record_.frame_count = entry.frame_count;
    record_.tag = entry.tag;
    record_.lanes_before = lanes_;
    accumulator_.clear();
    for (PointStore& store : stores_)
        store.clear();
    open_ = true;
}

void CoreChannel::take_point(const Point& point) {
    const Settings& settings = frame_settings_;
    ++record_.points_read;
    const Projection projection = project(point, settings, tables_);
    if (options_.points) {
        record_.points.push_back(point);
        record_.projections.push_back(projection);
    }
    if (!projection.placed)
        return;
    ++record_.placed;

    // Band test against the previous frame's lanes
    const int z = fit_z(projection.z_u);
    const int cell = store_cell(projection.z_u, settings.zmin, settings.cell_shift);
    for (int slot = 0; slot < lane_slots; ++slot) {
        if (lanes_[slot].valid && in_band(lanes_[slot].coefficients, projection.x_u, z, settings.band_half))
            stores_[slot].add({static_cast<int32_t>(projection.x_u), z}, cell);
    }

    if (!projection.votable)
        return;
    ++record_.voted;
    accumulator_.vote(projection, tables_);
}

FrameRecord CoreChannel::finish_frame(uint32_t dropped) {
    const Settings& settings = frame_settings_;
    record_.dropped = dropped;
    record_.counters = accumulator_.counters();
    if (options_.accumulator)
        record_.accumulator = accumulator_.bins();

    // Peaks and candidates
    record_.peaks = scan_peaks(accumulator_, static_cast<uint32_t>(settings.peak_threshold), true);
    for (int slot = 0; slot < lane_slots; ++slot)
        record_.bands[slot] = stores_[slot].points();

    // Matching and IRLS
    record_.matches = match_candidates(record_.peaks.candidates, lanes_, settings.match_dist, tables_);
    LaneState published{};
    for (std::size_t i = 0; i < record_.peaks.candidates.size(); ++i) {
        LaneResult& lane = record_.lanes[i];
        lane.valid = true;
        lane.peak = record_.peaks.candidates[i];
        const int slot = record_.matches[i];
        // With no successful pass the lane keeps its previous coefficients
        if (slot >= 0) {
            FitResult& fit = record_.fits[i];
            fit = fit_lane(stores_[slot].points(), lanes_[slot].coefficients, settings, tables_);
            lane.matched = true;
            lane.slot = slot;
            lane.refined = fit.refined;
            lane.fit_points = fit.refined ? fit.points : 0;
            lane.coefficients = fit.coefficients;

            const FootTrust trust = foot_trust(lanes_[slot], lane.refined, lane.coefficients, settings.foot_radius);
            lane.held = trust.held;
            lane.clear_frames = trust.clear_frames;
            lane.foot = trust.foot;
        } else {
            lane.coefficients = coarse_lane(lane.peak, tables_);
        }
        published[i] = {true, lane.coefficients, lane.held, lane.clear_frames};
    }
    lanes_ = published;

    record_.result = build_result(record_);
    open_ = false;
    return std::move(record_);
}

FrameRecord CoreChannel::lose_frame(bool sync_error) {
    record_.lost = true;
    record_.sync_error = sync_error;
    record_.counters = accumulator_.counters();
    accumulator_.clear();
    for (PointStore& store : stores_)
        store.clear();
    lanes_ = LaneState{};
    record_.result = build_result(record_);
    open_ = false;
    return std::move(record_);
}

}  // namespace ldw
