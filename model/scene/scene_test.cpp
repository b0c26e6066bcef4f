#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <dirent.h>
#include <map>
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

void test_cases(Tally& tally, const std::string& directory) {
    DIR* folder = opendir(directory.c_str());
    if (!folder) {
        tally.check(false, "cases: folder " + directory + " can be read");
        return;
    }
    std::vector<std::string> files;
    while (dirent* entry = readdir(folder)) {
        std::string name = entry->d_name;
        if (name.size() > 4 && name.substr(name.size() - 4) == ".txt") files.push_back(directory + "/" + name);
    }
    closedir(folder);
    std::sort(files.begin(), files.end());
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
    std::string cases;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--cases" && i + 1 < argc) {
            cases = argv[++i];
        } else {
            std::fprintf(stderr, "usage: scene_test --cases DIR\n");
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
        if (cases.empty()) {
            tally.check(false, "cases: no --cases folder given");
        } else {
            test_cases(tally, cases);
        }
    } catch (const std::exception& error) {
        tally.check(false, std::string("unexpected error: ") + error.what());
    }
    std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
    return tally.failed == 0 ? 0 : 1;
}
