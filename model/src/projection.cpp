#include "ldw/projection.hpp"

#include "ldw/check.hpp"

namespace ldw {

namespace {

inline __int128 scaled(int64_t value, int shift) { return static_cast<__int128>(value) * (int64_t(1) << shift); }

}  // namespace

// Settings outside the specified ranges are computed at full width. The bounds that
// rely on those ranges are checked only inside them.
Projection project(const Point& point, const Settings& settings, const Tables& tables) {
    [[maybe_unused]] const bool legal_shifts = settings.e1 <= 18 && settings.e2 <= 18;
    [[maybe_unused]] const bool legal_window = settings.zmin >= -4096 && settings.zmax <= 16383;
    Projection result;

    // Homography rows
    const int64_t x = point.x;
    const int64_t y = point.y;
    result.s1 = settings.h11 * x + settings.h12 * y + settings.h13;
    result.s2 = settings.h21 * x + settings.h22 * y + settings.h23;
    result.s3 = settings.h31 * x + settings.h32 * y + settings.h33;
    LDW_CHECK(fits_signed(result.s1, 32) && fits_signed(result.s2, 32) && fits_signed(result.s3, 32),
              "S term wider than 32 bits");
    if (result.s3 <= 0)
        return result;

    // Road point
    const __int128 numerator_x = scaled(result.s1, settings.e1);
    const __int128 numerator_z = scaled(result.s2, settings.e2);
    LDW_CHECK(!legal_shifts || (fits_signed(numerator_x, 50) && fits_signed(numerator_z, 50)),
              "projection numerator wider than 50 bits");
    result.x_u = static_cast<int64_t>(numerator_x / result.s3);
    result.z_u = static_cast<int64_t>(numerator_z / result.s3);
    result.quotients_fit = result.x_u >= -quotient_limit && result.x_u <= quotient_limit &&
                           result.z_u >= -quotient_limit && result.z_u <= quotient_limit;
    result.placed = result.quotients_fit && result.z_u >= settings.zmin && result.z_u <= settings.zmax;
    if (!result.placed)
        return result;

    // Slope of the edge in the road plane
    const int64_t ex = -tables.sin_at(point.theta);
    const int64_t ey = tables.cos_at(point.theta);
    result.a = settings.h11 * ex + settings.h12 * ey;
    result.b = settings.h21 * ex + settings.h22 * ey;
    result.c = settings.h31 * ex + settings.h32 * ey;
    __int128 num = scaled(result.a, settings.e1) - static_cast<__int128>(result.x_u) * result.c;
    __int128 den = scaled(result.b, settings.e2) - static_cast<__int128>(result.z_u) * result.c;
    LDW_CHECK(!legal_shifts || (fits_signed(num, 53) && fits_signed(den, 53)), "num or den wider than 53 bits");
    if (den < 0) {
        num = -num;
        den = -den;
    }
    result.num = static_cast<int64_t>(num);
    result.den = static_cast<int64_t>(den);

    const __int128 magnitude = num < 0 ? -num : num;
    if (den > 0 && magnitude < den) {
        result.votable = true;
        result.slope = static_cast<int32_t>(num * (1 << 14) / den);
        LDW_CHECK(result.slope > -(1 << 14) && result.slope < (1 << 14), "slope outside Q14 range");
    }

    // Vote engine terms
    result.e = static_cast<int32_t>((result.z_u * result.z_u) >> 18);
    result.g = static_cast<int32_t>(result.z_u >> 7);
    LDW_CHECK(!legal_window || (result.e >= 0 && result.e <= 1023), "E outside 0..1023");
    LDW_CHECK(!legal_window || (result.g >= -32 && result.g <= 127), "G outside -32..127");
    return result;
}

}  // namespace ldw
