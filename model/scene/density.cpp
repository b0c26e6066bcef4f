#include <algorithm>
#include <cmath>
#include <limits>

#include "internal.hpp"
#include "random.hpp"

namespace scene {

namespace {

constexpr int kVanishingRow = 110;            // y = -250, an integer row
constexpr int kFirstRow = kRegionTop - 3;     // rows above hold the background only

// Absent (the background), present but below LUMA_MIN, counted. The background lies 26 below
// the middle level, so no 3x3 window of those two levels reaches a magnitude of 200 (192 at
// most). Every pixel with m >= MAG_MIN then sees level 2 and passes LUMA_MIN, and the stripe
// test of the marking-point rule never decides, whatever the STRIPE word.
constexpr int kLevels[3] = {92, 118, 142};
constexpr double kCoreSlope = 0.96;
constexpr double kStripe = 0.02;              // slope width of a stripe
constexpr double kPeriod = 0.06;              // a stripe, a gap, a late stripe between two gaps
constexpr int kMaxAttempts = 12;

// One stripe between two image lines through the vanishing point
struct Stripe {
    double left = 0, right = 0;  // dx/dy of its edges
    int first = -3;              // first region row where it may be present
    int last = kRegionRows - 1;  // last region row where it may be present
    int last_on = kRegionRows - 1;

    void columns(double vanishing_x, int row, int* begin, int* end) const {
        double depth = double(row - kVanishingRow);
        *begin = int(std::ceil(vanishing_x + left * depth + kWidth / 2));
        *end = int(std::ceil(vanishing_x + right * depth + kWidth / 2));
    }
};

double edge_x(double vanishing_x, double slope, int row) { return vanishing_x + slope * double(row - kVanishingRow); }

// Keep every edge clear of pixel centres so that rounding never decides a column
bool clear_of_centres(double vanishing_x, double slope) {
    for (int row = kFirstRow; row < kHeight; ++row) {
        double position = edge_x(vanishing_x, slope, row) + kWidth / 2;
        double distance = position - std::floor(position);
        if (distance < 1e-6 || distance > 1 - 1e-6) return false;
    }
    return true;
}

// Nudge a slope so that its edge takes no step between rows 717 and 718. Row 719 replicates
// into row 720, so only then do rows 718 and 719 see the same staircase.
double settle(double vanishing_x, double slope) {
    for (int j = 0; j < 4000; ++j) {
        for (int sign : {1, -1}) {
            double trial = slope + sign * j * 1e-6;
            double a = edge_x(vanishing_x, trial, kHeight - 3) + kWidth / 2;
            double b = edge_x(vanishing_x, trial, kHeight - 2) + kWidth / 2;
            double low = std::min(a, b), high = std::max(a, b);
            if (std::ceil(low) != std::ceil(high)) continue;
            if (low - std::floor(low) < 0.01 || std::ceil(high) - high < 0.01) continue;
            if (!clear_of_centres(vanishing_x, trial)) continue;
            return trial;
        }
    }
    throw Error("density: no settled slope near " + std::to_string(slope));
}

std::vector<Stripe> layout(double vanishing_x) {
    std::vector<Stripe> stripes;
    for (double slope = -kCoreSlope; slope + kStripe < kCoreSlope; slope += kPeriod) {
        Stripe stripe;
        stripe.left = settle(vanishing_x, slope);
        stripe.right = settle(vanishing_x, slope + kStripe);
        stripes.push_back(stripe);

        // Late stripes sit in the gaps and appear once rows are wide enough for three parts
        double third = (kPeriod - kStripe) / 3;
        if (slope + kPeriod + kStripe >= kCoreSlope) continue;
        Stripe late;
        late.left = settle(vanishing_x, slope + kStripe + third);
        late.right = settle(vanishing_x, slope + kStripe + 2 * third);
        late.first = int(std::ceil(5.5 / third)) + kVanishingRow - kRegionTop;
        stripes.push_back(late);
    }

    // Steeper stripes serve the upper rows only and leave before they reach the image side
    for (double slope = 1.03;;) {
        double far = slope * (1 + 1.2 * kStripe);
        int last = int((630 - std::fabs(vanishing_x)) / far) + kVanishingRow - kRegionTop - 1;
        while (!clear_of_centres(vanishing_x, slope) || !clear_of_centres(vanishing_x, far) ||
               !clear_of_centres(vanishing_x, -slope) || !clear_of_centres(vanishing_x, -far)) {
            slope += 1e-6;
            far += 1e-6;
        }
        if (last < 24) break;
        for (int side : {1, -1}) {
            Stripe stripe;
            stripe.left = side > 0 ? slope : -far;
            stripe.right = side > 0 ? far : -slope;
            stripe.last = last;
            stripe.last_on = last - 3;
            stripes.push_back(stripe);
        }
        slope = far * (1 + 1.2 * kStripe);
    }
    return stripes;
}

// POINT RULE ON ONE STRIPE

class StripeCounts {
public:
    StripeCounts(const std::vector<Stripe>& stripes, double vanishing_x)
        : stripes_(stripes), vanishing_x_(vanishing_x), cache_(stripes.size() * kRegionRows * 27, -1) {}

    // Points of stripe s on region row r when its three window rows take levels a, b, c
    int at(size_t s, int r, int a, int b, int c) {
        if (a != 2 && b != 2 && c != 2) return 0;
        int& slot = cache_[(s * kRegionRows + size_t(r)) * 27 + size_t(a * 9 + b * 3 + c)];
        if (slot < 0) slot = evaluate(s, r, a, b, c);
        return slot;
    }

private:
    int evaluate(size_t s, int r, int a, int b, int c) const {
        int row = kRegionTop + r;
        int rows[3] = {row - 1, row, std::min(row + 1, kHeight - 1)};
        int levels[3] = {a, b, c};
        int begin[3], end[3];
        for (int i = 0; i < 3; ++i) stripes_[s].columns(vanishing_x_, rows[i], &begin[i], &end[i]);
        int low = std::min({begin[0], begin[1], begin[2]}) - 3;
        int high = std::max({end[0], end[1], end[2]}) + 3;
        if (low < 1 || high > kWidth - 1) throw Error("density: stripe reaches the image side");
        auto luma = [&](int i, int u) { return (u >= begin[i] && u < end[i]) ? kLevels[levels[i]] : kLevels[0]; };
        int points = 0;
        for (int u = low + 1; u < high - 1; ++u) {
            int gx = (luma(0, u + 1) + 2 * luma(1, u + 1) + luma(2, u + 1)) - (luma(0, u - 1) + 2 * luma(1, u - 1) + luma(2, u - 1));
            int gy = (luma(2, u - 1) + 2 * luma(2, u) + luma(2, u + 1)) - (luma(0, u - 1) + 2 * luma(0, u) + luma(0, u + 1));
            int brightest = 0;
            for (int i = 0; i < 3; ++i) {
                for (int du = -1; du <= 1; ++du) brightest = std::max(brightest, luma(i, u + du));
            }
            if (cordic_magnitude(gx, gy) >= 200 && brightest >= 128) ++points;
        }
        return points;
    }

    const std::vector<Stripe>& stripes_;
    double vanishing_x_;
    std::vector<int> cache_;
};

// PLANNER
//
// A row counts the points of a stripe when one of its three window rows holds level 2. Level 2
// stays three rows away from level 0 to keep gy inside the stripe below the threshold. Switching
// on shows on the current row but switching off only two rows later, so each step makes its row
// exact and aims the row two ahead a little below its target.

class Planner {
public:
    Planner(const std::vector<Stripe>& stripes, StripeCounts& counts, const std::vector<int>& target, uint64_t seed)
        : stripes_(stripes), counts_(counts), target_(target), random_(seed),
          levels_(stripes.size(), std::vector<int>(kRegionRows + 4, 0)) {}

    bool run() {
        start();
        int retreats = 0;
        for (int r = -2; r + 1 < kRegionRows;) {
            if (step(r)) {
                ++r;
                continue;
            }
            if (++retreats > kMaxRetreats) return false;
            r = std::max(-2, r - 1 - random_.below(6));
        }
        for (size_t s = 0; s < stripes_.size(); ++s) level(s, kRegionRows) = level(s, kRegionRows - 1);
        return true;
    }

    // Level of stripe s on region row r, r from -3
    int& level(size_t s, int r) { return levels_[s][size_t(r + 3)]; }

private:
    static constexpr int kHeadroom = 7;
    static constexpr int kMaxRetreats = 80;

    void start() {
        std::vector<size_t> order(stripes_.size());
        for (size_t s = 0; s < order.size(); ++s) order[s] = s;
        for (size_t i = order.size(); i > 1; --i) std::swap(order[i - 1], order[size_t(random_.below(int(i)))]);
        int total = 0;
        for (size_t s : order) {
            int full = counts_.at(s, 0, 2, 2, 2);
            bool ready = stripes_[s].first <= -3;
            bool on = ready && stripes_[s].last_on > 8 && total + full <= target_[0] - 2 * kHeadroom;
            if (on) total += full;
            for (int r = -3; r <= -2; ++r) level(s, r) = on ? 2 : (ready ? 1 : 0);
        }
    }

    std::vector<int> options(int a, int b, int row, const Stripe& stripe) const {
        std::vector<int> out;
        if (a != 2 && b != 2) out.push_back(0);
        if (row >= stripe.first && row <= stripe.last) out.push_back(1);
        if (a >= 1 && b >= 1 && row <= stripe.last_on) out.push_back(2);
        return out;
    }

    static int keep(int b, const std::vector<int>& allowed) {
        int wanted = b == 0 ? 1 : b;
        if (std::find(allowed.begin(), allowed.end(), wanted) != allowed.end()) return wanted;
        if (std::find(allowed.begin(), allowed.end(), 1) != allowed.end()) return 1;
        return allowed.front();
    }

    int points(size_t s, int r, int a, int b, int c) {
        if (r < 0 || r >= kRegionRows) return 0;
        return counts_.at(s, r, a, b, c);
    }

    // Points on rows r, r + 1 and r + 2 when row r + 1 takes level n and later rows carry on
    void effect(size_t s, int r, int n, int out[3]) {
        const Stripe& stripe = stripes_[s];
        int a = level(s, r - 1), b = level(s, r);
        int levels[5] = {a, b, n, 0, 0};
        for (int k = 3; k < 5; ++k) {
            int row = r + k - 1;
            if (row >= kRegionRows) {
                levels[k] = levels[k - 1];
            } else {
                levels[k] = keep(levels[k - 1], options(levels[k - 2], levels[k - 1], row, stripe));
            }
        }
        for (int k = 0; k < 3; ++k) out[k] = points(s, r + k, levels[k], levels[k + 1], levels[k + 2]);
    }

    bool step(int r) {
        const bool exact = r >= 0;
        const bool last = r + 2 == kRegionRows;
        const size_t count = stripes_.size();
        std::vector<int> chosen(count);
        int base[3] = {0, 0, 0};
        struct Move {
            int level, delta[3];
        };
        struct Group {
            size_t stripe;
            std::vector<Move> moves;
        };
        std::vector<Group> groups;
        for (size_t s = 0; s < count; ++s) {
            std::vector<int> allowed = options(level(s, r - 1), level(s, r), r + 1, stripes_[s]);
            if (allowed.empty()) return false;
            chosen[s] = keep(level(s, r), allowed);
            int now[3];
            effect(s, r, chosen[s], now);
            for (int k = 0; k < 3; ++k) base[k] += now[k];
            Group group{s, {}};
            for (int n : allowed) {
                if (n == chosen[s]) continue;
                int then[3];
                effect(s, r, n, then);
                Move move{n, {then[0] - now[0], then[1] - now[1], then[2] - now[2]}};
                if (move.delta[0] != 0 || move.delta[1] != 0 || move.delta[2] != 0) group.moves.push_back(move);
            }
            if (!group.moves.empty()) groups.push_back(group);
        }
        for (size_t i = groups.size(); i > 1; --i) std::swap(groups[i - 1], groups[size_t(random_.below(int(i)))]);

        auto goal = [&](int row) { return row >= 0 && row < kRegionRows ? target_[size_t(row)] : 0; };
        // The second axis is row r + 2 normally, and the exact last row in the last step
        const int far = last ? 1 : 2;
        const int want0 = exact ? goal(r) - base[0] : 0;
        const int want2 = last ? goal(r + 1) - base[1] : goal(r + 2) - kHeadroom - base[2];
        constexpr int kLow0 = -8, kHigh0 = 36, kReach2 = 32;
        constexpr int kSpan0 = kHigh0 - kLow0 + 1, kSpan2 = 2 * kReach2 + 1;
        if (exact && (want0 < kLow0 || want0 > kHigh0)) return false;

        // Fewest moves for each pair of sums, one move per stripe at most
        constexpr uint8_t kNone = 255;
        const size_t states = size_t(kSpan0) * kSpan2;
        std::vector<uint8_t> best(states, kNone), next;
        best[size_t(-kLow0) * kSpan2 + kReach2] = 0;
        pick_.assign(groups.size() * states, 0);
        int low0 = -kLow0, high0 = -kLow0;  // rows of best that hold a state
        for (size_t g = 0; g < groups.size(); ++g) {
            next = best;
            uint8_t* mark_base = &pick_[g * states];
            int new_low = low0, new_high = high0;
            for (size_t k = 0; k < groups[g].moves.size(); ++k) {
                const Move& move = groups[g].moves[k];
                int d0 = exact ? move.delta[0] : 0, d2 = move.delta[far];
                for (int s0 = low0; s0 <= high0; ++s0) {
                    int t0 = s0 + d0;
                    if (t0 < 0 || t0 >= kSpan0) continue;
                    const uint8_t* from = &best[size_t(s0) * kSpan2];
                    uint8_t* to = &next[size_t(t0) * kSpan2];
                    uint8_t* mark = mark_base + size_t(t0) * kSpan2;
                    int low = std::max(0, -d2), high = std::min(kSpan2, kSpan2 - d2);
                    for (int s2 = low; s2 < high; ++s2) {
                        uint8_t cost = from[s2];
                        if (cost == kNone || cost + 1 >= to[s2 + d2]) continue;
                        to[s2 + d2] = uint8_t(cost + 1);
                        mark[s2 + d2] = uint8_t(k + 1);
                        new_low = std::min(new_low, t0);
                        new_high = std::max(new_high, t0);
                    }
                }
            }
            low0 = new_low;
            high0 = new_high;
            best.swap(next);
        }

        // Candidates by score, each checked for what it leaves to row r + 1
        int row0 = want0 - kLow0;
        std::vector<std::pair<int, int>> ranked;
        for (int s2 = 0; s2 < kSpan2; ++s2) {
            uint8_t cost = best[size_t(row0) * kSpan2 + size_t(s2)];
            if (cost == kNone) continue;
            int miss = std::abs(s2 - kReach2 - want2);
            if (last && miss != 0) continue;
            ranked.push_back({4 * miss + cost, s2});
        }
        std::sort(ranked.begin(), ranked.end());
        for (const auto& candidate : ranked) {
            std::vector<int> trial = chosen;
            int s0 = row0, s2 = candidate.second, sum1 = 0;
            for (size_t g = groups.size(); g-- > 0;) {
                uint8_t taken = pick_[g * states + size_t(s0) * kSpan2 + size_t(s2)];
                if (taken == 0) continue;
                const Move& move = groups[g].moves[taken - 1];
                trial[groups[g].stripe] = move.level;
                s0 -= exact ? move.delta[0] : 0;
                s2 -= move.delta[far];
                sum1 += move.delta[1];
            }
            if (s0 != -kLow0 || s2 != kReach2) throw Error("density: planner walk-back lost its way");
            int left1 = goal(r + 1) - base[1] - sum1;
            if (!last && r + 1 >= 0 && (left1 < 0 || left1 > kHigh0)) continue;
            for (size_t s = 0; s < count; ++s) level(s, r + 1) = trial[s];
            return true;
        }
        return false;
    }

    const std::vector<Stripe>& stripes_;
    StripeCounts& counts_;
    const std::vector<int>& target_;
    Random random_;
    std::vector<std::vector<int>> levels_;
    std::vector<uint8_t> pick_;
};

}  // namespace

// POINT COUNTER

int cordic_magnitude(int gx, int gy) {
    if (gx < 0) {
        gx = -gx;
        gy = -gy;
    }
    int x = 4 * gx, y = 4 * gy;
    for (int i = 0; i < 12; ++i) {
        int dx = y >> i, dy = x >> i;  // arithmetic shifts
        if (y >= 0) {
            x += dx;
            y -= dy;
        } else {
            x -= dx;
            y += dy;
        }
    }
    return x >> 2;
}

PointCount count_points(const Image& image, int mag_min, int luma_min) {
    if (image.size() != size_t(kWidth) * kHeight) throw Error("count_points: wrong image size");
    PointCount out;
    out.per_row.assign(kRegionRows, 0);
    out.min_point_magnitude = std::numeric_limits<int>::max();
    auto luma = [&](int u, int v) {
        u = std::min(std::max(u, 0), kWidth - 1);
        v = std::min(std::max(v, 0), kHeight - 1);
        return int(image[size_t(v) * kWidth + size_t(u)] >> 8);
    };
    for (int v = kRegionTop; v < kHeight; ++v) {
        for (int u = 0; u < kWidth; ++u) {
            int gx = (luma(u + 1, v - 1) + 2 * luma(u + 1, v) + luma(u + 1, v + 1)) -
                     (luma(u - 1, v - 1) + 2 * luma(u - 1, v) + luma(u - 1, v + 1));
            int gy = (luma(u - 1, v + 1) + 2 * luma(u, v + 1) + luma(u + 1, v + 1)) -
                     (luma(u - 1, v - 1) + 2 * luma(u, v - 1) + luma(u + 1, v - 1));
            int brightest = 0;
            for (int dv = -1; dv <= 1; ++dv) {
                for (int du = -1; du <= 1; ++du) brightest = std::max(brightest, luma(u + du, v + dv));
            }
            int magnitude = cordic_magnitude(gx, gy);
            if (brightest < luma_min) {
                if (magnitude >= mag_min) ++out.dim_edges;
                continue;
            }
            if (magnitude >= mag_min) {
                ++out.per_row[size_t(v - kRegionTop)];
                ++out.total;
                out.min_point_magnitude = std::min(out.min_point_magnitude, magnitude);
            } else {
                out.max_other_magnitude = std::max(out.max_other_magnitude, magnitude);
            }
        }
    }
    if (out.total == 0) out.min_point_magnitude = 0;
    return out;
}

std::vector<int> density_target(Kind kind) {
    std::vector<int> target(kRegionRows);
    for (int r = 0; r < kRegionRows; ++r) {
        switch (kind) {
        case Kind::density_uniform:
            target[size_t(r)] = 160;
            break;
        case Kind::density_ramp:
            target[size_t(r)] = 80 + int(std::floor(160.0 * r / (kRegionRows - 1) + 0.5));
            break;
        case Kind::density_over:
            target[size_t(r)] = 161 + (r < 40 ? 1 : 0);
            break;
        case Kind::road:
            throw Error("density_target: not a density scene");
        }
    }
    return target;
}

// DENSITY FRAMES

Camera density_camera() {
    Camera camera;
    camera.fx = camera.fy = 1000;
    camera.cx = kWidth / 2;
    camera.cy = kRegionTop;
    camera.height = 3.0;
    camera.pitch = std::atan(250.0 / 1000.0);
    return camera;
}

void render_density(const Sequence& sequence, int frame, CameraId id, Image* image, FrameTruth* truth) {
    // Vanishing point swings within +-12 px, a slow yaw of the stripes
    double start = id == CameraId::front ? 0.3183 : -2.7183;
    double travel = start + 12 + sequence.density_shift * frame;
    double folded = std::fmod(travel, 48.0);
    double vanishing_x = (folded < 24 ? folded : 48 - folded) - 12;

    std::vector<int> target = density_target(sequence.kind);
    std::vector<Stripe> stripes = layout(vanishing_x);
    StripeCounts counts(stripes, vanishing_x);

    std::vector<std::vector<int>> levels;
    bool planned = false;
    for (int attempt = 0; attempt < kMaxAttempts && !planned; ++attempt) {
        Planner planner(stripes, counts, target, hash(sequence.seed, uint64_t(frame), uint64_t(id), uint64_t(attempt)));
        if (!planner.run()) continue;
        levels.assign(stripes.size(), std::vector<int>(kRegionRows + 4));
        for (size_t s = 0; s < stripes.size(); ++s) {
            for (int r = -3; r <= kRegionRows; ++r) levels[s][size_t(r + 3)] = planner.level(s, r);
        }
        planned = true;
    }
    if (!planned) throw Error("density: no plan found for frame " + std::to_string(frame));

    Image local;
    Image* out = image ? image : &local;
    out->assign(size_t(kWidth) * kHeight, uint16_t((kLevels[0] << 8) | 128));
    for (int row = kFirstRow; row < kHeight; ++row) {
        uint16_t* line = out->data() + size_t(row) * kWidth;
        for (size_t s = 0; s < stripes.size(); ++s) {
            int level = levels[s][size_t(row - kRegionTop + 3)];
            if (level == 0) continue;
            int begin = 0, end = 0;
            stripes[s].columns(vanishing_x, row, &begin, &end);
            for (int u = std::max(begin, 0); u < std::min(end, kWidth); ++u) line[u] = uint16_t((kLevels[level] << 8) | 128);
        }
    }

    // The counter over the whole frame must agree with the plan row by row
    PointCount counted = count_points(*out);
    if (counted.dim_edges != 0)
        throw Error("density: " + std::to_string(counted.dim_edges) + " edges below LUMA_MIN would meet the stripe test");
    for (int r = 0; r < kRegionRows; ++r) {
        if (counted.per_row[size_t(r)] != target[size_t(r)]) {
            throw Error("density: row " + std::to_string(kRegionTop + r) + " has " + std::to_string(counted.per_row[size_t(r)]) +
                        " points, planned " + std::to_string(target[size_t(r)]));
        }
    }

    if (truth) {
        truth->frame = frame;
        truth->camera = id;
        truth->markings.clear();
        DensityTruth& d = truth->density;
        d.target = target;
        d.total = counted.total;
        d.vanishing_x = vanishing_x;
        d.vanishing_y = kVanishingRow - kRegionTop;
        d.stripes = int(stripes.size());
        d.stripe_x10.clear();
        Camera camera = density_camera();
        double x10 = 0, y10 = 0;
        project(camera, 0, 10, &x10, &y10);
        for (const Stripe& stripe : stripes) {
            for (double slope : {stripe.left, stripe.right}) {
                double X = 0, Z = 0;
                back_project(camera, vanishing_x + slope * (y10 - d.vanishing_y), y10, &X, &Z);
                d.stripe_x10.push_back(X);
            }
        }
    }
}

}  // namespace scene
