#include <algorithm>
#include <cmath>
#include <cstdlib>

#include "harness.hpp"

using mtest::format;
using mtest::record_failure;
using mtest::Scope;

namespace {

// SIGNED MULTI-WORD INTEGER
// Sign and magnitude in 32-bit limbs, so no product or sum of the lane test can overflow it.

class Big {
public:
    Big(int64_t value = 0) : negative_(value < 0) {
        uint64_t magnitude = value < 0 ? 0 - static_cast<uint64_t>(value) : static_cast<uint64_t>(value);
        while (magnitude) {
            limbs_.push_back(static_cast<uint32_t>(magnitude));
            magnitude >>= 32;
        }
    }

    static Big from(__int128 value) {
        Big result;
        result.negative_ = value < 0;
        unsigned __int128 magnitude = value < 0 ? 0 - static_cast<unsigned __int128>(value) : value;
        while (magnitude) {
            result.limbs_.push_back(static_cast<uint32_t>(magnitude));
            magnitude >>= 32;
        }
        return result;
    }

    static Big power_of_two(int exponent) {
        Big result;
        result.limbs_.assign(static_cast<size_t>(exponent / 32 + 1), 0);
        result.limbs_.back() = 1u << (exponent % 32);
        return result;
    }

    bool is_zero() const { return limbs_.empty(); }

    // Bits of the magnitude
    int bits() const {
        if (limbs_.empty())
            return 0;
        return 32 * static_cast<int>(limbs_.size() - 1) + (32 - __builtin_clz(limbs_.back()));
    }

    Big operator-() const {
        Big result = *this;
        result.negative_ = !negative_ && !is_zero();
        return result;
    }

    friend Big operator*(const Big& left, const Big& right) {
        Big result;
        if (left.is_zero() || right.is_zero())
            return result;
        std::vector<uint64_t> sums(left.limbs_.size() + right.limbs_.size() + 1, 0);
        for (size_t i = 0; i < left.limbs_.size(); ++i) {
            uint64_t carry = 0;
            for (size_t j = 0; j < right.limbs_.size(); ++j) {
                const uint64_t product = uint64_t(left.limbs_[i]) * right.limbs_[j] + sums[i + j] + carry;
                sums[i + j] = product & 0xffffffffu;
                carry = product >> 32;
            }
            sums[i + right.limbs_.size()] += carry;
        }
        for (uint64_t sum : sums)
            result.limbs_.push_back(static_cast<uint32_t>(sum));
        result.trim();
        result.negative_ = left.negative_ != right.negative_;
        return result;
    }

    friend Big operator+(const Big& left, const Big& right) {
        if (left.negative_ == right.negative_) {
            Big result = add_magnitudes(left, right);
            result.negative_ = left.negative_ && !result.is_zero();
            return result;
        }
        const bool left_larger = compare_magnitudes(left, right) >= 0;
        Big result = left_larger ? subtract_magnitudes(left, right) : subtract_magnitudes(right, left);
        result.negative_ = (left_larger ? left.negative_ : right.negative_) && !result.is_zero();
        return result;
    }

    friend Big operator-(const Big& left, const Big& right) { return left + (-right); }

    friend bool operator==(const Big& left, const Big& right) {
        return left.negative_ == right.negative_ && left.limbs_ == right.limbs_;
    }

    friend bool operator<=(const Big& left, const Big& right) {
        if (left.negative_ != right.negative_)
            return left.negative_;
        const int order = compare_magnitudes(left, right);
        return left.negative_ ? order >= 0 : order <= 0;
    }

private:
    void trim() {
        while (!limbs_.empty() && limbs_.back() == 0)
            limbs_.pop_back();
    }

    static int compare_magnitudes(const Big& left, const Big& right) {
        if (left.limbs_.size() != right.limbs_.size())
            return left.limbs_.size() < right.limbs_.size() ? -1 : 1;
        for (size_t i = left.limbs_.size(); i-- > 0;)
            if (left.limbs_[i] != right.limbs_[i])
                return left.limbs_[i] < right.limbs_[i] ? -1 : 1;
        return 0;
    }

    static Big add_magnitudes(const Big& left, const Big& right) {
        Big result;
        uint64_t carry = 0;
        for (size_t i = 0; i < std::max(left.limbs_.size(), right.limbs_.size()); ++i) {
            const uint64_t sum = carry + (i < left.limbs_.size() ? left.limbs_[i] : 0) +
                                 (i < right.limbs_.size() ? right.limbs_[i] : 0);
            result.limbs_.push_back(static_cast<uint32_t>(sum));
            carry = sum >> 32;
        }
        if (carry)
            result.limbs_.push_back(static_cast<uint32_t>(carry));
        result.trim();
        return result;
    }

    // left >= right in magnitude
    static Big subtract_magnitudes(const Big& left, const Big& right) {
        Big result;
        int64_t borrow = 0;
        for (size_t i = 0; i < left.limbs_.size(); ++i) {
            int64_t difference = int64_t(left.limbs_[i]) - borrow - (i < right.limbs_.size() ? right.limbs_[i] : 0);
            borrow = difference < 0;
            result.limbs_.push_back(static_cast<uint32_t>(difference + (borrow << 32)));
        }
        result.trim();
        return result;
    }

    bool negative_ = false;
    std::vector<uint32_t> limbs_;   // magnitude, least significant first
};

// Terms of the lane test written out from the specification
struct BigTerms {
    Big offset, constant, linear, square, f, b;
};

BigTerms big_terms(const ldw::DisplaySnapshot& p, const ldw::Coefficients& lane, int64_t x, int64_t y) {
    const Big s1 = Big(p.h11) * Big(x) + Big(p.h12) * Big(y) + Big(p.h13);
    const Big s2 = Big(p.h21) * Big(x) + Big(p.h22) * Big(y) + Big(p.h23);
    const Big s3 = Big(p.h31) * Big(x) + Big(p.h32) * Big(y) + Big(p.h33);
    BigTerms t;
    t.offset = Big::power_of_two(33 + p.e1) * s1 * s3;
    t.constant = Big::power_of_two(33) * Big(lane.c0) * s3 * s3;
    t.linear = Big::power_of_two(17 + p.e2) * Big(lane.c1) * s2 * s3;
    t.square = Big::power_of_two(2 * p.e2) * Big(lane.c2) * s2 * s2;
    t.f = t.offset - t.constant - t.linear - t.square;
    t.b = Big(41) * Big::power_of_two(33) * s3 * s3;
    return t;
}

bool big_on_road(const ldw::DisplaySnapshot& p, int64_t x, int64_t y) {
    const Big s2 = Big(p.h21) * Big(x) + Big(p.h22) * Big(y) + Big(p.h23);
    const Big s3 = Big(p.h31) * Big(x) + Big(p.h32) * Big(y) + Big(p.h33);
    if (s3 <= Big(0))
        return false;
    const Big middle = s2 * Big::power_of_two(p.e2);
    return Big(p.zmin) * s3 <= middle && middle <= Big(p.zmax) * s3;
}

// CI short frames
ldw::DisplaySettings short_frames() {
    ldw::DisplaySettings settings;
    settings.width = 320;
    settings.height = 128;
    settings.line_length = 480;
    settings.frame_lines = 250;
    settings.delay = 80000;
    return settings;
}

ldw::DisplaySnapshot snapshot(int h11, int h22, int h33, int e1 = 0, int e2 = 0, int zmin = -4096, int zmax = 16383) {
    ldw::DisplaySnapshot p = ldw::empty_snapshot(false, false);
    p.holds_result = true;
    p.h11 = h11;
    p.h22 = h22;
    p.h33 = h33;
    p.e1 = e1;
    p.e2 = e2;
    p.zmin = zmin;
    p.zmax = zmax;
    return p;
}

ldw::DisplayLane trusted_lane(const ldw::Coefficients& coefficients) {
    ldw::DisplayLane lane;
    lane.valid = lane.matched = lane.refined = true;
    lane.coefficients = coefficients;
    return lane;
}

// Pixel of centred (x, y) in a W_D x H_D frame
int column(const ldw::DisplaySettings& settings, int x) { return x + settings.width / 2; }
int row(const ldw::DisplaySettings& settings, int y) { return y + settings.height / 2; }

int lane_at(const ldw::DisplaySnapshot& p, const ldw::DisplaySettings& settings, int x, int y) {
    return ldw::display_lane_at(p, settings, column(settings, x), row(settings, y));
}

struct Colour {
    int r, g, b;
    bool operator==(const Colour& other) const { return r == other.r && g == other.g && b == other.b; }
};

Colour colour_at(const ldw::DisplayImage& image, int u, int v) {
    const uint8_t* pixel = &image.rgb[(static_cast<size_t>(v) * image.width + u) * 3];
    return {pixel[0], pixel[1], pixel[2]};
}

std::string describe(const Colour& value) { return format("(%d, %d, %d)", value.r, value.g, value.b); }

const Colour black{0, 0, 0}, yellow{255, 255, 0}, cyan{0, 255, 255}, magenta{255, 0, 255}, white{255, 255, 255},
    green{0, 255, 0}, red{255, 0, 0};

}  // namespace

// STROKE EDGES
// With c1 = c2 = 0, S1 = x and S3 = 1 the lane covers exactly c0 - 41 <= x <= c0 + 41.

MTEST(display, stroke_edges_offset) {
    const ldw::DisplaySettings settings = short_frames();
    ldw::DisplaySnapshot p = snapshot(1, 1, 1);
    p.lanes[0] = trusted_lane({20, 0, 0});
    for (int y : {0, 5, 63}) {
        Scope scope(format("y %d", y));
        EXPECT_EQ(lane_at(p, settings, 20 + 41, y), 0);
        EXPECT_EQ(lane_at(p, settings, 20 - 41, y), 0);
        EXPECT_EQ(lane_at(p, settings, 20 + 42, y), -1);
        EXPECT_EQ(lane_at(p, settings, 20 - 42, y), -1);
    }

    // F equals B and -B at the edges
    const ldw::LaneTerms upper = ldw::display_lane_terms(p, p.lanes[0].coefficients, 61, 5, 1);
    const ldw::LaneTerms lower = ldw::display_lane_terms(p, p.lanes[0].coefficients, -21, 5, 1);
    EXPECT_TRUE(upper.f == upper.b);
    EXPECT_TRUE(lower.f == -lower.b);
    EXPECT_TRUE(upper.b == static_cast<__int128>(41) << 33);
}

// With S1 = x, S2 = 64 y, S3 = 1, c1 = 2^10 and c2 = 2^21, F = 2^33 (x - c0 - y - y^2), so the
// lane's centre is x = c0 + y + y^2. The same holds with S3 = 3 (every row scaled by 3) and with
// e1 = e2 = 2 and S3 = 4, which exercises each term and both shifts.
MTEST(display, stroke_edges_every_term) {
    const ldw::DisplaySettings settings = short_frames();
    struct Variant {
        int h11, h22, h33, e1, e2;
    };
    for (const Variant& variant : {Variant{1, 64, 1, 0, 0}, Variant{3, 192, 3, 0, 0}, Variant{1, 64, 4, 2, 2}}) {
        Scope scope(format("h11 %d h22 %d h33 %d e1 %d e2 %d", variant.h11, variant.h22, variant.h33, variant.e1,
                           variant.e2));
        ldw::DisplaySnapshot p = snapshot(variant.h11, variant.h22, variant.h33, variant.e1, variant.e2);
        const int c0 = -100;
        p.lanes[0] = trusted_lane({c0, 1 << 10, 1 << 21});
        for (int y = 0; y <= 12; ++y) {
            Scope line(format("y %d", y));
            const int centre = c0 + y + y * y;
            EXPECT_EQ(lane_at(p, settings, centre + 41, y), 0);
            EXPECT_EQ(lane_at(p, settings, centre - 41, y), 0);
            EXPECT_EQ(lane_at(p, settings, centre, y), 0);
            EXPECT_EQ(lane_at(p, settings, centre + 42, y), -1);
            EXPECT_EQ(lane_at(p, settings, centre - 42, y), -1);

            int64_t s1 = 0, s2 = 0, s3 = 0;
            ldw::display_rows(p, settings, column(settings, centre + 41), row(settings, y), s1, s2, s3);
            const ldw::LaneTerms edge = ldw::display_lane_terms(p, p.lanes[0].coefficients, s1, s2, s3);
            EXPECT_TRUE(edge.f == edge.b);
            ldw::display_rows(p, settings, column(settings, centre - 42), row(settings, y), s1, s2, s3);
            const ldw::LaneTerms beyond = ldw::display_lane_terms(p, p.lanes[0].coefficients, s1, s2, s3);
            EXPECT_TRUE(beyond.f + beyond.b < 0);
        }
    }
}

// Z WINDOW

MTEST(display, z_window_edges) {
    const ldw::DisplaySettings settings = short_frames();
    ldw::DisplaySnapshot p = snapshot(1, 1, 1, 0, 0, 10, 40);
    p.lanes[0] = trusted_lane({0, 0, 0});
    EXPECT_EQ(lane_at(p, settings, 0, 10), 0);
    EXPECT_EQ(lane_at(p, settings, 0, 40), 0);
    EXPECT_EQ(lane_at(p, settings, 0, 9), -1);
    EXPECT_EQ(lane_at(p, settings, 0, 41), -1);

    // S2 2^e2 = 62 y / 31 against S3 = 3. trunc(62 / 3) = 20 lies inside ZMAX = 20, but the
    // multiplied-out test 62 <= 60 leaves the pixel out.
    ldw::DisplaySnapshot scaled = snapshot(3, 1, 3, 0, 1, 0, 20);
    scaled.lanes[0] = trusted_lane({0, 0, 0});
    EXPECT_EQ(lane_at(scaled, settings, 0, 30), 0);
    EXPECT_EQ(lane_at(scaled, settings, 0, 31), -1);
    EXPECT_TRUE(ldw::display_on_road(scaled, 30, 3));
    EXPECT_FALSE(ldw::display_on_road(scaled, 31, 3));

    // Lower edge the same way: 3 ZMIN = 63 against 2 S2
    scaled.zmin = 21;
    scaled.zmax = 100;
    EXPECT_EQ(lane_at(scaled, settings, 0, 32), 0);
    EXPECT_EQ(lane_at(scaled, settings, 0, 31), -1);
    EXPECT_EQ(lane_at(scaled, settings, 0, 63), 0);
}

// Pixels that pass every other test, with S3 zero or negative
MTEST(display, not_on_road_without_positive_s3) {
    const ldw::DisplaySettings settings = short_frames();

    // S3 = 0 and S2 = 0: F = B = 0 and the window holds, so only S3 > 0 keeps the lane off
    ldw::DisplaySnapshot zero = snapshot(1, 0, 0, 0, 0, -10, 10);
    zero.lanes[0] = trusted_lane({0, 0, 0});
    EXPECT_EQ(lane_at(zero, settings, 0, 0), -1);
    EXPECT_EQ(lane_at(zero, settings, 50, 30), -1);
    EXPECT_FALSE(ldw::display_on_road(zero, 0, 0));

    // S3 = -1, S2 = 0, S1 = x, lane at c0 = 7: F = -2^33 (x + 7) is zero at x = -7
    ldw::DisplaySnapshot negative = snapshot(1, 0, -1, 0, 0, -10, 10);
    negative.lanes[0] = trusted_lane({7, 0, 0});
    EXPECT_EQ(lane_at(negative, settings, -7, 5), -1);
    EXPECT_FALSE(ldw::display_on_road(negative, 0, -1));
    int64_t s1 = 0, s2 = 0, s3 = 0;
    ldw::display_rows(negative, settings, column(settings, -7), row(settings, 5), s1, s2, s3);
    const ldw::LaneTerms terms = ldw::display_lane_terms(negative, negative.lanes[0].coefficients, s1, s2, s3);
    EXPECT_TRUE(terms.f == 0);

    // S3 = 0 along one column only: S3 = x - 20
    ldw::DisplaySnapshot column_zero = snapshot(1, 0, -20, 0, 0, -10, 10);
    column_zero.h31 = 1;
    column_zero.lanes[0] = trusted_lane({1, 0, 0});
    EXPECT_EQ(lane_at(column_zero, settings, 20, 3), -1);
    EXPECT_EQ(lane_at(column_zero, settings, 21, 3), 0);
}

// Only rows v >= H_D / 2 are tested
MTEST(display, upper_half_never_drawn) {
    const ldw::DisplaySettings settings = short_frames();
    ldw::DisplaySnapshot p = snapshot(1, 1, 1);
    p.lanes[0] = trusted_lane({0, 0, 0});
    EXPECT_EQ(lane_at(p, settings, 0, 0), 0);
    EXPECT_EQ(lane_at(p, settings, 0, -1), -1);
    EXPECT_EQ(lane_at(p, settings, 0, -64), -1);
    const ldw::DisplayImage image = ldw::render_display(p, settings);
    for (int v = 0; v < settings.height / 2; ++v)
        for (int u = 0; u < settings.width; ++u) {
            const bool mark = v >= 8 && v <= 23 && ((u >= 8 && u <= 23) || (u >= 32 && u <= 47));
            if (!mark && !(colour_at(image, u, v) == black)) {
                EXPECT_EQ(colour_at(image, u, v), black);
                return;
            }
        }
}

// PRIORITY AND COLOURS

MTEST(display, lane_priority) {
    const ldw::DisplaySettings settings = short_frames();
    ldw::DisplaySnapshot p = snapshot(1, 1, 1);
    p.lanes[0] = trusted_lane({0, 0, 0});      // -41 .. 41
    p.lanes[1] = trusted_lane({30, 0, 0});     // -11 .. 71
    p.lanes[2] = trusted_lane({100, 0, 0});    // 59 .. 141
    p.lanes[3] = trusted_lane({100, 0, 0});
    const int y = 10;
    EXPECT_EQ(lane_at(p, settings, 0, y), 0);
    EXPECT_EQ(lane_at(p, settings, 41, y), 0);
    EXPECT_EQ(lane_at(p, settings, 42, y), 1);
    EXPECT_EQ(lane_at(p, settings, 65, y), 1);
    EXPECT_EQ(lane_at(p, settings, 72, y), 2);
    EXPECT_EQ(lane_at(p, settings, 142, y), -1);

    ldw::DisplayImage image = ldw::render_display(p, settings);
    EXPECT_EQ(colour_at(image, column(settings, 0), row(settings, y)), yellow);
    EXPECT_EQ(colour_at(image, column(settings, 42), row(settings, y)), cyan);
    EXPECT_EQ(colour_at(image, column(settings, 100), row(settings, y)), magenta);
    EXPECT_EQ(colour_at(image, column(settings, 150), row(settings, y)), black);

    // An invalid lane gives way to the next valid one
    p.lanes[0].valid = false;
    p.lanes[2].valid = false;
    EXPECT_EQ(lane_at(p, settings, 0, y), 1);
    EXPECT_EQ(lane_at(p, settings, -20, y), -1);
    image = ldw::render_display(p, settings);
    EXPECT_EQ(colour_at(image, column(settings, 100), row(settings, y)), white);
    EXPECT_EQ(colour_at(image, column(settings, 0), row(settings, y)), cyan);
}

// TRUSTED LANES
// Four lanes on one stroke: only the one with valid, matched and refined set is drawn.

MTEST(display, untrusted_lanes) {
    const ldw::DisplaySettings settings = short_frames();
    ldw::Settings set;
    set.h11 = set.h22 = set.h33 = 1;
    set.e1 = set.e2 = 0;
    set.zmin = -4096;
    set.zmax = 16383;
    ldw::ResultBlock result{};
    const uint32_t status[ldw::lane_slots] = {0x1, 0x3, 0x5, 0x7};     // valid, matched, refined
    for (int i = 0; i < ldw::lane_slots; ++i)
        result[ldw::result_lane_base + 5 * i] = status[i];
    ldw::DisplaySnapshot p = ldw::make_snapshot(result, set, false, false);
    const int y = 10;
    EXPECT_EQ(lane_at(p, settings, 0, y), 3);
    ldw::DisplayImage image = ldw::render_display(p, settings);
    EXPECT_EQ(colour_at(image, column(settings, 0), row(settings, y)), white);

    // Without a trusted lane nothing below the marks is drawn
    p.lanes[3].refined = false;
    EXPECT_EQ(lane_at(p, settings, 0, y), -1);
    image = ldw::render_display(p, settings);
    EXPECT_TRUE(std::all_of(image.rgb.begin() + settings.width * 24 * 3, image.rgb.end(),
                            [](uint8_t byte) { return byte == 0; }));

    // Matched and refined do not stand in for valid
    p.lanes[3] = trusted_lane({0, 0, 0});
    p.lanes[3].valid = false;
    EXPECT_EQ(lane_at(p, settings, 0, y), -1);
    p.lanes[1].refined = true;
    EXPECT_EQ(lane_at(p, settings, 0, y), 1);

    // STATUS bit 31 marks a lane refined at the camera's foot without held trust
    result[ldw::result_lane_base + 5 * 1] = 0x80000007u;
    result[ldw::result_lane_base + 5 * 3] = 0x7;
    p = ldw::make_snapshot(result, set, false, false);
    EXPECT_TRUE(p.lanes[1].foot);
    EXPECT_FALSE(p.lanes[1].trusted());
    EXPECT_EQ(lane_at(p, settings, 0, y), 3);
}

MTEST(display, status_marks_and_switches) {
    const ldw::DisplaySettings base = short_frames();
    ldw::DisplaySnapshot p = snapshot(1, 1, 1);
    p.lanes[0] = trusted_lane({0, 0, 0});
    const int u_lane = column(base, 0), v_lane = row(base, 10);

    // Mark squares and their borders
    ldw::DisplayImage image = ldw::render_display(p, base);
    for (int v : {8, 15, 23})
        for (int u : {8, 23, 32, 47}) {
            Scope scope(format("(%d, %d)", u, v));
            EXPECT_EQ(colour_at(image, u, v), green);
        }
    for (int v : {7, 24})
        EXPECT_EQ(colour_at(image, 8, v), black);
    for (int u : {7, 24, 31, 48})
        EXPECT_EQ(colour_at(image, u, 8), black);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), yellow);

    // Lost flags: the lost camera's square is red, and a lost front camera draws no lanes
    p.rear_lost = true;
    image = ldw::render_display(p, base);
    EXPECT_EQ(colour_at(image, 16, 16), green);
    EXPECT_EQ(colour_at(image, 40, 16), red);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), yellow);
    p.front_lost = true;
    p.rear_lost = false;
    image = ldw::render_display(p, base);
    EXPECT_EQ(colour_at(image, 16, 16), red);
    EXPECT_EQ(colour_at(image, 40, 16), green);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), black);
    p.front_lost = false;

    // DISPLAY bits
    ldw::DisplaySettings settings = base;
    settings.control = ldw::display_draw_lanes;
    image = ldw::render_display(p, settings);
    EXPECT_EQ(colour_at(image, 16, 16), black);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), yellow);
    settings.control = ldw::display_draw_marks;
    image = ldw::render_display(p, settings);
    EXPECT_EQ(colour_at(image, 16, 16), green);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), black);
    settings.control = 0;
    image = ldw::render_display(p, settings);
    EXPECT_TRUE(std::all_of(image.rgb.begin(), image.rgb.end(), [](uint8_t byte) { return byte == 0; }));

    // No result since the last reset of the crossing
    p.holds_result = false;
    image = ldw::render_display(p, base);
    EXPECT_EQ(colour_at(image, u_lane, v_lane), black);
    EXPECT_EQ(colour_at(image, 16, 16), green);
    EXPECT_EQ(image.width, 320);
    EXPECT_EQ(image.height, 128);
    EXPECT_EQ(image.rgb.size(), size_t(320 * 128 * 3));
}

// The snapshot takes the lane words of the result and the homography of the given set
MTEST(display, snapshot_of_result) {
    ldw::ResultBlock result{};
    result[ldw::result_lane_base] = 0x6;               // matched and refined without valid
    result[ldw::result_lane_base + 5] = 0x7;
    result[ldw::result_lane_base + 7] = 0xFF800000u;   // c0 = -2^23, sign-extended
    result[ldw::result_lane_base + 8] = 0x007FFFFFu;
    result[ldw::result_lane_base + 9] = 0xFFFFFFFFu;
    ldw::Settings set;
    set.h11 = -(1 << 17);
    set.h33 = 1234;
    set.e1 = 18;
    set.e2 = 7;
    set.zmin = -100;
    set.zmax = 900;
    const ldw::DisplaySnapshot p = ldw::make_snapshot(result, set, true, false);
    EXPECT_TRUE(p.holds_result);
    EXPECT_FALSE(p.lanes[0].valid);
    EXPECT_TRUE(p.lanes[0].matched && p.lanes[0].refined);
    EXPECT_FALSE(p.lanes[0].trusted());
    EXPECT_TRUE(p.lanes[1].valid && p.lanes[1].matched && p.lanes[1].refined);
    EXPECT_FALSE(p.lanes[2].matched || p.lanes[2].refined);
    EXPECT_EQ(p.lanes[1].coefficients.c0, ldw::coefficient_min);
    EXPECT_EQ(p.lanes[1].coefficients.c1, ldw::coefficient_max);
    EXPECT_EQ(p.lanes[1].coefficients.c2, -1);
    EXPECT_EQ(p.h11, -(1 << 17));
    EXPECT_EQ(p.h33, 1234);
    EXPECT_EQ(p.e1, 18);
    EXPECT_EQ(p.e2, 7);
    EXPECT_EQ(p.zmin, -100);
    EXPECT_EQ(p.zmax, 900);
    EXPECT_TRUE(p.front_lost);
    EXPECT_FALSE(p.rear_lost);

    // A LOST result has every lane word zero, so no valid lane
    const ldw::DisplaySnapshot lost = ldw::make_snapshot(ldw::ResultBlock{}, set, false, false);
    EXPECT_TRUE(lost.holds_result);
    EXPECT_FALSE(lost.lanes[0].valid || lost.lanes[1].valid || lost.lanes[2].valid || lost.lanes[3].valid);
}

// REGISTER EXTREMES
// Every sign pattern of the homography at -2^17 and 2^17 - 1, both shifts at 0 and 18, every
// extreme of the coefficients, at the corners and the middle of the tested half of a 720p frame.
// F and B must equal the multi-word evaluation and stay inside the widths of the specification.

MTEST(display, extremes_against_multiword) {
    const ldw::DisplaySettings settings;
    const int pixels[6][2] = {{0, 360}, {1279, 360}, {0, 719}, {1279, 719}, {640, 360}, {640, 719}};
    const int32_t extremes[2] = {ldw::coefficient_min, ldw::coefficient_max};
    int widest[6] = {};
    long compared = 0, mismatches = 0;

    for (int e : {0, 18}) {
        for (int pattern = 0; pattern < 512; ++pattern) {
            ldw::DisplaySnapshot p = ldw::empty_snapshot(false, false);
            p.holds_result = true;
            int* entries[9] = {&p.h11, &p.h12, &p.h13, &p.h21, &p.h22, &p.h23, &p.h31, &p.h32, &p.h33};
            for (int i = 0; i < 9; ++i)
                *entries[i] = (pattern >> i) & 1 ? (1 << 17) - 1 : -(1 << 17);
            p.e1 = p.e2 = e;
            p.zmin = -32768;
            p.zmax = 32767;

            for (const auto& pixel : pixels) {
                const int64_t x = pixel[0] - 640, y = pixel[1] - 360;
                int64_t s1 = 0, s2 = 0, s3 = 0;
                ldw::display_rows(p, settings, pixel[0], pixel[1], s1, s2, s3);
                for (int mask = 0; mask < 8; ++mask) {
                    const ldw::Coefficients lane{extremes[mask & 1], extremes[(mask >> 1) & 1], extremes[mask >> 2]};
                    const ldw::LaneTerms model = ldw::display_lane_terms(p, lane, s1, s2, s3);
                    const BigTerms reference = big_terms(p, lane, x, y);
                    ++compared;
                    if (!(Big::from(model.f) == reference.f) || !(Big::from(model.b) == reference.b)) {
                        if (mismatches++ < 4)
                            record_failure(format("e %d pattern %d pixel (%d, %d) lane %d: F or B differs from the "
                                                  "multi-word evaluation",
                                                  e, pattern, pixel[0], pixel[1], mask),
                                           __FILE__, __LINE__);
                    }
                    const int bits[6] = {reference.offset.bits(), reference.constant.bits(), reference.linear.bits(),
                                         reference.square.bits(), reference.f.bits(), reference.b.bits()};
                    for (int i = 0; i < 6; ++i)
                        widest[i] = std::max(widest[i], bits[i]);
                    const int widest_sum = std::max((reference.f - reference.b).bits(), (reference.f + reference.b).bits());
                    if (widest_sum > 115)
                        record_failure("F - B or F + B wider than 116 bits signed", __FILE__, __LINE__);

                    // Coverage decision
                    const bool covered = big_on_road(p, x, y) && Big(0) <= reference.b + reference.f &&
                                         reference.f <= reference.b;
                    p.lanes = {};
                    p.lanes[0] = trusted_lane(lane);
                    const bool model_covered = ldw::display_lane_at(p, settings, pixel[0], pixel[1]) == 0;
                    if (covered != model_covered && mismatches++ < 4)
                        record_failure("coverage differs from the multi-word evaluation", __FILE__, __LINE__);
                }
            }
        }
    }
    EXPECT_EQ(mismatches, 0);
    EXPECT_EQ(compared, 2L * 512 * 6 * 8);

    // Magnitudes below 2^105, 2^110, 2^112, 2^113, 2^114 and 2^93
    const int limits[6] = {105, 110, 112, 113, 114, 93};
    for (int i = 0; i < 6; ++i) {
        Scope scope(format("term %d", i));
        EXPECT_TRUE(widest[i] <= limits[i]);
    }
    // The bounds are reached within a bit or two, so they are not loose
    EXPECT_TRUE(widest[3] >= 112);
}

// The Z window terms stay within 47 bits at every extreme
MTEST(display, z_window_extremes) {
    const ldw::DisplaySettings settings;
    for (int pattern = 0; pattern < 64; ++pattern) {
        ldw::DisplaySnapshot p = ldw::empty_snapshot(false, false);
        int* entries[6] = {&p.h21, &p.h22, &p.h23, &p.h31, &p.h32, &p.h33};
        for (int i = 0; i < 6; ++i)
            *entries[i] = (pattern >> i) & 1 ? (1 << 17) - 1 : -(1 << 17);
        p.e2 = 18;
        for (int zmin : {-32768, 0, 32767})
            for (int zmax : {-32768, 0, 32767}) {
                p.zmin = zmin;
                p.zmax = zmax;
                for (int u : {0, 1279})
                    for (int v : {360, 719}) {
                        int64_t s1 = 0, s2 = 0, s3 = 0;
                        ldw::display_rows(p, settings, u, v, s1, s2, s3);
                        const bool model = ldw::display_on_road(p, s2, s3);
                        const bool reference = big_on_road(p, u - 640, v - 360);
                        if (model != reference) {
                            EXPECT_EQ(model, reference);
                            return;
                        }
                        const Big middle = Big(s2) * Big::power_of_two(18);
                        EXPECT_TRUE(middle.bits() <= 46 && (Big(zmin) * Big(s3)).bits() <= 46);
                    }
            }
    }
}

// SETTINGS

MTEST(display, settings_words_and_ranges) {
    const ldw::DisplayWords reset = ldw::display_to_words(ldw::DisplaySettings());
    EXPECT_EQ(reset[0], 0x3u);
    EXPECT_EQ(reset[1], 0x02D00500u);
    EXPECT_EQ(reset[2], 0x02EE0672u);
    EXPECT_EQ(reset[3], 259875u);
    EXPECT_TRUE(ldw::display_from_words(reset) == ldw::DisplaySettings());
    EXPECT_TRUE(ldw::display_from_words(ldw::display_to_words(short_frames())) == short_frames());
    EXPECT_EQ(ldw::display_problems(ldw::DisplaySettings()), "");
    EXPECT_EQ(ldw::display_problems(short_frames()), "");

    struct Case {
        const char* what;
        void (*change)(ldw::DisplaySettings&);
        bool legal;
    };
    const Case cases[] = {
        {"W_D 64", [](ldw::DisplaySettings& s) { s.width = 64; }, true},
        {"W_D 62", [](ldw::DisplaySettings& s) { s.width = 62; }, false},
        {"W_D 65", [](ldw::DisplaySettings& s) { s.width = 65; }, false},
        {"W_D 1280", [](ldw::DisplaySettings& s) { s.width = 1280; s.line_length = 1440; s.delay = 220000; }, true},
        {"W_D 1282", [](ldw::DisplaySettings& s) { s.width = 1282; s.line_length = 1442; s.delay = 220000; }, false},
        {"H_D 128", [](ldw::DisplaySettings& s) { s.height = 128; }, true},
        {"H_D 126", [](ldw::DisplaySettings& s) { s.height = 126; }, false},
        {"H_D 129", [](ldw::DisplaySettings& s) { s.height = 129; }, false},
        {"H_D 720", [](ldw::DisplaySettings& s) { s.height = 720; s.frame_lines = 747; s.delay = 56 * 480; }, true},
        {"H_D 722", [](ldw::DisplaySettings& s) { s.height = 722; s.frame_lines = 749; s.delay = 56 * 480; }, false},
        {"L_D W_D + 160", [](ldw::DisplaySettings& s) { s.line_length = 480; }, true},
        {"L_D W_D + 159", [](ldw::DisplaySettings& s) { s.line_length = 479; }, false},
        {"L_D 4095", [](ldw::DisplaySettings& s) { s.line_length = 4095; s.delay = 620000; }, true},
        {"L_D 4096", [](ldw::DisplaySettings& s) { s.line_length = 4096; s.delay = 620000; }, false},
        {"F_D H_D + 27", [](ldw::DisplaySettings& s) { s.frame_lines = 155; }, true},
        {"F_D H_D + 26", [](ldw::DisplaySettings& s) { s.frame_lines = 154; }, false},
        {"F_D 2047", [](ldw::DisplaySettings& s) { s.frame_lines = 2047; s.line_length = 500; s.delay = (1 << 20) - 1; }, true},
        {"F_D 2048", [](ldw::DisplaySettings& s) { s.frame_lines = 2048; s.line_length = 500; s.delay = (1 << 20) - 1; }, false},
        {"D (F_D - H_D + 29) L_D", [](ldw::DisplaySettings& s) { s.delay = 151 * 480; }, true},
        {"D one below", [](ldw::DisplaySettings& s) { s.delay = 151 * 480 - 1; }, false},
        {"D R + 1", [](ldw::DisplaySettings& s) { s.delay = 122 * 480 + 1; }, false},
        {"D 2^20 - 1", [](ldw::DisplaySettings& s) { s.delay = (1 << 20) - 1; }, true},
        {"D 2^20", [](ldw::DisplaySettings& s) { s.delay = 1 << 20; }, false},
    };
    for (const Case& item : cases) {
        Scope scope(item.what);
        ldw::DisplaySettings settings = short_frames();
        item.change(settings);
        EXPECT_EQ(ldw::display_problems(settings).empty(), item.legal);
    }
}

// LOCK RULE

MTEST(display, lock_rule_table) {
    const ldw::DisplaySettings s;   // 720p, R = 49,500, D = 259,875
    const int64_t line = s.line_length;
    auto n_at = [&s](int64_t error) { return ldw::lock_lines(s, true, s.delay - s.nominal_rest() - error, false); };

    EXPECT_EQ(s.nominal_rest(), 49500);
    EXPECT_EQ(ldw::lock_error(s, 1000), 259875 - 1000 - 49500);
    EXPECT_EQ(n_at(0), 0);
    EXPECT_EQ(n_at(line - 1), 0);
    EXPECT_EQ(n_at(line), 1);
    EXPECT_EQ(n_at(2 * line - 1), 1);
    EXPECT_EQ(n_at(7 * line + 3), 7);
    EXPECT_EQ(n_at(30 * line), 30);
    EXPECT_EQ(n_at(31 * line), 30);
    EXPECT_EQ(n_at(200 * line), 30);
    EXPECT_EQ(n_at(-1), -1);
    EXPECT_EQ(n_at(-line), -1);
    EXPECT_EQ(n_at(-line - 1), 30);
    EXPECT_EQ(n_at(-100 * line), 30);

    // Free running
    EXPECT_EQ(ldw::lock_lines(s, false, 0, false), 0);
    EXPECT_EQ(ldw::lock_lines(s, true, 1000, true), 0);
    EXPECT_EQ(ldw::lock_lines(s, true, (1 << 21) - 1, false), 0);
    EXPECT_EQ(ldw::lock_lines(s, true, (1 << 21) - 2, false), 30);
}

namespace {

// Display frames against front frame-end events every period clocks, the first at phase.
// Frame k starts at time start, decides n at start + H_D L_D from the latest event, and the
// next frame starts (F_D + n) L_D after it. Returns the frames from the first decision that
// saw an event until the first frame start inside the lock window, after which every start
// must stay inside it; -1 when a start leaves it again.
struct LockRun {
    int frames_to_lock = -1;
    int frames_locked = 0;
    int shortened = 0;
    int lengthened = 0;
    int min_n = 0, max_n = 0;
};

LockRun run_lock(const ldw::DisplaySettings& s, double phase, double period, int frames) {
    LockRun run;
    const double line = s.line_length;
    double start = 0;
    int since_first = -1;
    for (int k = 0; k < frames; ++k) {
        const double decision = start + double(s.height) * line;
        bool seen = decision >= phase;
        double event = 0;
        int64_t clocks = 0;
        if (seen) {
            event = phase + std::floor((decision - phase) / period) * period;
            clocks = static_cast<int64_t>(std::floor(decision - event));
        }
        const int n = ldw::lock_lines(s, seen, std::min<int64_t>(clocks, ldw::lock_count_limit), false);
        run.min_n = std::min(run.min_n, n);
        run.max_n = std::max(run.max_n, n);
        start += double(s.frame_lines + n) * line;
        if (!seen)
            continue;
        ++since_first;
        if (since_first > 0 && run.frames_to_lock >= 0) {
            run.shortened += n < 0;
            run.lengthened += n > 0;
        }
        // Frame start less event, counted in whole clocks as the display counts it
        const int64_t offset = clocks + s.nominal_rest() + int64_t(n) * s.line_length;
        const bool inside = offset > s.delay - line && offset <= s.delay;
        if (inside && run.frames_to_lock < 0)
            run.frames_to_lock = since_first + 1;
        if (run.frames_to_lock >= 0) {
            if (!inside)
                return LockRun{};
            ++run.frames_locked;
        }
    }
    return run;
}

}  // namespace

// Every phase of the front frame end against the display is taken up within ceil(F_D / 30) + 1
// frames after the first decision that sees an event, with the frame lengths equal. Besides the
// reset values and the geometries of the CI scenarios, D is taken at its lower bound.
MTEST(display, lock_reached_from_every_phase) {
    ldw::DisplaySettings short_margin = short_frames();
    short_margin.delay = int(short_margin.nominal_rest()) + 29 * short_margin.line_length;
    ldw::DisplaySettings full_margin;
    full_margin.delay = int(full_margin.nominal_rest()) + 29 * full_margin.line_length;
    ldw::DisplaySettings copy_geometry = short_frames();
    copy_geometry.width = 240;
    copy_geometry.height = 272;
    copy_geometry.line_length = 400;
    copy_geometry.frame_lines = 300;
    copy_geometry.delay = 25900;
    ldw::DisplaySettings drift_geometry = short_frames();
    drift_geometry.width = 80;
    drift_geometry.line_length = 240;
    drift_geometry.frame_lines = 500;
    drift_geometry.delay = 100000;
    for (const ldw::DisplaySettings& s :
         {short_frames(), ldw::DisplaySettings(), short_margin, full_margin, copy_geometry, drift_geometry}) {
        Scope scope(format("%d x %d, L_D %d, F_D %d, D %d", s.width, s.height, s.line_length, s.frame_lines, s.delay));
        const double period = double(s.frame_lines) * s.line_length;
        const int limit = (s.frame_lines + 29) / 30 + 1;
        int worst = 0;
        const int step = s.frame_lines > 300 ? 7 : 1;
        for (int phase = 0; phase < int(period); phase += step) {
            const LockRun run = run_lock(s, phase, period, limit + 12);
            if (run.frames_to_lock < 0 || run.frames_to_lock > limit) {
                record_failure(format("phase %d: lock after %d frames, limit %d", phase, run.frames_to_lock, limit),
                               __FILE__, __LINE__);
                return;
            }
            if (run.min_n < -1 || run.max_n > 30) {
                record_failure(format("phase %d: n from %d to %d", phase, run.min_n, run.max_n), __FILE__, __LINE__);
                return;
            }
            worst = std::max(worst, run.frames_to_lock);
        }
        if (worst > limit)
            record_failure(format("worst phase needs %d frames, limit %d", worst, limit), __FILE__, __LINE__);
    }
}

// A front clock 100 ppm off keeps the lock with one-line corrections about every 13 frames at 720p
MTEST(display, lock_held_with_drift) {
    const ldw::DisplaySettings s;
    const double period = double(s.frame_lines) * s.line_length;
    for (double ppm : {100.0, -100.0}) {
        Scope scope(format("%+.0f ppm", ppm));
        const LockRun run = run_lock(s, 1000.5, period / (1 + ppm * 1e-6), 400);
        EXPECT_TRUE(run.frames_to_lock > 0 && run.frames_locked > 360);
        const int corrections = ppm > 0 ? run.shortened : run.lengthened;
        EXPECT_TRUE(corrections >= 26 && corrections <= 30);
        EXPECT_EQ(ppm > 0 ? run.lengthened : run.shortened, 0);
    }
}
