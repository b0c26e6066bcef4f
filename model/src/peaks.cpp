#include "ldw/peaks.hpp"

#include <algorithm>
#include <cstdlib>

namespace ldw {

bool operator==(const Peak& left, const Peak& right) {
    return left.heading == right.heading && left.curvature == right.curvature && left.offset == right.offset &&
           left.votes == right.votes;
}

bool is_peak(const Accumulator& accumulator, int heading, int curvature, int offset, uint32_t threshold) {
    const uint32_t value = accumulator.at(heading, curvature, offset);
    if (value <= threshold)
        return false;

    for (int db = -1; db <= 1; ++db) {
        for (int dk = -1; dk <= 1; ++dk) {
            for (int d_offset = -1; d_offset <= 1; ++d_offset) {
                const int b = heading + db;
                const int k = curvature + dk;
                const int o = offset + d_offset;
                if (b < 0 || b >= heading_bins || k < 0 || k >= curvature_bins || o < 0 || o >= offset_bins)
                    continue;
                if (db == 0 && dk == 0 && d_offset == 0)
                    continue;

                // Lexicographic (b, k, o) order is the order of the flat index
                const uint32_t neighbour = accumulator.at(b, k, o);
                const bool earlier = Accumulator::index(b, k, o) < Accumulator::index(heading, curvature, offset);
                if (earlier ? neighbour > value : neighbour >= value)
                    return false;
            }
        }
    }
    return true;
}

void insert_candidate(std::vector<Peak>& candidates, const Peak& peak) {
    const auto near = [&](const Peak& listed) {
        return std::abs(listed.offset - peak.offset) <= candidate_spacing;
    };

    // a stronger or equal neighbour in offset keeps its place
    for (const Peak& listed : candidates)
        if (near(listed) && listed.votes >= peak.votes)
            return;
    candidates.erase(std::remove_if(candidates.begin(), candidates.end(), near), candidates.end());

    auto position = candidates.begin();
    while (position != candidates.end() && position->votes >= peak.votes)
        ++position;
    if (position == candidates.end() && candidates.size() >= static_cast<std::size_t>(candidate_count))
        return;
    candidates.insert(position, peak);
    if (candidates.size() > static_cast<std::size_t>(candidate_count))
        candidates.pop_back();
}

PeakScan scan_peaks(Accumulator& accumulator, uint32_t threshold, bool clear) {
    PeakScan scan;
    for (int b = 0; b < heading_bins; ++b) {
        for (int k = 0; k < curvature_bins; ++k) {
            for (int o = 0; o < offset_bins; ++o) {
                if (!is_peak(accumulator, b, k, o, threshold))
                    continue;
                const Peak peak{b, k, o, accumulator.at(b, k, o)};
                scan.peaks.push_back(peak);
                insert_candidate(scan.candidates, peak);
            }
        }
    }
    // weak side lobes
    if (!scan.candidates.empty()) {
        const uint64_t strongest = scan.candidates.front().votes;
        scan.candidates.erase(std::remove_if(scan.candidates.begin(), scan.candidates.end(),
                                             [&](const Peak& peak) { return 16 * uint64_t(peak.votes) < strongest; }),
                              scan.candidates.end());
    }

    if (clear)
        accumulator.clear_bins();
    return scan;
}

Coefficients coarse_lane(const Peak& peak, const Tables& tables) {
    Coefficients lane;
    lane.c0 = 128 * (peak.offset - 32) + 64;
    lane.c1 = 4 * tables.heading_tan[peak.heading];
    lane.c2 = 2048 * (2 * peak.curvature - 15);
    return lane;
}

}  // namespace ldw
