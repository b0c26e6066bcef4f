#include "ldw/display.hpp"

#include <fstream>
#include <stdexcept>

namespace ldw {

namespace {

bool multiply(__int128 left, __int128 right, __int128& product) {
    return !__builtin_mul_overflow(left, right, &product);
}

bool subtract(__int128 left, __int128 right, __int128& difference) {
    return !__builtin_sub_overflow(left, right, &difference);
}

struct Colour {
    uint8_t r, g, b;
};

const Colour lane_colours[lane_slots] = {{255, 255, 0}, {0, 255, 255}, {255, 0, 255}, {255, 255, 255}};
const Colour green = {0, 255, 0};
const Colour red = {255, 0, 0};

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

struct Rows {
    int64_t s1, s2, s3;
};

Rows rows_at(const Settings& front, int u, int v) {
    const int64_t x = u - display_width / 2;
    const int64_t y = v - display_height / 2;
    return {front.h11 * x + front.h12 * y + front.h13, front.h21 * x + front.h22 * y + front.h23,
            front.h31 * x + front.h32 * y + front.h33};
}

bool in_window(const Settings& front, const Rows& rows) {
    const __int128 z_u = static_cast<__int128>(rows.s2) * (int64_t(1) << front.e2) / rows.s3;
    return z_u >= front.zmin && z_u <= front.zmax;
}

// |F| <= 41 * 2^33 * S3^2
bool on_stroke(__int128 value, int64_t s3) {
    const __int128 limit = static_cast<__int128>(stroke_half_width) * (int64_t(1) << 33) * s3 * s3;
    return value <= limit && value >= -limit;
}

}  // namespace

bool display_lane_value(int64_t s1, int64_t s2, int64_t s3, int e1, int e2, const Coefficients& lane,
                        __int128& value) {
    const __int128 two_33 = static_cast<__int128>(1) << 33;
    const __int128 two_17 = static_cast<__int128>(1) << 17;
    const __int128 scale_1 = static_cast<__int128>(1) << e1;
    const __int128 scale_2 = static_cast<__int128>(1) << e2;

    __int128 first, second, third, fourth, step;

    // 2^33 S1 2^e1 S3
    if (!multiply(two_33 * s1, scale_1, step) || !multiply(step, s3, first))
        return false;

    // 2^33 c0 S3^2
    if (!multiply(two_33 * lane.c0, static_cast<__int128>(s3) * s3, second))
        return false;

    // 2^17 c1 S2 2^e2 S3
    if (!multiply(two_17 * lane.c1, static_cast<__int128>(s2) * s3, step) || !multiply(step, scale_2, third))
        return false;

    // c2 S2^2 2^(2 e2)
    if (!multiply(static_cast<__int128>(lane.c2) * s2, static_cast<__int128>(s2) * scale_2, step) ||
        !multiply(step, scale_2, fourth))
        return false;

    return subtract(first, second, step) && subtract(step, third, step) && subtract(step, fourth, value);
}

bool display_lane_hit(const Settings& front, const Coefficients& lane, int u, int v, bool& overflow) {
    overflow = false;
    if (v < display_height / 2)
        return false;
    const Rows rows = rows_at(front, u, v);
    if (rows.s3 <= 0 || !in_window(front, rows))
        return false;
    __int128 value = 0;
    if (!display_lane_value(rows.s1, rows.s2, rows.s3, front.e1, front.e2, lane, value)) {
        overflow = true;
        return false;
    }
    return on_stroke(value, rows.s3);
}

DisplayImage render_display(const Settings& front, const ResultBlock& front_result, const ResultBlock& rear_result,
                            uint32_t control) {
    DisplayImage image;
    image.rgb.assign(static_cast<std::size_t>(image.width) * image.height * 3, 0);

    // Lanes of the front result
    bool valid[lane_slots] = {};
    Coefficients lanes[lane_slots];
    for (int i = 0; i < lane_slots; ++i) {
        const int base = result_lane_base + 5 * i;
        valid[i] = (front_result[base] & 1u) != 0;
        lanes[i] = {static_cast<int32_t>(front_result[base + 2]), static_cast<int32_t>(front_result[base + 3]),
                    static_cast<int32_t>(front_result[base + 4])};
    }
    const bool any_lane = valid[0] || valid[1] || valid[2] || valid[3];

    if ((control & display_draw_lanes) && any_lane) {
        for (int v = display_height / 2; v < display_height; ++v) {
            for (int u = 0; u < display_width; ++u) {
                const Rows rows = rows_at(front, u, v);
                if (rows.s3 <= 0 || !in_window(front, rows))
                    continue;

                // Lanes in index order, so the lowest index wins. An overflow skips the pixel.
                for (int i = 0; i < lane_slots; ++i) {
                    if (!valid[i])
                        continue;
                    __int128 value = 0;
                    if (!display_lane_value(rows.s1, rows.s2, rows.s3, front.e1, front.e2, lanes[i], value)) {
                        ++image.skipped_pixels;
                        break;
                    }
                    if (on_stroke(value, rows.s3)) {
                        paint(image, u, v, lane_colours[i]);
                        break;
                    }
                }
            }
        }
    }

    if (control & display_draw_marks) {
        paint_mark(image, 8, (front_result[result_flags] & flag_lost) != 0);
        paint_mark(image, 32, (rear_result[result_flags] & flag_lost) != 0);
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

}  // namespace ldw

