#include "ldw/gradient.hpp"

#include <algorithm>
#include <stdexcept>

#include "ldw/check.hpp"

namespace ldw {

namespace {

inline int luma(const Frame& frame, int width, int height, int u, int v) {
    u = std::min(std::max(u, 0), width - 1);
    v = std::min(std::max(v, 0), height - 1);
    return frame[static_cast<std::size_t>(v) * width + u] >> 8;
}

}  // namespace

Sobel sobel(const Frame& frame, int width, int height, int u, int v) {
    auto y = [&](int du, int dv) { return luma(frame, width, height, u + du, v + dv); };
    Sobel result;
    result.gx = (y(1, -1) + 2 * y(1, 0) + y(1, 1)) - (y(-1, -1) + 2 * y(-1, 0) + y(-1, 1));
    result.gy = (y(-1, 1) + 2 * y(0, 1) + y(1, 1)) - (y(-1, -1) + 2 * y(0, -1) + y(1, -1));
    return result;
}

int luma_max(const Frame& frame, int width, int height, int u, int v) {
    int largest = 0;
    for (int dv = -1; dv <= 1; ++dv)
        for (int du = -1; du <= 1; ++du)
            largest = std::max(largest, luma(frame, width, height, u + du, v + dv));
    return largest;
}

Orientation cordic(int gx, int gy, const Tables& tables) {
    LDW_CHECK(gx >= -1020 && gx <= 1020 && gy >= -1020 && gy <= 1020, "Sobel output outside -1020..1020");

    // Fold to the right half plane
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
        LDW_CHECK(fits_signed(x, 15) && fits_signed(y, 15), "CORDIC x or y wider than 15 bits");
        LDW_CHECK(fits_signed(z, 16), "CORDIC z wider than 16 bits");
    }

    Orientation result;
    result.magnitude = x >> 2;
    int theta = (z + 8) >> 4;
    if (theta >= 512)
        theta -= 1024;
    else if (theta < -512)
        theta += 1024;
    result.theta = theta;
    LDW_CHECK(result.magnitude >= 0 && result.magnitude <= 2376, "magnitude outside 0..2376");
    LDW_CHECK(theta >= -512 && theta <= 511, "theta outside -512..511");
    return result;
}

GradientImage gradient(const Frame& frame, int width, int height, const Tables& tables) {
    const std::size_t size = static_cast<std::size_t>(width) * height;
    if (width < 1 || height < 1 || frame.size() != size)
        throw std::invalid_argument("frame size does not match width x height");

    GradientImage image;
    image.width = width;
    image.height = height;
    image.gx.resize(size);
    image.gy.resize(size);
    image.magnitude.resize(size);
    image.theta.resize(size);
    image.luma_max.resize(size);

    for (int v = 0; v < height; ++v) {
        for (int u = 0; u < width; ++u) {
            const std::size_t index = static_cast<std::size_t>(v) * width + u;
            const Sobel g = sobel(frame, width, height, u, v);
            const Orientation orientation = cordic(g.gx, g.gy, tables);
            image.gx[index] = static_cast<int16_t>(g.gx);
            image.gy[index] = static_cast<int16_t>(g.gy);
            image.magnitude[index] = static_cast<int16_t>(orientation.magnitude);
            image.theta[index] = static_cast<int16_t>(orientation.theta);
            image.luma_max[index] = static_cast<uint8_t>(luma_max(frame, width, height, u, v));
        }
    }
    return image;
}

}  // namespace ldw
