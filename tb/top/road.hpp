#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "ldw/gradient.hpp"
#include "ldw/settings.hpp"
#include "scene.hpp"

namespace tb {

// Frames first .. first + count - 1 of a road drawn with a change
struct RoadEvent {
    int first = 0;
    int count = 0;
    double near_gap = 0;   // no paint nearer than this, metres
    double turn = 0;       // heading added about the pivot
    double bend = 0;       // c2 added about the pivot, 1/m
    double pivot = 10;     // metres
    int marking = all_markings;   // the one marking changed, -1 .. 2 from left to right

    static constexpr int all_markings = 99;
};

// Bright band along the view, as a light's reflection on a wet road
struct Reflection {
    double x = 0;          // centre, metres right of the ego lane centre
    double width = 0.5;
    int luma = 230;
};

// Road drawn for short frames. The scene renderer draws 1280 x 720 only.
struct Road {
    std::string kind = "straight";   // straight, curved, dashed, dense, flat, speckle (black)
    double lane_width = 3.6;         // metres
    double marking_width = 0.15;
    double lateral = 0;              // ego position right of the lane centre, metres
    double lateral_step = 0.01;      // per frame
    double curvature = 0;            // c2 of the lane model, 1/m
    double heading = 0;              // c1
    int asphalt = 90;
    int paint = 220;
    int noise = 3;                   // peak luma noise
    double speckle = 0;              // share of region pixels drawn at luma 128 .. 255
    uint64_t seed = 1;
    std::vector<RoadEvent> events;
    std::vector<Reflection> reflections;
};

// Events and reflections in text form, "first count near_gap turn bend pivot [marking]" and
// "x width luma" separated by commas
std::vector<RoadEvent> parse_events(const std::string& text);
std::vector<Reflection> parse_reflections(const std::string& text);

// Pinhole camera whose region rows see the road from about 4 m to 40 m
scene::Camera short_camera(int width, int height, double height_m, double yaw);

// Lateral position of a marking's centre at z, and whether it carries paint there
double marking_position(const Road& road, int frame, int marking, double z);
bool marking_painted(const Road& road, int frame, int marking, double z);

ldw::Frame render_road(const Road& road, const scene::Camera& camera, int width, int height, int frame);

// Homography rows and shifts of the camera in register form
void load_homography(ldw::Settings& settings, const scene::Camera& camera);

}  // namespace tb
