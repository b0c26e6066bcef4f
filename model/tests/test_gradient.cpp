#include <algorithm>
#include <cmath>
#include <random>

#include "harness.hpp"

namespace {

// REFERENCE ARITHMETIC

int luma(const ldw::Frame& frame, int width, int height, int u, int v) {
    u = std::min(std::max(u, 0), width - 1);
    v = std::min(std::max(v, 0), height - 1);
    return frame[v * width + u] >> 8;
}

ldw::Sobel reference_sobel(const ldw::Frame& frame, int width, int height, int u, int v) {
    auto y = [&](int du, int dv) { return luma(frame, width, height, u + du, v + dv); };
    ldw::Sobel result;
    result.gx = (y(1, -1) + 2 * y(1, 0) + y(1, 1)) - (y(-1, -1) + 2 * y(-1, 0) + y(-1, 1));
    result.gy = (y(-1, 1) + 2 * y(0, 1) + y(1, 1)) - (y(-1, -1) + 2 * y(0, -1) + y(1, -1));
    return result;
}

int reference_luma_max(const ldw::Frame& frame, int width, int height, int u, int v) {
    int largest = 0;
    for (int dv = -1; dv <= 1; ++dv)
        for (int du = -1; du <= 1; ++du)
            largest = std::max(largest, luma(frame, width, height, u + du, v + dv));
    return largest;
}

ldw::Orientation reference_cordic(int gx, int gy, const ldw::Tables& tables) {
    if (gx < 0) {
        gx = -gx;
        gy = -gy;
    }
    int x = 4 * gx;
    int y = 4 * gy;
    int z = 0;
    for (int i = 0; i < 12; ++i) {
        const int x_shifted = x >> i;
        const int y_shifted = y >> i;
        if (y >= 0) {
            x += y_shifted;
            y -= x_shifted;
            z += tables.cordic_atan[i];
        } else {
            x -= y_shifted;
            y += x_shifted;
            z -= tables.cordic_atan[i];
        }
    }
    ldw::Orientation result;
    result.magnitude = x >> 2;
    result.theta = (z + 8) >> 4;
    if (result.theta >= 512)
        result.theta -= 1024;
    else if (result.theta < -512)
        result.theta += 1024;
    return result;
}

// Luma in bits 15:8, chroma noise in 7:0 that every stage must ignore
ldw::Frame make_frame(const std::vector<std::vector<int>>& rows) {
    ldw::Frame frame;
    int noise = 0x5a;
    for (const auto& row : rows)
        for (int value : row) {
            frame.push_back(static_cast<uint16_t>(value << 8 | noise));
            noise = (noise * 37 + 11) & 0xff;
        }
    return frame;
}

ldw::Frame random_frame(std::mt19937& random, int width, int height) {
    std::vector<std::vector<int>> rows(height, std::vector<int>(width));
    std::uniform_int_distribution<int> value(0, 255);
    for (auto& row : rows)
        for (int& pixel : row)
            pixel = value(random);
    return make_frame(rows);
}

std::vector<ldw::Point> reference_points(const ldw::Frame& frame, const ldw::Settings& settings,
                                         const ldw::Tables& tables) {
    std::vector<ldw::Point> points;
    for (int v = 0; v < settings.height; ++v) {
        const int y = v - settings.height / 2;
        if (y < 0)
            continue;
        for (int u = 0; u < settings.width; ++u) {
            const ldw::Sobel sobel = reference_sobel(frame, settings.width, settings.height, u, v);
            const ldw::Orientation orientation = reference_cordic(sobel.gx, sobel.gy, tables);
            if (orientation.magnitude >= settings.mag_min &&
                reference_luma_max(frame, settings.width, settings.height, u, v) >= settings.luma_min)
                points.push_back({u - settings.width / 2, y, orientation.theta});
        }
    }
    return points;
}

int rounded(double value) { return static_cast<int>(std::llround(value)); }

}  // namespace

// TABLES

MTEST(tables, cordic_atan) {
    for (int i = 0; i < 12; ++i)
        EXPECT_EQ(context.tables.cordic_atan[i], rounded(16384.0 * std::atan(std::ldexp(1.0, -i)) / M_PI));
}

MTEST(tables, trig) {
    for (int theta = -512; theta < 512; ++theta) {
        const mtest::Scope scope(mtest::format("theta %d", theta));
        EXPECT_EQ(context.tables.sin_at(theta), rounded(4096.0 * std::sin(theta * M_PI / 1024.0)));
        EXPECT_EQ(context.tables.cos_at(theta), rounded(4096.0 * std::cos(theta * M_PI / 1024.0)));
    }
}

MTEST(tables, heading) {
    for (int b = 0; b < 32; ++b)
        EXPECT_EQ(context.tables.heading_tan[b], rounded(16384.0 * std::tan((b - 15.5) * 1.25 * M_PI / 180.0)));
    for (int j = 0; j <= 36; ++j)
        EXPECT_EQ(context.tables.heading_edge[j], rounded(16384.0 * std::tan((j - 18) * 1.25 * M_PI / 180.0)));
    EXPECT_EQ(context.tables.heading_tan[0], -5762);
    EXPECT_EQ(context.tables.heading_tan[31], 5762);
}

MTEST(tables, irls_weight) {
    EXPECT_EQ(context.tables.irls_weight[0], 255);
    EXPECT_EQ(context.tables.irls_weight[63], 0);
    for (int q = 1; q < 64; ++q)
        EXPECT_TRUE(context.tables.irls_weight[q] <= context.tables.irls_weight[q - 1]);
    for (int q = 0; q < 63; ++q)
        EXPECT_TRUE(context.tables.irls_weight[q] > 0);
}

MTEST(tables, missing_folder_throws) {
    bool thrown = false;
    try {
        ldw::Tables::load("/nonexistent/tables");
    } catch (const std::runtime_error&) {
        thrown = true;
    }
    EXPECT_TRUE(thrown);
}

// SOBEL

MTEST(gradient, sobel_corners_3x3) {
    const ldw::Frame frame = make_frame({{10, 20, 30}, {40, 50, 60}, {70, 80, 90}});
    struct Expected {
        int u, v, gx, gy, largest;
    };
    const Expected cases[] = {
        {0, 0, 40, 120, 50}, {1, 1, 80, 240, 90}, {2, 2, 40, 120, 90}, {2, 0, 40, 120, 60}, {0, 2, 40, 120, 80},
    };
    for (const Expected& expected : cases) {
        const mtest::Scope scope(mtest::format("(%d, %d)", expected.u, expected.v));
        const ldw::Sobel sobel = ldw::sobel(frame, 3, 3, expected.u, expected.v);
        EXPECT_EQ(sobel.gx, expected.gx);
        EXPECT_EQ(sobel.gy, expected.gy);
        EXPECT_EQ(ldw::luma_max(frame, 3, 3, expected.u, expected.v), expected.largest);
    }
}

MTEST(gradient, sobel_full_scale) {
    // Bright column 2 of five, rows replicated above and below
    std::vector<std::vector<int>> rows(4, {0, 0, 255, 0, 0});
    const ldw::Frame frame = make_frame(rows);
    for (int v = 0; v < 4; ++v) {
        const mtest::Scope scope(mtest::format("row %d", v));
        EXPECT_EQ(ldw::sobel(frame, 5, 4, 1, v).gx, 1020);
        EXPECT_EQ(ldw::sobel(frame, 5, 4, 3, v).gx, -1020);
        EXPECT_EQ(ldw::sobel(frame, 5, 4, 2, v).gx, 0);
        EXPECT_EQ(ldw::sobel(frame, 5, 4, 1, v).gy, 0);
        EXPECT_EQ(ldw::luma_max(frame, 5, 4, 0, v), 0);
        EXPECT_EQ(ldw::luma_max(frame, 5, 4, 1, v), 255);
    }

    // Bright bottom row: the replicated border keeps gy at full scale on that row too
    const ldw::Frame bottom = make_frame({{0, 0, 0}, {0, 0, 0}, {255, 255, 255}});
    EXPECT_EQ(ldw::sobel(bottom, 3, 3, 1, 1).gy, 1020);
    EXPECT_EQ(ldw::sobel(bottom, 3, 3, 0, 1).gy, 1020);
    EXPECT_EQ(ldw::sobel(bottom, 3, 3, 1, 2).gy, 1020);
    EXPECT_EQ(ldw::sobel(bottom, 3, 3, 1, 0).gy, 0);
}

MTEST(gradient, sobel_random_images) {
    std::mt19937 random(3);
    const int sizes[][2] = {{1, 1}, {1, 6}, {6, 1}, {2, 3}, {7, 5}, {16, 9}};
    for (const auto& size : sizes) {
        const int width = size[0];
        const int height = size[1];
        const ldw::Frame frame = random_frame(random, width, height);
        for (int v = 0; v < height; ++v)
            for (int u = 0; u < width; ++u) {
                const mtest::Scope scope(mtest::format("%dx%d at (%d, %d)", width, height, u, v));
                const ldw::Sobel expected = reference_sobel(frame, width, height, u, v);
                const ldw::Sobel actual = ldw::sobel(frame, width, height, u, v);
                EXPECT_EQ(actual.gx, expected.gx);
                EXPECT_EQ(actual.gy, expected.gy);
                EXPECT_EQ(ldw::luma_max(frame, width, height, u, v), reference_luma_max(frame, width, height, u, v));
            }
    }
}

MTEST(gradient, planes) {
    std::mt19937 random(4);
    const int width = 9;
    const int height = 6;
    const ldw::Frame frame = random_frame(random, width, height);
    const ldw::GradientImage image = ldw::gradient(frame, width, height, context.tables);
    EXPECT_EQ(image.width, width);
    EXPECT_EQ(image.height, height);
    const size_t size = width * height;
    if (!EXPECT_EQ(image.gx.size(), size) || !EXPECT_EQ(image.theta.size(), size) ||
        !EXPECT_EQ(image.magnitude.size(), size) || !EXPECT_EQ(image.luma_max.size(), size) ||
        !EXPECT_EQ(image.gy.size(), size))
        return;
    for (int v = 0; v < height; ++v)
        for (int u = 0; u < width; ++u) {
            const mtest::Scope scope(mtest::format("(%d, %d)", u, v));
            const int index = v * width + u;
            const ldw::Sobel sobel = reference_sobel(frame, width, height, u, v);
            const ldw::Orientation orientation = reference_cordic(sobel.gx, sobel.gy, context.tables);
            EXPECT_EQ(image.gx[index], sobel.gx);
            EXPECT_EQ(image.gy[index], sobel.gy);
            EXPECT_EQ(image.magnitude[index], orientation.magnitude);
            EXPECT_EQ(image.theta[index], orientation.theta);
            EXPECT_EQ(image.luma_max[index], reference_luma_max(frame, width, height, u, v));
        }
}

// CORDIC

MTEST(cordic, hand_cases) {
    struct Expected {
        int gx, gy, magnitude, theta;
    };
    const Expected cases[] = {
        {100, 0, 165, 0},        // +x axis, z ends at -2
        {-100, 0, 165, 0},       // folded onto +x
        {1020, 0, 1680, 0},
        {100, 100, 233, 256},    // diagonals at +-45 degrees
        {100, -100, 233, -256},
        {-100, 100, 233, -256},  // folded to (100, -100)
        {-100, -100, 233, 256},
        {1020, 1020, 2375, 256}, // largest magnitude
        {-1020, -1020, 2375, 256},
        {0, 100, 165, -511},     // gx = 0, gy > 0: theta 513 wraps
        {0, 1020, 1679, -512},   // theta 512 wraps to -512
        {0, -100, 165, -512},    // gx = 0, gy < 0: -512 stays
        {0, -1020, 1680, -512},
        {-1, -1000, 1646, -512}, // folded to (1, 1000), 512 wraps
        {1, -1000, 1647, -512},
        {3, -1000, 1647, -511},
        {-3, 1000, 1647, -511},
        {1, 0, 4, -56},          // rounding of the scaled integers
        {0, 0, 0, -456},         // every step takes the y >= 0 branch, z = 9090
    };
    for (const Expected& expected : cases) {
        const mtest::Scope scope(mtest::format("(%d, %d)", expected.gx, expected.gy));
        const ldw::Orientation actual = ldw::cordic(expected.gx, expected.gy, context.tables);
        EXPECT_EQ(actual.magnitude, expected.magnitude);
        EXPECT_EQ(actual.theta, expected.theta);
    }
}

MTEST(cordic, full_range) {
    int mismatches = 0;
    for (int gx = -1020; gx <= 1020; ++gx)
        for (int gy = -1020; gy <= 1020; ++gy) {
            const ldw::Orientation expected = reference_cordic(gx, gy, context.tables);
            const ldw::Orientation actual = ldw::cordic(gx, gy, context.tables);
            if (actual.magnitude == expected.magnitude && actual.theta == expected.theta)
                continue;
            if (++mismatches <= 4) {
                const mtest::Scope scope(mtest::format("(%d, %d)", gx, gy));
                EXPECT_EQ(actual.magnitude, expected.magnitude);
                EXPECT_EQ(actual.theta, expected.theta);
            }
        }
    EXPECT_EQ(mismatches, 0);
}

// MARKING POINTS

MTEST(points, thresholds_at_edges) {
    std::mt19937 random(21);
    ldw::Settings settings;
    settings.width = 12;
    settings.height = 8;
    const ldw::Frame frame = random_frame(random, settings.width, settings.height);

    // Pixel (u 5, v 5) is in the region, y = 1
    const ldw::Sobel sobel = reference_sobel(frame, settings.width, settings.height, 5, 5);
    const int magnitude = reference_cordic(sobel.gx, sobel.gy, context.tables).magnitude;
    const int largest = reference_luma_max(frame, settings.width, settings.height, 5, 5);
    const ldw::Point probe{-1, 1, reference_cordic(sobel.gx, sobel.gy, context.tables).theta};
    auto contains = [&](const std::vector<ldw::Point>& points) {
        return std::find(points.begin(), points.end(), probe) != points.end();
    };

    settings.luma_min = 0;
    for (int threshold : {magnitude - 1, magnitude, magnitude + 1}) {
        const mtest::Scope scope(mtest::format("MAG_MIN %d (m = %d)", threshold, magnitude));
        settings.mag_min = threshold;
        const std::vector<ldw::Point> points = ldw::marking_points(frame, settings, context.tables);
        EXPECT_EQ(points, reference_points(frame, settings, context.tables));
        EXPECT_EQ(contains(points), threshold <= magnitude);
    }

    settings.mag_min = 0;
    for (int threshold : {largest - 1, largest, largest + 1}) {
        const mtest::Scope scope(mtest::format("LUMA_MIN %d (luma max = %d)", threshold, largest));
        settings.luma_min = threshold;
        const std::vector<ldw::Point> points = ldw::marking_points(frame, settings, context.tables);
        EXPECT_EQ(points, reference_points(frame, settings, context.tables));
        EXPECT_EQ(contains(points), threshold <= largest);
    }
}

MTEST(points, region_rows_only) {
    std::mt19937 random(22);
    ldw::Settings settings;
    settings.width = 12;
    settings.height = 8;
    settings.mag_min = 0;
    settings.luma_min = 0;
    const ldw::Frame frame = random_frame(random, settings.width, settings.height);
    const std::vector<ldw::Point> points = ldw::marking_points(frame, settings, context.tables);
    EXPECT_EQ(points.size(), size_t(12 * 4));
    EXPECT_EQ(points, reference_points(frame, settings, context.tables));
    if (!points.empty()) {
        EXPECT_EQ(points.front().x, -6);
        EXPECT_EQ(points.front().y, 0);
        EXPECT_EQ(points.back().x, 5);
        EXPECT_EQ(points.back().y, 3);
    }
}

MTEST(points, stripe_above_and_below) {
    // A bright stripe over the whole height gives points only in the lower half
    ldw::Settings settings;
    settings.width = 16;
    settings.height = 10;
    std::vector<std::vector<int>> rows(10, std::vector<int>(16, 20));
    for (auto& row : rows)
        row[7] = row[8] = 220;
    const ldw::Frame frame = make_frame(rows);
    const std::vector<ldw::Point> points = ldw::marking_points(frame, settings, context.tables);
    const std::vector<ldw::Point> expected = reference_points(frame, settings, context.tables);
    EXPECT_EQ(points, expected);
    EXPECT_EQ(expected.size(), size_t(4 * 5));
    for (const ldw::Point& point : points)
        EXPECT_TRUE(point.y >= 0 && point.y < 5);
}
