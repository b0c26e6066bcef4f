#include <algorithm>
#include <array>
#include <cmath>
#include <optional>
#include <random>
#include <string>

#include "harness.hpp"

namespace {

// X_u = 8 x, Z'_u = 15360 - 48 y
ldw::Settings top_down() {
    ldw::Settings settings;
    settings.h11 = 8;
    settings.h22 = -48;
    settings.h23 = 15360;
    settings.h33 = 1;
    return settings;
}

// Two vertical stripes at x = -100 and 100 on every region row, far to near
std::vector<uint64_t> stripe_points() {
    std::vector<uint64_t> entries;
    for (int y = 0; y < 360; ++y)
        for (int x : {-100, 100})
            entries.push_back(ldw::encode_point({x, y, 0}));
    return entries;
}

// The two stripes and a curve at (b, k, o) = (21, 0, 18) that touches the far end of the left stripe with 82 votes.
// The curve stays in the list because 16 x 82 is above the 360 votes of each stripe.
constexpr int stripe_candidates = 3;

struct Channel {
    explicit Channel(const ldw::Tables& tables, const ldw::Settings& set0 = top_down(),
                     const ldw::Settings& set1 = ldw::Settings())
        : core(tables) {
        core.set_settings(0, set0);
        core.set_settings(1, set1);
        core.set_record_options({false, false});
    }

    // Pushes every entry and expects a record from the last one only
    std::optional<ldw::FrameRecord> run(const std::vector<uint64_t>& entries) {
        std::optional<ldw::FrameRecord> last;
        for (size_t i = 0; i < entries.size(); ++i) {
            std::optional<ldw::FrameRecord> record = core.push(entries[i]);
            if (i + 1 < entries.size() && record) {
                EXPECT_TRUE(!record);
                return record;
            }
            last = std::move(record);
        }
        return last;
    }

    std::optional<ldw::FrameRecord> frame(uint16_t count, int tag, const std::vector<uint64_t>& points) {
        std::vector<uint64_t> entries = {ldw::encode_start_of_frame(count, tag)};
        entries.insert(entries.end(), points.begin(), points.end());
        entries.push_back(ldw::encode_end_of_frame(count, 0));
        return run(entries);
    }

    ldw::CoreChannel core;
};

uint32_t word(int32_t value) { return static_cast<uint32_t>(value); }

// Lane words zero, as the register map requires for a lost frame and for invalid lanes
void expect_no_lanes(const ldw::ResultBlock& result) {
    for (int i = 8; i < 28; ++i) {
        const mtest::Scope scope(mtest::format("word %d", i));
        EXPECT_EQ(result[i], 0u);
    }
}

void expect_lost(const std::optional<ldw::FrameRecord>& record, uint32_t count, uint32_t flags, uint32_t points) {
    if (!EXPECT_TRUE(record.has_value()))
        return;
    const ldw::ResultBlock& result = record->result;
    EXPECT_EQ(result[ldw::result_frame] & 0xffff, count);
    EXPECT_EQ(result[ldw::result_flags], flags);
    EXPECT_EQ(result[ldw::result_points], points);
    EXPECT_EQ(result[ldw::result_dropped], 0u);
    expect_no_lanes(result);
}

int valid_lanes(const ldw::ResultBlock& result) {
    int count = 0;
    for (int i = 0; i < 4; ++i)
        count += result[8 + 5 * i] & 1;
    return count;
}

bool any_lane_bit(const ldw::ResultBlock& result, uint32_t bit) {
    for (int i = 0; i < 4; ++i)
        if (result[8 + 5 * i] & bit)
            return true;
    return false;
}

// Lane state after publication equals the published lanes, slot i from lane i
void expect_lane_state(const ldw::CoreChannel& core, const ldw::ResultBlock& result) {
    for (int i = 0; i < 4; ++i) {
        const mtest::Scope scope(mtest::format("slot %d", i));
        const ldw::Lane& lane = core.lane_state()[i];
        EXPECT_EQ(lane.valid, (result[8 + 5 * i] & 1) != 0);
        if (lane.valid) {
            EXPECT_EQ(word(lane.coefficients.c0), result[10 + 5 * i]);
            EXPECT_EQ(word(lane.coefficients.c1), result[11 + 5 * i]);
            EXPECT_EQ(word(lane.coefficients.c2), result[12 + 5 * i]);
        }
    }
}

bool lane_state_empty(const ldw::CoreChannel& core) {
    for (const ldw::Lane& lane : core.lane_state())
        if (lane.valid)
            return false;
    return true;
}

}  // namespace

// RESULT BLOCK

MTEST(core, lane_status_word) {
    ldw::LaneResult lane;
    lane.valid = true;
    lane.matched = true;
    lane.refined = true;
    lane.slot = 2;
    lane.peak.heading = 17;
    lane.peak.curvature = 9;
    lane.peak.offset = 33;
    lane.fit_points = 1000;
    EXPECT_EQ(ldw::lane_status_word(lane), 1u | 1u << 1 | 1u << 2 | 2u << 3 | 33u << 5 | 9u << 11 | 17u << 15 |
                                               1000u << 20);

    ldw::LaneResult corner;
    corner.valid = true;
    corner.slot = 0;
    corner.peak.heading = 31;
    corner.peak.curvature = 15;
    corner.peak.offset = 63;
    corner.fit_points = 0;
    EXPECT_EQ(ldw::lane_status_word(corner), 0x000fffe1u);

    ldw::LaneResult full;
    full.valid = true;
    full.matched = true;
    full.refined = true;
    full.slot = 3;
    full.peak.heading = 31;
    full.peak.curvature = 15;
    full.peak.offset = 63;
    full.fit_points = 1024;
    EXPECT_EQ(ldw::lane_status_word(full), 0x400fffffu);

    full.foot = true;
    EXPECT_EQ(ldw::lane_status_word(full), 0xc00fffffu);
}

MTEST(core, result_layout) {
    ldw::FrameRecord record;
    record.frame_count = 0x1234;
    record.tag = 1;
    record.points_read = 1000;
    record.dropped = 5;
    record.placed = 900;
    record.voted = 800;
    record.counters.votes = 123456;
    record.counters.out_range = 7;
    record.counters.saturated = 2;

    ldw::LaneResult& first = record.lanes[0];
    first.valid = first.matched = first.refined = true;
    first.slot = 2;
    first.peak.heading = 17;
    first.peak.curvature = 9;
    first.peak.offset = 33;
    first.peak.votes = 262143;
    first.fit_points = 1000;
    first.coefficients.c0 = -5;
    first.coefficients.c1 = 8388607;
    first.coefficients.c2 = -8388608;

    ldw::LaneResult& second = record.lanes[1];
    second.valid = true;
    second.peak.heading = 1;
    second.peak.curvature = 2;
    second.peak.offset = 3;
    second.peak.votes = 50;
    second.coefficients.c0 = 100;
    second.coefficients.c1 = -200;
    second.coefficients.c2 = 300;

    const ldw::ResultBlock result = ldw::build_result(record);
    EXPECT_EQ(result[0], 0x00011234u);
    EXPECT_EQ(result[1], 0x34u);   // DROPPED, OUT_RANGE, SATURATED
    EXPECT_EQ(result[3], 1000u);
    EXPECT_EQ(result[4], 5u);
    EXPECT_EQ(result[5], 123456u);
    EXPECT_EQ(result[6], 7u);
    EXPECT_EQ(result[7], 2u);
    EXPECT_EQ(result[8], 0x3e88cc37u);
    EXPECT_EQ(result[9], 262143u);
    EXPECT_EQ(result[10], 0xfffffffbu);
    EXPECT_EQ(result[11], 0x007fffffu);
    EXPECT_EQ(result[12], 0xff800000u);
    EXPECT_EQ(result[13], 0x00009061u);
    EXPECT_EQ(result[14], 50u);
    EXPECT_EQ(result[15], 100u);
    EXPECT_EQ(result[16], 0xffffff38u);
    EXPECT_EQ(result[17], 300u);
    for (int i = 18; i < 28; ++i)
        EXPECT_EQ(result[i], 0u);
    EXPECT_EQ(result[28], 900u);
    EXPECT_EQ(result[29], 800u);
    EXPECT_EQ(result[30], 0u);
    EXPECT_EQ(result[31], 0u);
}

// Expected values from a table-driven CRC-32C
MTEST(core, result_crc) {
    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    EXPECT_EQ(ldw::crc32c(check, sizeof check), 0xe3069283u);

    ldw::ResultBlock block{};
    for (int i = 0; i < 30; ++i)
        block[size_t(i)] = 0x9e3779b9u * uint32_t(i + 1);
    block[31] = 0xdeadbeefu;
    EXPECT_EQ(ldw::block_crc(block), 0x9c20977eu);

    // A good block of 128 bytes leaves the CRC-32C residue
    block[31] = ldw::block_crc(block);
    std::array<uint8_t, 128> bytes{};
    for (size_t i = 0; i < bytes.size(); ++i)
        bytes[i] = uint8_t(block[i / 4] >> (8 * (i % 4)));
    EXPECT_EQ(ldw::crc32c(bytes.data(), bytes.size()), 0x48674bc7u);

    ldw::FrameRecord lost;
    lost.frame_count = 11;
    lost.lost = true;
    lost.sync_error = true;
    lost.points_read = 300;
    const ldw::ResultBlock result = ldw::build_result(lost);
    EXPECT_EQ(result[ldw::result_flags], 3u);
    EXPECT_EQ(result[ldw::result_crc], 0x03f407b6u);
}

// FRAME CONTROL

MTEST(core, normal_frame_counts) {
    Channel channel(context.tables);
    const std::vector<uint64_t> points = stripe_points();
    std::vector<uint64_t> entries = {ldw::encode_start_of_frame(0x00ab, 0)};
    entries.insert(entries.end(), points.begin(), points.end());
    entries.push_back(ldw::encode_point({0, 10, -512}));    // placed, edge across the road
    entries.push_back(ldw::encode_point({0, 400, 0}));      // Z'_u = -3840, below ZMIN
    entries.push_back(ldw::encode_end_of_frame(0x00ab, 9));
    const std::optional<ldw::FrameRecord> record = channel.run(entries);
    if (!EXPECT_TRUE(record.has_value()))
        return;
    const ldw::ResultBlock& result = record->result;
    EXPECT_EQ(result[ldw::result_frame], 0x00abu);
    EXPECT_EQ(result[ldw::result_flags] & 0x7, 0x4u);
    EXPECT_EQ(result[ldw::result_points], 722u);
    EXPECT_EQ(result[ldw::result_dropped], 9u);
    EXPECT_EQ(result[ldw::result_placed], 721u);
    EXPECT_EQ(result[ldw::result_voted], 720u);
    EXPECT_TRUE(result[ldw::result_votes] > 0);
    EXPECT_EQ(result[ldw::result_votes], record->counters.votes);
    EXPECT_TRUE(valid_lanes(result) > 0);
    EXPECT_FALSE(any_lane_bit(result, 2));

    // With no lane state every candidate is published at the centre of its bin
    for (int i = 0; i < 4; ++i) {
        const uint32_t status = result[8 + 5 * i];
        if (!(status & 1))
            continue;
        const mtest::Scope scope(mtest::format("lane %d", i));
        ldw::Peak peak;
        peak.heading = (status >> 15) & 31;
        peak.curvature = (status >> 11) & 15;
        peak.offset = (status >> 5) & 63;
        const ldw::Coefficients coarse = ldw::coarse_lane(peak, context.tables);
        EXPECT_EQ(status & 0x1e, 0u);
        EXPECT_EQ(status >> 20, 0u);
        EXPECT_TRUE(result[9 + 5 * i] > 40);
        EXPECT_EQ(result[10 + 5 * i], word(coarse.c0));
        EXPECT_EQ(result[11 + 5 * i], word(coarse.c1));
        EXPECT_EQ(result[12 + 5 * i], word(coarse.c2));
    }
    EXPECT_EQ(result[30], 0u);
    EXPECT_EQ(result[31], 0u);
    EXPECT_FALSE(channel.core.frame_open());

    // The peak pass leaves the banks clear
    EXPECT_TRUE(channel.core.accumulator().bins() == std::vector<uint32_t>(32768, 0));
}

MTEST(core, entries_before_start_discarded) {
    Channel channel(context.tables);
    EXPECT_FALSE(channel.core.push(ldw::encode_point({-100, 5, 0})).has_value());
    EXPECT_FALSE(channel.core.push(ldw::encode_end_of_frame(3, 0)).has_value());
    EXPECT_FALSE(channel.core.push(ldw::encode_abort(3, ldw::AbortReason::sync_error)).has_value());
    EXPECT_FALSE(channel.core.frame_open());
    const std::optional<ldw::FrameRecord> record = channel.frame(4, 0, {ldw::encode_point({100, 5, 0})});
    if (EXPECT_TRUE(record.has_value())) {
        EXPECT_EQ(record->result[ldw::result_frame], 4u);
        EXPECT_EQ(record->result[ldw::result_points], 1u);
        EXPECT_EQ(record->result[ldw::result_flags], 0u);
    }
}

MTEST(core, start_inside_open_frame) {
    Channel channel(context.tables);
    EXPECT_FALSE(channel.core.push(ldw::encode_start_of_frame(7, 0)).has_value());
    EXPECT_TRUE(channel.core.frame_open());
    for (int i = 0; i < 3; ++i)
        EXPECT_FALSE(channel.core.push(ldw::encode_point({100, 20 + i, 0})).has_value());
    const std::optional<ldw::FrameRecord> lost = channel.core.push(ldw::encode_start_of_frame(8, 1));
    expect_lost(lost, 7, ldw::flag_lost, 3);
    if (lost) {
        EXPECT_TRUE(lost->lost);
        EXPECT_EQ(lost->result[ldw::result_frame], 7u);
    }
    EXPECT_TRUE(channel.core.frame_open());

    const std::optional<ldw::FrameRecord> next = channel.core.push(ldw::encode_end_of_frame(8, 0));
    if (EXPECT_TRUE(next.has_value())) {
        EXPECT_EQ(next->result[ldw::result_frame], 0x10008u);
        EXPECT_EQ(next->result[ldw::result_flags], 0u);
        EXPECT_EQ(next->result[ldw::result_points], 0u);
    }
}

MTEST(core, abort_reasons) {
    Channel channel(context.tables);
    channel.core.push(ldw::encode_start_of_frame(20, 0));
    channel.core.push(ldw::encode_point({100, 20, 0}));
    expect_lost(channel.core.push(ldw::encode_abort(20, ldw::AbortReason::sync_error)), 20,
                ldw::flag_lost | ldw::flag_sync_error, 1);
    EXPECT_FALSE(channel.core.frame_open());

    channel.core.push(ldw::encode_start_of_frame(21, 0));
    expect_lost(channel.core.push(ldw::encode_abort(21, ldw::AbortReason::clock_returned)), 21, ldw::flag_lost, 0);

    // Points after the abort wait for the next start of frame
    EXPECT_FALSE(channel.core.push(ldw::encode_point({100, 20, 0})).has_value());
    EXPECT_FALSE(channel.core.push(ldw::encode_end_of_frame(21, 0)).has_value());
}

MTEST(core, fifo_reset) {
    Channel channel(context.tables);
    EXPECT_FALSE(channel.core.reset_fifo().has_value());
    channel.core.push(ldw::encode_start_of_frame(30, 0));
    channel.core.push(ldw::encode_point({100, 20, 0}));
    channel.core.push(ldw::encode_point({100, 21, 0}));
    expect_lost(channel.core.reset_fifo(), 30, ldw::flag_lost, 2);
    EXPECT_FALSE(channel.core.frame_open());
    EXPECT_FALSE(channel.core.push(ldw::encode_end_of_frame(30, 0)).has_value());
}

MTEST(core, core_reset) {
    Channel channel(context.tables);
    channel.core.push(ldw::encode_start_of_frame(40, 0));
    channel.core.push(ldw::encode_point({100, 20, 0}));
    channel.core.reset();
    EXPECT_FALSE(channel.core.frame_open());
    EXPECT_FALSE(channel.core.push(ldw::encode_end_of_frame(40, 0)).has_value());
    EXPECT_TRUE(channel.core.accumulator().bins() == std::vector<uint32_t>(32768, 0));
}

MTEST(core, lane_state_carried) {
    Channel channel(context.tables);
    const std::vector<uint64_t> points = stripe_points();

    const std::optional<ldw::FrameRecord> first = channel.frame(1, 0, points);
    if (!EXPECT_TRUE(first.has_value()))
        return;
    EXPECT_TRUE(valid_lanes(first->result) > 0);
    EXPECT_FALSE(any_lane_bit(first->result, 2));
    expect_lane_state(channel.core, first->result);

    const std::optional<ldw::FrameRecord> second = channel.frame(2, 0, points);
    if (!EXPECT_TRUE(second.has_value()))
        return;
    EXPECT_TRUE(any_lane_bit(second->result, 2));
    EXPECT_TRUE(any_lane_bit(second->result, 4));
    expect_lane_state(channel.core, second->result);

    // A stray abort or end of frame outside a frame leaves the lanes alone
    channel.core.push(ldw::encode_abort(2, ldw::AbortReason::sync_error));
    channel.core.push(ldw::encode_end_of_frame(2, 0));
    expect_lane_state(channel.core, second->result);

    const std::optional<ldw::FrameRecord> third = channel.frame(3, 0, points);
    if (EXPECT_TRUE(third.has_value()))
        EXPECT_TRUE(any_lane_bit(third->result, 2));
}

MTEST(core, lane_state_cleared_by_loss) {
    Channel channel(context.tables);
    const std::vector<uint64_t> points = stripe_points();
    channel.frame(1, 0, points);
    EXPECT_FALSE(lane_state_empty(channel.core));

    // Abort with votes already cast: banks and lanes are cleared
    std::vector<uint64_t> partial = {ldw::encode_start_of_frame(2, 0)};
    partial.insert(partial.end(), points.begin(), points.begin() + 300);
    partial.push_back(ldw::encode_abort(2, ldw::AbortReason::sync_error));
    expect_lost(channel.run(partial), 2, ldw::flag_lost | ldw::flag_sync_error, 300);
    EXPECT_TRUE(lane_state_empty(channel.core));
    EXPECT_TRUE(channel.core.accumulator().bins() == std::vector<uint32_t>(32768, 0));

    const std::optional<ldw::FrameRecord> empty = channel.frame(3, 0, {});
    if (EXPECT_TRUE(empty.has_value())) {
        EXPECT_EQ(empty->result[ldw::result_votes], 0u);
        EXPECT_EQ(valid_lanes(empty->result), 0);
        expect_no_lanes(empty->result);
    }

    const std::optional<ldw::FrameRecord> rejoin = channel.frame(4, 0, points);
    if (EXPECT_TRUE(rejoin.has_value())) {
        EXPECT_TRUE(valid_lanes(rejoin->result) > 0);
        EXPECT_FALSE(any_lane_bit(rejoin->result, 2));
    }

    // Core reset clears the lanes as well
    EXPECT_FALSE(lane_state_empty(channel.core));
    channel.core.reset();
    EXPECT_TRUE(lane_state_empty(channel.core));
    const std::optional<ldw::FrameRecord> after = channel.frame(5, 0, points);
    if (EXPECT_TRUE(after.has_value()))
        EXPECT_FALSE(any_lane_bit(after->result, 2));
}

// CAMERA-FOOT RULE

namespace {

// One vertical stripe at column x on every region row, far to near
std::vector<uint64_t> single_stripe(int x) {
    std::vector<uint64_t> entries;
    for (int y = 0; y < 360; ++y)
        entries.push_back(ldw::encode_point({x, y, 0}));
    return entries;
}

// The published lane nearest to X_u, which must be refined
const ldw::LaneResult* refined_lane_at(const ldw::FrameRecord& record, int x_u) {
    const ldw::LaneResult* nearest = nullptr;
    for (const ldw::LaneResult& lane : record.lanes)
        if (lane.valid && lane.refined &&
            (!nearest || std::abs(lane.coefficients.c0 - x_u) < std::abs(nearest->coefficients.c0 - x_u)))
            nearest = &lane;
    EXPECT_TRUE(nearest != nullptr);
    return nearest;
}

}  // namespace

MTEST(core, foot_value) {
    // p(-80) = c0 + ((-80 c1) >>> 10) + ((6400 c2) >>> 21), floor shifts
    EXPECT_EQ(ldw::lane_value({100, 0, 0}, ldw::foot_z), 100);
    EXPECT_EQ(ldw::lane_value({0, 1, 0}, ldw::foot_z), -1);
    EXPECT_EQ(ldw::lane_value({0, -1, 0}, ldw::foot_z), 0);
    EXPECT_EQ(ldw::lane_value({0, 64, 0}, ldw::foot_z), -5);
    EXPECT_EQ(ldw::lane_value({0, 0, 327}, ldw::foot_z), 0);
    EXPECT_EQ(ldw::lane_value({0, 0, 328}, ldw::foot_z), 1);
    EXPECT_EQ(ldw::lane_value({0, 0, -1}, ldw::foot_z), -1);

    // Limits of the 24-bit coefficients
    EXPECT_EQ(ldw::lane_value({ldw::coefficient_max, ldw::coefficient_min, ldw::coefficient_max}, ldw::foot_z),
              8388607 + 655360 + 25599);

    // Radius in units of 32, strict compare, 0 never near
    EXPECT_FALSE(ldw::near_foot({0, 0, 0}, 0));
    EXPECT_TRUE(ldw::near_foot({0, 0, 0}, 1));
    EXPECT_TRUE(ldw::near_foot({127, 0, 0}, 4));
    EXPECT_FALSE(ldw::near_foot({128, 0, 0}, 4));
    EXPECT_TRUE(ldw::near_foot({-127, 0, 0}, 4));
    EXPECT_FALSE(ldw::near_foot({-128, 0, 0}, 4));
    EXPECT_TRUE(ldw::near_foot({479, 0, 0}, 15));
    EXPECT_FALSE(ldw::near_foot({480, 0, 0}, 15));

    // A lane 0.39 m off at 10 m that heads through the foot
    EXPECT_TRUE(ldw::near_foot({200, 2560, 0}, 4));
    EXPECT_FALSE(ldw::near_foot({200, 0, 0}, 4));

    // Clear of the camera takes both the foot and c0 at the radius or beyond
    EXPECT_TRUE(ldw::clear_of_camera({200, 0, 0}, 4));
    EXPECT_TRUE(ldw::clear_of_camera({-128, 0, 0}, 4));
    EXPECT_FALSE(ldw::clear_of_camera({-127, -3277, 0}, 4));
    EXPECT_FALSE(ldw::clear_of_camera({200, 2560, 0}, 4));
    EXPECT_EQ(ldw::foot_offset({200, 2560, 0}), 0);
    EXPECT_FALSE(ldw::clear_of_camera({0, 0, 0}, 0));
    EXPECT_FALSE(ldw::clear_of_camera({200, 0, 0}, 0));
}

MTEST(core, foot_trust) {
    // HELD after three refined frames in a row clear of the camera, CLEAR saturating at 3
    ldw::Lane slot;
    const ldw::Coefficients clear = {200, 0, 0};
    const ldw::Coefficients near = {0, 0, 0};
    for (int frame = 1; frame <= 4; ++frame) {
        const ldw::FootTrust trust = ldw::foot_trust(slot, true, clear, 4);
        EXPECT_EQ(trust.clear_frames, std::min(frame, 3));
        EXPECT_EQ(trust.held, frame >= 3);
        EXPECT_FALSE(trust.foot);
        slot.held = trust.held;
        slot.clear_frames = trust.clear_frames;
    }

    // A near or unrefined frame restarts the count and keeps HELD
    slot = {true, clear, false, 2};
    EXPECT_EQ(ldw::foot_trust(slot, true, near, 4).clear_frames, 0);
    EXPECT_EQ(ldw::foot_trust(slot, false, clear, 4).clear_frames, 0);
    EXPECT_TRUE(ldw::foot_trust(slot, true, near, 4).foot);
    EXPECT_FALSE(ldw::foot_trust(slot, false, near, 4).foot);
    slot = {true, clear, true, 0};
    EXPECT_TRUE(ldw::foot_trust(slot, false, clear, 4).held);
    EXPECT_FALSE(ldw::foot_trust(slot, true, near, 4).foot);

    // Off, no slot gains HELD
    slot = {true, clear, false, 2};
    const ldw::FootTrust off = ldw::foot_trust(slot, true, clear, 0);
    EXPECT_FALSE(off.held);
    EXPECT_EQ(off.clear_frames, 0);
    EXPECT_FALSE(off.foot);
}

MTEST(core, foot_rule_new_lane) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;
    Channel channel(context.tables, settings);
    const std::vector<uint64_t> points = single_stripe(0);

    // Coarse in the first frame, then refined through the foot without a held slot
    const std::optional<ldw::FrameRecord> first = channel.frame(1, 0, points);
    if (!EXPECT_TRUE(first.has_value()))
        return;
    EXPECT_FALSE(any_lane_bit(first->result, 1u << 31));
    for (uint16_t count = 2; count <= 4; ++count) {
        const mtest::Scope scope(mtest::format("frame %d", count));
        const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, points);
        if (!EXPECT_TRUE(record.has_value()))
            return;
        const ldw::LaneResult* lane = refined_lane_at(*record, 0);
        if (!lane)
            return;
        EXPECT_TRUE(lane->foot);
        EXPECT_FALSE(lane->held);
        EXPECT_TRUE((record->result[8 + 5 * (lane - record->lanes.data())] >> 31) != 0);
        EXPECT_FALSE(channel.core.lane_state()[lane - record->lanes.data()].held);
    }

    // Off, the same lanes carry no foot bit
    Channel off(context.tables, top_down());
    for (uint16_t count = 1; count <= 3; ++count) {
        const std::optional<ldw::FrameRecord> record = off.frame(count, 0, points);
        if (EXPECT_TRUE(record.has_value()))
            EXPECT_FALSE(any_lane_bit(record->result, 1u << 31));
    }
}

MTEST(core, foot_rule_bent_reflection) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;
    Channel channel(context.tables, settings);

    // A stripe through the camera at 10 m, slanted so that it passes 0.5 m from the foot, turns
    // until it runs through the foot. Away from the foot it is trusted, but its slot never holds.
    const double turn[] = {0.3, 0.3, 0.3, 0.25, 0.2, 0.15, 0.1, 0.05, 0, 0, 0};
    uint16_t count = 1;
    for (double slant : turn) {
        const mtest::Scope scope(mtest::format("frame %d, slant %.2f", count, slant));
        const int theta = static_cast<int>(std::lround(-std::atan(slant) * 512 / 3.14159265358979));
        std::vector<uint64_t> points;
        for (int y = 0; y < 360; ++y)
            points.push_back(ldw::encode_point({static_cast<int>(std::lround(slant * (y - 320))), y, theta}));
        const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, points);
        if (!EXPECT_TRUE(record.has_value()))
            return;
        if (count++ == 1)
            continue;
        const ldw::LaneResult* lane = refined_lane_at(*record, 0);
        if (!lane)
            return;
        EXPECT_TRUE(lane->matched);
        EXPECT_FALSE(lane->held);
        EXPECT_EQ(lane->foot, ldw::near_foot(lane->coefficients, settings.foot_radius));
        if (slant == 0.3)
            EXPECT_FALSE(lane->foot);
        if (slant == 0)
            EXPECT_TRUE(lane->foot);
    }
}

MTEST(core, foot_rule_lane_change) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;
    Channel channel(context.tables, settings);

    // A stripe 0.94 m left of the camera moves to its foot at 6.25 cm a frame and stays there
    int x = -60;
    for (uint16_t count = 1; count <= 20; ++count, x = std::min(x + 4, 0)) {
        const mtest::Scope scope(mtest::format("frame %d, x %d", count, x));
        const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, single_stripe(x));
        if (!EXPECT_TRUE(record.has_value()))
            return;
        EXPECT_FALSE(any_lane_bit(record->result, 1u << 31));
        if (count == 1)
            continue;
        const ldw::LaneResult* lane = refined_lane_at(*record, 8 * x);
        if (!lane)
            return;
        EXPECT_TRUE(lane->matched);
        EXPECT_EQ(lane->held, count >= 4);
        EXPECT_TRUE(std::abs(lane->coefficients.c0 - 8 * x) < 32);
        if (x == 0)
            EXPECT_TRUE(ldw::near_foot(lane->coefficients, settings.foot_radius));
    }

    // A lost frame clears the held slots, so the lane at the foot is not trusted again
    std::vector<uint64_t> partial = {ldw::encode_start_of_frame(21, 0)};
    partial.push_back(ldw::encode_abort(21, ldw::AbortReason::sync_error));
    channel.run(partial);
    channel.frame(22, 0, single_stripe(0));
    const std::optional<ldw::FrameRecord> again = channel.frame(23, 0, single_stripe(0));
    if (EXPECT_TRUE(again.has_value())) {
        const ldw::LaneResult* lane = refined_lane_at(*again, 0);
        if (lane)
            EXPECT_TRUE(lane->foot);
    }
}

namespace {

// A stripe X = offset + slope Z on the road of top_down, Z = 10 m + Z'
std::vector<uint64_t> road_line(double offset, double slope) {
    const int theta = static_cast<int>(std::lround(std::atan(6 * slope) * 512 / 3.14159265358979));
    std::vector<uint64_t> entries;
    for (int y = 0; y < 360; ++y) {
        const double z = 10 + (15360 - 48.0 * y) / 512;
        entries.push_back(ldw::encode_point({static_cast<int>(std::lround(64 * (offset + slope * z))), y, theta}));
    }
    return entries;
}

}  // namespace

MTEST(core, foot_rule_radius_change) {
    ldw::Settings off = top_down();
    ldw::Settings four = top_down();
    four.foot_radius = 4;
    ldw::Settings eight = top_down();
    eight.foot_radius = 8;

    // A stripe at the foot under FOOT_RADIUS 0 gains no HELD, so the commit of 4 flags it at once
    {
        Channel channel(context.tables, off, four);
        uint16_t count = 1;
        for (; count <= 5; ++count) {
            const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, single_stripe(0));
            if (EXPECT_TRUE(record.has_value()))
                EXPECT_FALSE(any_lane_bit(record->result, 1u << 31));
            for (const ldw::Lane& lane : channel.core.lane_state())
                EXPECT_FALSE(lane.held);
        }
        for (; count <= 7; ++count) {
            const mtest::Scope scope(mtest::format("frame %d under 4", count));
            const std::optional<ldw::FrameRecord> record = channel.frame(count, 1, single_stripe(0));
            if (!EXPECT_TRUE(record.has_value()))
                return;
            const ldw::LaneResult* lane = refined_lane_at(*record, 0);
            if (lane)
                EXPECT_TRUE(lane->matched && lane->foot);
        }
    }

    // A stripe 0.3 m from the foot holds under 4, and a radius of 8 takes its HELD away
    Channel channel(context.tables, four, eight);
    uint16_t count = 1;
    for (; count <= 5; ++count)
        channel.frame(count, 0, single_stripe(19));
    const ldw::LaneState& state = channel.core.lane_state();
    EXPECT_TRUE(std::any_of(state.begin(), state.end(), [](const ldw::Lane& lane) { return lane.held; }));
    for (; count <= 7; ++count) {
        const mtest::Scope scope(mtest::format("frame %d under 8", count));
        const std::optional<ldw::FrameRecord> record = channel.frame(count, 1, single_stripe(19));
        if (!EXPECT_TRUE(record.has_value()))
            return;
        const ldw::LaneResult* lane = refined_lane_at(*record, 152);
        if (lane)
            EXPECT_TRUE(lane->matched && lane->foot);
    }
}

MTEST(core, foot_rule_break_between_frames) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;

    // A marking brought to the foot with HELD, then a break between frames, then the marking
    // again. The slot keeps its lane and loses its trust.
    enum class Break { none, fifo_reset, abort, skipped_count };
    for (Break cut : {Break::none, Break::fifo_reset, Break::abort, Break::skipped_count}) {
        const mtest::Scope scope(mtest::format("break %d", static_cast<int>(cut)));
        Channel channel(context.tables, settings);
        uint16_t count = 1;
        for (int x = -40; count <= 16; ++count, x = std::min(x + 4, 0))
            channel.frame(count, 0, single_stripe(x));
        const ldw::LaneState& state = channel.core.lane_state();
        EXPECT_TRUE(state[0].valid && state[0].held);

        if (cut == Break::fifo_reset)
            EXPECT_FALSE(channel.core.reset_fifo().has_value());
        if (cut == Break::abort)
            EXPECT_FALSE(channel.core.push(ldw::encode_abort(count, ldw::AbortReason::clock_returned)).has_value());
        if (cut == Break::skipped_count)
            ++count;
        EXPECT_TRUE(state[0].valid);
        EXPECT_EQ(state[0].held, cut == Break::none || cut == Break::skipped_count);

        const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, single_stripe(0));
        if (!EXPECT_TRUE(record.has_value()))
            continue;
        const ldw::LaneResult* lane = refined_lane_at(*record, 0);
        if (lane)
            EXPECT_EQ(lane->foot, cut != Break::none);
    }
}

MTEST(core, foot_rule_bent_frames) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;

    // The reflection of a following car's headlight, c0 0.365 m through the foot, which a puddle
    // edge bends to 0.47 m at the foot for one, two or three frames
    for (int bent = 1; bent <= 3; ++bent) {
        Channel channel(context.tables, settings);
        uint16_t count = 1;
        for (int frame = 0; frame < 8; ++frame, ++count) {
            const mtest::Scope scope(mtest::format("%d bent, frame %d", bent, count));
            const bool bend = frame >= 3 && frame < 3 + bent;
            const std::optional<ldw::FrameRecord> record =
                channel.frame(count, 0, bend ? road_line(0.47, -0.0105) : road_line(0, 0.0365));
            if (!EXPECT_TRUE(record.has_value()) || frame == 0)
                continue;
            const ldw::LaneResult* lane = refined_lane_at(*record, 187);
            if (!lane)
                continue;
            EXPECT_TRUE(lane->matched);
            if (bend)
                EXPECT_FALSE(lane->foot);
            else
                EXPECT_EQ(lane->foot, bent < 3 || frame < 3);
        }
    }
}

MTEST(core, foot_rule_lane_change_break) {
    ldw::Settings settings = top_down();
    settings.foot_radius = 4;

    // An empty frame or a core reset halfway through the move. The marking is new again 0.5 m
    // from the foot and holds before it comes within the radius.
    for (int cut = 0; cut < 2; ++cut) {
        const mtest::Scope scope(mtest::format(cut ? "core reset" : "empty frame"));
        Channel channel(context.tables, settings);
        uint16_t count = 1;
        int x = -60;
        for (; x < -32; ++count, x += 4)
            channel.frame(count, 0, single_stripe(x));
        if (cut) {
            channel.core.reset();
            count = 1;
        } else {
            channel.frame(count++, 0, {});
        }
        EXPECT_TRUE(lane_state_empty(channel.core));
        for (; count < 40 && x <= 0; ++count, x = x < 0 ? x + 4 : 1) {
            const std::optional<ldw::FrameRecord> record = channel.frame(count, 0, single_stripe(std::min(x, 0)));
            if (EXPECT_TRUE(record.has_value()))
                EXPECT_FALSE(any_lane_bit(record->result, 1u << 31));
        }
        const ldw::LaneState& state = channel.core.lane_state();
        EXPECT_TRUE(state[0].valid && state[0].held && ldw::near_foot(state[0].coefficients, 4));
    }
}

MTEST(core, settings_tag) {
    // Set 0 has the reset homography, so nothing is placed under tag 0
    Channel channel(context.tables, ldw::Settings(), top_down());
    const std::vector<uint64_t> points = stripe_points();
    const std::optional<ldw::FrameRecord> zero = channel.frame(1, 0, points);
    const std::optional<ldw::FrameRecord> one = channel.frame(2, 1, points);
    if (EXPECT_TRUE(zero.has_value())) {
        EXPECT_EQ(zero->result[ldw::result_frame], 1u);
        EXPECT_EQ(zero->result[ldw::result_placed], 0u);
        EXPECT_EQ(zero->result[ldw::result_votes], 0u);
        expect_no_lanes(zero->result);
    }
    if (EXPECT_TRUE(one.has_value())) {
        EXPECT_EQ(one->result[ldw::result_frame], 0x10002u);
        EXPECT_EQ(one->result[ldw::result_placed], 720u);
        EXPECT_TRUE(valid_lanes(one->result) > 0);
    }

    // PEAK_THRESHOLD of set 1 above every bin: no lane under tag 1
    ldw::Settings strict = top_down();
    strict.peak_threshold = 262143;
    channel.core.set_settings(1, strict);
    const std::optional<ldw::FrameRecord> quiet = channel.frame(3, 1, points);
    if (EXPECT_TRUE(quiet.has_value())) {
        EXPECT_EQ(quiet->result[ldw::result_placed], 720u);
        EXPECT_EQ(valid_lanes(quiet->result), 0);
    }
}

MTEST(core, dense_flag) {
    // Points read from the FIFO count, placed or not
    ldw::Settings unplaced;
    Channel channel(context.tables, unplaced);
    for (uint32_t count : {57600u, 57601u}) {
        const mtest::Scope scope(mtest::format("%u points", count));
        std::vector<uint64_t> points(count, ldw::encode_point({0, 0, 0}));
        const std::optional<ldw::FrameRecord> record = channel.frame(uint16_t(count), 0, points);
        if (EXPECT_TRUE(record.has_value())) {
            EXPECT_EQ(record->result[ldw::result_points], count);
            EXPECT_EQ(record->result[ldw::result_placed], 0u);
            EXPECT_EQ(record->result[ldw::result_flags], count > 57600 ? ldw::flag_dense : 0u);
        }
    }

    // Points dropped at the FIFO are not read, so they do not count
    std::vector<uint64_t> entries = {ldw::encode_start_of_frame(9, 0)};
    entries.insert(entries.end(), 57600, ldw::encode_point({0, 0, 0}));
    entries.push_back(ldw::encode_end_of_frame(9, 1000));
    const std::optional<ldw::FrameRecord> dropped = channel.run(entries);
    if (EXPECT_TRUE(dropped.has_value())) {
        EXPECT_EQ(dropped->result[ldw::result_dropped], 1000u);
        EXPECT_EQ(dropped->result[ldw::result_flags], ldw::flag_dropped);
    }

    // A dense frame is voted and published like any other
    const std::vector<uint64_t> points = stripe_points();
    for (uint32_t count : {57600u, 57601u}) {
        const mtest::Scope scope(mtest::format("%u stripe points", count));
        std::vector<uint64_t> stripes;
        for (int copy = 0; copy < 81; ++copy)
            stripes.insert(stripes.end(), points.begin(), points.end());
        stripes.resize(count);
        Channel placed(context.tables);
        const std::optional<ldw::FrameRecord> record = placed.frame(1, 0, stripes);
        if (EXPECT_TRUE(record.has_value())) {
            EXPECT_EQ(record->result[ldw::result_points], count);
            EXPECT_EQ(record->result[ldw::result_placed], count);
            EXPECT_EQ(record->result[ldw::result_flags], count > 57600 ? ldw::flag_dense : 0u);
            EXPECT_EQ(valid_lanes(record->result), stripe_candidates);
        }
    }
}

MTEST(core, fit_passes_limits) {
    const std::vector<uint64_t> points = stripe_points();
    for (int passes : {0, 1, 7, 8, 9, 12, 15}) {
        const mtest::Scope scope(mtest::format("FIT_PASSES %d", passes));
        ldw::Settings limited = top_down();
        limited.fit_passes = passes;
        Channel channel(context.tables, top_down(), limited);
        const std::optional<ldw::FrameRecord> first = channel.frame(1, 0, points);
        const std::optional<ldw::FrameRecord> second = channel.frame(2, 1, points);
        if (!EXPECT_TRUE(first.has_value() && second.has_value()))
            continue;
        EXPECT_EQ(valid_lanes(first->result), stripe_candidates);
        EXPECT_EQ(valid_lanes(second->result), stripe_candidates);
        const ldw::LaneState& before = second->lanes_before;
        for (int i = 0; i < 2; ++i) {
            const mtest::Scope lane_scope(mtest::format("lane %d", i));
            const int slot = second->matches[i];
            if (!EXPECT_TRUE(slot >= 0))
                continue;
            const uint32_t status = second->result[8 + 5 * i];
            const ldw::FitResult& fit = second->fits[i];
            EXPECT_EQ(fit.passes.size(), size_t(std::min(passes, 8)));
            EXPECT_EQ((status >> 1) & 1, 1u);
            EXPECT_EQ((status >> 3) & 3, uint32_t(slot));
            if (passes == 0) {
                // Matched, not refined, previous coefficients and no fit points
                EXPECT_EQ(status & 4, 0u);
                EXPECT_EQ(status >> 20, 0u);
                EXPECT_EQ(second->result[10 + 5 * i], word(before[slot].coefficients.c0));
                EXPECT_EQ(second->result[11 + 5 * i], word(before[slot].coefficients.c1));
                EXPECT_EQ(second->result[12 + 5 * i], word(before[slot].coefficients.c2));
            } else {
                // Refined c0 is the stripe position (X_u of -800 or 800), 32 u inside the coarse bin centre
                EXPECT_EQ(status & 4, 4u);
                EXPECT_EQ(status >> 20, 360u);
                EXPECT_EQ(second->result[10 + 5 * i], word(before[slot].coefficients.c0 > 0 ? 800 : -800));
            }
        }
        expect_lane_state(channel.core, second->result);
    }
}

MTEST(core, out_range_and_saturation_flags) {
    // X_u = 8 x: x = 1000 puts every vote beyond +8 m
    Channel channel(context.tables);
    std::vector<uint64_t> wide;
    for (int y = 0; y < 360; ++y)
        wide.push_back(ldw::encode_point({1000, y, 0}));
    const std::optional<ldw::FrameRecord> record = channel.frame(1, 0, wide);
    if (EXPECT_TRUE(record.has_value())) {
        EXPECT_EQ(record->result[ldw::result_flags], ldw::flag_out_range);
        EXPECT_EQ(record->result[ldw::result_votes], 0u);
        EXPECT_TRUE(record->result[ldw::result_out_range] > 0);
    }

    // 262,144 copies of one point saturate each of its bins once
    std::vector<uint64_t> same(262144, ldw::encode_point({0, 320, 0}));
    const std::optional<ldw::FrameRecord> heavy = channel.frame(2, 0, same);
    if (EXPECT_TRUE(heavy.has_value())) {
        const ldw::ResultBlock& result = heavy->result;
        EXPECT_EQ(result[ldw::result_flags], ldw::flag_saturated | ldw::flag_dense);
        EXPECT_EQ(result[ldw::result_votes], 80u * 262144u);
        EXPECT_EQ(result[ldw::result_saturated], 80u);
        EXPECT_EQ(result[ldw::result_lane_base + 1], 262143u);
    }
}

// GENERATED STREAMS

namespace {

void run_stream(const mtest::Context& context, const std::string& name) {
    const std::vector<mtest::CaseLine> lines = mtest::read_case_file(context, name);
    ldw::CoreChannel core(context.tables);
    core.set_record_options({false, false});
    int results = 0;
    int sets = 0;
    for (size_t i = 0; i < lines.size(); ++i) {
        const mtest::CaseLine& line = lines[i];
        const std::string& kind = line.tokens[0];
        if (kind == "set") {
            core.set_settings(static_cast<int>(line.integer(1)), mtest::settings_from_tokens(line, 2));
            ++sets;
            continue;
        }
        if (kind == "reset") {
            core.reset();
            continue;
        }
        std::optional<ldw::FrameRecord> record;
        if (kind == "push") {
            line.require(2);
            size_t used = 0;
            const uint64_t entry = std::stoull(line.tokens[1], &used, 16);
            if (used != line.tokens[1].size())
                line.fail("bad entry");
            record = core.push(entry);
        } else if (kind == "reset_fifo") {
            record = core.reset_fifo();
        } else {
            line.fail("unexpected line");
        }

        const bool expected = i + 1 < lines.size() && lines[i + 1].tokens[0] == "result";
        const mtest::Scope scope(line.where());
        if (!expected) {
            EXPECT_FALSE(record.has_value());
            continue;
        }
        const mtest::CaseLine& result = lines[++i];
        result.require(33);
        ++results;
        if (!EXPECT_TRUE(record.has_value()))
            continue;
        for (int w = 0; w < 32; ++w) {
            if (w == ldw::result_latency)
                continue;
            size_t used = 0;
            const uint32_t value = static_cast<uint32_t>(std::stoul(result.tokens[w + 1], &used, 16));
            if (used != result.tokens[w + 1].size())
                result.fail("bad word");
            const mtest::Scope word_scope(mtest::format("result word %d", w));
            EXPECT_EQ(mtest::format("%08x", record->result[w]), mtest::format("%08x", value));
        }
    }
    EXPECT_EQ(sets, 2);
    EXPECT_TRUE(results > 0);
}

}  // namespace

MTEST(core, stream_lanes) { run_stream(context, "core_lanes.txt"); }
MTEST(core, stream_loss) { run_stream(context, "core_loss.txt"); }
MTEST(core, stream_tags) { run_stream(context, "core_tags.txt"); }
MTEST(core, stream_range) { run_stream(context, "core_range.txt"); }
MTEST(core, stream_passes) { run_stream(context, "core_passes.txt"); }
MTEST(core, stream_reach) { run_stream(context, "core_reach.txt"); }
MTEST(core, stream_zmin) { run_stream(context, "core_zmin.txt"); }
MTEST(core, stream_curvature) { run_stream(context, "core_curvature.txt"); }

// SETTINGS BLOCK

MTEST(settings, reset_words) {
    const ldw::SettingsWords words = ldw::settings_to_words(ldw::Settings());
    const ldw::SettingsWords expected = {
        1280u | 720u << 16, 1650u | 750u << 16, 200u | 128u << 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
        0xf400u | 15360u << 16, 40u, 205u | 256u << 16, 8u | 2u << 4 | 16u << 8 | 11u << 24,
    };
    for (int i = 0; i < ldw::settings_word_count; ++i) {
        const mtest::Scope scope(mtest::format("offset %d", i));
        EXPECT_EQ(words[i], expected[i]);
    }
}

MTEST(settings, fields_from_words) {
    ldw::SettingsWords words{};
    words[0] = 640u | 360u << 16;
    words[3] = 0x3ffff;            // h11 = -1
    words[4] = 0x20000;            // h12 = -131072
    words[5] = 0x1ffff;            // h13 = 131071
    words[11] = 0xfffc0005;        // h33 = 5, bits above 17 ignored
    words[12] = 18u | 7u << 8;
    words[13] = 0xf000u | 0x3fffu << 16;
    words[14] = 0x3ffff;
    words[15] = 0xffffu | 1u << 16;
    words[16] = 15u | 15u << 4 | 0xfffu << 8 | 15u << 24 | 9u << 28;
    const ldw::Settings settings = ldw::settings_from_words(words);
    EXPECT_EQ(settings.width, 640);
    EXPECT_EQ(settings.height, 360);
    EXPECT_EQ(settings.h11, -1);
    EXPECT_EQ(settings.h12, -131072);
    EXPECT_EQ(settings.h13, 131071);
    EXPECT_EQ(settings.h33, 5);
    EXPECT_EQ(settings.e1, 18);
    EXPECT_EQ(settings.e2, 7);
    EXPECT_EQ(settings.zmin, -4096);
    EXPECT_EQ(settings.zmax, 16383);
    EXPECT_EQ(settings.peak_threshold, 262143);
    EXPECT_EQ(settings.band_half, 65535);
    EXPECT_EQ(settings.match_dist, 1);
    EXPECT_EQ(settings.fit_passes, 15);
    EXPECT_EQ(settings.weight_shift, 15);
    EXPECT_EQ(settings.fit_min_points, 4095);
    EXPECT_EQ(settings.cell_shift, 15);
    EXPECT_EQ(settings.foot_radius, 9);
}

MTEST(settings, cell_shift_check) {
    EXPECT_EQ(ldw::settings_problems(ldw::Settings()), "");
    for (int shift = 0; shift <= 15; ++shift) {
        const mtest::Scope scope(mtest::format("CELL_SHIFT %d", shift));
        ldw::Settings settings;
        settings.cell_shift = shift;
        const std::string problems = ldw::settings_problems(settings);
        if (shift <= 13)
            EXPECT_EQ(problems, "");
        else
            EXPECT_TRUE(problems.find("CELL_SHIFT") != std::string::npos);
    }

    // Through the FIT word, where the field holds up to 15
    for (uint32_t shift : {13u, 14u, 15u}) {
        const mtest::Scope scope(mtest::format("FIT word with CELL_SHIFT %u", shift));
        ldw::SettingsWords words = ldw::settings_to_words(ldw::Settings());
        words[16] = 8u | 2u << 4 | 16u << 8 | shift << 24;
        const ldw::Settings settings = ldw::settings_from_words(words);
        EXPECT_EQ(settings.cell_shift, static_cast<int>(shift));
        EXPECT_EQ(ldw::settings_problems(settings).empty(), shift == 13);
    }
}

MTEST(settings, stripe_all_bit) {
    EXPECT_EQ(ldw::Settings().stripe_all, 0);

    // POINT_THRESHOLDS: [11:0] MAG_MIN, [23:16] LUMA_MIN, [24] STRIPE_ALL, the other bits unused
    struct Case {
        uint32_t word;
        int mag_min;
        int luma_min;
        int stripe_all;
    };
    const Case cases[] = {
        {200u | 128u << 16, 200, 128, 0},
        {200u | 128u << 16 | 1u << 24, 200, 128, 1},
        {200u | 128u << 16 | 0xfe000000u, 200, 128, 0},
        {200u | 128u << 16 | 0xff000000u, 200, 128, 1},
        {1u << 25, 0, 0, 0},
        {1u << 31, 0, 0, 0},
        {1u << 24, 0, 0, 1},
        {0x0000f000u, 0, 0, 0},
        {0xfeffffffu, 4095, 255, 0},
        {0xffffffffu, 4095, 255, 1},
    };
    for (const Case& item : cases) {
        const mtest::Scope scope(mtest::format("POINT_THRESHOLDS 0x%08x", item.word));
        ldw::SettingsWords words = ldw::settings_to_words(ldw::Settings());
        words[2] = item.word;
        const ldw::Settings settings = ldw::settings_from_words(words);
        EXPECT_EQ(settings.mag_min, item.mag_min);
        EXPECT_EQ(settings.luma_min, item.luma_min);
        EXPECT_EQ(settings.stripe_all, item.stripe_all);
        EXPECT_EQ(ldw::settings_to_words(settings)[2], item.word & 0x01ff0fffu);
    }

    ldw::Settings settings;
    settings.stripe_all = 1;
    EXPECT_EQ(ldw::settings_to_words(settings)[2], 200u | 128u << 16 | 1u << 24);
}

namespace {

struct Field {
    const char* name;
    int ldw::Settings::*member;
    int width;
    bool is_signed;
};

// Register fields of the settings block, in offset order
const Field settings_fields[] = {
    {"width", &ldw::Settings::width, 11, false},
    {"height", &ldw::Settings::height, 11, false},
    {"line_length", &ldw::Settings::line_length, 12, false},
    {"frame_lines", &ldw::Settings::frame_lines, 12, false},
    {"mag_min", &ldw::Settings::mag_min, 12, false},
    {"luma_min", &ldw::Settings::luma_min, 8, false},
    {"stripe_all", &ldw::Settings::stripe_all, 1, false},
    {"h11", &ldw::Settings::h11, 18, true},
    {"h12", &ldw::Settings::h12, 18, true},
    {"h13", &ldw::Settings::h13, 18, true},
    {"h21", &ldw::Settings::h21, 18, true},
    {"h22", &ldw::Settings::h22, 18, true},
    {"h23", &ldw::Settings::h23, 18, true},
    {"h31", &ldw::Settings::h31, 18, true},
    {"h32", &ldw::Settings::h32, 18, true},
    {"h33", &ldw::Settings::h33, 18, true},
    {"e1", &ldw::Settings::e1, 5, false},
    {"e2", &ldw::Settings::e2, 5, false},
    {"zmin", &ldw::Settings::zmin, 16, true},
    {"zmax", &ldw::Settings::zmax, 16, true},
    {"peak_threshold", &ldw::Settings::peak_threshold, 18, false},
    {"band_half", &ldw::Settings::band_half, 16, false},
    {"match_dist", &ldw::Settings::match_dist, 16, false},
    {"fit_passes", &ldw::Settings::fit_passes, 4, false},
    {"weight_shift", &ldw::Settings::weight_shift, 4, false},
    {"fit_min_points", &ldw::Settings::fit_min_points, 12, false},
    {"cell_shift", &ldw::Settings::cell_shift, 4, false},
    {"foot_radius", &ldw::Settings::foot_radius, 4, false},
    {"stripe_base", &ldw::Settings::stripe_base, 16, false},
    {"stripe_slope", &ldw::Settings::stripe_slope, 16, false},
};

// Bits of each word that hold a field
const ldw::SettingsWords settings_masks = {
    0x07ff07ffu, 0x0fff0fffu, 0x01ff0fffu, 0x3ffffu, 0x3ffffu, 0x3ffffu, 0x3ffffu, 0x3ffffu, 0x3ffffu,
    0x3ffffu, 0x3ffffu, 0x3ffffu, 0x00001f1fu, 0xffffffffu, 0x3ffffu, 0xffffffffu, 0xff0fffffu, 0xffffffffu,
};

void expect_same_fields(const ldw::Settings& actual, const ldw::Settings& expected) {
    for (const Field& field : settings_fields) {
        const mtest::Scope scope(field.name);
        EXPECT_EQ(actual.*field.member, expected.*field.member);
    }
}

}  // namespace

MTEST(settings, words_round_trip) {
    std::mt19937 random(75);
    for (int trial = 0; trial < 300; ++trial) {
        const mtest::Scope scope(mtest::format("trial %d", trial));

        // Fields to words and back, every field anywhere in its range, the ends included
        ldw::Settings settings;
        for (const Field& field : settings_fields) {
            const int low = field.is_signed ? -(1 << (field.width - 1)) : 0;
            const int high = field.is_signed ? (1 << (field.width - 1)) - 1 : (1 << field.width) - 1;
            const int pick = trial < 2 ? (trial == 0 ? low : high)
                                       : std::uniform_int_distribution<int>(low, high)(random);
            settings.*field.member = pick;
        }
        expect_same_fields(ldw::settings_from_words(ldw::settings_to_words(settings)), settings);

        // Words to fields and back, the bits outside the fields dropped
        ldw::SettingsWords words;
        for (uint32_t& word : words)
            word = trial == 0 ? 0xffffffffu : static_cast<uint32_t>(random());
        const ldw::SettingsWords again = ldw::settings_to_words(ldw::settings_from_words(words));
        for (int i = 0; i < ldw::settings_word_count; ++i) {
            const mtest::Scope word_scope(mtest::format("offset %d", i));
            EXPECT_EQ(mtest::format("%08x", again[i]), mtest::format("%08x", words[i] & settings_masks[i]));
        }
    }
}
