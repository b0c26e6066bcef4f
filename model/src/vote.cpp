#include "ldw/vote.hpp"

#include <algorithm>

#include "ldw/check.hpp"

namespace ldw {

namespace {

// Calls cast(b, k, A_k, t_k) for every heading test that passes, in bank then curvature order
template <typename Cast>
void for_each_vote(const Projection& projection, const Tables& tables, Cast&& cast) {
    if (!projection.votable)
        return;

    int64_t t_b[heading_bins];
    for (int b = 0; b < heading_bins; ++b)
        t_b[b] = (static_cast<int64_t>(tables.heading_tan[b]) * projection.z_u) >> 10;

    int64_t t_k[curvature_bins];
    for (int k = 0; k < curvature_bins; ++k) {
        t_k[k] = projection.slope - static_cast<int64_t>(2 * k - 15) * projection.g;
        LDW_CHECK(fits_signed(t_k[k], 16), "t_k wider than 16 bits");
    }

    for (int b = 0; b < heading_bins; ++b) {
        const int64_t low = tables.heading_edge[b];
        const int64_t high = tables.heading_edge[b + 5];
        for (int k = 0; k < curvature_bins; ++k) {
            if (t_k[k] < low || t_k[k] >= high)
                continue;
            const int64_t a = 16 * projection.x_u - t_b[b] - static_cast<int64_t>(2 * k - 15) * projection.e;
            LDW_CHECK(fits_signed(a, 22), "A_k wider than 22 bits");
            cast(b, k, a, t_k[k]);
        }
    }
}

Vote make_vote(int b, int k, int64_t a, int64_t t) {
    Vote vote;
    vote.heading = b;
    vote.curvature = k;
    vote.a = a;
    vote.t = static_cast<int32_t>(t);
    const int64_t biased = a + 65536;
    vote.in_range = biased >= 0 && biased < 131072;
    vote.offset = vote.in_range ? static_cast<int>(biased >> 11) : 0;
    return vote;
}

}  // namespace

std::vector<Vote> vote_set(const Projection& projection, const Tables& tables) {
    std::vector<Vote> votes;
    for_each_vote(projection, tables,
                  [&](int b, int k, int64_t a, int64_t t) { votes.push_back(make_vote(b, k, a, t)); });
    return votes;
}

Accumulator::Accumulator() : bins_(accumulator_size, 0) {}

void Accumulator::set(int heading, int curvature, int offset, uint32_t value) {
    bins_[index(heading, curvature, offset)] = value & bin_limit;
}

void Accumulator::add(const Vote& vote) {
    if (!vote.in_range) {
        ++counters_.out_range;
        return;
    }
    ++counters_.votes;
    uint32_t& bin = bins_[index(vote.heading, vote.curvature, vote.offset)];
    if (bin >= bin_limit)
        ++counters_.saturated;
    else
        ++bin;
}

void Accumulator::vote(const Projection& projection, const Tables& tables) {
    for_each_vote(projection, tables, [&](int b, int k, int64_t a, int64_t t) { add(make_vote(b, k, a, t)); });
}

void Accumulator::clear_bins() { std::fill(bins_.begin(), bins_.end(), 0u); }

void Accumulator::clear_counters() { counters_ = VoteCounters(); }

void Accumulator::clear() {
    clear_bins();
    clear_counters();
}

}  // namespace ldw
