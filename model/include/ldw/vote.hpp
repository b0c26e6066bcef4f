#pragma once

#include <cstdint>
#include <vector>

#include "ldw/projection.hpp"
#include "ldw/tables.hpp"

namespace ldw {

constexpr int heading_bins = 32;
constexpr int curvature_bins = 16;
constexpr int offset_bins = 64;
constexpr int bank_depth = curvature_bins * offset_bins;
constexpr int accumulator_size = heading_bins * bank_depth;
constexpr uint32_t bin_limit = (1u << 18) - 1;

// One vote cast by bank b in slot cycle k
struct Vote {
    int heading = 0;      // b
    int curvature = 0;    // k
    int offset = 0;       // o, valid when in_range
    bool in_range = false;
    int64_t a = 0;        // A_k, units of 2^-13 m
    int32_t t = 0;        // t_k, Q14
};

// Votes of one point in bank then curvature order, empty unless votable
std::vector<Vote> vote_set(const Projection& projection, const Tables& tables);

struct VoteCounters {
    uint32_t votes = 0;
    uint32_t out_range = 0;
    uint32_t saturated = 0;
};

// 32 banks of 1,024 bins, bank b address 64 k + o
class Accumulator {
public:
    Accumulator();

    static int index(int heading, int curvature, int offset) {
        return heading * bank_depth + curvature * offset_bins + offset;
    }

    uint32_t at(int heading, int curvature, int offset) const { return bins_[index(heading, curvature, offset)]; }
    void set(int heading, int curvature, int offset, uint32_t value);

    void vote(const Projection& projection, const Tables& tables);
    void add(const Vote& vote);

    void clear_bins();
    void clear_counters();
    void clear();

    const std::vector<uint32_t>& bins() const { return bins_; }
    const VoteCounters& counters() const { return counters_; }

private:
    std::vector<uint32_t> bins_;
    VoteCounters counters_;
};

}  // namespace ldw
