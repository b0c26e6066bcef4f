#include "ldw/settings.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace ldw {

namespace {

uint32_t field(uint32_t word, int low, int width) { return (word >> low) & ((1u << width) - 1); }

int32_t signed_field(uint32_t word, int low, int width) {
    const uint32_t value = field(word, low, width);
    const uint32_t sign = 1u << (width - 1);
    return static_cast<int32_t>(value ^ sign) - static_cast<int32_t>(sign);
}

uint32_t pack(int64_t value, int low, int width) {
    return (static_cast<uint32_t>(value) & ((1u << width) - 1)) << low;
}

}  // namespace

Settings settings_from_words(const SettingsWords& words) {
    Settings s;
    s.width = static_cast<int>(field(words[0], 0, 11));
    s.height = static_cast<int>(field(words[0], 16, 11));
    s.line_length = static_cast<int>(field(words[1], 0, 12));
    s.frame_lines = static_cast<int>(field(words[1], 16, 12));
    s.mag_min = static_cast<int>(field(words[2], 0, 12));
    s.luma_min = static_cast<int>(field(words[2], 16, 8));
    s.stripe_all = static_cast<int>(field(words[2], 24, 1));

    int* homography[9] = {&s.h11, &s.h12, &s.h13, &s.h21, &s.h22, &s.h23, &s.h31, &s.h32, &s.h33};
    for (int i = 0; i < 9; ++i)
        *homography[i] = signed_field(words[3 + i], 0, 18);

    s.e1 = static_cast<int>(field(words[12], 0, 5));
    s.e2 = static_cast<int>(field(words[12], 8, 5));
    s.zmin = signed_field(words[13], 0, 16);
    s.zmax = signed_field(words[13], 16, 16);
    s.peak_threshold = static_cast<int>(field(words[14], 0, 18));
    s.band_half = static_cast<int>(field(words[15], 0, 16));
    s.match_dist = static_cast<int>(field(words[15], 16, 16));
    s.fit_passes = static_cast<int>(field(words[16], 0, 4));
    s.weight_shift = static_cast<int>(field(words[16], 4, 4));
    s.fit_min_points = static_cast<int>(field(words[16], 8, 12));
    s.cell_shift = static_cast<int>(field(words[16], 24, 4));
    s.foot_radius = static_cast<int>(field(words[16], 28, 4));
    s.stripe_base = static_cast<int>(field(words[17], 0, 16));
    s.stripe_slope = static_cast<int>(field(words[17], 16, 16));
    return s;
}

SettingsWords settings_to_words(const Settings& s) {
    SettingsWords words{};
    words[0] = pack(s.width, 0, 11) | pack(s.height, 16, 11);
    words[1] = pack(s.line_length, 0, 12) | pack(s.frame_lines, 16, 12);
    words[2] = pack(s.mag_min, 0, 12) | pack(s.luma_min, 16, 8) | pack(s.stripe_all, 24, 1);

    const int homography[9] = {s.h11, s.h12, s.h13, s.h21, s.h22, s.h23, s.h31, s.h32, s.h33};
    for (int i = 0; i < 9; ++i)
        words[3 + i] = pack(homography[i], 0, 18);

    words[12] = pack(s.e1, 0, 5) | pack(s.e2, 8, 5);
    words[13] = pack(s.zmin, 0, 16) | pack(s.zmax, 16, 16);
    words[14] = pack(s.peak_threshold, 0, 18);
    words[15] = pack(s.band_half, 0, 16) | pack(s.match_dist, 16, 16);
    words[16] = pack(s.fit_passes, 0, 4) | pack(s.weight_shift, 4, 4) | pack(s.fit_min_points, 8, 12) |
                pack(s.cell_shift, 24, 4) | pack(s.foot_radius, 28, 4);
    words[17] = pack(s.stripe_base, 0, 16) | pack(s.stripe_slope, 16, 16);
    return words;
}

std::string settings_problems(const Settings& s) {
    std::ostringstream problems;
    if (s.e1 > 18 || s.e2 > 18)
        problems << "row shifts above 18; ";
    if (s.zmin < -4096 || s.zmax > 16383 || s.zmin >= s.zmax)
        problems << "Z window outside -4096 <= ZMIN < ZMAX <= 16383; ";
    if (s.width < 2 || s.height < 2)
        problems << "active size below 2 x 2; ";
    if (s.stripe_base < 0 || s.stripe_base > 65535 || s.stripe_slope < 0 || s.stripe_slope > 65535)
        problems << "STRIPE field outside 0 .. 65535; ";
    if (s.cell_shift > 13)
        problems << "CELL_SHIFT above 13; ";
    return problems.str();
}

// CONTROLLER RULES

void set_stripe_reach(Settings& s, double metres) {
    // Lateral pixels per metre at x = 0, zero where the row sees no road
    auto pixels_per_metre = [&](int y) {
        const double s1 = double(s.h12) * y + s.h13;
        const double s3 = double(s.h32) * y + s.h33;
        const double units_per_pixel = std::ldexp(double(s.h11) * s3 - double(s.h31) * s1, s.e1) / (s3 * s3);
        return s3 > 0 && units_per_pixel != 0 ? 512 / std::fabs(units_per_pixel) : 0.0;
    };
    auto field_value = [](double value) {
        return static_cast<int>(std::min<long long>(std::max<long long>(std::llround(value), 0), 65535));
    };

    const int last = s.height - 1 - s.height / 2;
    const double first = pixels_per_metre(0);
    s.stripe_base = field_value(256 * metres * first);
    s.stripe_slope = last > 0 ? field_value(256 * metres * (pixels_per_metre(last) - first) / last) : 0;
}

// TEXT FORM

namespace {

struct Key {
    const char* name;
    int Settings::*member;
    int width;
    bool is_signed;
};

const Key keys[] = {
    {"width", &Settings::width, 11, false},
    {"height", &Settings::height, 11, false},
    {"line_length", &Settings::line_length, 12, false},
    {"frame_lines", &Settings::frame_lines, 12, false},
    {"mag_min", &Settings::mag_min, 12, false},
    {"luma_min", &Settings::luma_min, 8, false},
    {"stripe_all", &Settings::stripe_all, 1, false},
    {"h11", &Settings::h11, 18, true},
    {"h12", &Settings::h12, 18, true},
    {"h13", &Settings::h13, 18, true},
    {"h21", &Settings::h21, 18, true},
    {"h22", &Settings::h22, 18, true},
    {"h23", &Settings::h23, 18, true},
    {"h31", &Settings::h31, 18, true},
    {"h32", &Settings::h32, 18, true},
    {"h33", &Settings::h33, 18, true},
    {"e1", &Settings::e1, 5, false},
    {"e2", &Settings::e2, 5, false},
    {"zmin", &Settings::zmin, 16, true},
    {"zmax", &Settings::zmax, 16, true},
    {"peak_threshold", &Settings::peak_threshold, 18, false},
    {"band_half", &Settings::band_half, 16, false},
    {"match_dist", &Settings::match_dist, 16, false},
    {"fit_passes", &Settings::fit_passes, 4, false},
    {"weight_shift", &Settings::weight_shift, 4, false},
    {"fit_min_points", &Settings::fit_min_points, 12, false},
    {"cell_shift", &Settings::cell_shift, 4, false},
    {"foot_radius", &Settings::foot_radius, 4, false},
    {"stripe_base", &Settings::stripe_base, 16, false},
    {"stripe_slope", &Settings::stripe_slope, 16, false},
};

std::string trim(const std::string& text) {
    const auto first = text.find_first_not_of(" \t\r");
    if (first == std::string::npos)
        return "";
    const auto last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

}  // namespace

Settings parse_settings(const std::string& text, const std::string& source) {
    Settings settings;
    std::istringstream input(text);
    std::string line;
    int line_number = 0;
    while (std::getline(input, line)) {
        ++line_number;
        const std::string where = source + ":" + std::to_string(line_number) + ": ";
        line = trim(line.substr(0, line.find('#')));
        if (line.empty())
            continue;

        const auto equals = line.find('=');
        if (equals == std::string::npos)
            throw std::runtime_error(where + "expected key = value");
        const std::string name = trim(line.substr(0, equals));
        const std::string value_text = trim(line.substr(equals + 1));

        const Key* key = nullptr;
        for (const Key& candidate : keys)
            if (name == candidate.name)
                key = &candidate;
        if (!key)
            throw std::runtime_error(where + "unknown key " + name);

        long long value = 0;
        std::size_t used = 0;
        try {
            value = std::stoll(value_text, &used, 0);
        } catch (const std::exception&) {
            used = 0;
        }
        if (used == 0 || used != value_text.size())
            throw std::runtime_error(where + "bad value " + value_text);

        const long long low = key->is_signed ? -(1ll << (key->width - 1)) : 0;
        const long long high = key->is_signed ? (1ll << (key->width - 1)) - 1 : (1ll << key->width) - 1;
        if (value < low || value > high)
            throw std::runtime_error(where + name + " does not fit " + std::to_string(key->width) + " bits");
        settings.*(key->member) = static_cast<int>(value);
    }
    return settings;
}

Settings read_settings_file(const std::string& path) {
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot open settings file " + path);
    std::ostringstream text;
    text << input.rdbuf();
    return parse_settings(text.str(), path);
}

std::string settings_to_text(const Settings& settings) {
    std::ostringstream text;
    for (const Key& key : keys)
        text << key.name << " = " << settings.*(key.member) << "\n";
    return text.str();
}

}  // namespace ldw
