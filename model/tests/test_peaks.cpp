#include <cstdlib>
#include <random>
#include <stdexcept>
#include <tuple>

#include "harness.hpp"

namespace {

using Bin = std::tuple<int, int, int, uint32_t>;

ldw::Accumulator filled(const std::vector<Bin>& bins) {
    ldw::Accumulator accumulator;
    for (const auto& [b, k, o, value] : bins)
        accumulator.set(b, k, o, value);
    return accumulator;
}

std::vector<ldw::Peak> peaks_of(const std::vector<Bin>& bins, uint32_t threshold = 40) {
    ldw::Accumulator accumulator = filled(bins);
    return ldw::scan_peaks(accumulator, threshold, false).peaks;
}

ldw::Peak peak(int b, int k, int o, uint32_t votes) {
    ldw::Peak result;
    result.heading = b;
    result.curvature = k;
    result.offset = o;
    result.votes = votes;
    return result;
}

std::vector<ldw::Peak> candidates_of(const std::vector<Bin>& bins, uint32_t threshold = 40) {
    ldw::Accumulator accumulator = filled(bins);
    return ldw::scan_peaks(accumulator, threshold, false).candidates;
}

// Tokens b,k,o,value after the first
std::vector<ldw::Peak> bins_from_tokens(const mtest::CaseLine& line) {
    std::vector<ldw::Peak> bins;
    for (size_t i = 1; i < line.tokens.size(); ++i) {
        int64_t fields[4];
        size_t begin = 0;
        for (int f = 0; f < 4; ++f) {
            const size_t comma = line.tokens[i].find(',', begin);
            if ((f < 3) != (comma != std::string::npos))
                line.fail("bad bin '" + line.tokens[i] + "'");
            try {
                fields[f] = static_cast<int64_t>(mtest::parse_wide(line.tokens[i].substr(begin, comma - begin)));
            } catch (const std::runtime_error& error) {
                line.fail(error.what());
            }
            begin = comma + 1;
        }
        if (fields[0] < 0 || fields[0] > 31 || fields[1] < 0 || fields[1] > 15 || fields[2] < 0 || fields[2] > 63 ||
            fields[3] < 0 || fields[3] > ldw::bin_limit)
            line.fail("bin out of range '" + line.tokens[i] + "'");
        bins.push_back(peak(fields[0], fields[1], fields[2], static_cast<uint32_t>(fields[3])));
    }
    return bins;
}

bool reference_is_peak(const ldw::Accumulator& accumulator, int b, int k, int o, uint32_t threshold) {
    const uint32_t value = accumulator.at(b, k, o);
    if (value <= threshold)
        return false;
    for (int db = -1; db <= 1; ++db)
        for (int dk = -1; dk <= 1; ++dk)
            for (int dof = -1; dof <= 1; ++dof) {
                const int nb = b + db;
                const int nk = k + dk;
                const int no = o + dof;
                if ((db == 0 && dk == 0 && dof == 0) || nb < 0 || nb > 31 || nk < 0 || nk > 15 || no < 0 || no > 63)
                    continue;
                const uint32_t other = accumulator.at(nb, nk, no);
                const bool earlier = std::tie(nb, nk, no) < std::tie(b, k, o);
                if (earlier ? other > value : other >= value)
                    return false;
            }
    return true;
}

}  // namespace

// PEAK RULE

MTEST(peaks, threshold) {
    EXPECT_EQ(peaks_of({{5, 5, 5, 41}}), std::vector<ldw::Peak>{peak(5, 5, 5, 41)});
    EXPECT_EQ(peaks_of({{5, 5, 5, 40}}), std::vector<ldw::Peak>{});
    EXPECT_EQ(peaks_of({{5, 5, 5, 40}}, 39), std::vector<ldw::Peak>{peak(5, 5, 5, 40)});

    const ldw::Accumulator accumulator = filled({{5, 5, 5, 41}});
    EXPECT_TRUE(ldw::is_peak(accumulator, 5, 5, 5, 40));
    EXPECT_FALSE(ldw::is_peak(accumulator, 5, 5, 5, 41));
    EXPECT_FALSE(ldw::is_peak(accumulator, 5, 5, 6, 0));
}

MTEST(peaks, equal_neighbours) {
    // The later bin of an equal pair is the peak, along every axis and diagonal
    const std::vector<std::pair<Bin, Bin>> pairs = {
        {{5, 5, 4, 50}, {5, 5, 5, 50}}, {{5, 4, 5, 50}, {5, 5, 5, 50}}, {{4, 5, 5, 50}, {5, 5, 5, 50}},
        {{4, 6, 4, 50}, {5, 5, 5, 50}}, {{5, 4, 6, 50}, {5, 5, 5, 50}}, {{4, 4, 6, 50}, {5, 5, 5, 50}},
        {{5, 5, 5, 50}, {5, 6, 4, 50}},
    };
    for (const auto& [earlier, later] : pairs) {
        const mtest::Scope scope(mtest::format("(%d, %d, %d) and (%d, %d, %d)", std::get<0>(earlier),
                                               std::get<1>(earlier), std::get<2>(earlier), std::get<0>(later),
                                               std::get<1>(later), std::get<2>(later)));
        EXPECT_EQ(peaks_of({earlier, later}),
                  std::vector<ldw::Peak>{peak(std::get<0>(later), std::get<1>(later), std::get<2>(later), 50)});
    }

    // A larger earlier neighbour wins, a larger later one too
    EXPECT_EQ(peaks_of({{5, 5, 4, 51}, {5, 5, 5, 50}}), std::vector<ldw::Peak>{peak(5, 5, 4, 51)});
    EXPECT_EQ(peaks_of({{5, 5, 4, 50}, {5, 5, 5, 51}}), std::vector<ldw::Peak>{peak(5, 5, 5, 51)});
}

MTEST(peaks, plateau_in_plane) {
    std::vector<Bin> box;
    for (int k = 3; k <= 5; ++k)
        for (int o = 20; o <= 22; ++o)
            box.emplace_back(10, k, o, 60);
    EXPECT_EQ(peaks_of(box), std::vector<ldw::Peak>{peak(10, 5, 22, 60)});

    std::vector<Bin> cube;
    for (int b = 10; b <= 11; ++b)
        for (int k = 3; k <= 4; ++k)
            for (int o = 20; o <= 21; ++o)
                cube.emplace_back(b, k, o, 60);
    EXPECT_EQ(peaks_of(cube), std::vector<ldw::Peak>{peak(11, 4, 21, 60)});

    // A box on a lower pedestal: the pedestal keeps its own last bin, which no box bin touches
    std::vector<Bin> stepped;
    for (int k = 0; k <= 6; ++k)
        for (int o = 10; o <= 16; ++o)
            stepped.emplace_back(20, k, o, 45);
    for (int k = 2; k <= 3; ++k)
        for (int o = 12; o <= 14; ++o)
            stepped.emplace_back(20, k, o, 90);
    EXPECT_EQ(peaks_of(stepped), (std::vector<ldw::Peak>{peak(20, 3, 14, 90), peak(20, 6, 16, 45)}));
}

MTEST(peaks, plateau_across_headings) {
    EXPECT_EQ(peaks_of({{10, 3, 7, 70}, {11, 3, 7, 70}}), std::vector<ldw::Peak>{peak(11, 3, 7, 70)});
    EXPECT_EQ(peaks_of({{10, 3, 7, 70}, {11, 4, 8, 70}, {12, 5, 9, 70}}), std::vector<ldw::Peak>{peak(12, 5, 9, 70)});
    EXPECT_EQ(peaks_of({{10, 3, 7, 70}, {11, 4, 8, 70}, {12, 3, 9, 70}}), std::vector<ldw::Peak>{peak(12, 3, 9, 70)});
}

MTEST(peaks, heading_limits) {
    EXPECT_EQ(peaks_of({{0, 7, 30, 55}, {0, 7, 31, 55}}), std::vector<ldw::Peak>{peak(0, 7, 31, 55)});
    EXPECT_EQ(peaks_of({{0, 9, 9, 55}, {1, 9, 9, 55}}), std::vector<ldw::Peak>{peak(1, 9, 9, 55)});
    EXPECT_EQ(peaks_of({{31, 7, 30, 55}, {31, 8, 30, 55}}), std::vector<ldw::Peak>{peak(31, 8, 30, 55)});
    EXPECT_EQ(peaks_of({{30, 2, 2, 55}, {31, 2, 2, 55}}), std::vector<ldw::Peak>{peak(31, 2, 2, 55)});

    // No wrap between heading 0 and heading 31
    EXPECT_EQ(peaks_of({{0, 4, 4, 60}, {31, 4, 4, 60}}),
              (std::vector<ldw::Peak>{peak(0, 4, 4, 60), peak(31, 4, 4, 60)}));
    EXPECT_EQ(peaks_of({{0, 4, 4, 60}, {31, 4, 4, 61}}),
              (std::vector<ldw::Peak>{peak(0, 4, 4, 60), peak(31, 4, 4, 61)}));
}

MTEST(peaks, curvature_and_offset_limits) {
    EXPECT_EQ(peaks_of({{3, 0, 0, 45}, {3, 15, 63, 45}}),
              (std::vector<ldw::Peak>{peak(3, 0, 0, 45), peak(3, 15, 63, 45)}));
    EXPECT_EQ(peaks_of({{4, 0, 0, 45}, {4, 0, 1, 45}}), std::vector<ldw::Peak>{peak(4, 0, 1, 45)});
    EXPECT_EQ(peaks_of({{4, 15, 62, 45}, {4, 15, 63, 45}}), std::vector<ldw::Peak>{peak(4, 15, 63, 45)});
    EXPECT_EQ(peaks_of({{4, 14, 63, 45}, {4, 15, 63, 45}}), std::vector<ldw::Peak>{peak(4, 15, 63, 45)});
    EXPECT_EQ(peaks_of({{4, 0, 0, 45}, {4, 1, 0, 45}}), std::vector<ldw::Peak>{peak(4, 1, 0, 45)});

    // No wrap in offset or curvature
    EXPECT_EQ(peaks_of({{6, 5, 0, 50}, {6, 5, 63, 50}}),
              (std::vector<ldw::Peak>{peak(6, 5, 0, 50), peak(6, 5, 63, 50)}));
    EXPECT_EQ(peaks_of({{7, 0, 9, 50}, {7, 15, 9, 50}}),
              (std::vector<ldw::Peak>{peak(7, 0, 9, 50), peak(7, 15, 9, 50)}));

    // Corner of the whole accumulator
    EXPECT_EQ(peaks_of({{31, 15, 63, 45}, {30, 14, 62, 45}}), std::vector<ldw::Peak>{peak(31, 15, 63, 45)});
    EXPECT_EQ(peaks_of({{0, 0, 0, 45}, {1, 1, 1, 45}}), std::vector<ldw::Peak>{peak(1, 1, 1, 45)});
}

MTEST(peaks, non_convex_plateau) {
    EXPECT_EQ(peaks_of({{0, 0, 2, 50}, {0, 1, 0, 50}, {0, 0, 1, 50}}),
              (std::vector<ldw::Peak>{peak(0, 0, 2, 50), peak(0, 1, 0, 50)}));
}

MTEST(peaks, random_accumulators) {
    std::mt19937 random(9);
    for (int round = 0; round < 6; ++round) {
        const mtest::Scope scope(mtest::format("round %d", round));
        ldw::Accumulator accumulator;
        std::uniform_int_distribution<int> value(0, round < 3 ? 3 : 200);
        std::uniform_int_distribution<int> bin(0, 32767);
        for (int i = 0; i < 12000; ++i) {
            const int index = bin(random);
            accumulator.set(index >> 10, (index >> 6) & 15, index & 63, value(random));
        }
        const uint32_t threshold = round < 3 ? 1 : 120;
        std::vector<ldw::Peak> expected;
        for (int b = 0; b < 32; ++b)
            for (int k = 0; k < 16; ++k)
                for (int o = 0; o < 64; ++o)
                    if (reference_is_peak(accumulator, b, k, o, threshold))
                        expected.push_back(peak(b, k, o, accumulator.at(b, k, o)));
        int mismatches = 0;
        for (int b = 0; b < 32; ++b)
            for (int k = 0; k < 16; ++k)
                for (int o = 0; o < 64; ++o)
                    if (ldw::is_peak(accumulator, b, k, o, threshold) !=
                        reference_is_peak(accumulator, b, k, o, threshold))
                        ++mismatches;
        EXPECT_EQ(mismatches, 0);
        const ldw::PeakScan scan = ldw::scan_peaks(accumulator, threshold, false);
        EXPECT_EQ(scan.peaks, expected);
        EXPECT_TRUE(expected.size() > 10);
    }
}

// CANDIDATE LIST

MTEST(peaks, candidate_order) {
    ldw::Accumulator accumulator =
        filled({{2, 2, 2, 50}, {6, 2, 9, 80}, {10, 2, 16, 60}, {14, 2, 23, 90}, {18, 2, 30, 70}});
    const ldw::PeakScan scan = ldw::scan_peaks(accumulator, 40);
    EXPECT_EQ(scan.peaks.size(), size_t(5));
    EXPECT_EQ(scan.candidates, (std::vector<ldw::Peak>{peak(14, 2, 23, 90), peak(6, 2, 9, 80), peak(18, 2, 30, 70),
                                                        peak(10, 2, 16, 60)}));

    // Scan order is (b, k, o), so the list fills in a different order here
    EXPECT_EQ(candidates_of({{3, 9, 50, 70}, {3, 4, 10, 90}, {3, 4, 30, 80}, {3, 9, 40, 60}}),
              (std::vector<ldw::Peak>{peak(3, 4, 10, 90), peak(3, 4, 30, 80), peak(3, 9, 50, 70),
                                      peak(3, 9, 40, 60)}));
}

MTEST(peaks, candidate_ties) {
    EXPECT_EQ(candidates_of({{2, 2, 2, 60}, {6, 2, 9, 90}, {10, 2, 16, 60}}),
              (std::vector<ldw::Peak>{peak(6, 2, 9, 90), peak(2, 2, 2, 60), peak(10, 2, 16, 60)}));

    // A fifth equal peak stays out, one vote more gets in
    EXPECT_EQ(candidates_of({{2, 2, 2, 60}, {6, 2, 9, 60}, {10, 2, 16, 60}, {14, 2, 23, 60}, {18, 2, 30, 60}}),
              (std::vector<ldw::Peak>{peak(2, 2, 2, 60), peak(6, 2, 9, 60), peak(10, 2, 16, 60),
                                      peak(14, 2, 23, 60)}));
    EXPECT_EQ(candidates_of({{2, 2, 2, 60}, {6, 2, 9, 60}, {10, 2, 16, 60}, {14, 2, 23, 60}, {18, 2, 30, 61}}),
              (std::vector<ldw::Peak>{peak(18, 2, 30, 61), peak(2, 2, 2, 60), peak(6, 2, 9, 60),
                                      peak(10, 2, 16, 60)}));
}

MTEST(peaks, insert_candidate) {
    std::vector<ldw::Peak> list;
    ldw::insert_candidate(list, peak(1, 0, 0, 50));
    ldw::insert_candidate(list, peak(2, 0, 10, 50));
    ldw::insert_candidate(list, peak(3, 0, 20, 70));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(3, 0, 20, 70), peak(1, 0, 0, 50), peak(2, 0, 10, 50)}));
    ldw::insert_candidate(list, peak(4, 0, 30, 45));
    ldw::insert_candidate(list, peak(5, 0, 40, 45));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(3, 0, 20, 70), peak(1, 0, 0, 50), peak(2, 0, 10, 50),
                                            peak(4, 0, 30, 45)}));
    ldw::insert_candidate(list, peak(6, 0, 50, 46));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(3, 0, 20, 70), peak(1, 0, 0, 50), peak(2, 0, 10, 50),
                                            peak(6, 0, 50, 46)}));
    ldw::insert_candidate(list, peak(7, 0, 60, 50));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(3, 0, 20, 70), peak(1, 0, 0, 50), peak(2, 0, 10, 50),
                                            peak(7, 0, 60, 50)}));

    // The sixteenth rule belongs to the end of the scan, not to each insertion
    std::vector<ldw::Peak> weak = {peak(1, 0, 0, 1000)};
    ldw::insert_candidate(weak, peak(2, 0, 30, 41));
    EXPECT_EQ(weak, (std::vector<ldw::Peak>{peak(1, 0, 0, 1000), peak(2, 0, 30, 41)}));
}

// CANDIDATE MERGING

MTEST(peaks, merge_weaker_discarded) {
    // Any heading and curvature, on either side in offset
    EXPECT_EQ(candidates_of({{4, 3, 20, 100}, {9, 3, 25, 80}}), std::vector<ldw::Peak>{peak(4, 3, 20, 100)});
    EXPECT_EQ(candidates_of({{4, 3, 20, 100}, {9, 12, 14, 80}}), std::vector<ldw::Peak>{peak(4, 3, 20, 100)});
    EXPECT_EQ(candidates_of({{4, 3, 20, 100}, {4, 9, 20, 99}}), std::vector<ldw::Peak>{peak(4, 3, 20, 100)});

    std::vector<ldw::Peak> list = {peak(4, 3, 20, 100), peak(8, 0, 40, 60)};
    ldw::insert_candidate(list, peak(9, 12, 26, 99));
    ldw::insert_candidate(list, peak(10, 1, 34, 59));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(4, 3, 20, 100), peak(8, 0, 40, 60)}));

    // A discarded peak leaves no trace: o 32 is six from the discarded o 26 but twelve from o 20
    EXPECT_EQ(candidates_of({{4, 3, 20, 100}, {6, 3, 26, 90}, {8, 3, 32, 50}}),
              (std::vector<ldw::Peak>{peak(4, 3, 20, 100), peak(8, 3, 32, 50)}));
}

MTEST(peaks, merge_stronger_replaces) {
    EXPECT_EQ(candidates_of({{4, 3, 20, 80}, {9, 12, 26, 100}}), std::vector<ldw::Peak>{peak(9, 12, 26, 100)});
    EXPECT_EQ(candidates_of({{4, 3, 20, 80}, {5, 0, 14, 81}}), std::vector<ldw::Peak>{peak(5, 0, 14, 81)});

    // One peak removes every listed entry within six bins
    EXPECT_EQ(candidates_of({{2, 5, 10, 60}, {3, 5, 22, 70}, {4, 5, 40, 90}, {6, 5, 16, 85}}),
              (std::vector<ldw::Peak>{peak(4, 5, 40, 90), peak(6, 5, 16, 85)}));
    std::vector<ldw::Peak> list = {peak(4, 5, 40, 90), peak(3, 5, 22, 70), peak(2, 5, 10, 60), peak(1, 5, 60, 50)};
    ldw::insert_candidate(list, peak(6, 5, 16, 85));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(4, 5, 40, 90), peak(6, 5, 16, 85), peak(1, 5, 60, 50)}));

    // A removed entry leaves no trace: o 14 is six from the removed o 20 but twelve from o 26
    EXPECT_EQ(candidates_of({{4, 3, 20, 50}, {6, 3, 26, 100}, {8, 3, 14, 60}}),
              (std::vector<ldw::Peak>{peak(6, 3, 26, 100), peak(8, 3, 14, 60)}));

    // The peak that fell off a full list does not come back when a merge frees a place
    list = {peak(1, 0, 0, 100), peak(2, 0, 10, 90), peak(3, 0, 20, 80), peak(4, 0, 30, 70)};
    ldw::insert_candidate(list, peak(5, 0, 40, 60));
    ldw::insert_candidate(list, peak(6, 0, 25, 95));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(1, 0, 0, 100), peak(6, 0, 25, 95), peak(2, 0, 10, 90)}));
    EXPECT_EQ(candidates_of({{1, 0, 0, 100}, {2, 0, 10, 90}, {3, 0, 20, 80}, {4, 0, 30, 70}, {5, 0, 40, 60},
                             {6, 0, 25, 95}}),
              (std::vector<ldw::Peak>{peak(1, 0, 0, 100), peak(6, 0, 25, 95), peak(2, 0, 10, 90)}));
}

MTEST(peaks, merge_checks_before_removal) {
    // A stronger entry in range keeps the weaker one in range as well
    EXPECT_EQ(candidates_of({{2, 0, 10, 100}, {3, 0, 20, 50}, {5, 0, 15, 80}}),
              (std::vector<ldw::Peak>{peak(2, 0, 10, 100), peak(3, 0, 20, 50)}));
    std::vector<ldw::Peak> list = {peak(3, 0, 20, 50), peak(2, 0, 10, 40)};
    ldw::insert_candidate(list, peak(5, 0, 15, 50));
    EXPECT_EQ(list, (std::vector<ldw::Peak>{peak(3, 0, 20, 50), peak(2, 0, 10, 40)}));
}

MTEST(peaks, merge_spacing) {
    for (int step : {-7, -6, 6, 7}) {
        const mtest::Scope scope(mtest::format("%+d bins", step));
        const int later = 30 + step;
        const std::vector<ldw::Peak> merged = {peak(9, 3, later, 90)};
        const std::vector<ldw::Peak> apart = {peak(9, 3, later, 90), peak(4, 3, 30, 80)};
        EXPECT_EQ(candidates_of({{4, 3, 30, 80}, {9, 3, later, 90}}), std::abs(step) <= 6 ? merged : apart);

        const std::vector<ldw::Peak> kept = {peak(4, 3, 30, 90)};
        const std::vector<ldw::Peak> both = {peak(4, 3, 30, 90), peak(9, 3, later, 80)};
        EXPECT_EQ(candidates_of({{4, 3, 30, 90}, {9, 3, later, 80}}), std::abs(step) <= 6 ? kept : both);
    }

    // Offsets 0 and 63 are far apart, and 0 and 6 are not
    EXPECT_EQ(candidates_of({{1, 1, 0, 80}, {2, 1, 63, 70}}),
              (std::vector<ldw::Peak>{peak(1, 1, 0, 80), peak(2, 1, 63, 70)}));
    EXPECT_EQ(candidates_of({{1, 1, 0, 80}, {2, 1, 6, 70}}), std::vector<ldw::Peak>{peak(1, 1, 0, 80)});
    EXPECT_EQ(candidates_of({{1, 1, 63, 80}, {2, 1, 56, 70}}),
              (std::vector<ldw::Peak>{peak(1, 1, 63, 80), peak(2, 1, 56, 70)}));
}

MTEST(peaks, merge_equal_votes) {
    // The earlier bin stays, whether the later one is in another plane or the same
    EXPECT_EQ(candidates_of({{4, 3, 20, 80}, {9, 3, 26, 80}}), std::vector<ldw::Peak>{peak(4, 3, 20, 80)});
    EXPECT_EQ(candidates_of({{4, 3, 20, 80}, {4, 5, 14, 80}}), std::vector<ldw::Peak>{peak(4, 3, 20, 80)});
    EXPECT_EQ(candidates_of({{4, 3, 20, 80}, {4, 3, 26, 80}}), std::vector<ldw::Peak>{peak(4, 3, 20, 80)});

    std::vector<ldw::Peak> list = {peak(4, 3, 20, 80)};
    ldw::insert_candidate(list, peak(9, 3, 26, 80));
    EXPECT_EQ(list, std::vector<ldw::Peak>{peak(4, 3, 20, 80)});
}

// SIXTEENTH RULE

MTEST(peaks, sixteenth_rule) {
    EXPECT_EQ(candidates_of({{2, 0, 10, 800}, {3, 0, 30, 50}}),
              (std::vector<ldw::Peak>{peak(2, 0, 10, 800), peak(3, 0, 30, 50)}));
    EXPECT_EQ(candidates_of({{2, 0, 10, 801}, {3, 0, 30, 50}}), std::vector<ldw::Peak>{peak(2, 0, 10, 801)});

    // Against the first entry at the end of the scan, however late it came
    EXPECT_EQ(candidates_of({{2, 0, 10, 50}, {3, 0, 30, 801}}), std::vector<ldw::Peak>{peak(3, 0, 30, 801)});
    EXPECT_EQ(candidates_of({{2, 0, 10, 50}, {3, 0, 30, 800}}),
              (std::vector<ldw::Peak>{peak(3, 0, 30, 800), peak(2, 0, 10, 50)}));

    // A tenth of the first entry stays
    EXPECT_EQ(candidates_of({{2, 0, 10, 1000}, {3, 0, 30, 100}}),
              (std::vector<ldw::Peak>{peak(2, 0, 10, 1000), peak(3, 0, 30, 100)}));

    // Only the tail goes
    EXPECT_EQ(candidates_of({{1, 0, 0, 1600}, {2, 0, 10, 100}, {3, 0, 20, 99}, {4, 0, 30, 120}}),
              (std::vector<ldw::Peak>{peak(1, 0, 0, 1600), peak(4, 0, 30, 120), peak(2, 0, 10, 100)}));

    // Full 18-bit counts, where 16 v needs 22 bits
    EXPECT_EQ(candidates_of({{2, 0, 10, 262128}, {3, 0, 30, 16383}}),
              (std::vector<ldw::Peak>{peak(2, 0, 10, 262128), peak(3, 0, 30, 16383)}));
    EXPECT_EQ(candidates_of({{2, 0, 10, 262129}, {3, 0, 30, 16383}}), std::vector<ldw::Peak>{peak(2, 0, 10, 262129)});
    EXPECT_EQ(candidates_of({{2, 0, 10, 262143}, {3, 0, 30, 16384}}),
              (std::vector<ldw::Peak>{peak(2, 0, 10, 262143), peak(3, 0, 30, 16384)}));
    EXPECT_EQ(candidates_of({{2, 0, 10, 262143}, {3, 0, 30, 16383}}), std::vector<ldw::Peak>{peak(2, 0, 10, 262143)});
}

MTEST(peaks, reference_candidates) {
    const std::vector<mtest::CaseLine> lines = mtest::read_case_file(context, "candidates.txt");
    int cases = 0;
    for (size_t index = 0; index < lines.size(); index += 5) {
        const mtest::CaseLine& head = lines[index];
        if (head.tokens[0] != "case")
            head.fail("expected a case line");
        head.require(3);
        if (index + 5 > lines.size())
            head.fail("case is cut short");
        const char* kinds[] = {"bins", "peaks", "merged", "candidates"};
        std::vector<ldw::Peak> lists[4];
        for (int i = 0; i < 4; ++i) {
            const mtest::CaseLine& line = lines[index + 1 + i];
            if (line.tokens[0] != kinds[i])
                line.fail(std::string("expected a ") + kinds[i] + " line");
            lists[i] = bins_from_tokens(line);
        }
        const mtest::Scope scope(head.tokens[1]);
        ldw::Accumulator accumulator;
        for (const ldw::Peak& bin : lists[0])
            accumulator.set(bin.heading, bin.curvature, bin.offset, bin.votes);
        const ldw::PeakScan scan = ldw::scan_peaks(accumulator, static_cast<uint32_t>(head.integer(2)), false);
        EXPECT_EQ(scan.peaks, lists[1]);
        EXPECT_EQ(scan.candidates, lists[3]);

        std::vector<ldw::Peak> merged;
        for (const ldw::Peak& found : lists[1])
            ldw::insert_candidate(merged, found);
        EXPECT_EQ(merged, lists[2]);
        ++cases;
    }
    EXPECT_TRUE(cases >= 100);
}

MTEST(peaks, clear_after_scan) {
    const std::vector<Bin> bins = {{5, 5, 5, 41}, {9, 1, 1, 12}, {31, 15, 63, 262143}};
    ldw::Accumulator kept = filled(bins);
    ldw::scan_peaks(kept, 40, false);
    EXPECT_EQ(kept.at(5, 5, 5), 41u);
    EXPECT_EQ(kept.at(9, 1, 1), 12u);

    ldw::Accumulator cleared = filled(bins);
    const ldw::PeakScan scan = ldw::scan_peaks(cleared, 40);
    EXPECT_EQ(scan.peaks, (std::vector<ldw::Peak>{peak(5, 5, 5, 41), peak(31, 15, 63, 262143)}));
    EXPECT_TRUE(cleared.bins() == std::vector<uint32_t>(32768, 0));
}

// COARSE LANE

MTEST(peaks, coarse_lane) {
    const auto& tan = context.tables.heading_tan;
    struct Case {
        int b, k, o, c0, c2;
    };
    const Case cases[] = {
        {0, 0, 0, -4032, -30720}, {31, 15, 63, 4032, 30720}, {16, 7, 32, 64, -2048}, {15, 8, 31, -64, 2048},
    };
    for (const Case& c : cases) {
        const mtest::Scope scope(mtest::format("(%d, %d, %d)", c.b, c.k, c.o));
        const ldw::Coefficients lane = ldw::coarse_lane(peak(c.b, c.k, c.o, 100), context.tables);
        EXPECT_EQ(lane.c0, c.c0);
        EXPECT_EQ(lane.c1, 4 * tan[c.b]);
        EXPECT_EQ(lane.c2, c.c2);
    }
    EXPECT_EQ(ldw::coarse_lane(peak(0, 0, 0, 1), context.tables).c1, -23048);
}
