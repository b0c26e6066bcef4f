#pragma once

#include <cstdint>
#include <vector>

#include "ldw/gradient.hpp"
#include "ldw/settings.hpp"

namespace ldw {

// Centred image coordinates
struct Point {
    int x = 0;       // 11 bits signed
    int y = 0;       // 10 bits unsigned
    int theta = 0;   // 10 bits signed
};

bool operator==(const Point& left, const Point& right);

// Region pixels (y >= 0) that pass MAG_MIN and then LUMA_MIN or the stripe test, in raster order
std::vector<Point> marking_points(const Frame& frame, const Settings& settings, const Tables& tables);

// Stripe test reach R of region row y, at least 2
int stripe_reach(const Settings& settings, int y);

// Stripe test of pixel (u, v) with its Sobel gx, false while the STRIPE word is zero
bool stripe_test(const Frame& frame, const Settings& settings, int gx, int reach, int u, int v);

// FIFO ENTRIES

enum class EntryKind { point = 0, start_of_frame = 1, end_of_frame = 2, abort = 3 };

enum class AbortReason { sync_error = 0, clock_returned = 1 };

struct Entry {
    EntryKind kind = EntryKind::point;
    Point point;                 // point
    uint16_t frame_count = 0;    // markers
    int tag = 0;                 // start of frame
    uint32_t dropped = 0;        // end of frame, 18 bits
    int reason = 0;              // abort, 2 bits
};

constexpr uint64_t entry_mask = (uint64_t(1) << 36) - 1;
constexpr uint32_t dropped_limit = (1u << 18) - 1;

uint64_t encode_point(const Point& point);
uint64_t encode_start_of_frame(uint16_t frame_count, int tag);
uint64_t encode_end_of_frame(uint16_t frame_count, uint32_t dropped);
uint64_t encode_abort(uint16_t frame_count, AbortReason reason);

// Bits above 35 and reserved payload bits are ignored
Entry decode_entry(uint64_t word);

// Start of frame, the points, end of frame with nothing dropped
std::vector<uint64_t> frame_entries(const std::vector<Point>& points, uint16_t frame_count, int tag);

}  // namespace ldw
