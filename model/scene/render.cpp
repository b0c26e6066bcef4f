#include <algorithm>
#include <cmath>
#include <map>

#include "internal.hpp"
#include "random.hpp"

namespace scene {

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr double kRoadStep = 0.25;    // integration step of the reference line
constexpr double kSampleStep = 0.2;   // sampling of a centre line before resampling
constexpr double kTableFar = 300;     // farthest Z drawn with markings and shapes
constexpr int kSub = 4;               // supersampling per axis

enum Salt : uint64_t {
    salt_texture = 1, salt_fine, salt_noise, salt_wear, salt_speckle, salt_tree, salt_puddle, salt_streak, salt_verge, salt_lamp,
    salt_placed_puddle,
};

// LIGHT LEVELS

struct Levels {
    double ambient, sky, head, rear, pool, reflection, noise;
    double source[4];  // tail, head, lamp, brake
};

constexpr Levels kLevels[3] = {
    {1.00, 1.00, 0.00, 0.00, 0.00, 0.05, 1.0, {150, 235, 205, 215}},
    {0.80, 0.90, 0.25, 0.03, 0.15, 0.30, 1.6, {200, 250, 245, 245}},
    {0.07, 0.12, 1.15, 0.12, 0.80, 1.00, 2.5, {240, 255, 255, 255}},
};

struct LightType {
    double height, lateral, radius, intensity, cb, cr;
};

constexpr LightType kTail{0.85, 0.65, 0.07, 120, 110, 185};
constexpr LightType kHead{0.70, 0.60, 0.09, 400, 128, 128};
constexpr LightType kLamp{0, 0, 0.20, 3000, 120, 140};
constexpr LightType kBrake{0.85, 0.65, 0.07, 480, 110, 185};
constexpr LightType kBrakeHigh{1.10, 0, 0.05, 200, 110, 185};  // centre high-mounted stop lamp
constexpr double kPoolReach = 5;      // lamp pool radius in lamp heights
constexpr double kPoolFootprint = 0.1; // largest footprint sampled once in a lamp pool, in lamp heights
constexpr double kTrackSmooth = 0.125; // largest offset change sampled once on a track edge, in edge widths

// REFERENCE LINE

struct Road {
    double s_low = 0;
    std::vector<double> e, n, heading;

    double kappa(const Sequence& sequence, double s) const {
        const auto& points = sequence.curvature;
        if (points.empty()) return 0;
        if (s <= points.front().s) return points.front().kappa;
        if (s >= points.back().s) return points.back().kappa;
        for (size_t i = 1; i < points.size(); ++i) {
            if (s <= points[i].s) {
                double span = points[i].s - points[i - 1].s;
                double t = span > 0 ? (s - points[i - 1].s) / span : 1;
                return points[i - 1].kappa + t * (points[i].kappa - points[i - 1].kappa);
            }
        }
        return points.back().kappa;
    }

    void build(const Sequence& sequence, double low, double high) {
        s_low = low;
        size_t count = size_t((high - low) / kRoadStep) + 2;
        e.assign(count, 0);
        n.assign(count, 0);
        heading.assign(count, 0);
        double phi = 0, pe = 0, pn = 0;
        for (size_t i = 0; i < count; ++i) {
            e[i] = pe;
            n[i] = pn;
            heading[i] = phi;
            double s = low + kRoadStep * double(i);
            double mid = phi + 0.5 * kRoadStep * kappa(sequence, s + 0.25 * kRoadStep);
            pe += kRoadStep * std::sin(mid);
            pn += kRoadStep * std::cos(mid);
            phi += kRoadStep * kappa(sequence, s + 0.5 * kRoadStep);
        }
    }

    // Position of the point at lateral offset `offset` (right positive) and the heading there
    void at(double s, double offset, double* pe, double* pn, double* phi) const {
        double index = (s - s_low) / kRoadStep;
        if (index < 0 || index >= double(e.size() - 1)) throw Error("road position out of the built range");
        size_t i = size_t(index);
        double t = index - double(i);
        double h = heading[i] + t * (heading[i + 1] - heading[i]);
        double ce = e[i] + t * (e[i + 1] - e[i]);
        double cn = n[i] + t * (n[i + 1] - n[i]);
        *pe = ce + offset * std::cos(h);
        *pn = cn - offset * std::sin(h);
        *phi = h;
    }
};

double marking_offset(const Sequence& sequence, int index) {
    return (double(index - sequence.ego_lane) - 0.5) * sequence.lane_width;
}

double lane_centre(const Sequence& sequence, int lane) {
    return (double(lane - sequence.ego_lane)) * sequence.lane_width;
}

// SURFACE

struct Surface {
    double luma = 0, cb = 128, cr = 128;
};

// Features that can reach one image row
struct RowFeatures {
    std::vector<size_t> markings;
    std::vector<double> marking_low, marking_high;  // X band of each marking over the row
    std::vector<const Shape*> shadows, puddles;
    std::vector<const Streak*> streaks;
    std::vector<size_t> tracks;
    std::vector<double> track_low, track_high;
    std::vector<const Glint*> glints;
    std::vector<const Pool*> pools;
};

// 0 before 0, 1 after 1, raised cosine between
double ramp(double u) {
    if (u <= 0) return 0;
    if (u >= 1) return 1;
    return 0.5 - 0.5 * std::cos(kPi * u);
}

}  // namespace

// TABLES AND SHAPES

double ZTable::x_at(double z) const {
    double index = (z - z0) / dz;
    size_t i = std::min(size_t(std::max(index, 0.0)), x.size() - 2);
    double t = index - double(i);
    return x[i] + t * (x[i + 1] - x[i]);
}

double ZTable::s_at(double z) const {
    double index = (z - z0) / dz;
    size_t i = std::min(size_t(std::max(index, 0.0)), s.size() - 2);
    double t = index - double(i);
    return s[i] + t * (s[i + 1] - s[i]);
}

double ZTable::slope_at(double z) const {
    double index = (z - z0) / dz;
    size_t i = std::min(size_t(std::max(index, 0.0) + 0.5), slope.size() - 1);
    return slope[i];
}

void ZTable::range(double z_low, double z_high, double* x_low, double* x_high) const {
    size_t last = x.size() - 1;
    double first_index = std::max((z_low - z0) / dz, 0.0);
    double last_index = std::min((z_high - z0) / dz, double(last));
    size_t i0 = std::min(size_t(first_index), last);
    size_t i1 = std::min(size_t(std::ceil(last_index)), last);
    double low = x[i0], high = x[i0];
    for (size_t i = i0 + 1; i <= i1; ++i) {
        low = std::min(low, x[i]);
        high = std::max(high, x[i]);
    }
    *x_low = low;
    *x_high = high;
}

bool Shape::inside(double x, double z) const {
    if (x < box.x_low || x > box.x_high || z < box.z_low || z > box.z_high) return false;
    if (type == ellipse) {
        double dx = x - cx, dz = z - cz;
        double along = dx * ux + dz * uz, across = -dx * uz + dz * ux;
        return (along * along) / (a * a) + (across * across) / (b * b) <= 1;
    }
    size_t count = px.size();
    for (size_t i = 0; i < count; ++i) {
        size_t j = (i + 1) % count;
        double cross = (px[j] - px[i]) * (z - pz[i]) - (pz[j] - pz[i]) * (x - px[i]);
        if (cross < 0) return false;
    }
    return true;
}

int Shape::classify(const double* x, const double* z) const {
    Box area{std::min({x[0], x[1], x[2], x[3]}), std::max({x[0], x[1], x[2], x[3]}),
             std::min({z[0], z[1], z[2], z[3]}), std::max({z[0], z[1], z[2], z[3]})};
    if (!box.overlaps(area)) return 0;
    int inside_count = 0;
    for (int i = 0; i < 4; ++i) inside_count += inside(x[i], z[i]);
    if (inside_count == 4) return 1;  // both are convex
    if (inside_count > 0) return 2;

    if (type == ellipse) {
        // In the frame where the ellipse is the unit circle, test each edge against the circle
        double qx[4], qz[4];
        for (int i = 0; i < 4; ++i) {
            double dx = x[i] - cx, dz = z[i] - cz;
            qx[i] = (dx * ux + dz * uz) / a;
            qz[i] = (-dx * uz + dz * ux) / b;
        }
        int positive = 0, negative = 0;
        for (int i = 0; i < 4; ++i) {
            int j = (i + 1) % 4;
            double ex = qx[j] - qx[i], ez = qz[j] - qz[i];
            double length = ex * ex + ez * ez;
            double t = length > 0 ? std::min(1.0, std::max(0.0, -(qx[i] * ex + qz[i] * ez) / length)) : 0;
            double nx = qx[i] + t * ex, nz = qz[i] + t * ez;
            if (nx * nx + nz * nz <= 1) return 2;
            double cross = ez * qx[i] - ex * qz[i];
            (cross < 0 ? negative : positive) += 1;
        }
        return positive == 4 || negative == 4 ? 2 : 0;
    }

    // Convex polygon against the quadrilateral, separating axes of both
    auto separated = [&](double nx, double nz) {
        double low_a = 1e300, high_a = -1e300, low_b = 1e300, high_b = -1e300;
        for (size_t i = 0; i < px.size(); ++i) {
            double d = px[i] * nx + pz[i] * nz;
            low_a = std::min(low_a, d);
            high_a = std::max(high_a, d);
        }
        for (int i = 0; i < 4; ++i) {
            double d = x[i] * nx + z[i] * nz;
            low_b = std::min(low_b, d);
            high_b = std::max(high_b, d);
        }
        return high_a < low_b || high_b < low_a;
    };
    for (size_t i = 0; i < px.size(); ++i) {
        size_t j = (i + 1) % px.size();
        if (separated(pz[j] - pz[i], px[i] - px[j])) return 0;
    }
    for (int i = 0; i < 4; ++i) {
        int j = (i + 1) % 4;
        if (separated(z[j] - z[i], x[i] - x[j])) return 0;
    }
    return 2;
}

double Streak::left(double z) const { return x - 0.5 * width + jitter * value_noise(seed, z / 0.7); }
double Streak::right(double z) const { return x + 0.5 * width + jitter * value_noise(seed + 1, z / 0.7); }
bool Streak::uniform(const Box& area) const {
    if (!box.overlaps(area)) return true;
    double dz = area.z_high - area.z_low;
    if (dz > 0.3) return false;

    // The edge noise moves by less than 1.5 jitter per noise period
    double slack = 1.5 * jitter * dz / 0.7 + 1e-9;
    double left_low = std::min(left(area.z_low), left(area.z_high)) - slack;
    double left_high = std::max(left(area.z_low), left(area.z_high)) + slack;
    double right_low = std::min(right(area.z_low), right(area.z_high)) - slack;
    double right_high = std::max(right(area.z_low), right(area.z_high)) + slack;
    if (area.x_high < left_low || area.x_low > right_high) return true;
    bool within = area.x_low > left_high && area.x_high < right_low && area.z_low > z_near && area.z_high < z_far;
    return within && lit(area.z_low) == lit(area.z_high) && dz < 0.05;
}

bool Streak::lit(double z) const {
    if (z < z_near || z > z_far) return false;
    return value_noise(seed + 2, z / 2.5) > -0.35;
}

double Glint::luma(double X, double Z, bool puddle) const {
    double along = X * ux + Z * uz, across = Z * ux - X * uz;
    if (along < near || along > far || std::fabs(across) > half_width) return 0;

    // Half vector of the directions to the camera and to the light
    double cx = -X, cz = -Z, lx = x - X, lz = z - Z;
    double to_camera = 1 / std::sqrt(cx * cx + cz * cz + camera_height * camera_height);
    double to_light = 1 / std::sqrt(lx * lx + lz * lz + height * height);
    double nx = cx * to_camera + lx * to_light, nz = cz * to_camera + lz * to_light;
    double ny = camera_height * to_camera + height * to_light;
    double tan2 = (nx * nx + nz * nz) / (ny * ny);

    // Lowered by 1 so that it ends at zero on its bound
    double u = tan2 / (puddle ? puddle_slope2 : slope2);
    if (u >= (puddle ? puddle_cut : cut)) return 0;
    double top = puddle ? puddle_peak : peak;
    return (top * std::exp(-u) - 1) * top / (top - 1);
}

bool Glint::touches(const Box& area, const double* qx, const double* qz) const {
    if (!box.overlaps(area)) return false;
    for (const Shape& shape : bound) {
        if (shape.box.overlaps(area) && shape.classify(qx, qz) != 0) return true;
    }
    return false;
}

// RENDERER

struct Renderer::Impl {
    Sequence sequence;
    Road road;
    Camera cameras[2];
    Mat3 inverse[2];
    bool exhaustive = false;

    struct Tree {
        double s, offset, radius, stretch, angle;
    };
    struct Puddle {
        double s, offset, length, width, angle, luma;
    };
    std::vector<Tree> trees;
    std::vector<Puddle> puddles;

    struct Lamp {
        double s, offset;
    };
    std::vector<Lamp> lamps;

    struct StreakBase {
        double x, width, z_near, z_far, luma, sway;
    };
    std::vector<StreakBase> streaks[2];

    // Per frame and camera
    struct View {
        Frame2 frame;
        double s_camera = 0;
        std::vector<ZTable> markings;
        std::vector<double> paint_luma;
        ZTable edge_left, edge_right;
        double far = 0;  // nearest end of the tables
        std::vector<Shape> shadows, puddles;
        std::vector<Streak> streaks;

        // Light and reflections
        bool ahead = true, lit = false;
        std::vector<ZTable> tracks;
        std::vector<Pool> pools;
        std::vector<Glint> glints;
        struct Source {
            double x, y, radius, luma, cb, cr;  // centred image coordinates, pixels
        };
        std::vector<Source> sources;
        std::vector<LightTruth> lights;
    };

    explicit Impl(const Sequence& s);
    double time(int frame) const { return double(frame) / sequence.fps; }
    double lateral(double t, double* rate) const;
    View view(int frame, CameraId id) const;
    ZTable table(const View& view, double offset, bool ahead) const;
    bool in_dash(int marking, double s) const;
    bool worn(int marking, double s) const;
    bool painted(int marking, double s) const { return in_dash(marking, s) && !worn(marking, s); }
    bool speckle(int marking, double s, double across) const;
    Surface shade(const View& view, const RowFeatures& row, double X, double Z, double base, double verge) const;
    double illumination(const View& view, const RowFeatures* row, double X, double Z) const;
    double track_weight(const View& view, const RowFeatures& row, double X, double Z) const;
    void add_light(View& view, LightKind kind, const LightType& type, double e, double n, double height, int vehicle, int side) const;
    double relative_speed(const Vehicle& vehicle) const { return vehicle.oncoming ? -(sequence.speed + vehicle.speed) : vehicle.speed; }
    double sky(double y) const;
    void draw(const View& view, int frame, CameraId id, Image* image) const;
    FrameTruth truth(const View& view, int frame, CameraId id) const;
};

Renderer::Impl::Impl(const Sequence& s) : sequence(s) {
    cameras[0] = s.front;
    cameras[1] = s.rear;
    if (s.kind != Kind::road) return;
    for (int i = 0; i < 2; ++i) inverse[i] = image_to_road(cameras[i]);

    double duration = double(s.frames) / s.fps;
    double low = s.start_s - s.rear_offset - 2 * kTableFar - 60;
    double high = s.start_s + s.speed * duration + 2 * kTableFar + 60;
    for (const Truck& truck : s.trucks) {
        low = std::min(low, s.start_s + truck.s - truck.length - 50);
        high = std::max(high, s.start_s + s.speed * duration + truck.s + truck.speed * duration + 50);
    }
    for (const Vehicle& vehicle : s.vehicles) {
        double end = vehicle.s + relative_speed(vehicle) * duration;
        low = std::min(low, s.start_s + std::min(vehicle.s, end) - 50);
        high = std::max(high, s.start_s + s.speed * duration + std::max(vehicle.s, end) + vehicle.length + 50);
    }
    road.build(s, low, high);

    if (s.lamp_spacing > 0) {
        double phase = unit(hash(s.seed, salt_lamp)) * s.lamp_spacing;
        double left = marking_offset(s, 0) - s.lamp_setback;
        double right = marking_offset(s, int(s.markings.size()) - 1) + s.lamp_setback;
        for (double at = low + 30 + phase; at < high - 30; at += s.lamp_spacing) {
            if (s.lamp_side <= 0) lamps.push_back({at, left});
            if (s.lamp_side >= 0) lamps.push_back({at, right});
        }
    }

    // Trees, one cell of 100 / density metres each
    Random random(hash(s.seed, salt_tree));
    if (s.tree_shadows > 0) {
        double spacing = 100 / s.tree_shadows;
        double left_edge = marking_offset(s, 0) - s.shoulder;
        double right_edge = marking_offset(s, int(s.markings.size()) - 1) + s.shoulder;
        for (double at = low + 30; at < high - 30; at += spacing) {
            Tree tree;
            tree.s = at + random.uniform(0, spacing);
            tree.radius = random.uniform(1.6, 3.6);
            tree.stretch = random.uniform(1.3, 2.2);
            tree.angle = random.uniform(-0.4, 0.4);

            // Most trees stand on the side the sun comes from, so their shadows fall across the road
            bool sunny_side = random.uniform() < 0.75;
            bool left = (s.sun_shift >= 0) == sunny_side;
            double trunk = left ? left_edge - random.uniform(1, 4) : right_edge + random.uniform(1, 4);
            double reach = s.sun_shift + (s.sun_shift >= 0 ? 1 : -1) * 0.5 * tree.radius * tree.stretch;
            tree.offset = trunk + reach + random.uniform(-0.5, 0.5);
            trees.push_back(tree);
        }
    }

    Random wet(hash(s.seed, salt_puddle));
    if (s.puddles > 0) {
        double spacing = 100 / s.puddles;
        double left_edge = marking_offset(s, 0);
        double right_edge = marking_offset(s, int(s.markings.size()) - 1);
        for (double at = low + 30; at < high - 30; at += spacing) {
            Puddle puddle;
            puddle.s = at + wet.uniform(0, spacing);
            puddle.offset = wet.uniform(left_edge, right_edge);
            puddle.length = wet.uniform(0.4, 2.6);
            puddle.width = wet.uniform(0.2, 1.2);
            puddle.angle = wet.uniform(-0.3, 0.3);
            puddle.luma = wet.uniform(150, 215);
            puddles.push_back(puddle);
        }
    }
    for (size_t i = 0; i < s.placed_puddles.size(); ++i) {
        const PlacedPuddle& placed = s.placed_puddles[i];
        double luma = 150 + 65 * unit(hash(s.seed, salt_placed_puddle, i));
        puddles.push_back({placed.s, placed.offset, placed.length, placed.width, placed.angle, luma});
    }

    for (int camera = 0; camera < 2; ++camera) {
        Random random_streak(hash(s.seed, salt_streak, uint64_t(camera)));
        for (int i = 0; i < s.wet_streaks; ++i) {
            StreakBase streak;
            streak.x = random_streak.uniform(-7, 7);
            streak.width = random_streak.uniform(0.15, 0.7);
            streak.z_near = random_streak.uniform(3.5, 9);
            streak.z_far = random_streak.uniform(25, 120);
            streak.luma = random_streak.uniform(175, 245);
            streak.sway = random_streak.uniform(-0.4, 0.4);
            streaks[camera].push_back(streak);
        }
    }
}

double Renderer::Impl::lateral(double t, double* rate) const {
    const Sequence& s = sequence;
    double value = s.lateral + s.drift * t;
    double slope = s.drift;
    if (s.weave_amplitude != 0) {
        double w = 2 * kPi / s.weave_period;
        value += s.weave_amplitude * std::sin(w * t);
        slope += s.weave_amplitude * w * std::cos(w * t);
    }
    if (s.change_direction != 0) {
        double u = (t - s.change_start) / s.change_duration;
        value += s.change_direction * s.lane_width * ramp(u);
        if (u > 0 && u < 1) slope += s.change_direction * s.lane_width * 0.5 * kPi * std::sin(kPi * u) / s.change_duration;
    }
    *rate = slope;
    return value;
}

ZTable Renderer::Impl::table(const View& view, double offset, bool ahead) const {
    std::vector<double> xs, zs, ss;
    double direction = ahead ? 1 : -1;
    for (double step = -3; step < 2 * kTableFar; step += kSampleStep) {
        double s = view.s_camera + direction * step;
        double e = 0, n = 0, phi = 0, x = 0, z = 0;
        road.at(s, offset, &e, &n, &phi);
        view.frame.to_local(e, n, &x, &z);
        if (!zs.empty() && z <= zs.back()) {
            if (z < zs.back() - 1) break;  // the road turns back beyond this point
            continue;
        }
        xs.push_back(x);
        zs.push_back(z);
        ss.push_back(s);
        if (z > kTableFar) break;
    }

    // A tight bend ends the table before kTableFar, where it starts to turn away
    ZTable result;
    double z_end = std::min(kTableFar, zs.back() - 1);
    if (zs.size() < 2 || zs.front() > result.z0 || z_end < 80) throw Error("centre line does not cover the table");
    size_t count = size_t((z_end - result.z0) / result.dz) + 1;
    result.x.resize(count);
    result.s.resize(count);
    result.slope.resize(count);
    size_t j = 0;
    for (size_t i = 0; i < count; ++i) {
        double z = result.z0 + result.dz * double(i);
        while (j + 2 < zs.size() && zs[j + 1] < z) ++j;
        double t = (z - zs[j]) / (zs[j + 1] - zs[j]);
        result.x[i] = xs[j] + t * (xs[j + 1] - xs[j]);
        result.s[i] = ss[j] + t * (ss[j + 1] - ss[j]);
    }
    for (size_t i = 0; i < count; ++i) {
        size_t a = i > 0 ? i - 1 : i, b = i + 1 < count ? i + 1 : i;
        result.slope[i] = (result.x[b] - result.x[a]) / (result.dz * double(b - a));
    }
    return result;
}

Renderer::Impl::View Renderer::Impl::view(int frame, CameraId id) const {
    const Sequence& s = sequence;
    double t = time(frame);
    double rate = 0;
    double d = lateral(t, &rate);
    double s_vehicle = s.start_s + s.speed * t;
    double e = 0, n = 0, phi = 0;
    road.at(s_vehicle, d, &e, &n, &phi);
    double heading = phi + (s.speed > 0 ? std::atan2(rate, s.speed) : 0) + s.heading_offset;
    double te = std::sin(heading), tn = std::cos(heading);

    View v;
    bool ahead = id == CameraId::front;
    if (ahead) {
        v.frame = {e, n, tn, -te, te, tn};
        v.s_camera = s_vehicle;
    } else {
        v.frame = {e - s.rear_offset * te, n - s.rear_offset * tn, -tn, te, -te, -tn};
        v.s_camera = s_vehicle - s.rear_offset;
    }

    int count = int(s.markings.size());
    for (int i = 0; i < count; ++i) {
        v.markings.push_back(table(v, marking_offset(s, i), ahead));
        const Marking& marking = s.markings[size_t(i)];
        double luma = s.asphalt + (s.paint - s.asphalt) * marking.contrast;
        v.paint_luma.push_back(luma * (1 - 0.15 * s.wet));
    }
    double left = marking_offset(s, 0) - s.shoulder, right = marking_offset(s, count - 1) + s.shoulder;
    v.edge_left = table(v, ahead ? left : right, ahead);
    v.edge_right = table(v, ahead ? right : left, ahead);
    v.far = std::min(v.edge_left.z_end(), v.edge_right.z_end());
    for (const ZTable& marking : v.markings) v.far = std::min(v.far, marking.z_end());

    // Shapes in the camera frame, kept when they can be in view
    Box view_box{-kTableFar, kTableFar, 0, kTableFar};
    auto add_ellipse = [&](std::vector<Shape>& list, double at, double offset, double length, double width,
                           double angle, double luma) {
        double we = 0, wn = 0, heading_there = 0;
        if (at < road.s_low + 1 || at > road.s_low + kRoadStep * double(road.e.size() - 3)) return;
        road.at(at, offset, &we, &wn, &heading_there);
        Shape shape;
        shape.type = Shape::ellipse;
        v.frame.to_local(we, wn, &shape.cx, &shape.cz);
        double ae = std::sin(heading_there + angle), an = std::cos(heading_there + angle);
        shape.ux = ae * v.frame.x_e + an * v.frame.x_n;
        shape.uz = ae * v.frame.z_e + an * v.frame.z_n;
        shape.a = length;
        shape.b = width;
        shape.luma = luma;
        double reach = std::max(length, width);
        shape.box = {shape.cx - reach, shape.cx + reach, shape.cz - reach, shape.cz + reach};
        if (shape.box.overlaps(view_box)) list.push_back(shape);
    };
    auto add_quad = [&](std::vector<Shape>& list, double s0, double s1, double o0, double o1) {
        Shape shape;
        shape.type = Shape::polygon;
        double corners[4][2] = {{s0, o0}, {s0, o1}, {s1, o1}, {s1, o0}};
        for (auto& corner : corners) {
            double we = 0, wn = 0, heading_there = 0, x = 0, z = 0;
            road.at(corner[0], corner[1], &we, &wn, &heading_there);
            v.frame.to_local(we, wn, &x, &z);
            shape.px.push_back(x);
            shape.pz.push_back(z);
        }
        // Counter-clockwise in (x, z)
        double area = 0;
        for (size_t i = 0; i < 4; ++i) {
            size_t j = (i + 1) % 4;
            area += shape.px[i] * shape.pz[j] - shape.px[j] * shape.pz[i];
        }
        if (area < 0) {
            std::reverse(shape.px.begin(), shape.px.end());
            std::reverse(shape.pz.begin(), shape.pz.end());
        }
        shape.box = {*std::min_element(shape.px.begin(), shape.px.end()), *std::max_element(shape.px.begin(), shape.px.end()),
                     *std::min_element(shape.pz.begin(), shape.pz.end()), *std::max_element(shape.pz.begin(), shape.pz.end())};
        if (shape.box.overlaps(view_box)) list.push_back(shape);
    };

    double reach_low = v.s_camera - kTableFar - 20, reach_high = v.s_camera + kTableFar + 20;
    for (const Tree& tree : trees) {
        if (tree.s < reach_low || tree.s > reach_high) continue;
        add_ellipse(v.shadows, tree.s, tree.offset, tree.radius * tree.stretch, tree.radius, tree.angle + 0.5 * kPi, 0);
        add_ellipse(v.shadows, tree.s + 0.6 * tree.radius, tree.offset + 0.5 * tree.radius, 0.9 * tree.radius * tree.stretch,
                    0.7 * tree.radius, tree.angle + 0.5 * kPi, 0);
    }
    double road_left = marking_offset(s, 0) - s.shoulder - 6, road_right = marking_offset(s, count - 1) + s.shoulder + 6;
    for (const Bridge& bridge : s.bridges) {
        if (bridge.s + bridge.length < reach_low || bridge.s > reach_high) continue;
        add_quad(v.shadows, bridge.s, bridge.s + bridge.length, road_left, road_right);
    }
    for (const Truck& truck : s.trucks) {
        double rear = s_vehicle + truck.s + truck.speed * t;
        double centre = lane_centre(s, truck.lane) + 0.6 * s.sun_shift;
        if (rear + truck.length < reach_low || rear > reach_high) continue;
        add_quad(v.shadows, rear, rear + truck.length, centre - 1.25, centre + 1.25);
    }
    for (const Puddle& puddle : puddles) {
        if (puddle.s < reach_low || puddle.s > reach_high) continue;
        add_ellipse(v.puddles, puddle.s, puddle.offset, puddle.length, puddle.width, puddle.angle, puddle.luma);
    }
    int camera = int(id);
    for (size_t i = 0; i < streaks[camera].size(); ++i) {
        const StreakBase& base = streaks[camera][i];
        Streak streak;
        streak.x = base.x + base.sway * std::sin(0.7 * t + double(i));
        streak.width = base.width;
        streak.z_near = base.z_near;
        streak.z_far = base.z_far;
        streak.luma = base.luma;
        streak.seed = hash(s.seed, salt_streak, uint64_t(camera), i);
        double reach = 0.5 * streak.width + streak.jitter;
        streak.box = {streak.x - reach, streak.x + reach, streak.z_near, streak.z_far};
        v.streaks.push_back(streak);
    }

    // Wheel tracks, two per lane
    v.ahead = ahead;
    v.lit = s.light != Light::day;
    if (s.track_contrast != 0) {
        for (int lane = 0; lane + 1 < count; ++lane) {
            for (int side : {-1, 1}) {
                v.tracks.push_back(table(v, lane_centre(s, lane) + 0.5 * side * s.track_spacing, ahead));
                v.far = std::min(v.far, v.tracks.back().z_end());
            }
        }
    }

    // Lamps light the road at dusk and night, and every light in view is mirrored
    double lamp_reach = kTableFar + kPoolReach * s.lamp_height + 20;
    for (const Lamp& lamp : lamps) {
        if (std::fabs(lamp.s - v.s_camera) > lamp_reach) continue;
        double we = 0, wn = 0, heading_there = 0, x = 0, z = 0;
        road.at(lamp.s, lamp.offset, &we, &wn, &heading_there);
        v.frame.to_local(we, wn, &x, &z);
        double reach = kPoolReach * s.lamp_height;
        if (v.lit && z > -reach) v.pools.push_back({x, z, s.lamp_height, reach, {x - reach, x + reach, z - reach, z + reach}});
        add_light(v, LightKind::lamp, kLamp, we, wn, s.lamp_height, -1, lamp.offset < 0 ? -1 : 1);
    }

    // A vehicle shows this camera its headlights when it faces it and its tail or brake lights otherwise
    for (size_t i = 0; i < s.vehicles.size(); ++i) {
        const Vehicle& vehicle = s.vehicles[i];
        double nearest = s_vehicle + vehicle.s + relative_speed(vehicle) * t;
        double centre = lane_centre(s, vehicle.lane);
        double along = ahead ? nearest : nearest + vehicle.length;
        bool facing = ahead == vehicle.oncoming;
        bool braking = !facing && vehicle.brake_on >= 0 && frame >= vehicle.brake_on && (vehicle.brake_off < 0 || frame < vehicle.brake_off);
        LightKind kind = facing ? LightKind::head : braking ? LightKind::brake : LightKind::tail;
        const LightType& type = facing ? kHead : braking ? kBrake : kTail;
        double we = 0, wn = 0, heading_there = 0;
        for (int side : {-1, 1}) {
            road.at(along, centre + side * type.lateral, &we, &wn, &heading_there);
            add_light(v, kind, type, we, wn, type.height, int(i), 0);
        }
        if (braking) {
            road.at(along, centre, &we, &wn, &heading_there);
            add_light(v, kind, kBrakeHigh, we, wn, kBrakeHigh.height, int(i), 0);
        }
    }
    return v;
}

// Source disc, truth entry and reflection of one light at world position (e, n)
void Renderer::Impl::add_light(View& v, LightKind kind, const LightType& type, double e, double n, double height, int vehicle,
                               int side) const {
    const Sequence& s = sequence;
    const Camera& camera = cameras[v.ahead ? 0 : 1];
    const Levels& level = kLevels[int(s.light)];
    LightTruth light;
    light.kind = kind;
    light.height = height;
    light.vehicle = vehicle;
    light.side = side;
    v.frame.to_local(e, n, &light.x, &light.z);
    if (light.z < 0.5 || light.z > v.far) return;

    double x = 0, y = 0;
    if (project_point(camera, light.x, height, light.z, &x, &y)) {
        double distance = std::sqrt(light.x * light.x + light.z * light.z + (camera.height - height) * (camera.height - height));
        double radius = std::max(0.8, camera.fx * type.radius / distance);
        if (std::fabs(x) < kWidth / 2 + radius && y > -kRegionTop - radius && y < kRegionRows + radius) {
            v.sources.push_back({x, y, radius, level.source[int(kind)], type.cb, type.cr});
        }
    }

    double H = camera.height, d2 = light.x * light.x + light.z * light.z, d = std::sqrt(d2);
    double mirrored = std::sqrt(d2 + (H + height) * (H + height));
    double peak = s.wet > 0 ? level.reflection * type.intensity * s.wet * 10 * (H + height) / (height * height * mirrored) : 0;
    light.peak = peak;
    v.lights.push_back(light);
    if (peak <= 1) return;

    Glint glint;
    glint.x = light.x;
    glint.z = light.z;
    glint.height = height;
    glint.camera_height = H;
    glint.peak = peak;
    glint.slope2 = s.roughness * s.roughness;
    glint.cut = std::log(peak);
    glint.puddle_peak = 16 * peak;
    glint.puddle_slope2 = glint.slope2 / 16;
    glint.puddle_cut = std::log(glint.puddle_peak);
    glint.cb = type.cb;
    glint.cr = type.cr;

    // Bound of tan(theta) <= limit. In the vertical plane tan(theta) = tan((alpha_c - alpha_l) / 2), and an
    // offset w from that plane can at most raise the two heights in it to sqrt(H^2 + w^2) and sqrt(h^2 + w^2).
    double limit = std::max(std::sqrt(glint.slope2 * glint.cut), std::sqrt(glint.puddle_slope2 * glint.puddle_cut));
    double spread = 2 * std::atan(limit);
    double high = std::max(H, height), low = std::min(H, height);
    auto bisect = [&](auto inside_above) {
        double lo = 0, hi = d;
        for (int i = 0; i < 60; ++i) {
            double mid = 0.5 * (lo + hi);
            (inside_above(mid) ? hi : lo) = mid;
        }
        return std::pair<double, double>(lo, hi);
    };

    // Range along the line for offsets up to w0, then the widths of its segments, in three passes
    double w0 = limit * high, near = 0, far = d;
    const int segments = 8;
    std::vector<double> cuts, widths;
    for (int pass = 0; pass < 3; ++pass) {
        double camera_w = std::sqrt(H * H + w0 * w0), light_w = std::sqrt(height * height + w0 * w0);
        near = 0;
        far = d;
        if (std::atan2(H, 0.0) - std::atan2(light_w, d) > spread) {
            near = bisect([&](double r) { return std::atan2(H, r) - std::atan2(light_w, d - r) <= spread; }).first;
        }
        if (std::atan2(camera_w, d) - std::atan2(height, 0.0) < -spread) {
            far = bisect([&](double r) { return std::atan2(camera_w, r) - std::atan2(height, d - r) < -spread; }).second;
        }
        if (!(near < far)) return;
        cuts.assign(1, near);
        double first = std::max(near, std::min(1.0, far));
        if (first > near) cuts.push_back(first);
        for (int i = 1; i <= segments; ++i) cuts.push_back(1 / (1 / first + (1 / far - 1 / first) * i / segments));
        widths.assign(cuts.size() - 1, 0);
        double widest = 0;
        for (size_t i = 0; i + 1 < cuts.size(); ++i) {
            double ra = cuts[i], rb = cuts[i + 1];
            double ratio = height >= H ? std::sqrt((d - rb) * (d - rb) + height * height) / std::sqrt(rb * rb + w0 * w0 + H * H)
                                       : std::sqrt(ra * ra + H * H) / std::sqrt((d - ra) * (d - ra) + w0 * w0 + height * height);
            widths[i] = std::min(w0, limit * (low + (high - low) / (1 + ratio)));
            widest = std::max(widest, widths[i]);
        }
        w0 = widest;
    }

    // Quadrilaterals along the line, each as wide as its own share of the bound allows
    double ux = light.x / d, uz = light.z / d;
    glint.ux = ux;
    glint.uz = uz;
    glint.near = near - 1e-3;
    glint.far = far + 1e-3;
    glint.half_width = w0 + 1e-3;
    glint.box = {1e30, -1e30, 1e30, -1e30};
    for (size_t i = 0; i + 1 < cuts.size(); ++i) {
        double ra = cuts[i] - 1e-3, rb = cuts[i + 1] + 1e-3, w = widths[i] + 1e-3;
        if (!(cuts[i + 1] > cuts[i])) continue;
        Shape quad;
        quad.type = Shape::polygon;
        double corners[4][2] = {{ra, -w}, {rb, -w}, {rb, w}, {ra, w}};
        for (auto& corner : corners) {
            quad.px.push_back(corner[0] * ux - corner[1] * uz);
            quad.pz.push_back(corner[0] * uz + corner[1] * ux);
        }
        quad.box = {*std::min_element(quad.px.begin(), quad.px.end()), *std::max_element(quad.px.begin(), quad.px.end()),
                    *std::min_element(quad.pz.begin(), quad.pz.end()), *std::max_element(quad.pz.begin(), quad.pz.end())};
        glint.box = {std::min(glint.box.x_low, quad.box.x_low), std::max(glint.box.x_high, quad.box.x_high),
                     std::min(glint.box.z_low, quad.box.z_low), std::max(glint.box.z_high, quad.box.z_high)};
        glint.bound.push_back(std::move(quad));
    }
    if (glint.bound.empty()) return;

    // Truth only: a puddle holds the reflection where its own sharper image is lit
    for (const Shape& puddle : v.puddles) {
        if (!puddle.box.overlaps(glint.box)) continue;
        double low = 1e30, high = -1e30;
        for (double px : {puddle.box.x_low, puddle.box.x_high}) {
            for (double pz : {puddle.box.z_low, puddle.box.z_high}) {
                low = std::min(low, px * ux + pz * uz);
                high = std::max(high, px * ux + pz * uz);
            }
        }
        for (double along = std::max(low, near); along <= std::min(high, far) && !v.lights.back().puddle; along += 0.02) {
            double X = along * ux, Z = along * uz;
            v.lights.back().puddle = puddle.inside(X, Z) && glint.luma(X, Z, true) > 0;
        }
    }
    v.glints.push_back(std::move(glint));
}

bool Renderer::Impl::in_dash(int marking, double s) const {
    const Sequence& q = sequence;
    const Marking& m = q.markings[size_t(marking)];
    if (m.type == Paint::none) return false;
    if (m.type != Paint::dashed) return true;
    double period = q.dash_length + q.dash_gap;
    double phase = std::fmod(s - q.dash_phase, period);
    if (phase < 0) phase += period;
    return phase < q.dash_length;
}

bool Renderer::Impl::worn(int marking, double s) const {
    const Sequence& q = sequence;
    if (q.wear_gaps <= 0) return false;
    double cell_length = q.wear_gap_length / q.wear_gaps;
    for (int k = -1; k <= 0; ++k) {
        int64_t index = cell(s / cell_length) + k;
        uint64_t h = hash(q.seed, salt_wear, uint64_t(marking), uint64_t(index));
        double length = q.wear_gap_length * (0.5 + unit(h));
        double start = double(index) * cell_length + unit(splitmix(h)) * cell_length;
        if (s >= start && s < start + length) return true;
    }
    return false;
}

bool Renderer::Impl::speckle(int marking, double s, double across) const {
    if (sequence.wear_speckle <= 0) return false;
    uint64_t h = hash(sequence.seed, salt_speckle, uint64_t(marking), uint64_t(cell(s / 0.05)) * 131 + uint64_t(cell(across / 0.04)));
    return unit(h) < sequence.wear_speckle;
}

// Ambient share plus the vehicle's own lamps and the street lamps, all pools when no row is given
double Renderer::Impl::illumination(const View& v, const RowFeatures* row, double X, double Z) const {
    const Levels& level = kLevels[int(sequence.light)];
    double light = level.ambient;
    if (Z > 0) {
        double beam = v.ahead ? X / (0.5 * Z) : X / (0.8 * Z);
        double range = v.ahead ? Z / 22 : Z / 5;
        light += (v.ahead ? level.head : level.rear) * std::exp(-beam * beam) / (1 + range * range);
    }
    const double edge = std::pow(1 + kPoolReach * kPoolReach, -1.5);
    auto add = [&](const Pool& pool) {
        double dx = X - pool.x, dz = Z - pool.z;
        double rho2 = dx * dx + dz * dz;
        if (rho2 >= pool.reach * pool.reach) return;
        double q = pool.height * pool.height / (pool.height * pool.height + rho2);
        light += level.pool * (q * std::sqrt(q) - edge) / (1 - edge);
    };
    if (row) {
        for (const Pool* pool : row->pools) add(*pool);
    } else {
        for (const Pool& pool : v.pools) add(pool);
    }
    return light;
}

double Renderer::Impl::track_weight(const View& v, const RowFeatures& row, double X, double Z) const {
    double width = sequence.track_width, weight = 0;
    for (size_t k = 0; k < row.tracks.size(); ++k) {
        if (X < row.track_low[k] || X > row.track_high[k]) continue;
        double offset = std::fabs(X - v.tracks[row.tracks[k]].x_at(Z));
        weight = std::max(weight, ramp((0.7 * width - offset) / (0.4 * width)));
    }
    return weight;
}

double Renderer::Impl::sky(double y) const {
    double luma = sequence.sky - 0.04 * (y + kRegionTop);
    return sequence.light == Light::day ? luma : luma * kLevels[int(sequence.light)].sky;
}

Surface Renderer::Impl::shade(const View& v, const RowFeatures& row, double X, double Z, double base, double verge) const {
    Surface out;
    if (Z > v.far) {
        out.luma = base;
        if (v.lit) out.luma *= illumination(v, &row, X, Z);
        return out;
    }
    bool road_surface = X >= v.edge_left.x_at(Z) && X <= v.edge_right.x_at(Z);
    out.luma = road_surface ? base : verge;
    double light = 1, track = 0;
    bool in_puddle = false;
    if (v.lit) {
        light = illumination(v, &row, X, Z);
        out.luma *= light;
    }
    if (road_surface && !row.tracks.empty()) {
        track = track_weight(v, row, X, Z);
        out.luma *= 1 + sequence.track_contrast * track;
    }

    if (road_surface) {
        for (const Shape* puddle : row.puddles) {
            if (puddle->inside(X, Z)) {
                out.luma = v.lit ? puddle->luma * kLevels[int(sequence.light)].sky : puddle->luma;
                in_puddle = true;
                track = 0;
            }
        }
        for (size_t k = 0; k < row.markings.size(); ++k) {
            if (X < row.marking_low[k] || X > row.marking_high[k]) continue;
            size_t m = row.markings[k];
            const Marking& marking = sequence.markings[m];
            const ZTable& table = v.markings[m];
            double slope = table.slope_at(Z);
            double across = (X - table.x_at(Z)) / std::sqrt(1 + slope * slope);
            if (std::fabs(across) > 0.5 * marking.width) continue;
            double s = table.s_at(Z);
            if (!painted(int(m), s) || speckle(int(m), s, across)) continue;
            out.luma = v.paint_luma[m];
            if (v.lit) out.luma *= light;
            if (marking.yellow) {
                out.luma *= 0.85;
                out.cb = 84;
                out.cr = 150;
            }
        }
    }
    for (const Shape* shadow : row.shadows) {
        if (shadow->inside(X, Z)) {
            out.luma *= sequence.shadow_factor;
            break;
        }
    }
    for (const Streak* streak : row.streaks) {
        if (!road_surface || X < streak->box.x_low || X > streak->box.x_high || Z < streak->z_near || Z > streak->z_far) continue;
        if (X >= streak->left(Z) && X <= streak->right(Z) && streak->lit(Z)) {
            out.luma = std::max(out.luma, streak->luma);
        }
    }
    if (road_surface) {
        for (const Glint* glint : row.glints) {
            double reflection = glint->luma(X, Z, in_puddle);
            if (reflection <= 0) continue;
            reflection *= 1 - 0.5 * track;
            double sum = out.luma + reflection;
            out.cb = (out.cb * out.luma + glint->cb * reflection) / sum;
            out.cr = (out.cr * out.luma + glint->cr * reflection) / sum;
            out.luma = sum;
        }
    }
    return out;
}

void Renderer::Impl::draw(const View& v, int frame, CameraId id, Image* image) const {
    const Sequence& s = sequence;
    const Mat3& h = inverse[int(id)];
    image->assign(size_t(kWidth) * kHeight, 0);

    // Road coordinates at pixel corners
    const int columns = kWidth + 1, rows = kHeight + 1;
    std::vector<double> corner_x(size_t(columns) * rows), corner_z(size_t(columns) * rows);
    std::vector<char> corner_ok(size_t(columns) * rows);
    for (int r = 0; r < rows; ++r) {
        double y = double(r) - 0.5 - kRegionTop;
        for (int c = 0; c < columns; ++c) {
            double x = double(c) - 0.5 - kWidth / 2;
            double w = h.m[2][0] * x + h.m[2][1] * y + h.m[2][2];
            double z = (h.m[1][0] * x + h.m[1][1] * y + h.m[1][2]) / w;
            size_t k = size_t(r) * columns + size_t(c);
            corner_ok[k] = z > 0 && z < 1e6;
            corner_x[k] = (h.m[0][0] * x + h.m[0][1] * y + h.m[0][2]) / w;
            corner_z[k] = z;
        }
    }

    double texture = s.texture * (1 - 0.5 * s.wet);
    double asphalt = s.asphalt * (1 - 0.3 * s.wet);
    uint64_t noise_seed = hash(s.seed, salt_noise, uint64_t(frame), uint64_t(id));
    std::vector<double> luma(kWidth), cb(kWidth), cr(kWidth);

    RowFeatures features;
    for (int v_row = 0; v_row < kHeight; ++v_row) {
        double y_centre = double(v_row) - kRegionTop;

        // Road box of the whole row, all Z beyond the far end when a corner is off the road
        Box row_box{1e30, -1e30, 1e30, -1e30};
        for (int r = v_row; r <= v_row + 1; ++r) {
            for (int c = 0; c < columns; ++c) {
                size_t k = size_t(r) * columns + size_t(c);
                if (!corner_ok[k]) {
                    row_box.z_high = 1e30;
                    continue;
                }
                row_box.x_low = std::min(row_box.x_low, corner_x[k]);
                row_box.x_high = std::max(row_box.x_high, corner_x[k]);
                row_box.z_low = std::min(row_box.z_low, corner_z[k]);
                row_box.z_high = std::max(row_box.z_high, corner_z[k]);
            }
        }
        if (row_box.z_high > 1e29) {
            row_box.x_low = -1e30;
            row_box.x_high = 1e30;
        }
        features = RowFeatures();
        double z_low = std::max(row_box.z_low, 0.5), z_high = std::min(row_box.z_high, v.far);
        if (z_low <= z_high) {
            for (size_t m = 0; m < v.markings.size(); ++m) {
                if (s.markings[m].type == Paint::none) continue;
                double low = 0, high = 0;
                v.markings[m].range(z_low, z_high, &low, &high);
                double half = 0.6 * s.markings[m].width;
                features.markings.push_back(m);
                features.marking_low.push_back(low - half);
                features.marking_high.push_back(high + half);
            }
        }
        for (const Shape& shape : v.shadows) {
            if (shape.box.overlaps(row_box)) features.shadows.push_back(&shape);
        }
        for (const Shape& shape : v.puddles) {
            if (shape.box.overlaps(row_box)) features.puddles.push_back(&shape);
        }
        for (const Streak& streak : v.streaks) {
            if (streak.box.overlaps(row_box)) features.streaks.push_back(&streak);
        }
        if (z_low <= z_high) {
            double reach = 0.7 * s.track_width;
            for (size_t k = 0; k < v.tracks.size(); ++k) {
                double low = 0, high = 0;
                v.tracks[k].range(z_low, z_high, &low, &high);
                features.tracks.push_back(k);
                features.track_low.push_back(low - reach);
                features.track_high.push_back(high + reach);
            }
        }
        for (const Glint& glint : v.glints) {
            if (glint.box.overlaps(row_box)) features.glints.push_back(&glint);
        }
        for (const Pool& pool : v.pools) {
            if (pool.box.overlaps(row_box)) features.pools.push_back(&pool);
        }

        for (int u = 0; u < kWidth; ++u) {
            size_t k00 = size_t(v_row) * columns + size_t(u);
            size_t corners[4] = {k00, k00 + 1, k00 + columns, k00 + columns + 1};
            int valid = 0;
            for (size_t k : corners) valid += corner_ok[k];
            double x_centre = double(u) - kWidth / 2;

            if (valid == 0) {
                luma[size_t(u)] = sky(y_centre);
                cb[size_t(u)] = cr[size_t(u)] = 128;
                continue;
            }

            // Pixel texture from its centre, or the corner nearest the road
            double w = h.m[2][0] * x_centre + h.m[2][1] * y_centre + h.m[2][2];
            double X = (h.m[0][0] * x_centre + h.m[0][1] * y_centre + h.m[0][2]) / w;
            double Z = (h.m[1][0] * x_centre + h.m[1][1] * y_centre + h.m[1][2]) / w;
            if (!(Z > 0)) {
                X = corner_x[corners[3]];
                Z = corner_z[corners[3]];
            }
            double we = 0, wn = 0;
            v.frame.to_world(X, Z, &we, &wn);
            double detail = Z < 60 ? 0.4 * value_noise(hash(s.seed, salt_fine), we / 0.12, wn / 0.12) : 0;
            double base = asphalt + texture * (0.6 * value_noise(hash(s.seed, salt_texture), we / 0.5, wn / 0.5) + detail);
            double verge = s.verge + 12 * value_noise(hash(s.seed, salt_verge), we / 0.3, wn / 0.3);

            bool simple = valid == 4 && !exhaustive;
            Box box{0, 0, 0, 0};
            if (simple) {
                box = {corner_x[corners[0]], corner_x[corners[0]], corner_z[corners[0]], corner_z[corners[0]]};
                for (size_t k : corners) {
                    box.x_low = std::min(box.x_low, corner_x[k]);
                    box.x_high = std::max(box.x_high, corner_x[k]);
                    box.z_low = std::min(box.z_low, corner_z[k]);
                    box.z_high = std::max(box.z_high, corner_z[k]);
                }
                if (box.z_high > v.far) simple = box.z_low > v.far;

                // A lamp pool curves by at most 3 / h^2, so a long footprint is sampled 4 x 4
                double footprint = std::max(box.x_high - box.x_low, box.z_high - box.z_low);
                if (!v.pools.empty() && footprint > kPoolFootprint * s.lamp_height) simple = false;
            }
            if (simple && box.z_high <= v.far) {
                auto crosses = [&](const ZTable& table) {
                    double low = 0, high = 0;
                    table.range(box.z_low, box.z_high, &low, &high);
                    return !(box.x_high < low || box.x_low > high);
                };
                if (crosses(v.edge_left) || crosses(v.edge_right)) simple = false;
                for (size_t k = 0; simple && k < features.markings.size(); ++k) {
                    if (box.x_high < features.marking_low[k] || box.x_low > features.marking_high[k]) continue;
                    size_t m = features.markings[k];
                    double half = 0.5 * s.markings[m].width * 1.05;
                    double low = 0, high = 0;
                    v.markings[m].range(box.z_low, box.z_high, &low, &high);
                    if (box.x_high < low - half || box.x_low > high + half) continue;
                    simple = false;
                }
                // Corners in order around the pixel
                double quad_x[4] = {corner_x[corners[0]], corner_x[corners[1]], corner_x[corners[3]], corner_x[corners[2]]};
                double quad_z[4] = {corner_z[corners[0]], corner_z[corners[1]], corner_z[corners[3]], corner_z[corners[2]]};
                auto shape_simple = [&](const Shape& shape) { return shape.classify(quad_x, quad_z) != 2; };
                for (const Shape* shape : features.shadows) {
                    if (!simple) break;
                    simple = shape_simple(*shape);
                }
                for (const Shape* shape : features.puddles) {
                    if (!simple) break;
                    simple = shape_simple(*shape);
                }
                for (const Streak* streak : features.streaks) {
                    if (!simple) break;
                    simple = streak->uniform(box);
                }

                // Wheel tracks vary only on their smooth edges
                const double core = 0.3 * s.track_width, outer = 0.7 * s.track_width, smooth = kTrackSmooth * 0.4 * s.track_width;
                for (size_t k = 0; simple && k < features.tracks.size(); ++k) {
                    if (box.x_high < features.track_low[k] || box.x_low > features.track_high[k]) continue;
                    double low = 0, high = 0;
                    v.tracks[features.tracks[k]].range(box.z_low, box.z_high, &low, &high);
                    bool outside = box.x_high < low - outer || box.x_low > high + outer;
                    bool inside = box.x_low >= high - core && box.x_high <= low + core;
                    bool gentle = (box.x_high - low) - (box.x_low - high) <= smooth;
                    simple = outside || inside || gentle;
                }
                for (const Glint* glint : features.glints) {
                    if (!simple) break;
                    simple = !glint->touches(box, quad_x, quad_z);
                }
            }

            Surface sum;
            if (simple) {
                sum = shade(v, features, X, Z, base, verge);
            } else {
                sum.luma = sum.cb = sum.cr = 0;
                for (int j = 0; j < kSub; ++j) {
                    double ys = y_centre + (double(j) + 0.5) / kSub - 0.5;
                    for (int i = 0; i < kSub; ++i) {
                        double xs = x_centre + (double(i) + 0.5) / kSub - 0.5;
                        double ws = h.m[2][0] * xs + h.m[2][1] * ys + h.m[2][2];
                        double zs = (h.m[1][0] * xs + h.m[1][1] * ys + h.m[1][2]) / ws;
                        Surface one;
                        if (zs > 0 && zs < 1e6) {
                            double xr = (h.m[0][0] * xs + h.m[0][1] * ys + h.m[0][2]) / ws;
                            one = shade(v, features, xr, zs, base, verge);
                        } else {
                            one.luma = sky(ys);
                        }
                        sum.luma += one.luma;
                        sum.cb += one.cb;
                        sum.cr += one.cr;
                    }
                }
                double scale = 1.0 / (kSub * kSub);
                sum.luma *= scale;
                sum.cb *= scale;
                sum.cr *= scale;
            }
            luma[size_t(u)] = sum.luma;
            cb[size_t(u)] = sum.cb;
            cr[size_t(u)] = sum.cr;
        }

        // Light sources over the scene, 4 x 4 samples per pixel
        for (const View::Source& source : v.sources) {
            if (y_centre + 0.5 < source.y - source.radius || y_centre - 0.5 > source.y + source.radius) continue;
            int first = std::max(0, int(std::floor(source.x - source.radius + kWidth / 2)));
            int last = std::min(kWidth - 1, int(std::ceil(source.x + source.radius + kWidth / 2)));
            for (int u = first; u <= last; ++u) {
                int inside = 0;
                for (int j = 0; j < kSub; ++j) {
                    double dy = y_centre + (double(j) + 0.5) / kSub - 0.5 - source.y;
                    for (int i = 0; i < kSub; ++i) {
                        double dx = double(u - kWidth / 2) + (double(i) + 0.5) / kSub - 0.5 - source.x;
                        inside += dx * dx + dy * dy <= source.radius * source.radius;
                    }
                }
                double cover = double(inside) / (kSub * kSub);
                luma[size_t(u)] += cover * (source.luma - luma[size_t(u)]);
                cb[size_t(u)] += cover * (source.cb - cb[size_t(u)]);
                cr[size_t(u)] += cover * (source.cr - cr[size_t(u)]);
            }
        }

        uint16_t* row = image->data() + size_t(v_row) * kWidth;
        double sigma = v.lit ? s.noise * kLevels[int(s.light)].noise : s.noise;
        for (int u = 0; u < kWidth; ++u) {
            double noise = sigma * gaussian(hash(noise_seed, uint64_t(v_row), uint64_t(u)));
            long y8 = std::lround(luma[size_t(u)] + noise);
            y8 = std::min(255L, std::max(0L, y8));
            int pair = u & ~1;
            double chroma = (u & 1) ? 0.5 * (cr[size_t(pair)] + cr[size_t(pair + 1)]) : 0.5 * (cb[size_t(pair)] + cb[size_t(pair + 1)]);
            long c8 = std::min(255L, std::max(0L, std::lround(chroma)));
            row[u] = uint16_t((y8 << 8) | c8);
        }
    }
}

// TRUTH

FrameTruth Renderer::Impl::truth(const View& v, int frame, CameraId id) const {
    const Sequence& s = sequence;
    const Camera& camera = cameras[int(id)];
    VisibilityRule rule;
    FrameTruth out;
    out.frame = frame;
    out.camera = id;
    double asphalt = s.asphalt * (1 - 0.3 * s.wet);

    for (size_t m = 0; m < s.markings.size(); ++m) {
        const Marking& marking = s.markings[m];
        const ZTable& table = v.markings[m];
        MarkingTruth t;
        t.id = int(m);
        t.type = marking.type;
        t.width = marking.width;
        t.yellow = marking.yellow;
        t.paint_luma = v.paint_luma[m] * (marking.yellow ? 0.85 : 1);
        double ground = asphalt;

        // At dusk and night the rule reads the lit lumas where the offset is judged
        if (v.lit) {
            double light = illumination(v, nullptr, table.x_at(10), 10);
            t.paint_luma *= light;
            ground *= light;
        }

        for (double z = 0.5; z <= 60.0001; z += 0.05) {
            t.z.push_back(z);
            t.x.push_back(table.x_at(z));
        }
        t.c0 = table.x_at(10);

        // Quadratic with c0 held, least squares over 4 .. 40 m
        double s22 = 0, s23 = 0, s24 = 0, r1 = 0, r2 = 0;
        for (int i = 0; i <= 720; ++i) {
            double z = 4 + 0.05 * i, zp = z - 10;
            double r = table.x_at(z) - t.c0;
            s22 += zp * zp;
            s23 += zp * zp * zp;
            s24 += zp * zp * zp * zp;
            r1 += zp * r;
            r2 += zp * zp * r;
        }
        double det = s22 * s24 - s23 * s23;
        t.c1 = (r1 * s24 - r2 * s23) / det;
        t.c2 = (s22 * r2 - s23 * r1) / det;

        // Visibility over the region rows crossed between 5 and 30 m
        std::vector<int> crossed(kRegionRows, 0), covered(kRegionRows, 0);
        std::map<int64_t, double> dash_length;
        double period = s.dash_length + s.dash_gap;
        const double step = 0.005;
        for (double z = rule.z_near; z <= rule.z_far; z += step) {
            double x = 0, y = 0;
            if (!project(camera, table.x_at(z), z, &x, &y)) continue;
            long row = std::lround(y);
            if (row < 0 || row >= kRegionRows) continue;
            crossed[size_t(row)] = 1;
            bool in_view = x >= -kWidth / 2 && x <= kWidth / 2 - 1;
            double along = table.s_at(z);
            if (in_view && !worn(int(m), along)) covered[size_t(row)] = 1;
            if (marking.type == Paint::dashed && in_view && painted(int(m), along)) {
                dash_length[cell((along - s.dash_phase) / period)] += std::fabs(table.s_at(z + step) - along);
            }
        }
        for (int row = 0; row < kRegionRows; ++row) {
            t.rows += crossed[size_t(row)];
            t.rows_covered += covered[size_t(row)];
        }
        for (const auto& dash : dash_length) t.dashes += dash.second >= rule.min_dash_length;

        bool paint_ok = marking.type != Paint::none && t.paint_luma >= rule.min_paint_luma &&
                        t.paint_luma - ground >= rule.min_contrast;
        t.visible = paint_ok && t.rows >= rule.min_rows && double(t.rows_covered) >= rule.row_fraction * double(t.rows) &&
                    (marking.type != Paint::dashed || t.dashes >= rule.min_dashes);
        out.markings.push_back(std::move(t));
    }
    out.lights = v.lights;
    return out;
}

// PUBLIC INTERFACE

double MarkingTruth::x_at(double z_value) const {
    if (z.size() < 2) throw Error("empty marking truth");
    double index = (z_value - z.front()) / (z[1] - z[0]);
    size_t i = std::min(size_t(std::max(index, 0.0)), z.size() - 2);
    double t = index - double(i);
    return x[i] + t * (x[i + 1] - x[i]);
}

Renderer::Renderer(const Sequence& sequence) : impl_(nullptr) {
    check_sequence(sequence);
    Sequence copy = sequence;
    if (copy.kind != Kind::road) copy.front = copy.rear = density_camera();
    impl_ = new Impl(copy);
}

Renderer::~Renderer() { delete impl_; }

void Renderer::set_exhaustive(bool exhaustive) { impl_->exhaustive = exhaustive; }

const Sequence& Renderer::sequence() const { return impl_->sequence; }
const Camera& Renderer::camera(CameraId id) const { return impl_->cameras[int(id)]; }
bool Renderer::has(CameraId id) const { return id == CameraId::front ? impl_->sequence.has_front : impl_->sequence.has_rear; }

FrameTruth Renderer::truth(int frame, CameraId id) const {
    if (frame < 0 || frame >= impl_->sequence.frames) throw Error("frame out of range");
    if (impl_->sequence.kind != Kind::road) {
        FrameTruth out;
        render_density(impl_->sequence, frame, id, nullptr, &out);
        return out;
    }
    return impl_->truth(impl_->view(frame, id), frame, id);
}

void Renderer::render(int frame, CameraId id, Image* image, FrameTruth* truth) const {
    if (frame < 0 || frame >= impl_->sequence.frames) throw Error("frame out of range");
    if (!has(id)) throw Error(std::string(camera_name(id)) + " camera is not in this sequence");
    if (impl_->sequence.kind != Kind::road) {
        render_density(impl_->sequence, frame, id, image, truth);
        return;
    }
    Impl::View v = impl_->view(frame, id);
    if (image) impl_->draw(v, frame, id, image);
    if (truth) *truth = impl_->truth(v, frame, id);
}

}  // namespace scene
