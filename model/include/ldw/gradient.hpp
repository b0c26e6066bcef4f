#pragma once

#include <cstdint>
#include <vector>

#include "ldw/tables.hpp"

namespace ldw {

// Frame words carry luma in bits 15:8, row-major, width x height
using Frame = std::vector<uint16_t>;

struct Sobel {
    int gx = 0;
    int gy = 0;
};

struct Orientation {
    int magnitude = 0;   // m, 0..2376
    int theta = 0;       // pi/1024 units, -512..511
};

// Replicated border on both
Sobel sobel(const Frame& frame, int width, int height, int u, int v);
int luma_max(const Frame& frame, int width, int height, int u, int v);

Orientation cordic(int gx, int gy, const Tables& tables);

// Per-pixel planes, index v * width + u
struct GradientImage {
    int width = 0;
    int height = 0;
    std::vector<int16_t> gx;
    std::vector<int16_t> gy;
    std::vector<int16_t> magnitude;
    std::vector<int16_t> theta;
    std::vector<uint8_t> luma_max;
};

GradientImage gradient(const Frame& frame, int width, int height, const Tables& tables);

}  // namespace ldw
