#pragma once

#include <cstdint>
#include <vector>

#include "ldw/lane.hpp"
#include "ldw/tables.hpp"
#include "ldw/vote.hpp"

namespace ldw {

constexpr int candidate_count = 4;
constexpr int candidate_spacing = 6;   // offset bins

struct Peak {
    int heading = 0;      // b
    int curvature = 0;    // k
    int offset = 0;       // o
    uint32_t votes = 0;
};

bool operator==(const Peak& left, const Peak& right);

bool is_peak(const Accumulator& accumulator, int heading, int curvature, int offset, uint32_t threshold);

// Adds a peak that comes later in bin order than every listed one, merging
// candidates whose offset bins lie within candidate_spacing
void insert_candidate(std::vector<Peak>& candidates, const Peak& peak);

struct PeakScan {
    std::vector<Peak> peaks;        // bin order
    std::vector<Peak> candidates;   // up to four, most votes first
};

// Clearing leaves the bins at zero, as the read-and-clear pass does
PeakScan scan_peaks(Accumulator& accumulator, uint32_t threshold, bool clear = true);

// Centre of the candidate bin
Coefficients coarse_lane(const Peak& peak, const Tables& tables);

}  // namespace ldw
