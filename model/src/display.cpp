#include "ldw/display.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "ldw/check.hpp"

namespace ldw {

namespace {

struct Colour {
    uint8_t r, g, b;
};

const Colour lane_colours[lane_slots] = {{255, 255, 0}, {0, 255, 255}, {255, 0, 255}, {255, 255, 255}};
const Colour green = {0, 255, 0};
const Colour red = {255, 0, 0};

__int128 power_of_two(int exponent) { return static_cast<__int128>(1) << exponent; }

bool below(__int128 value, int exponent) {
    const __int128 limit = power_of_two(exponent);
    return value < limit && value > -limit;
}

void paint(DisplayImage& image, int u, int v, const Colour& colour) {
    uint8_t* pixel = &image.rgb[(static_cast<std::size_t>(v) * image.width + u) * 3];
    pixel[0] = colour.r;
    pixel[1] = colour.g;
    pixel[2] = colour.b;
}

void paint_mark(DisplayImage& image, int left, bool lost) {
    for (int v = 8; v <= 23; ++v)
        for (int u = left; u <= left + 15; ++u)
            paint(image, u, v, lost ? red : green);
}

uint32_t field(uint32_t word, int low, int width) { return (word >> low) & ((1u << width) - 1); }

uint32_t pack(int64_t value, int low, int width) {
    return (static_cast<uint32_t>(value) & ((1u << width) - 1)) << low;
}

int32_t signed_coefficient(uint32_t word) { return static_cast<int32_t>(word << 8) >> 8; }

}  // namespace

bool operator==(const DisplaySettings& left, const DisplaySettings& right) {
    return left.control == right.control && left.width == right.width && left.height == right.height &&
           left.line_length == right.line_length && left.frame_lines == right.frame_lines &&
           left.delay == right.delay;
}

// SETTINGS

DisplayWords display_to_words(const DisplaySettings& s) {
    DisplayWords words{};
    words[0] = pack(s.control, 0, 2);
    words[1] = pack(s.width, 0, 11) | pack(s.height, 16, 11);
    words[2] = pack(s.line_length, 0, 12) | pack(s.frame_lines, 16, 12);
    words[3] = pack(s.delay, 0, 20);
    return words;
}

DisplaySettings display_from_words(const DisplayWords& words) {
    DisplaySettings s;
    s.control = field(words[0], 0, 2);
    s.width = static_cast<int>(field(words[1], 0, 11));
    s.height = static_cast<int>(field(words[1], 16, 11));
    s.line_length = static_cast<int>(field(words[2], 0, 12));
    s.frame_lines = static_cast<int>(field(words[2], 16, 12));
    s.delay = static_cast<int>(field(words[3], 0, 20));
    return s;
}

std::string display_problems(const DisplaySettings& s) {
    std::ostringstream problems;
    if (s.control > 3)
        problems << "DISPLAY has bits above 1; ";
    if (s.width < 64 || s.width > 1280 || s.width % 2)
        problems << "W_D outside 64 .. 1280 or odd; ";
    if (s.height < 128 || s.height > 720 || s.height % 2)
        problems << "H_D outside 128 .. 720 or odd; ";
    if (s.line_length < s.width + 160 || s.line_length > 4095)
        problems << "L_D outside W_D + 160 .. 4095; ";
    if (s.frame_lines < s.height + 27 || s.frame_lines > 2047)
        problems << "F_D outside H_D + 27 .. 2047; ";
    if (s.delay < s.nominal_rest() + 29 * int64_t(s.line_length) || s.delay >= (1 << 20))
        problems << "D outside (F_D - H_D + 29) L_D <= D < 2^20; ";
    return problems.str();
}

// SNAPSHOT

bool operator==(const DisplaySnapshot& left, const DisplaySnapshot& right) {
    for (int i = 0; i < lane_slots; ++i) {
        const DisplayLane& a = left.lanes[i];
        const DisplayLane& b = right.lanes[i];
        if (a.valid != b.valid || a.matched != b.matched || a.refined != b.refined || a.foot != b.foot ||
            !(a.coefficients == b.coefficients))
            return false;
    }
    return left.holds_result == right.holds_result && left.h11 == right.h11 && left.h12 == right.h12 &&
           left.h13 == right.h13 && left.h21 == right.h21 && left.h22 == right.h22 && left.h23 == right.h23 &&
           left.h31 == right.h31 && left.h32 == right.h32 && left.h33 == right.h33 && left.e1 == right.e1 &&
           left.e2 == right.e2 && left.zmin == right.zmin && left.zmax == right.zmax &&
           left.front_lost == right.front_lost && left.rear_lost == right.rear_lost;
}

DisplaySnapshot make_snapshot(const ResultBlock& front_result, const Settings& set, bool front_lost, bool rear_lost) {
    DisplaySnapshot snapshot = empty_snapshot(front_lost, rear_lost);
    snapshot.holds_result = true;
    for (int i = 0; i < lane_slots; ++i) {
        const int base = result_lane_base + 5 * i;
        snapshot.lanes[i].valid = (front_result[base] & 1u) != 0;
        snapshot.lanes[i].matched = (front_result[base] & 2u) != 0;
        snapshot.lanes[i].refined = (front_result[base] & 4u) != 0;
        snapshot.lanes[i].foot = (front_result[base] >> 31) != 0;
        snapshot.lanes[i].coefficients = {signed_coefficient(front_result[base + 2]),
                                          signed_coefficient(front_result[base + 3]),
                                          signed_coefficient(front_result[base + 4])};
    }
    snapshot.h11 = set.h11;
    snapshot.h12 = set.h12;
    snapshot.h13 = set.h13;
    snapshot.h21 = set.h21;
    snapshot.h22 = set.h22;
    snapshot.h23 = set.h23;
    snapshot.h31 = set.h31;
    snapshot.h32 = set.h32;
    snapshot.h33 = set.h33;
    snapshot.e1 = set.e1;
    snapshot.e2 = set.e2;
    snapshot.zmin = set.zmin;
    snapshot.zmax = set.zmax;
    return snapshot;
}

DisplaySnapshot empty_snapshot(bool front_lost, bool rear_lost) {
    DisplaySnapshot snapshot;
    snapshot.front_lost = front_lost;
    snapshot.rear_lost = rear_lost;
    return snapshot;
}

// LANE TEST

void display_rows(const DisplaySnapshot& p, const DisplaySettings& settings, int u, int v, int64_t& s1, int64_t& s2,
                  int64_t& s3) {
    const int64_t x = u - settings.width / 2;
    const int64_t y = v - settings.height / 2;
    LDW_CHECK(x >= -640 && x <= 640 && y >= -360 && y <= 359, "display pixel outside the centred 1280 x 720 range");
    LDW_CHECK(fits_signed(p.h11, 18) && fits_signed(p.h12, 18) && fits_signed(p.h13, 18) && fits_signed(p.h21, 18) &&
                  fits_signed(p.h22, 18) && fits_signed(p.h23, 18) && fits_signed(p.h31, 18) &&
                  fits_signed(p.h32, 18) && fits_signed(p.h33, 18),
              "homography entry wider than 18 bits");
    s1 = p.h11 * x + p.h12 * y + p.h13;
    s2 = p.h21 * x + p.h22 * y + p.h23;
    s3 = p.h31 * x + p.h32 * y + p.h33;
    LDW_CHECK(below(s1, 27) && below(s2, 27) && below(s3, 27), "display S term not below 2^27");
}

bool display_on_road(const DisplaySnapshot& p, int64_t s2, int64_t s3) {
    if (s3 <= 0)
        return false;
    LDW_CHECK(p.e2 >= 0 && p.e2 <= 18, "e2 outside 0 .. 18");
    const __int128 low = static_cast<__int128>(p.zmin) * s3;
    const __int128 middle = static_cast<__int128>(s2) * power_of_two(p.e2);
    const __int128 high = static_cast<__int128>(p.zmax) * s3;
    LDW_CHECK(fits_signed(low, 47) && fits_signed(middle, 47) && fits_signed(high, 47),
              "Z window term wider than 47 bits");
    return low <= middle && middle <= high;
}

LaneTerms display_lane_terms(const DisplaySnapshot& p, const Coefficients& lane, int64_t s1, int64_t s2, int64_t s3) {
    LDW_CHECK(p.e1 >= 0 && p.e1 <= 18 && p.e2 >= 0 && p.e2 <= 18, "row shift outside 0 .. 18");
    LDW_CHECK(fits_signed(lane.c0, 24) && fits_signed(lane.c1, 24) && fits_signed(lane.c2, 24),
              "lane coefficient wider than 24 bits");
    LaneTerms terms;
    terms.s1 = s1;
    terms.s2 = s2;
    terms.s3 = s3;

    const __int128 s1s3 = static_cast<__int128>(s1) * s3;
    const __int128 s3s3 = static_cast<__int128>(s3) * s3;
    const __int128 s2s3 = static_cast<__int128>(s2) * s3;
    const __int128 s2s2 = static_cast<__int128>(s2) * s2;
    LDW_CHECK(below(s1s3, 54) && below(s3s3, 54) && below(s2s3, 54) && below(s2s2, 54),
              "display S product not below 2^54");

    const __int128 offset = power_of_two(33 + p.e1) * s1s3;
    const __int128 constant = power_of_two(33) * lane.c0 * s3s3;
    const __int128 linear = power_of_two(17 + p.e2) * lane.c1 * s2s3;
    const __int128 square = power_of_two(2 * p.e2) * lane.c2 * s2s2;
    LDW_CHECK(below(offset, 105), "2^(33 + e1) S1 S3 not below 2^105");
    LDW_CHECK(below(constant, 110), "2^33 c0 S3^2 not below 2^110");
    LDW_CHECK(below(linear, 112), "2^(17 + e2) c1 S2 S3 not below 2^112");
    LDW_CHECK(below(square, 113), "2^(2 e2) c2 S2^2 not below 2^113");

    terms.f = offset - constant - linear - square;
    terms.b = stroke_half_width * power_of_two(33) * s3s3;
    LDW_CHECK(below(terms.f, 114), "F not below 2^114");
    LDW_CHECK(terms.b >= 0 && below(terms.b, 93), "B not below 2^93");
    LDW_CHECK(fits_signed(terms.f - terms.b, 116) && fits_signed(terms.f + terms.b, 116),
              "F - B or F + B wider than 116 bits");
    return terms;
}

int display_lane_at(const DisplaySnapshot& snapshot, const DisplaySettings& settings, int u, int v) {
    if (!(settings.control & display_draw_lanes) || !snapshot.holds_result || snapshot.front_lost)
        return -1;
    if (v < settings.height / 2)
        return -1;
    int64_t s1 = 0, s2 = 0, s3 = 0;
    display_rows(snapshot, settings, u, v, s1, s2, s3);
    if (!display_on_road(snapshot, s2, s3))
        return -1;
    for (int i = 0; i < lane_slots; ++i) {
        if (!snapshot.lanes[i].trusted())
            continue;
        const LaneTerms terms = display_lane_terms(snapshot, snapshot.lanes[i].coefficients, s1, s2, s3);
        if (terms.f >= -terms.b && terms.f <= terms.b)
            return i;
    }
    return -1;
}

DisplayImage render_display(const DisplaySnapshot& snapshot, const DisplaySettings& settings) {
    LDW_CHECK(display_problems(settings).empty(), "display settings outside the specified ranges");
    DisplayImage image;
    image.width = settings.width;
    image.height = settings.height;
    image.rgb.assign(static_cast<std::size_t>(image.width) * image.height * 3, 0);

    // LANES
    const bool any_lane = std::any_of(snapshot.lanes.begin(), snapshot.lanes.end(),
                                      [](const DisplayLane& lane) { return lane.trusted(); });
    if (any_lane) {
        for (int v = settings.height / 2; v < settings.height; ++v) {
            for (int u = 0; u < settings.width; ++u) {
                const int lane = display_lane_at(snapshot, settings, u, v);
                if (lane >= 0)
                    paint(image, u, v, lane_colours[lane]);
            }
        }
    }

    // STATUS MARKS
    if (settings.control & display_draw_marks) {
        paint_mark(image, 8, snapshot.front_lost);
        paint_mark(image, 32, snapshot.rear_lost);
    }
    return image;
}

void write_ppm(const DisplayImage& image, const std::string& path) {
    std::ofstream output(path, std::ios::binary);
    if (!output)
        throw std::runtime_error("cannot write " + path);
    output << "P6\n" << image.width << " " << image.height << "\n255\n";
    output.write(reinterpret_cast<const char*>(image.rgb.data()), static_cast<std::streamsize>(image.rgb.size()));
    if (!output)
        throw std::runtime_error("write failed on " + path);
}

// LOCK RULE

int64_t lock_error(const DisplaySettings& settings, int64_t clocks_since_event) {
    return settings.delay - clocks_since_event - settings.nominal_rest();
}

int lock_lines(const DisplaySettings& settings, bool event_seen, int64_t clocks_since_event, bool front_lost) {
    if (!event_seen || front_lost || clocks_since_event >= lock_count_limit)
        return 0;
    const int64_t error = lock_error(settings, clocks_since_event);
    const int64_t line = settings.line_length;
    if (error >= line)
        return static_cast<int>(std::min<int64_t>(error / line, lock_lengthen_limit));
    if (error >= 0)
        return 0;
    if (error >= -line)
        return -1;
    return lock_lengthen_limit;
}

}  // namespace ldw
