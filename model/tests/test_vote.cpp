#include <random>
#include <tuple>

#include "harness.hpp"

namespace {

ldw::Projection votable(int64_t x_u, int64_t z_u, int slope) {
    ldw::Projection p;
    p.s3 = 1;
    p.quotients_fit = true;
    p.placed = true;
    p.votable = true;
    p.x_u = x_u;
    p.z_u = z_u;
    p.slope = slope;
    p.e = static_cast<int32_t>((z_u * z_u) >> 18);
    p.g = static_cast<int32_t>(z_u >> 7);
    return p;
}

std::vector<ldw::Vote> reference_votes(const ldw::Projection& p, const ldw::Tables& tables) {
    std::vector<ldw::Vote> votes;
    if (!p.votable)
        return votes;
    for (int b = 0; b < 32; ++b) {
        const int64_t tilt = (int64_t(tables.heading_tan[b]) * p.z_u) >> 10;
        for (int k = 0; k < 16; ++k) {
            const int64_t a = 16 * p.x_u - tilt - int64_t(2 * k - 15) * p.e;
            const int64_t t = p.slope - int64_t(2 * k - 15) * p.g;
            if (t < tables.heading_edge[b] || t >= tables.heading_edge[b + 5])
                continue;
            ldw::Vote vote;
            vote.heading = b;
            vote.curvature = k;
            vote.a = a;
            vote.t = static_cast<int32_t>(t);
            vote.in_range = a + 65536 >= 0 && a + 65536 < 131072;
            vote.offset = vote.in_range ? static_cast<int>((a + 65536) >> 11) : 0;
            votes.push_back(vote);
        }
    }
    return votes;
}

std::string describe_vote(const ldw::Vote& vote) {
    return mtest::format("(b %d, k %d, %s %d, A %lld, t %d)", vote.heading, vote.curvature,
                         vote.in_range ? "o" : "out", vote.in_range ? vote.offset : 0, (long long)vote.a, vote.t);
}

std::vector<std::string> describe_votes(const std::vector<ldw::Vote>& votes) {
    std::vector<std::string> text;
    for (const ldw::Vote& vote : votes)
        text.push_back(describe_vote(vote));
    return text;
}

std::string cell(int b, int k) { return mtest::format("(%d, %d)", b, k); }

// Heading and curvature pairs that vote, as (b, k)
std::vector<std::string> cells(const std::vector<ldw::Vote>& votes) {
    std::vector<std::string> pairs;
    for (const ldw::Vote& vote : votes)
        pairs.push_back(cell(vote.heading, vote.curvature));
    return pairs;
}

std::vector<std::string> every_curvature(int first_bank, int last_bank) {
    std::vector<std::string> pairs;
    for (int b = first_bank; b <= last_bank; ++b)
        for (int k = 0; k < 16; ++k)
            pairs.push_back(cell(b, k));
    return pairs;
}

const ldw::Vote* find_vote(const std::vector<ldw::Vote>& votes, int b, int k) {
    for (const ldw::Vote& vote : votes)
        if (vote.heading == b && vote.curvature == k)
            return &vote;
    return nullptr;
}

}  // namespace

// VOTE SET

MTEST(vote, centre_point) {
    // Z' = 0: E = G = T_b = 0, so t_k = s = 0 and A_k = 0 in every bank
    const std::vector<ldw::Vote> votes = ldw::vote_set(votable(0, 0, 0), context.tables);
    EXPECT_EQ(cells(votes), every_curvature(14, 18));
    for (const ldw::Vote& vote : votes) {
        EXPECT_TRUE(vote.in_range);
        EXPECT_EQ(vote.offset, 32);
        EXPECT_EQ(vote.a, 0);
    }
}

MTEST(vote, heading_window_edges) {
    const auto& edge = context.tables.heading_edge;
    struct Case {
        int slope, first, last;
    };
    const Case cases[] = {
        {edge[10], 6, 10},     {edge[10] - 1, 5, 9}, {edge[2], 0, 2},        {edge[0], 0, 0},
        {edge[0] - 1, 1, 0},   {edge[4], 0, 4},      {edge[5] - 1, 0, 4},    {edge[35], 31, 31},
        {edge[35] - 1, 30, 31}, {edge[36] - 1, 31, 31}, {edge[36], 1, 0},    {edge[31], 27, 31},
        {edge[32] - 1, 27, 31},
    };
    for (const Case& c : cases) {
        const mtest::Scope scope(mtest::format("s %d", c.slope));
        EXPECT_EQ(cells(ldw::vote_set(votable(0, 0, c.slope), context.tables)), every_curvature(c.first, c.last));
    }
}

MTEST(vote, curvature_shifts_window) {
    // Z'_u 1280: G = 10, E = 6. t_k = 150 - 20 k, so k 0..7 sit in [EDGE[18], EDGE[19]) and
    // k 8..15 in [EDGE[17], EDGE[18])
    const ldw::Projection p = votable(0, 1280, 0);
    EXPECT_EQ(p.g, 10);
    EXPECT_EQ(p.e, 6);
    const std::vector<ldw::Vote> votes = ldw::vote_set(p, context.tables);
    std::vector<std::string> expected;
    for (int b = 13; b <= 18; ++b)
        for (int k = 0; k < 16; ++k)
            if ((k <= 7 && b >= 14) || (k >= 8 && b <= 17))
                expected.push_back(cell(b, k));
    EXPECT_EQ(cells(votes), expected);

    // Bank 16: T = (179 x 1280) >>> 10 = 223, A_0 = -223 + 15 x 6 = -133, o = 65403 >> 11 = 31
    const ldw::Vote* vote = find_vote(votes, 16, 0);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, -133);
        EXPECT_EQ(vote->t, 150);
        EXPECT_EQ(vote->offset, 31);
    }
    // Bank 13: T = (-894 x 1280) >>> 10 = -1118 (floor), A_15 = 1118 - 90 = 1028, o = 32
    EXPECT_EQ(context.tables.heading_tan[13], -894);
    vote = find_vote(votes, 13, 15);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, 1028);
        EXPECT_EQ(vote->offset, 32);
    }
}

MTEST(vote, offset_range_edges) {
    // Z' = 0: A_k = 16 X_u
    for (const auto& [x_u, in_range, offset] : {std::tuple{-4096, true, 0}, std::tuple{-4097, false, 0},
                                                std::tuple{-3969, true, 0}, std::tuple{-3968, true, 1},
                                                std::tuple{4095, true, 63}, std::tuple{4096, false, 0}}) {
        const mtest::Scope scope(mtest::format("X_u %d", x_u));
        const std::vector<ldw::Vote> votes = ldw::vote_set(votable(x_u, 0, 0), context.tables);
        if (!EXPECT_EQ(votes.size(), size_t(80)))
            continue;
        EXPECT_EQ(votes[0].a, 16 * x_u);
        EXPECT_EQ(votes[0].in_range, in_range);
        if (in_range)
            EXPECT_EQ(votes[0].offset, offset);
    }

    // Z'_u 512: E = 1, T_15 = -90. X_u 4090 gives A_5 = 65440 + 90 + 5 = 65535, so A + 65536 = 131071
    const std::vector<ldw::Vote> top = ldw::vote_set(votable(4090, 512, 0), context.tables);
    const ldw::Vote* vote = find_vote(top, 15, 5);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, 65535);
        EXPECT_TRUE(vote->in_range);
        EXPECT_EQ(vote->offset, 63);
    }
    vote = find_vote(top, 15, 4);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, 65537);
        EXPECT_FALSE(vote->in_range);
    }

    // T_16 = 89. X_u 4101 gives A_3 = 65616 - 89 + 9 = 65536, so A + 65536 = 131072
    const std::vector<ldw::Vote> over = ldw::vote_set(votable(4101, 512, 0), context.tables);
    vote = find_vote(over, 16, 3);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, 65536);
        EXPECT_FALSE(vote->in_range);
    }
    vote = find_vote(over, 16, 4);
    if (EXPECT_TRUE(vote != nullptr)) {
        EXPECT_EQ(vote->a, 65534);
        EXPECT_TRUE(vote->in_range);
        EXPECT_EQ(vote->offset, 63);
    }
}

MTEST(vote, not_votable) {
    ldw::Projection p = votable(0, 0, 0);
    p.votable = false;
    EXPECT_EQ(ldw::vote_set(p, context.tables).size(), size_t(0));
}

MTEST(vote, random_points) {
    std::mt19937 random(17);
    std::uniform_int_distribution<int> x(-32767, 32767);
    std::uniform_int_distribution<int> z(-4096, 16383);
    std::uniform_int_distribution<int> slope(-16383, 16383);
    std::uniform_int_distribution<int> near_slope(-800, 800);
    int checked = 0;
    for (int i = 0; i < 4000; ++i) {
        const ldw::Projection p =
            votable(i % 2 ? x(random) : x(random) / 8, z(random), i % 3 ? near_slope(random) : slope(random));
        const std::vector<ldw::Vote> expected = reference_votes(p, context.tables);
        const std::vector<ldw::Vote> actual = ldw::vote_set(p, context.tables);
        checked += static_cast<int>(expected.size());
        if (describe_votes(actual) != describe_votes(expected)) {
            const mtest::Scope scope(mtest::format("X_u %lld, Z'_u %lld, s %d", (long long)p.x_u, (long long)p.z_u,
                                                   p.slope));
            EXPECT_EQ(describe_votes(actual), describe_votes(expected));
            break;
        }
    }
    EXPECT_TRUE(checked > 100000);
}

// ACCUMULATOR

MTEST(vote, accumulator_address) {
    ldw::Accumulator accumulator;
    ldw::Vote vote;
    vote.heading = 3;
    vote.curvature = 5;
    vote.offset = 7;
    vote.in_range = true;
    accumulator.add(vote);
    EXPECT_EQ(ldw::Accumulator::index(3, 5, 7), 3 * 1024 + 64 * 5 + 7);
    EXPECT_EQ(accumulator.bins().size(), size_t(32768));
    EXPECT_EQ(accumulator.bins()[3 * 1024 + 64 * 5 + 7], 1u);
    EXPECT_EQ(accumulator.at(3, 5, 7), 1u);
    uint64_t total = 0;
    for (uint32_t value : accumulator.bins())
        total += value;
    EXPECT_EQ(total, uint64_t(1));
    EXPECT_EQ(accumulator.counters().votes, 1u);
    EXPECT_EQ(accumulator.counters().out_range, 0u);
}

MTEST(vote, saturation) {
    ldw::Accumulator accumulator;
    accumulator.set(2, 4, 6, 262142);
    ldw::Vote vote;
    vote.heading = 2;
    vote.curvature = 4;
    vote.offset = 6;
    vote.in_range = true;

    accumulator.add(vote);
    EXPECT_EQ(accumulator.at(2, 4, 6), 262143u);
    EXPECT_EQ(accumulator.counters().votes, 1u);
    EXPECT_EQ(accumulator.counters().saturated, 0u);

    accumulator.add(vote);
    accumulator.add(vote);
    EXPECT_EQ(accumulator.at(2, 4, 6), 262143u);
    EXPECT_EQ(accumulator.counters().votes, 3u);
    EXPECT_EQ(accumulator.counters().saturated, 2u);

    vote.in_range = false;
    accumulator.add(vote);
    EXPECT_EQ(accumulator.at(2, 4, 6), 262143u);
    EXPECT_EQ(accumulator.counters().votes, 3u);
    EXPECT_EQ(accumulator.counters().out_range, 1u);
}

MTEST(vote, saturation_by_votes) {
    // Every vote of one point lands in its own bin, so 262,144 copies saturate each of them once
    ldw::Accumulator accumulator;
    const ldw::Projection p = votable(0, 0, 0);
    for (int i = 0; i < 262144; ++i)
        accumulator.vote(p, context.tables);
    EXPECT_EQ(accumulator.at(16, 7, 32), 262143u);
    EXPECT_EQ(accumulator.counters().votes, 80u * 262144u);
    EXPECT_EQ(accumulator.counters().saturated, 80u);
    EXPECT_EQ(accumulator.counters().out_range, 0u);
}

MTEST(vote, counters_follow_vote_set) {
    ldw::Accumulator accumulator;
    uint32_t in_range = 0;
    uint32_t out_range = 0;
    std::vector<uint32_t> expected(32768, 0);
    for (int x_u : {-4200, -4096, 0, 4095, 4096, 20000}) {
        const ldw::Projection p = votable(x_u, 3000, 100);
        accumulator.vote(p, context.tables);
        for (const ldw::Vote& vote : reference_votes(p, context.tables)) {
            if (vote.in_range) {
                ++in_range;
                ++expected[vote.heading * 1024 + vote.curvature * 64 + vote.offset];
            } else {
                ++out_range;
            }
        }
    }
    EXPECT_EQ(accumulator.counters().votes, in_range);
    EXPECT_EQ(accumulator.counters().out_range, out_range);
    EXPECT_TRUE(accumulator.bins() == expected);
    EXPECT_TRUE(out_range > 0 && in_range > 0);

    accumulator.clear();
    EXPECT_EQ(accumulator.counters().votes, 0u);
    EXPECT_EQ(accumulator.counters().out_range, 0u);
    EXPECT_TRUE(accumulator.bins() == std::vector<uint32_t>(32768, 0));
}
