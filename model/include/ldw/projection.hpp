#pragma once

#include <cstdint>

#include "ldw/fifo.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"

namespace ldw {

constexpr int64_t quotient_limit = 32767;

struct Projection {
    // Homography rows
    int64_t s1 = 0;
    int64_t s2 = 0;
    int64_t s3 = 0;

    // Road point, valid when s3 > 0
    bool quotients_fit = false;
    int64_t x_u = 0;     // X_u
    int64_t z_u = 0;     // Z'_u

    bool placed = false;
    bool votable = false;

    // Slope, valid when placed. num and den are after the sign change for den < 0.
    int64_t a = 0;
    int64_t b = 0;
    int64_t c = 0;
    int64_t num = 0;
    int64_t den = 0;
    int32_t slope = 0;   // s, Q14, valid when votable

    // Vote engine terms, valid when placed
    int32_t e = 0;       // E = Z'_u^2 >> 18
    int32_t g = 0;       // G = Z'_u >>> 7
};

Projection project(const Point& point, const Settings& settings, const Tables& tables);

}  // namespace ldw
