#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "ldw/core.hpp"
#include "ldw/lane.hpp"
#include "ldw/settings.hpp"

namespace ldw {

constexpr int stroke_half_width = 41;          // units of 2^-9 m
constexpr int64_t lock_count_limit = (1 << 21) - 1;
constexpr int lock_lengthen_limit = 30;

enum DisplayControl : uint32_t {
    display_draw_lanes = 1u << 0,
    display_draw_marks = 1u << 1,
};

// DISPLAY, DISPLAY_ACTIVE, DISPLAY_TOTAL and DISPLAY_DELAY, reset values as in the register map
struct DisplaySettings {
    uint32_t control = display_draw_lanes | display_draw_marks;
    int width = 1280;          // W_D
    int height = 720;          // H_D
    int line_length = 1650;    // L_D
    int frame_lines = 750;     // F_D
    int delay = 259875;        // D, display pixel clocks

    int64_t nominal_rest() const { return int64_t(frame_lines - height) * line_length; }   // R
};

bool operator==(const DisplaySettings& left, const DisplaySettings& right);

constexpr int display_word_count = 4;
using DisplayWords = std::array<uint32_t, display_word_count>;

// Word i is the register at 0x08 + i. Fields are masked to their width.
DisplayWords display_to_words(const DisplaySettings& settings);
DisplaySettings display_from_words(const DisplayWords& words);

// Empty when every field lies in the range the specification allows for it
std::string display_problems(const DisplaySettings& settings);

// A front lane with the matched, refined and foot bits of its STATUS word
struct DisplayLane : Lane {
    bool matched = false;
    bool refined = false;
    bool foot = false;

    bool trusted() const { return valid && matched && refined && !foot; }
};

// What one display frame draws
struct DisplaySnapshot {
    bool holds_result = false;     // a result published since the last reset of the crossing
    std::array<DisplayLane, lane_slots> lanes{};
    int h11 = 0, h12 = 0, h13 = 0;
    int h21 = 0, h22 = 0, h23 = 0;
    int h31 = 0, h32 = 0, h33 = 0;
    int e1 = 0;
    int e2 = 0;
    int zmin = 0;
    int zmax = 0;
    bool front_lost = false;
    bool rear_lost = false;
};

bool operator==(const DisplaySnapshot& left, const DisplaySnapshot& right);

// Lane words of a front result and the homography and Z window of the set named by its tag
DisplaySnapshot make_snapshot(const ResultBlock& front_result, const Settings& front_set, bool front_lost,
                              bool rear_lost);

// A snapshot with no result, as after a reset of the crossing
DisplaySnapshot empty_snapshot(bool front_lost, bool rear_lost);

struct DisplayImage {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> rgb;        // row-major, three bytes a pixel
};

// LANE TEST
// Terms of the test at one pixel. S1..S3 are the homography rows at the centred pixel.
struct LaneTerms {
    int64_t s1 = 0, s2 = 0, s3 = 0;
    __int128 f = 0;      // 2^33 S3^2 (X_u - p(Z'_u))
    __int128 b = 0;      // 41 2^33 S3^2
};

// S1, S2, S3 at pixel (u, v) of a W_D x H_D frame
void display_rows(const DisplaySnapshot& snapshot, const DisplaySettings& settings, int u, int v, int64_t& s1,
                  int64_t& s2, int64_t& s3);

// S3 > 0 and ZMIN S3 <= S2 2^e2 <= ZMAX S3
bool display_on_road(const DisplaySnapshot& snapshot, int64_t s2, int64_t s3);

LaneTerms display_lane_terms(const DisplaySnapshot& snapshot, const Coefficients& lane, int64_t s1, int64_t s2,
                             int64_t s3);

// Index of the lane drawn at (u, v), -1 for none. Status marks are not included.
int display_lane_at(const DisplaySnapshot& snapshot, const DisplaySettings& settings, int u, int v);

// W_D x H_D image of one frame
DisplayImage render_display(const DisplaySnapshot& snapshot, const DisplaySettings& settings);

void write_ppm(const DisplayImage& image, const std::string& path);

// LOCK RULE
// Error e = D - c - R for c pixel clocks since the latest front frame-end event
int64_t lock_error(const DisplaySettings& settings, int64_t clocks_since_event);

// Lines n added to the frame decided at line H_D. event_seen is false before the first event
// after a display reset. clocks_since_event saturates at 2^21 - 1.
int lock_lines(const DisplaySettings& settings, bool event_seen, int64_t clocks_since_event, bool front_lost);

}  // namespace ldw
