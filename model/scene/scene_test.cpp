#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <dirent.h>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "scene.hpp"

using namespace scene;

namespace {

constexpr double kDegree = 3.14159265358979323846 / 180;

struct Tally {
    int passed = 0, failed = 0;

    void check(bool ok, const std::string& name, const std::string& detail = "") {
        ++(ok ? passed : failed);
        std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : "  ", detail.c_str());
    }
};

std::string format(const char* pattern, double a = 0, double b = 0, double c = 0, double d = 0) {
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c, d);
    return text;
}

int luma_at(const Image& image, double x, double y) {
    long u = std::lround(x + kWidth / 2), v = std::lround(y + kRegionTop);
    if (u < 0 || u >= kWidth || v < 0 || v >= kHeight) return -1;
    return image[size_t(v) * kWidth + size_t(u)] >> 8;
}

Camera pose(double fx, double height, double pitch, double yaw = 0, double roll = 0, double cx = 640, double cy = 360) {
    Camera camera;
    camera.fx = camera.fy = fx;
    camera.cx = cx;
    camera.cy = cy;
    camera.height = height;
    camera.pitch = pitch * kDegree;
    camera.yaw = yaw * kDegree;
    camera.roll = roll * kDegree;
    return camera;
}

Sequence plain_road() {
    Sequence s;
    s.name = "plain";
    s.frames = 4;
    s.speed = 20;
    s.lane_width = 3.6;
    s.ego_lane = 1;
    s.markings = {{Paint::solid, 0.15, false, 1}, {Paint::solid, 0.15, false, 1}, {Paint::dashed, 0.15, false, 1},
                  {Paint::solid, 0.20, false, 1}};
    s.front = pose(1000, 1.45, 2.0);
    s.rear = pose(1000, 1.45, 2.0);
    s.noise = 0;
    return s;
}

// COUNTER

void test_counter(Tally& tally) {
    Image step(size_t(kWidth) * kHeight, 128);
    for (int v = 0; v < kHeight; ++v) {
        for (int u = 640; u < kWidth; ++u) step[size_t(v) * kWidth + size_t(u)] = uint16_t((255 << 8) | 128);
    }
    PointCount counted = count_points(step);
    bool two = std::all_of(counted.per_row.begin(), counted.per_row.end(), [](int n) { return n == 2; });
    tally.check(two && counted.total == 720, "counter: vertical step 0 to 255 gives 2 points a row",
                format("total %g, m %g", double(counted.total), double(cordic_magnitude(1020, 0))));

    Image dim = step;
    for (uint16_t& word : dim) word = uint16_t(((word >> 8) > 0 ? 100 << 8 : 0) | 128);
    tally.check(count_points(dim).total == 0, "counter: step 0 to 100 fails LUMA_MIN");

    double worst = 0;
    for (int gx = -1020; gx <= 1020; gx += 17) {
        for (int gy = -1020; gy <= 1020; gy += 23) {
            double ideal = 1.6468 * std::hypot(gx, gy);
            if (ideal < 100) continue;
            worst = std::max(worst, std::fabs(cordic_magnitude(gx, gy) - ideal) / ideal);
        }
    }
    tally.check(worst < 0.02, "counter: CORDIC magnitude within 2 % of 1.6468 |g|", format("worst %.4f", worst));
}

// CAMERA AND REGISTERS

void test_camera(Tally& tally) {
    Camera level = pose(1000, 1.5, 2.0);
    double x = 0, y = 0, X = 0, Z = 0;
    project(level, 1.7, 12.5, &x, &y);
    back_project(level, x, y, &X, &Z);
    tally.check(std::fabs(X - 1.7) < 1e-9 && std::fabs(Z - 12.5) < 1e-9, "camera: project and back-project agree");
    tally.check(horizon_lowest_y(level) < 0, "camera: positive pitch puts the horizon above row 360",
                format("horizon y %.2f", horizon_lowest_y(level)));

    double x_yaw = 0, y_yaw = 0;
    project(pose(1000, 1.5, 2.0, 2.0), 0, 20, &x_yaw, &y_yaw);
    tally.check(x_yaw < 0, "camera: positive yaw moves the road ahead to the left", format("x %.2f", x_yaw));

    double x0 = 0, y0 = 0, x1 = 0, y1 = 0;
    project(level, 3, 10, &x0, &y0);
    project(pose(1000, 1.5, 2.0, 0, 1.0), 3, 10, &x1, &y1);
    tally.check(y1 > y0, "camera: positive roll turns the image clockwise", format("y %.2f to %.2f", y0, y1));

    struct Case {
        const char* name;
        Camera camera;
    };
    std::vector<Case> cases = {
        {"car front", pose(1000, 1.45, 1.8)},
        {"truck front", pose(1100, 2.40, 3.0)},
        {"truck rear", pose(900, 2.80, 5.0)},
        {"wide lens, offset centre", pose(800, 1.30, 4.0, 0, 0, 652, 351)},
        {"density pose", pose(1000, 3.0, std::atan(0.25) / kDegree)},
        {"yaw 0.5, roll -0.3", pose(1000, 2.0, 2.5, 0.5, -0.3)},
        {"yaw -1, roll 0.8", pose(1100, 2.4, 3.0, -1.0, 0.8)},
    };
    for (const Case& c : cases) {
        HomographyRegs regs = fit_registers(c.camera);
        bool range = std::all_of(regs.h.begin(), regs.h.end(), [](int32_t v) { return v >= -131072 && v <= 131071; });
        int row3 = std::max({std::abs(regs.h[6]), std::abs(regs.h[7]), std::abs(regs.h[8])});

        // One shift less would not fit
        bool minimal = true;
        for (int row = 0; row < 2; ++row) {
            int shift = row == 0 ? regs.e1 : regs.e2;
            if (shift == 0) continue;
            bool fits = true;
            for (int j = 0; j < 3; ++j) {
                int32_t value = regs.h[size_t(3 * row + j)];
                if (2 * value + 1 > 131071 || 2 * value - 1 < -131072) fits = false;
            }
            if (fits) minimal = false;
        }
        bool positive = true;
        for (int yy = 0; yy < kRegionRows; yy += 7) {
            for (int xx = -640; xx < 640; xx += 9) {
                int64_t xu = 0, zu = 0;
                if (!apply_registers(regs, xx, yy, &xu, &zu)) positive = false;
            }
        }
        MappingError error = mapping_error(c.camera, regs);
        std::string detail = format("e1 %g e2 %g; X worst %.2f mm, at 10 m %.2f mm; ", regs.e1, regs.e2, error.worst_x_mm, error.worst_x_10m_mm) +
                             format("Z worst %.2f mm, at 10 m %.2f mm; whole region %.1f mm; bound ratio %.2f", error.worst_z_mm,
                                    error.worst_z_10m_mm, error.worst_region_mm, error.bound_ratio);
        tally.check(range && row3 == 131071 && minimal && positive && error.bound_ratio <= 1.05,
                    std::string("registers: ") + c.name, detail);
    }
    HomographyRegs planted = fit_registers(cases[0].camera);
    planted.h[7] += 3;
    tally.check(mapping_error(cases[0].camera, planted).bound_ratio > 1.05, "registers: the bound check sees h32 off by 3");

    int64_t xu = 0, zu = 0;
    HomographyRegs regs = fit_registers(level);
    tally.check(!apply_registers(regs, 0, -200, &xu, &zu), "registers: S3 <= 0 above the horizon");
}

// TRUTH

void test_truth(Tally& tally) {
    Sequence s = plain_road();
    s.lateral = 0.3;
    Renderer renderer(s);
    FrameTruth front = renderer.truth(0, CameraId::front), rear = renderer.truth(0, CameraId::rear);
    bool straight = true, mirrored = true;
    for (size_t i = 0; i < s.markings.size(); ++i) {
        double expected = (double(i) - 1.5) * 3.6 - 0.3;
        const MarkingTruth& m = front.markings[i];
        if (std::fabs(m.c0 - expected) > 1e-6 || std::fabs(m.c1) > 1e-9 || std::fabs(m.c2) > 1e-9) straight = false;
        if (std::fabs(rear.markings[i].c0 + m.c0) > 1e-6) mirrored = false;
        if (m.c0 != m.x_at(10)) straight = false;
    }
    tally.check(straight, "truth: straight road gives c0 = offset, c1 = c2 = 0");
    tally.check(mirrored, "truth: rear camera sees the same markings mirrored");

    Sequence curved = plain_road();
    double kappa = 1.0 / 400;
    curved.curvature = {{0, kappa}};
    Renderer bend(curved);
    FrameTruth ahead = bend.truth(0, CameraId::front), behind = bend.truth(0, CameraId::rear);
    double c2_front = ahead.markings[1].c2, c2_rear = behind.markings[1].c2;
    tally.check(std::fabs(c2_front - kappa / 2) < 0.03 * kappa / 2 && std::fabs(c2_rear + kappa / 2) < 0.03 * kappa / 2,
                "truth: constant curvature gives c2 = +-kappa / 2", format("front %.3e rear %.3e", c2_front, c2_rear));

    Sequence drifting = plain_road();
    drifting.drift = 0.5;
    FrameTruth drift_truth = Renderer(drifting).truth(0, CameraId::front);
    tally.check(drift_truth.markings[1].c1 < -0.02, "truth: drift to the right turns the lanes left",
                format("c1 %.4f", drift_truth.markings[1].c1));

    // Rendered paint where the truth says, asphalt between
    Image image;
    FrameTruth truth;
    renderer.render(0, CameraId::front, &image, &truth);
    bool paint = true, asphalt = true;
    const Camera& camera = renderer.camera(CameraId::front);
    int tested = 0;
    for (double z : {6.0, 9.0, 14.0, 20.0}) {
        for (int i : {1, 3}) {
            double x = 0, y = 0;
            project(camera, truth.markings[size_t(i)].x_at(z), z, &x, &y);
            int luma = luma_at(image, x, y);
            if (luma < 0) continue;
            ++tested;
            if (luma < (s.paint + s.asphalt) / 2) paint = false;
        }
        double x = 0, y = 0;
        project(camera, 0.5 * (truth.markings[1].x_at(z) + truth.markings[2].x_at(z)), z, &x, &y);
        if (luma_at(image, x, y) > s.asphalt + 3 * s.texture) asphalt = false;
    }
    tally.check(paint && tested >= 5, "render: solid paint lies on the truth centre line", format("%g points", tested));
    tally.check(asphalt, "render: lane centre is asphalt");
    tally.check(truth.markings[1].visible && truth.markings[3].visible, "truth: solid ego markings are visible");

    Image again;
    renderer.render(0, CameraId::front, &again, nullptr);
    tally.check(again == image, "render: frames repeat exactly");

    // Sampling only the pixels that an edge crosses must give the same frame
    Sequence busy = plain_road();
    busy.tree_shadows = 6;
    busy.bridges = {{30, 10}};
    busy.trucks = {{0, 10, 0, 16}};
    busy.wet = 0.6;
    busy.wet_streaks = 6;
    busy.puddles = 10;
    busy.wear_gaps = 0.2;
    busy.curvature = {{0, 0.002}};
    Renderer adaptive(busy), exhaustive(busy);
    exhaustive.set_exhaustive(true);
    int differ = 0, largest = 0;
    for (CameraId id : {CameraId::front, CameraId::rear}) {
        Image quick, full;
        adaptive.render(2, id, &quick, nullptr);
        exhaustive.render(2, id, &full, nullptr);
        for (size_t i = 0; i < quick.size(); ++i) {
            int gap = std::abs(int(quick[i] >> 8) - int(full[i] >> 8));
            differ += gap > 1;
            largest = std::max(largest, gap);
        }
    }
    tally.check(differ == 0, "render: adaptive sampling matches 4 x 4 on every pixel",
                format("%g pixels off by more than 1, largest %g", differ, largest));

    Sequence worn = plain_road();
    worn.markings[1].contrast = 0.2;
    FrameTruth faint = Renderer(worn).truth(0, CameraId::front);
    tally.check(!faint.markings[1].visible, "truth: paint below the contrast rule is not visible");
}

// DENSITY

void test_density(Tally& tally) {
    for (Kind kind : {Kind::density_uniform, Kind::density_ramp, Kind::density_over}) {
        Sequence s;
        s.name = "density";
        s.kind = kind;
        s.frames = 2;
        Renderer renderer(s);
        Image image;
        FrameTruth truth;
        auto start = std::chrono::steady_clock::now();
        renderer.render(1, CameraId::rear, &image, &truth);
        double ms = 1000 * std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        PointCount counted = count_points(image);
        std::vector<int> target = density_target(kind);
        long expected = 0;
        for (int n : target) expected += n;
        bool rows = counted.per_row == target;
        const char* name = kind == Kind::density_uniform ? "uniform" : kind == Kind::density_ramp ? "ramp" : "over";
        if (kind == Kind::density_uniform) {
            // A bright pixel in the dark between stripes must show in its row
            Image planted = image;
            int row = 500, u = 0;
            const int background = image[0] >> 8;
            while (u < kWidth && (planted[size_t(row) * kWidth + size_t(u)] >> 8) != background) ++u;
            while (u < kWidth && (planted[size_t(row) * kWidth + size_t(u)] >> 8) == background) ++u;
            u -= 3;
            planted[size_t(row) * kWidth + size_t(u)] = uint16_t((200 << 8) | 128);
            tally.check(count_points(planted).per_row != target, "density: the row check sees one planted pixel");
        }
        tally.check(rows && counted.total == expected && counted.min_point_magnitude >= 204 && counted.max_other_magnitude <= 196 &&
                        counted.dim_edges == 0,
                    std::string("density: ") + name + " rows hit their targets",
                    format("total %g, first row %g, last row %g, ", double(counted.total), double(counted.per_row.front()),
                           double(counted.per_row.back())) +
                        format("smallest point m %g, largest other m %g, %g dim edges, %.0f ms", double(counted.min_point_magnitude),
                               double(counted.max_other_magnitude), double(counted.dim_edges), ms));
    }
}

// CASES

bool scene_files(const std::string& directory, std::vector<std::string>* files) {
    DIR* folder = opendir(directory.c_str());
    if (!folder) return false;
    while (dirent* entry = readdir(folder)) {
        std::string name = entry->d_name;
        if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") files->push_back(directory + "/" + name);
    }
    closedir(folder);
    std::sort(files->begin(), files->end());
    return true;
}

void test_cases(Tally& tally, const std::string& directory) {
    std::vector<std::string> files;
    if (!scene_files(directory, &files)) {
        tally.check(false, "cases: folder " + directory + " can be read");
        return;
    }
    tally.check(files.size() >= 15, "cases: scene files found", format("%g files", double(files.size())));

    std::map<std::string, int> visible_frames;
    int total = 0, instances = 0, density = 0;
    bool parsed = true;
    for (const std::string& path : files) {
        Sequence sequence;
        try {
            sequence = load_sequence(path);
        } catch (const std::exception& error) {
            parsed = false;
            std::printf("  %s\n", error.what());
            continue;
        }
        if (sequence.kind != Kind::road) {
            ++density;
            continue;
        }
        Renderer renderer(sequence);
        for (CameraId id : {CameraId::front, CameraId::rear}) {
            if (!renderer.has(id)) continue;
            for (int frame = 0; frame < sequence.frames; ++frame) {
                FrameTruth truth = renderer.truth(frame, id);
                int visible = 0;
                for (const MarkingTruth& m : truth.markings) visible += m.visible;
                instances += visible;
                if (visible == 0) continue;
                ++total;
                ++visible_frames[sequence.road + " " + camera_name(id)];
            }
        }
    }
    tally.check(parsed, "cases: every scene file parses");
    tally.check(density >= 3, "cases: density scenes present", format("%g", double(density)));
    bool spread = true;
    std::string detail;
    for (const char* road : {"straight", "curved", "dashed", "worn", "shadowed", "wet"}) {
        for (const char* camera : {"front", "rear"}) {
            int n = visible_frames[std::string(road) + " " + camera];
            if (n < 20) spread = false;
            detail += std::string(road) + "/" + camera + " " + std::to_string(n) + " ";
        }
    }
    tally.check(total >= 400 && spread, "cases: frames with a visible marking, every road kind and camera",
                format("%g frames, %g markings; ", double(total), double(instances)) + detail);
}

// LIGHT AND REFLECTIONS

Sequence wet_road(Light light) {
    Sequence s = plain_road();
    s.name = "wet";
    s.frames = 40;
    s.texture = 0;
    s.wet = 0.8;
    s.light = light;
    return s;
}

// Column of the road line from the camera's foot to (X, Z) on centred row y
bool line_column(const Camera& camera, double X, double Z, double y, double* x) {
    double low = 1e-3, high = 1, xl = 0, yl = 0;
    if (!project(camera, X * low, Z * low, &xl, &yl) || yl < y) return false;
    if (!project(camera, X, Z, &xl, &yl) || yl > y) return false;
    for (int i = 0; i < 60; ++i) {
        double mid = 0.5 * (low + high);
        project(camera, X * mid, Z * mid, &xl, &yl);
        (yl > y ? low : high) = mid;
    }
    return project(camera, X * low, Z * low, x, &yl);
}

// Luma above the row's level `reach` + 8 pixels either side, centroid and peak within `reach` pixels of column x
struct Profile {
    double centroid = 0, peak = 0;
};

Profile streak_at(const Image& image, double x, int row, int reach) {
    Profile out;
    long centre = std::lround(x + kWidth / 2), side = reach + 8;
    if (row < 0 || row >= kHeight || centre < side + 1 || centre >= kWidth - side - 1) return out;
    const uint16_t* line = image.data() + size_t(row) * kWidth;
    double level = 0.25 * ((line[centre - side - 1] >> 8) + (line[centre - side] >> 8) + (line[centre + side] >> 8) + (line[centre + side + 1] >> 8));
    double weight = 0, sum = 0;
    for (long u = centre - reach; u <= centre + reach; ++u) out.peak = std::max(out.peak, (line[u] >> 8) - level);
    for (long u = centre - reach; u <= centre + reach; ++u) {
        double signal = (line[u] >> 8) - level - 0.2 * out.peak;
        if (signal <= 0) continue;
        weight += signal;
        sum += signal * double(u - kWidth / 2);
    }
    out.centroid = weight > 0 ? sum / weight : 1e9;
    return out;
}

// Mirror point of a light, its image row and the measured row of the streak's peak
struct Mirror {
    double x = 0, y = 0;        // image of the mirror point, centred
    int measured_row = -1;      // middle of the rows within 5 % of the largest streak luma
    double worst_offset = 1e9;  // largest centroid distance from the line, pixels
    int rows = 0;               // rows with a streak of 20 or more
};

Mirror find_mirror(const Image& image, const Camera& camera, const LightTruth& light, int reach) {
    Mirror out;
    double share = camera.height / (camera.height + light.height);
    if (!project(camera, share * light.x, share * light.z, &out.x, &out.y)) return out;
    std::map<int, double> peaks;
    double best = 0;
    out.worst_offset = 0;
    for (int y = int(out.y) - 60; y <= int(out.y) + 60; ++y) {
        double x = 0;
        if (!line_column(camera, light.x, light.z, y, &x)) continue;
        Profile found = streak_at(image, x, y + kRegionTop, reach);
        peaks[y] = found.peak;
        best = std::max(best, found.peak);
        if (found.peak < 20) continue;
        ++out.rows;
        out.worst_offset = std::max(out.worst_offset, std::fabs(found.centroid - x));
    }
    int first = 1 << 20, last = -(1 << 20);
    for (const auto& row : peaks) {
        if (row.second < 0.95 * best) continue;
        first = std::min(first, row.first);
        last = std::max(last, row.first);
    }
    if (first <= last) out.measured_row = (first + last) / 2;
    return out;
}

void test_vehicle_lights(Tally& tally) {
    struct Case {
        const char* name;
        CameraId id;
        Light light;
        Vehicle vehicle;
        LightKind kind;
        bool painted;
    };
    const Case cases[] = {
        {"front camera, tail lights at night", CameraId::front, Light::night, {1, 20, -6, 4.5}, LightKind::tail, true},
        {"rear camera, headlights at dusk", CameraId::rear, Light::dusk, {1, -45, 6, 4.5}, LightKind::head, true},
        {"rear camera, headlights closing in the ego lane at dusk", CameraId::rear, Light::dusk, {1, -48, 9, 4.5}, LightKind::head, true},
        {"front camera, oncoming headlights at dusk", CameraId::front, Light::dusk, {0, 40, 10, 4.5, true}, LightKind::head, false},
    };
    for (const Case& c : cases) {
        Sequence s = wet_road(c.light);
        s.vehicles = {c.vehicle};
        double lane_centre_x = (c.vehicle.lane - s.ego_lane) * s.lane_width;  // right light of either
        if (!c.painted) {
            for (Marking& marking : s.markings) marking.type = Paint::none;  // the streak runs close to a lane line
        }
        Renderer renderer(s);
        const Camera& camera = renderer.camera(c.id);
        bool on_ray = true, at_mirror = true, moved = true;
        std::string detail;
        std::vector<Mirror> mirrors;
        std::vector<double> z;
        for (int frame : {0, 30}) {
            Image image;
            FrameTruth truth;
            renderer.render(frame, c.id, &image, &truth);
            int count = 0;
            for (const LightTruth& light : truth.lights) {
                if (light.kind != c.kind) continue;
                ++count;
                Mirror mirror = find_mirror(image, camera, light, 12);
                on_ray = on_ray && mirror.rows >= 20 && mirror.worst_offset <= 1.0;
                at_mirror = at_mirror && std::abs(mirror.measured_row - std::lround(mirror.y)) <= 2;
                if (light.x > (c.vehicle.oncoming ? lane_centre_x : 0)) {
                    mirrors.push_back(mirror);
                    z.push_back(light.z);
                }
                detail += format("frame %g: %g rows, off the line by %.2f px at most, peak row %g, ", frame, mirror.rows,
                                 mirror.worst_offset, mirror.measured_row) +
                          format("mirror row %.1f; ", mirror.y);
            }
            if (count != 2) on_ray = false;
        }
        if (mirrors.size() == 2) {
            double expected = (c.vehicle.oncoming ? -(s.speed + c.vehicle.speed) : c.vehicle.speed) * 0.5;
            moved = std::fabs(z[1] - z[0] - (c.id == CameraId::front ? expected : -expected)) < 1e-6 &&
                    std::fabs(mirrors[1].y - mirrors[0].y) >= 8 &&
                    std::abs((mirrors[1].measured_row - mirrors[0].measured_row) - std::lround(mirrors[1].y - mirrors[0].y)) <= 2;
        } else {
            moved = false;
        }
        tally.check(on_ray && at_mirror && moved, std::string("reflection: ") + c.name + " lie on the ray to the light, peak at the mirror point and move with the vehicle",
                    detail);
    }
}

void test_lamps(Tally& tally) {
    Sequence s = wet_road(Light::night);
    s.lamp_spacing = 150;
    s.lamp_side = 1;
    for (Marking& marking : s.markings) marking.type = Paint::none;  // the wide streak crosses the lane lines
    Renderer renderer(s);
    const Camera& camera = renderer.camera(CameraId::front);
    std::vector<Mirror> mirrors;
    LightTruth first;
    bool found = false, on_ray = true;
    for (int frame : {0, 30}) {
        Image image;
        FrameTruth truth;
        renderer.render(frame, CameraId::front, &image, &truth);
        for (const LightTruth& light : truth.lights) {
            if (light.kind != LightKind::lamp) continue;
            bool match = frame == 0 ? light.z > 25 && light.z < 70 && !found
                                    : found && std::fabs(light.x - first.x) < 1e-6 && std::fabs(light.z - (first.z - 10)) < 1e-6;
            if (!match) continue;
            if (frame == 0) {
                first = light;
                found = true;
            }
            Mirror mirror = find_mirror(image, camera, light, 45);
            on_ray = on_ray && mirror.rows >= 20 && mirror.worst_offset <= 1.0 && std::abs(mirror.measured_row - std::lround(mirror.y)) <= 2;
            mirrors.push_back(mirror);
        }
    }
    bool swept = mirrors.size() == 2 && mirrors[1].x - mirrors[0].x >= 20 && mirrors[1].y - mirrors[0].y >= 10;
    std::string detail;
    for (const Mirror& mirror : mirrors) {
        detail += format("mirror at (%.1f, %.1f), peak row %g, off the line by %.2f px at most; ", mirror.x, mirror.y, mirror.measured_row,
                         mirror.worst_offset);
    }
    tally.check(found && on_ray && swept, "reflection: a street lamp's streak lies on its ray and sweeps out and down as the vehicle passes", detail);
}

void test_tracks(Tally& tally) {
    Sequence s = wet_road(Light::day);
    s.track_contrast = 0.2;
    Renderer renderer(s);
    Image image;
    renderer.render(0, CameraId::front, &image, nullptr);
    const Camera& camera = renderer.camera(CameraId::front);
    double asphalt = s.asphalt * (1 - 0.3 * s.wet);
    double x = 0, y = 0;
    project(camera, 0, 8, &x, &y);
    int row = int(std::lround(y)) + kRegionTop;

    // Half-level crossings across the ego lane
    std::vector<double> crossings;
    double half = asphalt * 1.1;
    int previous = image[size_t(row) * kWidth + 460] >> 8;
    for (int u = 461; u < 820; ++u) {
        int luma = image[size_t(row) * kWidth + size_t(u)] >> 8;
        if ((previous < half) != (luma < half)) {
            double X = 0, Z = 0;
            back_project(camera, u - 0.5 - kWidth / 2, row - kRegionTop, &X, &Z);
            crossings.push_back(X);
        }
        previous = luma;
    }
    const double expected[] = {-1.2, -0.6, 0.6, 1.2};
    bool placed = crossings.size() == 4;
    std::string detail = "crossings at X";
    for (size_t i = 0; i < crossings.size(); ++i) {
        detail += format(" %.3f", crossings[i]);
        if (i < 4 && std::fabs(crossings[i] - expected[i]) > 0.02) placed = false;
    }
    double core = 0, centre = 0;
    project(camera, 0.9, 8, &x, &y);
    core = luma_at(image, x, y);
    project(camera, 0, 8, &x, &y);
    centre = luma_at(image, x, y);
    bool levels = std::fabs(core - asphalt * 1.2) <= 1 && std::fabs(centre - asphalt) <= 1;
    tally.check(placed && levels, "wheel tracks: bands at 0.6 to 1.2 m either side of the lane centre, 1.2 times the asphalt",
                detail + format(" m; core %g, centre %g, asphalt %.1f", core, centre, asphalt));
}

void test_levels(Tally& tally) {
    struct Level {
        Light light;
        const char* name;
        double ambient, sky, head, rear, noise;
    };
    const Level levels[] = {
        {Light::day, "day", 1, 1, 0, 0, 1},
        {Light::dusk, "dusk", 0.80, 0.90, 0.25, 0.03, 1.6},
        {Light::night, "night", 0.07, 0.12, 1.15, 0.12, 2.5},
    };
    for (const Level& level : levels) {
        Sequence s = wet_road(level.light);
        Renderer renderer(s);
        Image image;
        FrameTruth front, rear;
        renderer.render(0, CameraId::front, &image, &front);
        rear = renderer.truth(0, CameraId::rear);
        const Camera& camera = renderer.camera(CameraId::front);
        double asphalt = s.asphalt * (1 - 0.3 * s.wet), paint = s.paint * (1 - 0.15 * s.wet);
        auto lit = [&](double X, double Z) {
            double beam = X / (0.5 * Z), range = Z / 22;
            return level.ambient + level.head * std::exp(-beam * beam) / (1 + range * range);
        };
        auto measure = [&](double X, double Z, double* expected) {
            double x = 0, y = 0, Xc = 0, Zc = 0;
            project(camera, X, Z, &x, &y);
            back_project(camera, std::lround(x), std::lround(y), &Xc, &Zc);
            *expected = lit(Xc, Zc);
            return luma_at(image, x, y);
        };
        double ground_lit = 0, paint_lit = 0;
        int ground = measure(0, 30, &ground_lit);
        int painted = measure(-1.8, 10, &paint_lit);
        double sky = (s.sky - 0.04 * 10) * level.sky;
        int sky_measured = image[size_t(10) * kWidth + 640] >> 8;
        double rear_share = level.ambient + level.rear * std::exp(-std::pow(1.8 / 8, 2)) / 5;
        bool ok = std::fabs(ground - asphalt * ground_lit) <= 1 && std::fabs(painted - paint * paint_lit) <= 1 &&
                  std::fabs(front.markings[1].paint_luma - paint * lit(-1.8, 10)) < 1e-6 &&
                  std::fabs(rear.markings[1].paint_luma - paint * rear_share) < 1e-6 && std::fabs(sky_measured - sky) <= 1;
        bool night = level.light == Light::night;
        ok = ok && front.markings[1].visible && front.markings[3].visible == !night && rear.markings[1].visible == !night;

        // Noise of the sky, whose rows are flat but for their level
        s.noise = 1.5;
        Renderer noisy(s);
        Image grainy;
        noisy.render(0, CameraId::front, &grainy, nullptr);
        double sum = 0, squares = 0;
        int count = 0;
        for (int v = 0; v < 60; ++v) {
            for (int u = 0; u < kWidth; ++u) {
                double difference = double(grainy[size_t(v) * kWidth + size_t(u)] >> 8) - double(image[size_t(v) * kWidth + size_t(u)] >> 8);
                sum += difference;
                squares += difference * difference;
                ++count;
            }
        }
        double variance = squares / count - (sum / count) * (sum / count);
        double sigma = std::sqrt(std::max(0.0, variance - 1.0 / 6));  // both frames were rounded
        ok = ok && std::fabs(sigma - 1.5 * level.noise) <= 0.05 * 1.5 * level.noise;
        tally.check(ok, std::string("levels: ") + level.name + " asphalt, paint, sky, noise and night visibility",
                    format("asphalt %g (%.1f), paint %g (%.1f), ", ground, asphalt * ground_lit, painted, paint * paint_lit) +
                        format("sky %g (%.1f), noise %.2f (%.2f), ", sky_measured, sky, sigma, 1.5 * level.noise) +
                        format("visible front %g %g rear %g", front.markings[1].visible, front.markings[3].visible, rear.markings[1].visible));
    }
}

void test_busy_lights(Tally& tally) {
    for (Light light : {Light::day, Light::night}) {
        Sequence busy = wet_road(light);
        busy.texture = 8;
        busy.curvature = {{0, 0.002}};
        busy.puddles = 12;
        busy.vehicles = {{1, 18, -2, 4.5, false, 0}, {0, 35, 1, 4.5}, {2, 60, 0, 12}, {1, -20, 2, 4.5}, {2, -35, 3, 4.5}, {0, 45, 15, 4.5, true}};
        busy.placed_puddles = {{11, 0.3, 1.2, 0.6, 0}, {-20, -0.2, 1.0, 0.5, 0.2}};
        busy.lamp_spacing = 35;
        busy.lamp_side = 0;
        busy.track_contrast = 0.25;
        busy.wear_gaps = 0.2;
        Renderer adaptive(busy), exhaustive(busy);
        exhaustive.set_exhaustive(true);
        int differ = 0, largest = 0;
        size_t lights = 0;
        for (CameraId id : {CameraId::front, CameraId::rear}) {
            Image quick, full;
            FrameTruth truth;
            adaptive.render(2, id, &quick, &truth);
            exhaustive.render(2, id, &full, nullptr);
            lights += truth.lights.size();
            for (size_t i = 0; i < quick.size(); ++i) {
                int gap = std::abs(int(quick[i] >> 8) - int(full[i] >> 8));
                differ += gap > 1;
                largest = std::max(largest, gap);
            }
        }
        tally.check(differ == 0 && lights >= 20,
                    std::string("render: adaptive sampling matches 4 x 4 on every pixel with lights, lamps and tracks at ") +
                        (light == Light::day ? "day" : "night"),
                    format("%g lights, %g pixels off by more than 1, largest %g", double(lights), differ, largest));
    }
}

// Headlights of an oncoming car reach the front camera only, its tail lights the rear camera once it has passed
void test_oncoming(Tally& tally) {
    Sequence s = wet_road(Light::night);
    s.frames = 120;
    s.vehicles = {{0, 30, 10, 4.5, true}, {1, 25, 0, 4.5}, {1, -25, 0, 4.5}};
    Renderer renderer(s);
    int front_head = 0, rear_head = 0, front_tail = 0, rear_tail = 0, wrong = 0;
    for (int frame = 0; frame < s.frames; frame += 3) {
        for (CameraId id : {CameraId::front, CameraId::rear}) {
            for (const LightTruth& light : renderer.truth(frame, id).lights) {
                if (light.vehicle != 0) {
                    bool expected = id == CameraId::front ? light.kind == LightKind::tail : light.kind == LightKind::head;
                    wrong += !expected;
                    continue;
                }
                bool front = id == CameraId::front, head = light.kind == LightKind::head;
                (front ? (head ? front_head : front_tail) : (head ? rear_head : rear_tail)) += light.peak > 1;
            }
        }
    }
    tally.check(front_head > 0 && rear_tail > 0 && rear_head == 0 && front_tail == 0 && wrong == 0,
                "reflection: oncoming headlights only in the front camera, its tail lights in the rear camera",
                format("front head %g tail %g, rear head %g tail %g, ", front_head, front_tail, rear_head, rear_tail) +
                    format("%g lights of the other cars of the wrong kind", wrong));
}

// Brake lights from frame 10 to 19: brighter tail lamps and a centre high lamp, each streak on its own line
void test_brake_lights(Tally& tally) {
    Sequence s = wet_road(Light::dusk);
    s.vehicles = {{1, 20, 0, 4.5, false, 10, 20}};
    Renderer renderer(s);
    const Camera& camera = renderer.camera(CameraId::front);
    std::string detail;
    bool switched = true, on_ray = true;
    double tail_peak = 0, brake_peak = 0;
    int tail_luma = 0, brake_luma = 0;
    for (int frame : {9, 10, 19, 20}) {
        Image image;
        FrameTruth truth;
        renderer.render(frame, CameraId::front, &image, &truth);
        bool braking = frame == 10 || frame == 19;
        int brake = 0, tail = 0, high = 0;
        for (const LightTruth& light : truth.lights) {
            brake += light.kind == LightKind::brake;
            tail += light.kind == LightKind::tail;
            if (light.kind == LightKind::brake && light.height > 1) {
                ++high;
                Mirror mirror = find_mirror(image, camera, light, 12);
                on_ray = on_ray && mirror.rows >= 20 && mirror.worst_offset <= 1.0 && std::abs(mirror.measured_row - std::lround(mirror.y)) <= 2;
                detail += format("frame %g high lamp: %g rows, off the line by %.2f px, peak row %g, ", frame, mirror.rows, mirror.worst_offset,
                                 mirror.measured_row) +
                          format("mirror row %.1f; ", mirror.y);
            }
            if (light.height < 1 && light.x > 0) {
                Mirror mirror = find_mirror(image, camera, light, 12);
                int luma = luma_at(image, mirror.x, mirror.y);
                (braking ? brake_peak : tail_peak) = light.peak;
                (braking ? brake_luma : tail_luma) = luma;
            }
        }
        switched = switched && (braking ? brake == 3 && tail == 0 && high == 1 : brake == 0 && tail == 2);
    }
    bool brighter = std::fabs(brake_peak - 4 * tail_peak) < 1e-6 * brake_peak && brake_luma > tail_luma + 40;
    detail += format("switched %g, ", switched);
    tally.check(switched && on_ray && brighter, "reflection: brake lights switch on at frame 10 and off at frame 20, high lamp on its line",
                detail + format("peak %.0f against %.0f, luma at the mirror point %g against %g", brake_peak, tail_peak, brake_luma, tail_luma));
}

// A puddle placed under the mirror point of a tail light shows the sharp image there
void test_placed_puddle(Tally& tally) {
    Sequence s = wet_road(Light::dusk);
    s.vehicles = {{1, 20, 0, 4.5}};
    Renderer bare(s);
    FrameTruth without = bare.truth(0, CameraId::front);
    const LightTruth* right = nullptr;
    for (const LightTruth& light : without.lights) {
        if (light.x > 0) right = &light;
    }
    if (!right) {
        tally.check(false, "reflection: a placed puddle holds the tail light's image");
        return;
    }
    double share = s.front.height / (s.front.height + right->height);
    double X = share * right->x, Z = share * right->z;
    s.placed_puddles = {{Z, X, 0.6, 0.3, 0}};
    Renderer wet(s);
    Image image, plain;
    FrameTruth truth;
    wet.render(0, CameraId::front, &image, &truth);
    bare.render(0, CameraId::front, &plain, nullptr);
    const Camera& camera = wet.camera(CameraId::front);
    double x = 0, y = 0;
    project(camera, X, Z, &x, &y);
    int held = luma_at(image, x, y), road = luma_at(plain, x, y);

    // The puddle itself where it was placed, one and a half semi-axes beyond it asphalt
    double xs = 0, ys = 0, xa = 0, ya = 0;
    project(camera, X - 0.2, Z, &xs, &ys);
    project(camera, X - 0.45, Z, &xa, &ya);
    int side = luma_at(image, xs, ys), outside = luma_at(image, xa, ya);
    double sky = 182 * 0.9;  // mean puddle luma at dusk
    bool flagged = false, others = true;
    for (const LightTruth& light : truth.lights) {
        if (light.x > 0) flagged = light.puddle;
        if (light.x < 0) others = !light.puddle;
    }
    for (const LightTruth& light : without.lights) others = others && !light.puddle;
    tally.check(held >= 250 && road < 200 && side > outside + 40 && std::fabs(side - sky) < 30 && flagged && others,
                "reflection: a placed puddle holds the tail light's image and is flagged in the truth",
                format("mirror point %g (road %g), puddle %g, asphalt beside it %g, ", held, road, side, outside) + format("sky %.0f", sky));
}

// Lane change frames and the marking that passes under the camera
void test_lane_change_frames(Tally& tally) {
    Sequence s = plain_road();
    s.frames = 120;
    s.change_start = 0.5;
    s.change_duration = 1.0;
    s.change_direction = 1;
    Renderer renderer(s);
    int changing = 0, first = -1, last = -1, crossed_inside = 0, crossed_outside = 0;
    double previous = 0;
    for (int frame = 0; frame < s.frames; ++frame) {
        bool during = changing_lane(s, frame);
        changing += during;
        if (during && first < 0) first = frame;
        if (during) last = frame;
        double foot = renderer.truth(frame, CameraId::front).markings[2].x.front();
        if (frame > 0 && (foot < 0) != (previous < 0)) (during ? crossed_inside : crossed_outside) += 1;
        previous = foot;
    }
    tally.check(changing == 59 && first == 31 && last == 89 && crossed_inside == 1 && crossed_outside == 0,
                "truth: lane change frames 31 to 89, the right ego line passes under the camera within them",
                format("%g frames, %g to %g, crossings %g inside, ", changing, first, last, crossed_inside) + format("%g outside", crossed_outside));
}

// THIRD SET

struct ThirdCoverage {
    std::map<std::string, int> visible, sequences;  // by "road camera", wet roads by "wet light camera"
    std::map<std::string, int> features;            // frames by "feature light camera"
    std::set<long> seeds;
    int files = 0;
    bool parsed = true, new_seeds = true;
};

const char* light_name(Light light) { return light == Light::day ? "day" : light == Light::dusk ? "dusk" : "night"; }

ThirdCoverage third_coverage(const std::vector<Sequence>& sequences, const std::set<long>& earlier_seeds) {
    ThirdCoverage out;
    for (const Sequence& sequence : sequences) {
        ++out.files;
        long seed = long(sequence.seed);
        if (seed < 301 || seed > 399 || earlier_seeds.count(seed) || out.seeds.count(seed)) out.new_seeds = false;
        out.seeds.insert(seed);
        Renderer renderer(sequence);
        for (CameraId id : {CameraId::front, CameraId::rear}) {
            if (!renderer.has(id)) continue;
            std::string label = sequence.road == "wet" ? std::string("wet ") + light_name(sequence.light) : sequence.road;
            std::string suffix = std::string(" ") + light_name(sequence.light) + " " + camera_name(id);
            ++out.sequences[label + " " + camera_name(id)];
            for (int frame = 0; frame < sequence.frames; ++frame) {
                FrameTruth truth = renderer.truth(frame, id);
                int visible = 0;
                for (const MarkingTruth& m : truth.markings) visible += m.visible;
                out.visible[label + " " + camera_name(id)] += visible > 0;
                if (sequence.road != "wet") continue;
                bool vehicle = false, lamp = false;
                for (const LightTruth& light : truth.lights) {
                    vehicle = vehicle || (light.kind != LightKind::lamp && light.peak > 1);
                    lamp = lamp || (light.kind == LightKind::lamp && light.peak > 1);
                }
                out.features["vehicles" + suffix] += vehicle;
                out.features["lamps" + suffix] += lamp;
                out.features["tracks" + suffix] += sequence.track_contrast != 0;
                out.features["puddles" + suffix] += sequence.puddles > 0;
            }
        }
    }
    return out;
}

// Every judged kind in two or more sequences with 20 visible frames a camera, and wet roads with every feature at day, dusk and night
bool third_complete(const ThirdCoverage& coverage, std::string* detail) {
    bool ok = coverage.parsed && coverage.new_seeds;
    for (const char* road : {"straight", "curved", "dashed", "worn", "shadowed"}) {
        for (const char* camera : {"front", "rear"}) {
            std::string key = std::string(road) + " " + camera;
            auto sequences = coverage.sequences.find(key);
            auto visible = coverage.visible.find(key);
            int count = sequences == coverage.sequences.end() ? 0 : sequences->second;
            int frames = visible == coverage.visible.end() ? 0 : visible->second;
            if (count < 2 || frames < 20) ok = false;
            *detail += key + " " + std::to_string(frames) + "; ";
        }
    }
    for (Light light : {Light::day, Light::dusk, Light::night}) {
        for (const char* camera : {"front", "rear"}) {
            std::string key = std::string("wet ") + light_name(light) + " " + camera;
            auto visible = coverage.visible.find(key);
            int frames = visible == coverage.visible.end() ? 0 : visible->second;
            if (!coverage.sequences.count(key)) ok = false;
            if (std::string(camera) == "front" && frames < 20) ok = false;
            *detail += key + " " + std::to_string(frames) + "; ";
            for (const char* feature : {"vehicles", "lamps", "tracks", "puddles"}) {
                auto found = coverage.features.find(std::string(feature) + " " + light_name(light) + " " + camera);
                if (found == coverage.features.end() || found->second == 0) {
                    ok = false;
                    *detail += std::string("no ") + feature + " " + light_name(light) + " " + camera + "; ";
                }
            }
        }
    }
    return ok;
}

void test_third(Tally& tally, const std::string& directory, const std::string& earlier) {
    std::vector<std::string> files, earlier_files;
    if (!scene_files(directory, &files) || files.empty()) {
        tally.check(false, "third set: folder " + directory + " holds scene files");
        return;
    }
    std::set<long> earlier_seeds;
    if (scene_files(earlier, &earlier_files)) {
        for (const std::string& path : earlier_files) {
            try {
                earlier_seeds.insert(long(load_sequence(path).seed));
            } catch (const std::exception&) {
            }
        }
    }
    std::vector<Sequence> sequences;
    bool parsed = true;
    for (const std::string& path : files) {
        try {
            sequences.push_back(load_sequence(path));
        } catch (const std::exception& error) {
            parsed = false;
            std::printf("  %s\n", error.what());
        }
    }
    ThirdCoverage coverage = third_coverage(sequences, earlier_seeds);
    coverage.parsed = parsed;
    std::string detail;
    bool complete = third_complete(coverage, &detail);
    tally.check(complete, "third set: judged kinds and wet roads at day, dusk and night, both cameras, frames with a visible marking",
                format("%g files, seeds new %g; ", double(coverage.files), coverage.new_seeds) + detail);

    // The same check must see a set without its night roads
    std::vector<Sequence> without_night;
    for (const Sequence& sequence : sequences) {
        if (sequence.light != Light::night) without_night.push_back(sequence);
    }
    std::string ignored;
    tally.check(!third_complete(third_coverage(without_night, earlier_seeds), &ignored), "third set: the coverage check sees a set without night roads");
}

// FOURTH SET

struct FourthCoverage {
    std::map<std::string, int> visible, sequences;  // as in the third set
    std::map<std::string, int> features;            // frames by "feature light camera"
    std::map<std::string, std::set<double>> closing; // closing speeds of following vehicles seen, by light
    std::set<std::string> lane_changes;              // "dry" and "wet"
    std::set<long> seeds;
    int files = 0, convoy = 0;                       // longest run of frames with vehicle reflections in both cameras
    bool parsed = true, new_seeds = true;

    void add(const FourthCoverage& other) {
        for (const auto& [key, count] : other.visible) visible[key] += count;
        for (const auto& [key, count] : other.sequences) sequences[key] += count;
        for (const auto& [key, count] : other.features) features[key] += count;
        for (const auto& [key, speeds] : other.closing) closing[key].insert(speeds.begin(), speeds.end());
        lane_changes.insert(other.lane_changes.begin(), other.lane_changes.end());
        for (long seed : other.seeds) {
            if (seeds.count(seed)) new_seeds = false;
            seeds.insert(seed);
        }
        files += other.files;
        convoy = std::max(convoy, other.convoy);
        parsed = parsed && other.parsed;
        new_seeds = new_seeds && other.new_seeds;
    }
};

FourthCoverage fourth_sequence(const Sequence& sequence, const std::set<long>& earlier_seeds) {
    FourthCoverage out;
    out.files = 1;
    long seed = long(sequence.seed);
    out.new_seeds = seed >= 401 && seed <= 499 && !earlier_seeds.count(seed);
    out.seeds.insert(seed);
    Renderer renderer(sequence);
    bool wet = sequence.road == "wet";
    std::string light = light_name(sequence.light);
    std::string label = wet ? "wet " + light : sequence.road;
    std::vector<int> both(size_t(sequence.frames), 0);
    for (CameraId id : {CameraId::front, CameraId::rear}) {
        if (!renderer.has(id)) continue;
        bool front = id == CameraId::front;
        std::string suffix = " " + light + " " + camera_name(id);
        ++out.sequences[label + " " + camera_name(id)];
        std::map<int, std::set<LightKind>> kinds;  // by vehicle
        double first_foot[16] = {}, last_foot[16] = {};
        bool during = false;
        for (int frame = 0; frame < sequence.frames; ++frame) {
            FrameTruth truth = renderer.truth(frame, id);
            int visible = 0;
            for (const MarkingTruth& m : truth.markings) visible += m.visible;
            out.visible[label + " " + camera_name(id)] += visible > 0;

            // A lane change counts when a marking passes under the camera while it is under way
            if (front && changing_lane(sequence, frame)) {
                for (size_t m = 0; m < truth.markings.size() && m < 16; ++m) {
                    (during ? last_foot[m] : first_foot[m]) = truth.markings[m].x.front();
                    last_foot[m] = truth.markings[m].x.front();
                }
                during = true;
            }
            if (!wet) continue;

            std::map<std::string, bool> seen;
            for (const LightTruth& l : truth.lights) {
                if (l.peak <= 1) continue;
                bool lamp = l.kind == LightKind::lamp;
                seen["lamps left"] = seen["lamps left"] || (lamp && l.side < 0);
                seen["lamps right"] = seen["lamps right"] || (lamp && l.side > 0);
                seen["lamp puddle"] = seen["lamp puddle"] || (lamp && l.puddle);
                if (lamp) continue;
                const Vehicle& vehicle = sequence.vehicles[size_t(l.vehicle)];
                kinds[l.vehicle].insert(l.kind);
                seen["vehicle puddle"] = seen["vehicle puddle"] || l.puddle;
                seen["tail"] = seen["tail"] || l.kind == LightKind::tail;
                seen["brake"] = seen["brake"] || l.kind == LightKind::brake;
                seen["oncoming"] = seen["oncoming"] || (front && vehicle.oncoming);
                bool following = !front && !vehicle.oncoming;
                int lanes = std::abs(vehicle.lane - sequence.ego_lane);
                seen["following ego"] = seen["following ego"] || (following && lanes == 0);
                seen["following adjacent"] = seen["following adjacent"] || (following && lanes == 1);
                if (following && vehicle.speed > 0) out.closing[light].insert(vehicle.speed);
                if (front || (following && lanes == 0)) both[size_t(frame)] |= front ? 1 : 2;
            }
            seen["tracks"] = sequence.track_contrast != 0;
            for (const auto& [feature, present] : seen) out.features[feature + suffix] += present;
        }
        for (const auto& [vehicle, kind] : kinds) {
            if (kind.count(LightKind::tail) && kind.count(LightKind::brake)) out.features["brake switch" + suffix] += 1;
        }
        for (size_t m = 0; during && m < sequence.markings.size() && m < 16; ++m) {
            if ((first_foot[m] < 0) != (last_foot[m] < 0)) out.lane_changes.insert(wet ? "wet" : "dry");
        }
    }
    if (wet && sequence.light != Light::day) {
        int run = 0;
        for (int flags : both) {
            run = flags == 3 ? run + 1 : 0;
            out.convoy = std::max(out.convoy, run);
        }
    }
    return out;
}

// Judged kinds as in the third set, lane changes on dry and wet roads, and every light source at day, dusk and night
bool fourth_complete(const FourthCoverage& coverage, std::string* detail) {
    bool ok = coverage.parsed && coverage.new_seeds;
    for (const char* road : {"straight", "curved", "dashed", "worn", "shadowed"}) {
        for (const char* camera : {"front", "rear"}) {
            std::string key = std::string(road) + " " + camera;
            auto sequences = coverage.sequences.find(key);
            auto visible = coverage.visible.find(key);
            int count = sequences == coverage.sequences.end() ? 0 : sequences->second;
            int frames = visible == coverage.visible.end() ? 0 : visible->second;
            if (count < 2 || frames < 20) ok = false;
            *detail += key + " " + std::to_string(frames) + "; ";
        }
    }
    for (const char* ground : {"dry", "wet"}) {
        if (!coverage.lane_changes.count(ground)) {
            ok = false;
            *detail += std::string("no lane change on a ") + ground + " road; ";
        }
    }
    const char* front_features[] = {"tail", "brake switch", "oncoming", "lamps left", "lamps right", "lamp puddle", "vehicle puddle", "tracks"};
    const char* rear_features[] = {"following ego", "following adjacent", "lamps left", "lamps right", "lamp puddle", "vehicle puddle", "tracks"};
    for (Light light : {Light::day, Light::dusk, Light::night}) {
        for (const char* camera : {"front", "rear"}) {
            std::string key = std::string("wet ") + light_name(light) + " " + camera;
            auto visible = coverage.visible.find(key);
            int frames = visible == coverage.visible.end() ? 0 : visible->second;
            if (!coverage.sequences.count(key)) ok = false;
            if (std::string(camera) == "front" && frames < 20) ok = false;
            *detail += key + " " + std::to_string(frames) + "; ";
            bool front = std::string(camera) == "front";
            for (const char* feature : front ? std::vector<const char*>(std::begin(front_features), std::end(front_features))
                                             : std::vector<const char*>(std::begin(rear_features), std::end(rear_features))) {
                auto found = coverage.features.find(std::string(feature) + " " + light_name(light) + " " + camera);
                if (found == coverage.features.end() || found->second == 0) {
                    ok = false;
                    *detail += std::string("no ") + feature + " " + light_name(light) + " " + camera + "; ";
                }
            }
        }
        auto speeds = coverage.closing.find(light_name(light));
        if (speeds == coverage.closing.end() || speeds->second.size() < 2) {
            ok = false;
            *detail += std::string("fewer than two closing speeds ") + light_name(light) + "; ";
        }
    }
    if (coverage.convoy < 16) ok = false;
    *detail += "convoy " + std::to_string(coverage.convoy) + " frames";
    return ok;
}

void test_fourth(Tally& tally, const std::string& directory, const std::vector<std::string>& earlier) {
    std::vector<std::string> files;
    if (!scene_files(directory, &files) || files.empty()) {
        tally.check(false, "fourth set: folder " + directory + " holds scene files");
        return;
    }
    std::set<long> earlier_seeds;
    bool earlier_read = true;
    for (const std::string& folder : earlier) {
        std::vector<std::string> earlier_files;
        earlier_read = earlier_read && scene_files(folder, &earlier_files) && !earlier_files.empty();
        for (const std::string& path : earlier_files) {
            try {
                earlier_seeds.insert(long(load_sequence(path).seed));
            } catch (const std::exception& error) {
                earlier_read = false;
                std::printf("  %s\n", error.what());
            }
        }
    }
    tally.check(earlier_read, "fourth set: the seeds of every earlier folder are read", format("%g seeds", double(earlier_seeds.size())));

    std::vector<Sequence> sequences;
    std::vector<FourthCoverage> covered;
    bool parsed = true;
    for (const std::string& path : files) {
        try {
            sequences.push_back(load_sequence(path));
            covered.push_back(fourth_sequence(sequences.back(), earlier_seeds));
        } catch (const std::exception& error) {
            parsed = false;
            std::printf("  %s\n", error.what());
        }
    }
    auto merge = [&](const std::function<bool(const Sequence&)>& keep) {
        FourthCoverage total;
        for (size_t i = 0; i < sequences.size(); ++i) {
            if (keep(sequences[i])) total.add(covered[i]);
        }
        return total;
    };
    FourthCoverage coverage = merge([](const Sequence&) { return true; });
    coverage.parsed = coverage.parsed && parsed;
    std::string detail;
    bool complete = fourth_complete(coverage, &detail);
    tally.check(complete, "fourth set: judged kinds, lane changes, every light source at day, dusk and night, convoy in both cameras",
                format("%g files, seeds new %g; ", double(coverage.files), coverage.new_seeds) + detail);

    // The same check on sets that lack something
    std::string ignored;
    bool night = fourth_complete(merge([](const Sequence& s) { return s.light != Light::night; }), &ignored);
    bool wet_change = fourth_complete(merge([](const Sequence& s) { return s.road != "wet" || s.change_direction == 0; }), &ignored);
    FourthCoverage reused = coverage;
    reused.add(fourth_sequence(sequences.front(), {long(sequences.front().seed)}));
    bool seeds = fourth_complete(reused, &ignored);
    FourthCoverage unbraked;
    for (size_t i = 0; i < sequences.size(); ++i) {
        Sequence copy = sequences[i];
        for (Vehicle& vehicle : copy.vehicles) vehicle.brake_on = vehicle.brake_off = -1;
        unbraked.add(copy.vehicles.size() == sequences[i].vehicles.size() && sequences[i].road == "wet" ? fourth_sequence(copy, earlier_seeds)
                                                                                                        : covered[i]);
    }
    bool brakes = fourth_complete(unbraked, &ignored);
    tally.check(!night && !wet_change && !seeds && !brakes,
                "fourth set: the coverage check sees a set without night roads, without a wet lane change, with a used seed and without brake lights",
                format("complete: %g %g %g ", night, wet_change, seeds) + format("%g", brakes));
}

// FILES AND PARSER

void test_files(Tally& tally) {
    Sequence s = plain_road();
    Renderer renderer(s);
    std::vector<Image> frames(2);
    renderer.render(0, CameraId::front, &frames[0], nullptr);
    renderer.render(1, CameraId::front, &frames[1], nullptr);
    std::string path = "scene_test_roundtrip.raw";
    write_raw(path, frames);
    std::vector<Image> back = read_raw(path);
    std::remove(path.c_str());
    tally.check(back == frames, "files: raw frames read back unchanged");

    auto rejects = [](const std::string& text) {
        try {
            parse_sequence(text, "inline");
        } catch (const Error&) {
            return true;
        }
        return false;
    };
    std::string good = "name = t\nmarking = solid 0.15\nmarking = solid 0.15\nfront = 1000 1000 640 360 1.5 2 0 0\nrear = none\n";
    tally.check(!rejects(good), "parser: a minimal scene parses");
    tally.check(rejects(good + "colour = red\n"), "parser: unknown key is rejected");
    tally.check(rejects(good + "speed = fast\n"), "parser: bad number is rejected");
    tally.check(rejects(good + "seed\n"), "parser: line without '=' is rejected");
    tally.check(rejects("name = t\nmarking = solid 0.15\nmarking = solid 0.15\nfront = 1000 1000 640 360 1.5 -1 0 0\nrear = none\n"),
                "parser: horizon below row 360 is rejected");
    tally.check(rejects("name = d\nkind = density_ramp\nfront = 1000 1000 640 360 1.5 2 0 0\n"), "parser: density scene with a pose is rejected");
    tally.check(rejects(good + "light = noon\n"), "parser: unknown light is rejected");
    tally.check(rejects(good + "vehicle = 1 20 0\n"), "parser: vehicle outside the lanes is rejected");
    tally.check(rejects(good + "lamps = 40 middle 8\n"), "parser: unknown lamp side is rejected");
    tally.check(rejects(good + "wheel_tracks = 0.5\n"), "parser: wheel track contrast above 0.3 is rejected");
    tally.check(rejects(good + "light = night\ntrees = 3\n"), "parser: shadows at night are rejected");
}

void test_timing(Tally& tally) {
    Sequence s = plain_road();
    s.tree_shadows = 4;
    s.wear_speckle = 0.1;
    s.noise = 1.5;
    Renderer renderer(s);
    Image image;
    auto start = std::chrono::steady_clock::now();
    for (int frame = 0; frame < 3; ++frame) renderer.render(frame, CameraId::front, &image, nullptr);
    double ms = 1000 * std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count() / 3;
    tally.check(ms < 1500, "render: time per road frame", format("%.0f ms", ms));
}

}  // namespace

int main(int argc, char** argv) {
    std::string cases, second, third, fourth;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--cases" && i + 1 < argc) {
            cases = argv[++i];
        } else if (arg == "--second" && i + 1 < argc) {
            second = argv[++i];
        } else if (arg == "--third" && i + 1 < argc) {
            third = argv[++i];
        } else if (arg == "--fourth" && i + 1 < argc) {
            fourth = argv[++i];
        } else {
            std::fprintf(stderr, "usage: scene_test --cases DIR --second DIR --third DIR --fourth DIR\n");
            return 2;
        }
    }
    Tally tally;
    try {
        test_counter(tally);
        test_camera(tally);
        test_truth(tally);
        test_density(tally);
        test_files(tally);
        test_timing(tally);
        test_vehicle_lights(tally);
        test_lamps(tally);
        test_tracks(tally);
        test_levels(tally);
        test_busy_lights(tally);
        test_oncoming(tally);
        test_brake_lights(tally);
        test_placed_puddle(tally);
        test_lane_change_frames(tally);
        if (cases.empty()) {
            tally.check(false, "cases: no --cases folder given");
        } else {
            test_cases(tally, cases);
        }
        if (third.empty()) {
            tally.check(false, "third set: no --third folder given");
        } else {
            test_third(tally, third, cases);
        }
        if (fourth.empty() || second.empty()) {
            tally.check(false, "fourth set: no --fourth folder or no --second folder given");
        } else {
            test_fourth(tally, fourth, {cases, second, third});
        }
    } catch (const std::exception& error) {
        tally.check(false, std::string("unexpected error: ") + error.what());
    }
    std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
    return tally.failed == 0 ? 0 : 1;
}
