#pragma once

#include <array>
#include <cstdint>
#include <string>

namespace ldw {

// Constant tables from rtl/tables, read at run time
struct Tables {
    std::array<int32_t, 12> cordic_atan{};    // A_i, units of pi/2^14
    std::array<int32_t, 1024> trig_sin{};     // Q12, index theta + 512
    std::array<int32_t, 1024> trig_cos{};     // Q12, index theta + 512
    std::array<int32_t, 32> heading_tan{};    // TAN[b], Q14
    std::array<int32_t, 37> heading_edge{};   // EDGE[j], Q14
    std::array<int32_t, 64> irls_weight{};    // WEIGHT[q], 0..255

    int32_t sin_at(int theta) const { return trig_sin[theta + 512]; }
    int32_t cos_at(int theta) const { return trig_cos[theta + 512]; }

    // An empty directory means default_tables_directory(). Throws std::runtime_error
    // on a missing file, a bad line or a wrong line count.
    static Tables load(const std::string& directory = "");
};

std::string default_tables_directory();

}  // namespace ldw
