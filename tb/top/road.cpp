#include "road.hpp"

#include <algorithm>
#include <cmath>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

uint64_t mix(uint64_t value) {
    value ^= value >> 33;
    value *= 0xff51afd7ed558ccdULL;
    value ^= value >> 33;
    value *= 0xc4ceb9fe1a85ec53ULL;
    value ^= value >> 33;
    return value;
}

// Lateral position of the ego lane centre at z, before the ego offset, as seen by one marking
double lane_centre(const Road& road, int frame, double z, int marking) {
    double along = z - 10;
    double centre = road.heading * along + road.curvature * along * along;
    for (const RoadEvent& event : road.events) {
        if (frame < event.first || frame >= event.first + event.count) continue;
        if (event.marking != RoadEvent::all_markings && event.marking != marking) continue;
        double from_pivot = z - event.pivot;
        centre += event.turn * from_pivot + event.bend * from_pivot * from_pivot;
    }
    return centre;
}

// Markings one lane width apart, the ego lane between markings 0 and 1
bool on_paint(const Road& road, int frame, double x, double z) {
    for (int marking = -1; marking <= 2; ++marking) {
        if (!marking_painted(road, frame, marking, z)) continue;
        if (std::fabs(x - marking_position(road, frame, marking, z)) <= road.marking_width / 2) return true;
    }
    return false;
}

int reflection_luma(const Road& road, int frame, double x, double z) {
    double centre = lane_centre(road, frame, z, RoadEvent::all_markings) - road.lateral - road.lateral_step * frame;
    for (const Reflection& band : road.reflections) {
        if (std::fabs(x - band.x - centre) <= band.width / 2) return band.luma;
    }
    return -1;
}

std::vector<std::vector<double>> number_groups(const std::string& text, size_t size, size_t most, const char* what) {
    std::vector<std::vector<double>> groups;
    std::stringstream list(text);
    std::string item;
    while (std::getline(list, item, ',')) {
        std::stringstream fields(item);
        std::vector<double> values;
        double value = 0;
        while (fields >> value) values.push_back(value);
        if (!fields.eof() || values.size() < size || values.size() > most)
            throw std::runtime_error(std::string(what) + " '" + item + "' is not " + std::to_string(size) +
                                     (most > size ? " or " + std::to_string(most) : std::string()) + " numbers");
        groups.push_back(values);
    }
    return groups;
}

}  // namespace

std::vector<RoadEvent> parse_events(const std::string& text) {
    std::vector<RoadEvent> events;
    for (const auto& values : number_groups(text, 6, 7, "road event")) {
        RoadEvent event;
        event.first = int(values[0]);
        event.count = int(values[1]);
        event.near_gap = values[2];
        event.turn = values[3];
        event.bend = values[4];
        event.pivot = values[5];
        if (values.size() == 7) {
            event.marking = int(values[6]);
            if (event.marking < -1 || event.marking > 2 || values[6] != event.marking)
                throw std::runtime_error("road event marking " + std::to_string(values[6]) + " is not -1, 0, 1 or 2");
        }
        events.push_back(event);
    }
    return events;
}

std::vector<Reflection> parse_reflections(const std::string& text) {
    std::vector<Reflection> bands;
    for (const auto& values : number_groups(text, 3, 3, "reflection")) bands.push_back({values[0], values[1], int(values[2])});
    return bands;
}

double marking_position(const Road& road, int frame, int marking, double z) {
    double offset = road.lateral + road.lateral_step * frame;
    return (marking - 0.5) * road.lane_width - offset + lane_centre(road, frame, z, marking);
}

bool marking_painted(const Road& road, int frame, int marking, double z) {
    for (const RoadEvent& event : road.events) {
        if (frame < event.first || frame >= event.first + event.count || z >= event.near_gap) continue;
        if (event.marking == RoadEvent::all_markings || event.marking == marking) return false;
    }

    // Dashed: 4 m of paint in every 12 m right of the ego lane's left marking, moving 1.5 m a frame
    return road.kind != "dashed" || marking < 1 || std::fmod(z + 1.5 * frame, 12.0) < 4.0;
}

scene::Camera short_camera(int width, int height, double height_m, double yaw) {
    scene::Camera camera;
    int rows = height - height / 2;
    camera.height = height_m;
    camera.pitch = std::atan(height_m / 40.0);
    double focal = (rows - 1) / std::tan(std::atan(height_m / 4.0) - camera.pitch);
    camera.fx = camera.fy = focal;
    camera.cx = scene::kWidth / 2;
    camera.cy = scene::kRegionTop;
    camera.yaw = yaw;
    (void)width;
    return camera;
}

ldw::Frame render_road(const Road& road, const scene::Camera& camera, int width, int height, int frame) {
    ldw::Frame image(size_t(width) * height);
    for (int v = 0; v < height; ++v) {
        for (int u = 0; u < width; ++u) {
            int x = u - width / 2;
            int y = v - height / 2;
            double luma = 0;

            if (road.kind == "dense") {
                // Checkerboard of 2 x 2 blocks, every region pixel an edge
                bool bright = ((u >> 1) ^ (v >> 1)) & 1;
                luma = y >= 0 ? (bright ? 230 : 40) : road.asphalt;
            } else if (road.kind == "speckle") {
                luma = 0;
            } else {
                // Four samples per pixel
                for (double dx : {-0.25, 0.25}) {
                    for (double dy : {-0.25, 0.25}) {
                        double X = 0, Z = 0;
                        if (!scene::back_project(camera, x + dx, y + dy, &X, &Z) || Z > 200) {
                            luma += 170;
                        } else if (road.kind != "flat" && on_paint(road, frame, X, Z)) {
                            luma += road.paint;
                        } else if (int band = reflection_luma(road, frame, X, Z); band >= 0) {
                            luma += band;
                        } else {
                            luma += road.asphalt;
                        }
                    }
                }
                luma /= 4;
            }

            // Bright single pixels scattered over the region
            if (road.speckle > 0 && y >= 0) {
                uint64_t spot = mix(road.seed * 0x2545f4914f6cdd1dULL + uint64_t(frame) * 7919ULL + uint64_t(v) * 65537ULL + u);
                if (double(spot % 1000000) < road.speckle * 1e6) luma = 128 + double((spot >> 32) % 128);
            }

            uint64_t hash = mix(road.seed * 0x9e3779b97f4a7c15ULL + uint64_t(frame) * 1000003ULL + uint64_t(v) * 4099 + u);
            int noise = road.noise > 0 ? int(hash % uint64_t(2 * road.noise + 1)) - road.noise : 0;
            int value = std::clamp(int(std::lround(luma)) + noise, 0, 255);
            image[size_t(v) * width + u] = uint16_t(value << 8 | 0x80);
        }
    }
    return image;
}

void load_homography(ldw::Settings& settings, const scene::Camera& camera) {
    scene::HomographyRegs regs = scene::fit_registers(camera);
    int* fields[9] = {&settings.h11, &settings.h12, &settings.h13, &settings.h21, &settings.h22,
                      &settings.h23, &settings.h31, &settings.h32, &settings.h33};
    for (int i = 0; i < 9; ++i) *fields[i] = regs.h[size_t(i)];
    settings.e1 = regs.e1;
    settings.e2 = regs.e2;
    ldw::set_stripe_reach(settings);
}

}  // namespace tb
