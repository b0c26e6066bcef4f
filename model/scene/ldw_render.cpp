#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "scene.hpp"

using namespace scene;

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: ldw_render SCENE [-o DIR] [--camera front|rear|both] [--first N] [--count N]\n"
                 "                  [--truth-only] [--points] [--time]\n");
}

const char* paint_name(Paint paint) {
    switch (paint) {
    case Paint::solid: return "solid";
    case Paint::dashed: return "dashed";
    case Paint::none: return "none";
    }
    return "?";
}

int to_int(const std::string& text) {
    size_t used = 0;
    int value = 0;
    try {
        value = std::stoi(text, &used);
    } catch (const std::exception&) {
        used = 0;
    }
    if (used == 0 || used != text.size()) {
        usage();
        std::exit(2);
    }
    return value;
}

using File = std::unique_ptr<std::FILE, int (*)(std::FILE*)>;

File open_file(const std::string& path, const char* mode) {
    File file(std::fopen(path.c_str(), mode), std::fclose);
    if (!file) throw Error("cannot write " + path);
    return file;
}

void write_sidecar(const std::string& path, const Sequence& sequence, CameraId id, const Camera& camera, int first, int count) {
    File file = open_file(path, "w");
    std::FILE* f = file.get();
    HomographyRegs regs = fit_registers(camera);
    std::fprintf(f, "format = raw uint16 little-endian, Y in bits 15:8, Cb (even u) or Cr (odd u) in bits 7:0\n");
    std::fprintf(f, "width = %d\nheight = %d\nframes = %d\nfirst_frame = %d\nfps = %g\n", kWidth, kHeight, count, first, sequence.fps);
    std::fprintf(f, "sequence = %s\ncamera = %s\n", sequence.name.c_str(), camera_name(id));
    std::fprintf(f, "intrinsics = %.6f %.6f %.6f %.6f\n", camera.fx, camera.fy, camera.cx, camera.cy);
    std::fprintf(f, "pose = %.6f %.9f %.9f %.9f\n", camera.height, camera.pitch, camera.yaw, camera.roll);
    std::fprintf(f, "h =");
    for (int32_t value : regs.h) std::fprintf(f, " %d", value);
    std::fprintf(f, "\ne1 = %d\ne2 = %d\n", regs.e1, regs.e2);
}

void write_truth(std::FILE* f, const FrameTruth& truth, const Sequence& sequence) {
    std::fprintf(f, "frame %d\n", truth.frame);
    if (sequence.kind != Kind::road) {
        const DensityTruth& d = truth.density;
        std::fprintf(f, "density %ld vanishing %.4f %.1f stripes %d\n", d.total, d.vanishing_x, d.vanishing_y, d.stripes);
        std::fprintf(f, "targets");
        for (int value : d.target) std::fprintf(f, " %d", value);
        std::fprintf(f, "\nedges_x10");
        for (double x : d.stripe_x10) std::fprintf(f, " %.4f", x);
        std::fprintf(f, "\n");
        return;
    }
    for (const MarkingTruth& m : truth.markings) {
        std::fprintf(f, "marking %d %s %.3f %s %.6f %.8f %.10e %d %d %d %d\n", m.id, paint_name(m.type), m.width,
                     m.yellow ? "yellow" : "white", m.c0, m.c1, m.c2, m.visible ? 1 : 0, m.rows, m.rows_covered, m.dashes);
        std::fprintf(f, "curve %d", m.id);
        for (int z = 4; z <= 40; z += 2) std::fprintf(f, " %.5f", m.x_at(z));
        std::fprintf(f, "\n");
    }
}

}  // namespace

int main(int argc, char** argv) {
    std::string scene_path, directory = ".", camera_choice = "both";
    int first = 0, count = -1;
    bool truth_only = false, points = false, timing = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                usage();
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "-o") {
            directory = value();
        } else if (arg == "--camera") {
            camera_choice = value();
        } else if (arg == "--first") {
            first = to_int(value());
        } else if (arg == "--count") {
            count = to_int(value());
        } else if (arg == "--truth-only") {
            truth_only = true;
        } else if (arg == "--points") {
            points = true;
        } else if (arg == "--time") {
            timing = true;
        } else if (!arg.empty() && arg[0] != '-' && scene_path.empty()) {
            scene_path = arg;
        } else {
            usage();
            return 2;
        }
    }
    if (scene_path.empty() || (camera_choice != "front" && camera_choice != "rear" && camera_choice != "both")) {
        usage();
        return 2;
    }

    try {
        Sequence sequence = load_sequence(scene_path);
        Renderer renderer(sequence);
        if (count < 0) count = sequence.frames - first;
        if (first < 0 || count < 1 || first + count > sequence.frames) throw Error("frame range outside the sequence");

        for (CameraId id : {CameraId::front, CameraId::rear}) {
            if (camera_choice != "both" && camera_choice != camera_name(id)) continue;
            if (!renderer.has(id)) continue;
            std::string stem = directory + "/" + sequence.name + "." + camera_name(id);
            write_sidecar(stem + ".txt", sequence, id, renderer.camera(id), first, count);
            File truth_file = open_file(stem + ".truth", "w");
            File raw_file(nullptr, std::fclose);
            if (!truth_only) raw_file = open_file(stem + ".raw", "wb");

            double seconds = 0;
            for (int frame = first; frame < first + count; ++frame) {
                FrameTruth truth;
                Image image;
                auto start = std::chrono::steady_clock::now();
                renderer.render(frame, id, truth_only ? nullptr : &image, &truth);
                seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
                write_truth(truth_file.get(), truth, sequence);
                if (truth_only) continue;
                append_raw(raw_file.get(), image);
                if (points) {
                    PointCount counted = count_points(image);
                    std::printf("%s %s frame %d points %ld min_point_m %d max_other_m %d\n", sequence.name.c_str(),
                                camera_name(id), frame, counted.total, counted.min_point_magnitude, counted.max_other_magnitude);
                }
            }
            if (timing) std::printf("%s %s %d frames %.1f ms per frame\n", sequence.name.c_str(), camera_name(id), count, 1000 * seconds / count);
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "ldw_render: %s\n", error.what());
        return 1;
    }
    return 0;
}
