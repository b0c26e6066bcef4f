#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "ldw/lane.hpp"
#include "ldw/peaks.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"

namespace ldw {

constexpr int store_cells = 16;
constexpr int cell_capacity = 64;
constexpr int band_capacity = store_cells * cell_capacity;

// Z' in units of 1/8 m
int fit_z(int64_t z_u);

// p(z) in units of 2^-9 m
int64_t lane_value(const Coefficients& lane, int z);

bool in_band(const Coefficients& lane, int64_t x, int z, int band_half);

// F_FOOT, the offset at the camera's foot
int64_t foot_offset(const Coefficients& lane);

// abs(F_FOOT) below FOOT_RADIUS, never with FOOT_RADIUS at 0
bool near_foot(const Coefficients& lane, int foot_radius);

// Neither near the foot nor within FOOT_RADIUS of the camera at 10 m, never with FOOT_RADIUS at 0
bool clear_of_camera(const Coefficients& lane, int foot_radius);

// HELD, CLEAR and FOOT of a matched lane from the trust of its slot
struct FootTrust {
    bool held = false;
    int clear_frames = 0;
    bool foot = false;
};

FootTrust foot_trust(const Lane& slot, bool refined, const Coefficients& lane, int foot_radius);

int store_cell(int64_t z_u, int zmin, int cell_shift);

struct BandPoint {
    int32_t x = 0;   // X_u
    int32_t z = 0;   // fit_z(Z'_u)
};

bool operator==(const BandPoint& left, const BandPoint& right);

// Keeps the first 64 points of each cell, in arrival order
class PointStore {
public:
    bool add(const BandPoint& point, int cell);
    void clear();

    const std::vector<BandPoint>& points() const { return points_; }
    int cell_count(int cell) const { return cell_counts_[cell]; }

private:
    std::vector<BandPoint> points_;
    std::array<int, store_cells> cell_counts_{};
};

// MATCHING

// Lane slot per candidate, -1 when unmatched
std::array<int, candidate_count> match_candidates(const std::vector<Peak>& candidates, const LaneState& lanes,
                                                   int match_dist, const Tables& tables);

// IRLS

enum class PassFailure { none, few_points, far_points, singular, coefficient_range, curvature };

struct FitPass {
    Coefficients start;
    std::array<int64_t, 5> s{};   // S0..S4
    std::array<int64_t, 3> t{};   // T0..T2
    int n = 0;
    int z_near = 0;                // nearest z with w > 0, 0 when n is 0
    __int128 d = 0;
    __int128 d0 = 0;
    __int128 d1 = 0;
    __int128 d2 = 0;
    // Quotients before the 24-bit check, zero unless D > 0
    __int128 c0 = 0;
    __int128 c1 = 0;
    __int128 c2 = 0;
    PassFailure failure = PassFailure::none;
    Coefficients result;   // valid when failure is none
};

FitPass fit_pass(const std::vector<BandPoint>& points, const Coefficients& start, const Settings& settings,
                 const Tables& tables);

struct FitResult {
    Coefficients coefficients;   // start when no pass succeeded
    bool refined = false;
    int points = 0;              // n of the last successful pass
    std::vector<FitPass> passes; // the failed pass last, if any
};

std::string to_decimal(__int128 value);

FitResult fit_lane(const std::vector<BandPoint>& points, const Coefficients& start, const Settings& settings,
                   const Tables& tables);

}  // namespace ldw
