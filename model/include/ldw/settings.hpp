#pragma once

#include <array>
#include <cstdint>
#include <string>

namespace ldw {

constexpr int settings_word_count = 18;
using SettingsWords = std::array<uint32_t, settings_word_count>;

// One camera settings block, reset values as in the register map
struct Settings {
    // GEOMETRY_ACTIVE, GEOMETRY_TOTAL
    int width = 1280;
    int height = 720;
    int line_length = 1650;
    int frame_lines = 750;

    // POINT_THRESHOLDS
    int mag_min = 200;
    int luma_min = 128;
    int stripe_all = 0;  // bright pixels must pass the stripe test as well

    // Homography, signed 18 bits
    int h11 = 0, h12 = 0, h13 = 0;
    int h21 = 0, h22 = 0, h23 = 0;
    int h31 = 0, h32 = 0, h33 = 0;

    // SHIFTS
    int e1 = 0;
    int e2 = 0;

    // Z_WINDOW, signed 16 bits
    int zmin = -3072;
    int zmax = 15360;

    // PEAK
    int peak_threshold = 40;

    // BAND
    int band_half = 205;
    int match_dist = 256;

    // FIT
    int fit_passes = 8;
    int weight_shift = 2;
    int fit_min_points = 16;
    int cell_shift = 11;
    int foot_radius = 0;  // 1/16 m, zero turns the camera-foot rule off

    // STRIPE, unsigned 16 bits each, zero turns the stripe test off
    int stripe_base = 0;
    int stripe_slope = 0;
};

// Word i is the register at settings block offset i. Fields are masked to their width.
Settings settings_from_words(const SettingsWords& words);
SettingsWords settings_to_words(const Settings& settings);

// Empty when every field lies in the range the specification allows for it
std::string settings_problems(const Settings& settings);

// STRIPE fields for the given width of road on every region row, as a controller derives them
// from the homography, geometry and e1 already in the settings
void set_stripe_reach(Settings& settings, double metres = 0.3);

// Text form: one "key = value" a line, '#' starts a comment, keys as the field names.
// Keys not given keep their reset value. Throws std::runtime_error on an unknown key or a
// value that does not fit its register field.
Settings parse_settings(const std::string& text, const std::string& source = "settings");
Settings read_settings_file(const std::string& path);
std::string settings_to_text(const Settings& settings);

}  // namespace ldw
