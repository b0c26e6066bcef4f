#include "ldw/fitter.hpp"

#include <algorithm>
#include <cstdlib>

#include "ldw/check.hpp"

namespace ldw {

bool operator==(const Coefficients& left, const Coefficients& right) {
    return left.c0 == right.c0 && left.c1 == right.c1 && left.c2 == right.c2;
}

bool operator==(const BandPoint& left, const BandPoint& right) { return left.x == right.x && left.z == right.z; }

int fit_z(int64_t z_u) { return static_cast<int>((z_u + 32) >> 6); }

int64_t lane_value(const Coefficients& lane, int z) {
    const int64_t z64 = z;
    return lane.c0 + ((lane.c1 * z64) >> 10) + ((lane.c2 * z64 * z64) >> 21);
}

bool in_band(const Coefficients& lane, int64_t x, int z, int band_half) {
    return std::llabs(x - lane_value(lane, z)) <= band_half;
}

int64_t foot_offset(const Coefficients& lane) { return lane_value(lane, foot_z); }

bool near_foot(const Coefficients& lane, int foot_radius) {
    return std::llabs(foot_offset(lane)) < int64_t(foot_radius) * foot_radius_unit;
}

bool clear_of_camera(const Coefficients& lane, int foot_radius) {
    const int64_t radius = int64_t(foot_radius) * foot_radius_unit;
    return foot_radius != 0 && std::llabs(foot_offset(lane)) >= radius && std::llabs(lane.c0) >= radius;
}

// A puddle edge can bend a reflection's fit off the foot for a frame or two, so HELD waits
// for three refined frames in a row clear of the camera.
FootTrust foot_trust(const Lane& slot, bool refined, const Coefficients& lane, int foot_radius) {
    FootTrust trust;
    const bool clear = refined && clear_of_camera(lane, foot_radius);
    trust.clear_frames = clear ? std::min(slot.clear_frames + 1, hold_frames) : 0;
    trust.held = slot.held || trust.clear_frames == hold_frames;
    trust.foot = refined && near_foot(lane, foot_radius) && !slot.held;
    return trust;
}

int store_cell(int64_t z_u, int zmin, int cell_shift) {
    const int64_t cell = (z_u - zmin) >> cell_shift;
    return static_cast<int>(std::min<int64_t>(std::max<int64_t>(cell, 0), store_cells - 1));
}

bool PointStore::add(const BandPoint& point, int cell) {
    if (cell_counts_[cell] >= cell_capacity)
        return false;
    ++cell_counts_[cell];
    points_.push_back(point);
    return true;
}

void PointStore::clear() {
    points_.clear();
    cell_counts_.fill(0);
}

// MATCHING

std::array<int, candidate_count> match_candidates(const std::vector<Peak>& candidates, const LaneState& lanes,
                                                   int match_dist, const Tables& tables) {
    std::array<int, candidate_count> matches{{-1, -1, -1, -1}};
    std::array<bool, lane_slots> taken{};
    for (std::size_t i = 0; i < candidates.size() && i < matches.size(); ++i) {
        const int64_t c0 = coarse_lane(candidates[i], tables).c0;
        int best = -1;
        int64_t best_distance = 0;
        for (int slot = 0; slot < lane_slots; ++slot) {
            if (!lanes[slot].valid || taken[slot])
                continue;
            const int64_t distance = std::llabs(c0 - lanes[slot].coefficients.c0);
            if (best < 0 || distance < best_distance) {
                best = slot;
                best_distance = distance;
            }
        }
        if (best >= 0 && best_distance <= match_dist) {
            matches[i] = best;
            taken[best] = true;
        }
    }
    return matches;
}

// IRLS

namespace {

__int128 determinant(__int128 a, __int128 b, __int128 c, __int128 d, __int128 e, __int128 f, __int128 g,
                     __int128 h, __int128 i) {
    return a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g);
}

bool fits_coefficient(__int128 value) { return value >= coefficient_min && value <= coefficient_max; }

}  // namespace

FitPass fit_pass(const std::vector<BandPoint>& points, const Coefficients& start, const Settings& settings,
                 const Tables& tables) {
    LDW_CHECK(points.size() <= static_cast<std::size_t>(band_capacity), "band holds more than 1,024 points");
    FitPass pass;
    pass.start = start;

    // Weighted sums
    for (const BandPoint& point : points) {
        LDW_CHECK(point.x >= -32768 && point.x <= 32767 && point.z >= -64 && point.z <= 256,
                  "band point outside x 16 bits or z -64..256");
        const int64_t z = point.z;
        const int64_t x = point.x;
        const int64_t residual = x - lane_value(start, point.z);
        const int64_t step = std::min<int64_t>(std::llabs(residual) >> settings.weight_shift, 63);
        const int64_t w = tables.irls_weight[step];
        if (w > 0) {
            if (pass.n == 0 || point.z < pass.z_near)
                pass.z_near = point.z;
            ++pass.n;
        }
        int64_t power = w;
        for (int j = 0; j < 5; ++j) {
            pass.s[j] += power;
            if (j < 3)
                pass.t[j] += power * x;
            power *= z;
        }
    }
    for (int j = 0; j < 5; ++j)
        LDW_CHECK(std::llabs(pass.s[j]) < (int64_t(1) << (18 + 8 * j)), "S_j above its bound");
    for (int j = 0; j < 3; ++j)
        LDW_CHECK(std::llabs(pass.t[j]) < (int64_t(1) << (33 + 8 * j)), "T_j above its bound");

    // Cramer's rule
    const auto& s = pass.s;
    const auto& t = pass.t;
    pass.d = determinant(s[0], s[1], s[2], s[1], s[2], s[3], s[2], s[3], s[4]);
    pass.d0 = determinant(t[0], s[1], s[2], t[1], s[2], s[3], t[2], s[3], s[4]);
    pass.d1 = determinant(s[0], t[0], s[2], s[1], t[1], s[3], s[2], t[2], s[4]);
    pass.d2 = determinant(s[0], s[1], t[0], s[1], s[2], t[1], s[2], s[3], t[2]);
    [[maybe_unused]] const __int128 bound = static_cast<__int128>(1) << 126;
    [[maybe_unused]] auto below = [&](__int128 value) { return value > -bound && value < bound; };
    LDW_CHECK(below(pass.d) && below(pass.d0) && below(pass.d1 * 1024) && below(pass.d2 * (1 << 21)),
              "determinant above 2^126");

    if (pass.d > 0) {
        pass.c0 = pass.d0 / pass.d;
        pass.c1 = pass.d1 * 1024 / pass.d;
        pass.c2 = pass.d2 * (1 << 21) / pass.d;
    }

    if (pass.n < settings.fit_min_points)
        pass.failure = PassFailure::few_points;
    else if (pass.n > 0 && pass.z_near - fit_z(settings.zmin) > fit_reach)
        pass.failure = PassFailure::far_points;
    else if (pass.d <= 0)
        pass.failure = PassFailure::singular;
    else if (!fits_coefficient(pass.c0) || !fits_coefficient(pass.c1) || !fits_coefficient(pass.c2))
        pass.failure = PassFailure::coefficient_range;
    else if (pass.c2 < -fit_curvature_limit || pass.c2 > fit_curvature_limit)
        pass.failure = PassFailure::curvature;
    else
        pass.result = {static_cast<int32_t>(pass.c0), static_cast<int32_t>(pass.c1), static_cast<int32_t>(pass.c2)};
    return pass;
}

std::string to_decimal(__int128 value) {
    if (value == 0)
        return "0";
    const bool negative = value < 0;
    unsigned __int128 magnitude = negative ? -static_cast<unsigned __int128>(value) : value;
    std::string digits;
    while (magnitude > 0) {
        digits.insert(digits.begin(), static_cast<char>('0' + static_cast<int>(magnitude % 10)));
        magnitude /= 10;
    }
    return negative ? "-" + digits : digits;
}

FitResult fit_lane(const std::vector<BandPoint>& points, const Coefficients& start, const Settings& settings,
                   const Tables& tables) {
    FitResult fit;
    fit.coefficients = start;

    // FIT_PASSES is taken as written, 0 and 9..15 included
    for (int pass_index = 0; pass_index < std::min(settings.fit_passes, 8); ++pass_index) {
        fit.passes.push_back(fit_pass(points, fit.coefficients, settings, tables));
        const FitPass& pass = fit.passes.back();
        if (pass.failure != PassFailure::none)
            break;
        fit.coefficients = pass.result;
        fit.refined = true;
        fit.points = pass.n;
    }
    return fit;
}

}  // namespace ldw
