#pragma once

#include <cmath>
#include <cstdint>

namespace scene {

inline uint64_t splitmix(uint64_t value) {
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

inline uint64_t hash(uint64_t a, uint64_t b) { return splitmix(splitmix(a) ^ (b + 0x632be59bd9b4e019ull)); }
inline uint64_t hash(uint64_t a, uint64_t b, uint64_t c) { return hash(hash(a, b), c); }
inline uint64_t hash(uint64_t a, uint64_t b, uint64_t c, uint64_t d) { return hash(hash(a, b, c), d); }

// Uniform in [0, 1) from the top 53 bits
inline double unit(uint64_t value) { return double(value >> 11) * (1.0 / 9007199254740992.0); }

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next() { return splitmix(state_++); }
    double uniform() { return unit(next()); }
    double uniform(double low, double high) { return low + (high - low) * uniform(); }
    int below(int count) { return int(uniform() * count); }

private:
    uint64_t state_;
};

inline int64_t cell(double value) { return int64_t(std::floor(value)); }

// Value noise on a unit lattice, smooth between lattice points, range -1 .. 1
inline double value_noise(uint64_t seed, double x, double y) {
    int64_t ix = cell(x), iy = cell(y);
    double fx = x - double(ix), fy = y - double(iy);
    fx = fx * fx * (3 - 2 * fx);
    fy = fy * fy * (3 - 2 * fy);
    auto at = [&](int64_t i, int64_t j) { return 2 * unit(hash(seed, uint64_t(i), uint64_t(j))) - 1; };
    double top = at(ix, iy) + (at(ix + 1, iy) - at(ix, iy)) * fx;
    double bottom = at(ix, iy + 1) + (at(ix + 1, iy + 1) - at(ix, iy + 1)) * fx;
    return top + (bottom - top) * fy;
}

inline double value_noise(uint64_t seed, double x) {
    int64_t ix = cell(x);
    double f = x - double(ix);
    f = f * f * (3 - 2 * f);
    double a = 2 * unit(hash(seed, uint64_t(ix))) - 1;
    double b = 2 * unit(hash(seed, uint64_t(ix + 1))) - 1;
    return a + (b - a) * f;
}

// Sum of four uniforms, scaled to unit variance
inline double gaussian(uint64_t value) {
    double sum = 0;
    for (int i = 0; i < 4; ++i) {
        sum += double((value >> (16 * i)) & 0xffff) * (1.0 / 65536.0);
    }
    return (sum - 2.0) * 1.7320508075688772;
}

}  // namespace scene
