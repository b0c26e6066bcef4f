#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "ldw/core.hpp"
#include "ldw/lane.hpp"
#include "ldw/settings.hpp"

namespace ldw {

constexpr int display_width = 1280;
constexpr int display_height = 720;
constexpr int stroke_half_width = 41;   // units of 2^-9 m

enum DisplayControl : uint32_t {
    display_draw_lanes = 1u << 0,
    display_draw_marks = 1u << 1,
};

struct DisplayImage {
    int width = display_width;
    int height = display_height;
    std::vector<uint8_t> rgb;        // row-major, three bytes a pixel
    uint64_t skipped_pixels = 0;     // lane tests that did not fit __int128
};

// F = 2^33 S1 2^e1 S3 - 2^33 c0 S3^2 - 2^17 c1 S2 2^e2 S3 - c2 S2^2 2^(2 e2). False when a step overflows.
bool display_lane_value(int64_t s1, int64_t s2, int64_t s3, int e1, int e2, const Coefficients& lane,
                        __int128& value);

// True when lane i of the result is drawn at pixel (u, v)
bool display_lane_hit(const Settings& front, const Coefficients& lane, int u, int v, bool& overflow);

// Lanes of the front result, status marks from both results' LOST flags
DisplayImage render_display(const Settings& front, const ResultBlock& front_result, const ResultBlock& rear_result,
                            uint32_t control = display_draw_lanes | display_draw_marks);

void write_ppm(const DisplayImage& image, const std::string& path);

}  // namespace ldw
