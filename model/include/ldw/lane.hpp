#pragma once

#include <array>
#include <cstdint>

namespace ldw {

constexpr int lane_slots = 4;
constexpr int32_t coefficient_min = -(1 << 23);
constexpr int32_t coefficient_max = (1 << 23) - 1;

// Fit plausibility: nearest weighted point within 16 m of ZMIN, abs(c2) within
// eight times the curvature range of the accumulator
constexpr int fit_reach = 128;
constexpr int32_t fit_curvature_limit = 1 << 18;

// c0 in 2^-9 m, c1 in 2^-16, c2 in 2^-24 per metre, 24 bits signed each
struct Coefficients {
    int32_t c0 = 0;
    int32_t c1 = 0;
    int32_t c2 = 0;
};

bool operator==(const Coefficients& left, const Coefficients& right);

// Camera-foot rule: z of Z = 0 in the fitter's units, radius unit of FOOT_RADIUS in 2^-9 m,
// refined frames clear of the camera that a slot needs for HELD
constexpr int foot_z = -80;
constexpr int foot_radius_unit = 32;
constexpr int hold_frames = 3;

struct Lane {
    bool valid = false;
    Coefficients coefficients;
    bool held = false;      // HELD
    int clear_frames = 0;   // CLEAR, consecutive refined frames clear of the camera, 0 to 3
};

// Slot i holds lane i of the last published frame
using LaneState = std::array<Lane, lane_slots>;

}  // namespace ldw
