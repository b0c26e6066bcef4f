#include "harness.hpp"

namespace {

uint64_t field(uint64_t word, int high, int low) { return (word >> low) & ((uint64_t(1) << (high - low + 1)) - 1); }

}  // namespace

// ENCODING

MTEST(fifo, point_bits) {
    struct Expected {
        ldw::Point point;
        uint64_t word;
    };
    const Expected cases[] = {
        {{-1, 5, -2}, 0x3ff80bff0},
        {{1023, 359, 511}, 0x1ffaceff8},
        {{-1024, 0, -512}, 0x200001000},
        {{0, 1023, 0}, 0x0007fe000},
    };
    for (const Expected& expected : cases) {
        const mtest::Scope scope(mtest::describe(expected.point));
        const uint64_t word = ldw::encode_point(expected.point);
        EXPECT_EQ(word, expected.word);
        EXPECT_EQ(field(word, 35, 34), 0u);
        EXPECT_EQ(field(word, 2, 0), 0u);
        EXPECT_EQ(field(word, 33, 23), uint64_t(expected.point.x & 0x7ff));
        EXPECT_EQ(field(word, 22, 13), uint64_t(expected.point.y));
        EXPECT_EQ(field(word, 12, 3), uint64_t(expected.point.theta & 0x3ff));
    }
}

MTEST(fifo, marker_bits) {
    EXPECT_EQ(ldw::encode_start_of_frame(0xbeef, 1), uint64_t(0x6fbbe0000));
    EXPECT_EQ(ldw::encode_start_of_frame(0, 0), uint64_t(0x400000000));
    EXPECT_EQ(ldw::encode_end_of_frame(0x1234, 77), uint64_t(0x848d0004d));
    EXPECT_EQ(ldw::encode_end_of_frame(0x1234, 0x3ffff), uint64_t(0x848d3ffff));
    EXPECT_EQ(ldw::encode_abort(0xffff, ldw::AbortReason::clock_returned), uint64_t(0xffffd0000));
    EXPECT_EQ(ldw::encode_abort(7, ldw::AbortReason::sync_error), uint64_t(0xc001c0000));

    const uint64_t start = ldw::encode_start_of_frame(0x8001, 1);
    EXPECT_EQ(field(start, 35, 34), 1u);
    EXPECT_EQ(field(start, 33, 18), 0x8001u);
    EXPECT_EQ(field(start, 17, 17), 1u);
    EXPECT_EQ(field(start, 16, 0), 0u);

    const uint64_t abort = ldw::encode_abort(0x8001, ldw::AbortReason::clock_returned);
    EXPECT_EQ(field(abort, 35, 34), 3u);
    EXPECT_EQ(field(abort, 33, 18), 0x8001u);
    EXPECT_EQ(field(abort, 17, 16), 1u);
    EXPECT_EQ(field(abort, 15, 0), 0u);
}

MTEST(fifo, dropped_count_saturates) {
    EXPECT_EQ(field(ldw::encode_end_of_frame(3, 262142), 17, 0), 262142u);
    EXPECT_EQ(field(ldw::encode_end_of_frame(3, 262143), 17, 0), 262143u);
    EXPECT_EQ(field(ldw::encode_end_of_frame(3, 262144), 17, 0), 262143u);
    EXPECT_EQ(field(ldw::encode_end_of_frame(3, 1000000), 17, 0), 262143u);
    EXPECT_EQ(field(ldw::encode_end_of_frame(3, 1000000), 35, 18), uint64_t(2) << 16 | 3);
}

// DECODING

MTEST(fifo, decode_every_kind) {
    const ldw::Entry point = ldw::decode_entry(0x3ff80bff0);
    EXPECT_EQ(point.kind, ldw::EntryKind::point);
    EXPECT_EQ(point.point, (ldw::Point{-1, 5, -2}));

    const ldw::Entry edge = ldw::decode_entry(0x200001000);
    EXPECT_EQ(edge.point, (ldw::Point{-1024, 0, -512}));

    const ldw::Entry start = ldw::decode_entry(0x6fbbe0000);
    EXPECT_EQ(start.kind, ldw::EntryKind::start_of_frame);
    EXPECT_EQ(start.frame_count, 0xbeef);
    EXPECT_EQ(start.tag, 1);

    const ldw::Entry end = ldw::decode_entry(0x848d3ffff);
    EXPECT_EQ(end.kind, ldw::EntryKind::end_of_frame);
    EXPECT_EQ(end.frame_count, 0x1234);
    EXPECT_EQ(end.dropped, 0x3ffffu);

    const ldw::Entry abort = ldw::decode_entry(0xffffd0000);
    EXPECT_EQ(abort.kind, ldw::EntryKind::abort);
    EXPECT_EQ(abort.frame_count, 0xffff);
    EXPECT_EQ(abort.reason, 1);

    const ldw::Entry sync = ldw::decode_entry(0xc001c0000);
    EXPECT_EQ(sync.kind, ldw::EntryKind::abort);
    EXPECT_EQ(sync.frame_count, 7);
    EXPECT_EQ(sync.reason, 0);
}

MTEST(fifo, round_trip) {
    for (int x = -1024; x < 1024; x += 37)
        for (int y = 0; y < 1024; y += 101)
            for (int theta = -512; theta < 512; theta += 73) {
                const ldw::Point point{x, y, theta};
                const mtest::Scope scope(mtest::describe(point));
                const ldw::Entry entry = ldw::decode_entry(ldw::encode_point(point));
                EXPECT_EQ(entry.kind, ldw::EntryKind::point);
                EXPECT_EQ(entry.point, point);
            }
    for (uint32_t count : {0u, 1u, 0x7fffu, 0x8000u, 0xffffu})
        for (int tag = 0; tag < 2; ++tag) {
            const ldw::Entry entry = ldw::decode_entry(ldw::encode_start_of_frame(uint16_t(count), tag));
            EXPECT_EQ(entry.frame_count, count);
            EXPECT_EQ(entry.tag, tag);
        }
}

MTEST(fifo, frame_entries) {
    const std::vector<ldw::Point> points = {{1, 2, 3}, {-4, 5, -6}};
    const std::vector<uint64_t> entries = ldw::frame_entries(points, 0x0102, 1);
    const std::vector<uint64_t> expected = {ldw::encode_start_of_frame(0x0102, 1), ldw::encode_point(points[0]),
                                            ldw::encode_point(points[1]), ldw::encode_end_of_frame(0x0102, 0)};
    EXPECT_EQ(entries, expected);
}
