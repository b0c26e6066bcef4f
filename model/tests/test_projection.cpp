#include "harness.hpp"

namespace {

ldw::Settings homography(int h11, int h12, int h13, int h21, int h22, int h23, int h31, int h32, int h33, int e1 = 0,
                         int e2 = 0) {
    ldw::Settings settings;
    settings.h11 = h11;
    settings.h12 = h12;
    settings.h13 = h13;
    settings.h21 = h21;
    settings.h22 = h22;
    settings.h23 = h23;
    settings.h31 = h31;
    settings.h32 = h32;
    settings.h33 = h33;
    settings.e1 = e1;
    settings.e2 = e2;
    return settings;
}

ldw::Settings identity() { return homography(1, 0, 0, 0, 1, 0, 0, 0, 1); }

}  // namespace

// ROAD POINT

MTEST(projection, identity) {
    const ldw::Projection p = ldw::project({5, 7, 0}, identity(), context.tables);
    EXPECT_EQ(p.s1, 5);
    EXPECT_EQ(p.s2, 7);
    EXPECT_EQ(p.s3, 1);
    EXPECT_TRUE(p.quotients_fit);
    EXPECT_EQ(p.x_u, 5);
    EXPECT_EQ(p.z_u, 7);
    EXPECT_TRUE(p.placed);
    EXPECT_TRUE(p.votable);

    // theta 0: edge (0, 4096), so a = 0, b = 4096, c = 0
    EXPECT_EQ(p.a, 0);
    EXPECT_EQ(p.b, 4096);
    EXPECT_EQ(p.c, 0);
    EXPECT_EQ(p.num, 0);
    EXPECT_EQ(p.den, 4096);
    EXPECT_EQ(p.slope, 0);
    EXPECT_EQ(p.e, 0);
    EXPECT_EQ(p.g, 0);
}

MTEST(projection, scaled_with_shifts) {
    // X_u = trunc(3 x 4 / 2) = 6 x, Z'_u = trunc(5 y 2 / 2) = 5 y
    const ldw::Settings settings = homography(3, 0, 0, 0, 5, 0, 0, 0, 2, 2, 1);
    const ldw::Projection p = ldw::project({-7, 9, 0}, settings, context.tables);
    EXPECT_EQ(p.s1, -21);
    EXPECT_EQ(p.s2, 45);
    EXPECT_EQ(p.s3, 2);
    EXPECT_EQ(p.x_u, -42);
    EXPECT_EQ(p.z_u, 45);
    EXPECT_TRUE(p.placed);
    EXPECT_EQ(p.num, 0);
    EXPECT_EQ(p.den, 5 * 4096 * 2);
    EXPECT_TRUE(p.votable);
}

MTEST(projection, not_in_front) {
    const ldw::Projection negative = ldw::project({5, 7, 0}, homography(1, 0, 0, 0, 1, 0, 0, 0, -1), context.tables);
    EXPECT_EQ(negative.s3, -1);
    EXPECT_FALSE(negative.placed);
    EXPECT_FALSE(negative.votable);

    const ldw::Projection reset = ldw::project({5, 7, 0}, ldw::Settings(), context.tables);
    EXPECT_EQ(reset.s3, 0);
    EXPECT_FALSE(reset.placed);
    EXPECT_FALSE(reset.votable);

    // S3 = x - 5 = 0 with non-zero coefficients
    const ldw::Projection zero = ldw::project({5, 7, 0}, homography(1, 0, 0, 0, 1, 0, 1, 0, -5), context.tables);
    EXPECT_EQ(zero.s3, 0);
    EXPECT_FALSE(zero.placed);

    const ldw::Projection one = ldw::project({6, 7, 0}, homography(1, 0, 0, 0, 1, 0, 1, 0, -5), context.tables);
    EXPECT_EQ(one.s3, 1);
    EXPECT_TRUE(one.placed);
}

MTEST(projection, truncation_toward_zero) {
    const ldw::Settings thirds = homography(1, 0, 0, 0, 3, 0, 0, 0, 3);
    EXPECT_EQ(ldw::project({-5, 3, 0}, thirds, context.tables).x_u, -1);
    EXPECT_EQ(ldw::project({5, 3, 0}, thirds, context.tables).x_u, 1);
    EXPECT_EQ(ldw::project({-6, 3, 0}, thirds, context.tables).x_u, -2);
    EXPECT_EQ(ldw::project({-7, 3, 0}, thirds, context.tables).x_u, -2);

    const ldw::Settings negative_rows = homography(1, 0, 0, 0, -1, 0, 0, 0, 3, 1, 0);
    EXPECT_EQ(ldw::project({-5, 5, 0}, negative_rows, context.tables).x_u, -3);   // -10 / 3
    EXPECT_EQ(ldw::project({-5, 5, 0}, negative_rows, context.tables).z_u, -1);   // -5 / 3
    EXPECT_EQ(ldw::project({-5, 4, 0}, negative_rows, context.tables).z_u, -1);   // -4 / 3
    EXPECT_EQ(ldw::project({-5, 2, 0}, negative_rows, context.tables).z_u, 0);    // -2 / 3
}

MTEST(projection, quotient_limit) {
    struct Case {
        int x, h13;
        bool fit;
    };
    // X_u = 32 x + h13
    const Case cases[] = {{1023, 31, true}, {1023, 32, false}, {-1024, 1, true}, {-1024, 0, false}};
    for (const Case& c : cases) {
        const mtest::Scope scope(mtest::format("x %d, h13 %d", c.x, c.h13));
        const ldw::Projection p = ldw::project({c.x, 100, 0}, homography(32, 0, c.h13, 0, 1, 0, 0, 0, 1), context.tables);
        EXPECT_EQ(p.x_u, int64_t(32) * c.x + c.h13);
        EXPECT_EQ(p.quotients_fit, c.fit);
        EXPECT_EQ(p.placed, c.fit);
    }

    // Z'_u = y - 32768 fails the limit, -32767 fits it but not the Z window
    const ldw::Settings rows = homography(1, 0, 0, 0, 1, -32768, 0, 0, 1);
    const ldw::Projection low = ldw::project({0, 0, 0}, rows, context.tables);
    EXPECT_EQ(low.z_u, -32768);
    EXPECT_FALSE(low.quotients_fit);
    EXPECT_FALSE(low.placed);
    const ldw::Projection inside = ldw::project({0, 1, 0}, rows, context.tables);
    EXPECT_TRUE(inside.quotients_fit);
    EXPECT_FALSE(inside.placed);
}

MTEST(projection, z_window_edges) {
    struct Case {
        int zmin, zmax, z;
        bool placed;
    };
    const Case cases[] = {
        {-3072, 15360, -3072, true}, {-3072, 15360, -3073, false}, {-3072, 15360, 15360, true},
        {-3072, 15360, 15361, false}, {-4096, 16383, -4096, true}, {-4096, 16383, -4097, false},
        {-4096, 16383, 16383, true}, {-4096, 16383, 16384, false}, {100, 101, 100, true},
        {100, 101, 101, true}, {100, 101, 99, false}, {100, 101, 102, false},
    };
    for (const Case& c : cases) {
        const mtest::Scope scope(mtest::format("window %d..%d, Z'_u %d", c.zmin, c.zmax, c.z));
        ldw::Settings settings = homography(1, 0, 0, 0, 1, c.z - 10, 0, 0, 1);
        settings.zmin = c.zmin;
        settings.zmax = c.zmax;
        const ldw::Projection p = ldw::project({0, 10, 0}, settings, context.tables);
        EXPECT_EQ(p.z_u, c.z);
        EXPECT_EQ(p.placed, c.placed);
        EXPECT_EQ(p.votable, c.placed);
    }
}

// SLOPE

MTEST(projection, slope_limits) {
    // theta 1: SIN 13, COS 4096
    EXPECT_EQ(context.tables.sin_at(1), 13);
    EXPECT_EQ(context.tables.cos_at(1), 4096);
    EXPECT_EQ(context.tables.sin_at(256), 2896);
    EXPECT_EQ(context.tables.cos_at(256), 2896);

    // a = -315 (-13) = 4095, b = 4096: |num| = den - 1
    const ldw::Projection near = ldw::project({2, 3, 1}, homography(-315, 0, 0, 0, 1, 0, 0, 0, 1), context.tables);
    EXPECT_EQ(near.x_u, -630);
    EXPECT_EQ(near.num, 4095);
    EXPECT_EQ(near.den, 4096);
    EXPECT_TRUE(near.votable);
    EXPECT_EQ(near.slope, 16380);

    // b = -4096: both negated
    const ldw::Projection flipped = ldw::project({2, 3, 1}, homography(-315, 0, 0, 0, -1, 0, 0, 0, 1), context.tables);
    EXPECT_EQ(flipped.z_u, -3);
    EXPECT_EQ(flipped.num, -4095);
    EXPECT_EQ(flipped.den, 4096);
    EXPECT_TRUE(flipped.votable);
    EXPECT_EQ(flipped.slope, -16380);

    // 45 degrees: |num| = den
    for (int theta : {256, -256}) {
        const mtest::Scope scope(mtest::format("theta %d", theta));
        const ldw::Projection p = ldw::project({2, 3, theta}, identity(), context.tables);
        EXPECT_EQ(p.num, theta > 0 ? -2896 : 2896);
        EXPECT_EQ(p.den, 2896);
        EXPECT_TRUE(p.placed);
        EXPECT_FALSE(p.votable);
    }

    // Edge across the road: den = 0
    const ldw::Projection across = ldw::project({2, 3, -512}, identity(), context.tables);
    EXPECT_EQ(across.num, 4096);
    EXPECT_EQ(across.den, 0);
    EXPECT_TRUE(across.placed);
    EXPECT_FALSE(across.votable);
}

MTEST(projection, slope_truncation) {
    // num = -13, den = 12288: s = trunc(-17.33)
    const ldw::Projection p = ldw::project({2, 3, 1}, homography(1, 0, 0, 0, 3, 0, 0, 0, 1), context.tables);
    EXPECT_EQ(p.num, -13);
    EXPECT_EQ(p.den, 12288);
    EXPECT_EQ(p.slope, -17);

    const ldw::Projection q = ldw::project({2, 3, -1}, homography(1, 0, 0, 0, 3, 0, 0, 0, 1), context.tables);
    EXPECT_EQ(q.num, 13);
    EXPECT_EQ(q.slope, 17);
}

MTEST(projection, slope_with_perspective) {
    // c = h32 ey = 4096, so num = -X_u c and den = -Z'_u c, both negated
    const ldw::Projection p = ldw::project({4, 2, 0}, homography(1, 0, 0, 0, 0, 9000, 0, 1, 0), context.tables);
    EXPECT_EQ(p.s3, 2);
    EXPECT_EQ(p.x_u, 2);
    EXPECT_EQ(p.z_u, 4500);
    EXPECT_EQ(p.c, 4096);
    EXPECT_EQ(p.num, 2 * 4096);
    EXPECT_EQ(p.den, 4500 * 4096);
    EXPECT_TRUE(p.votable);
    EXPECT_EQ(p.slope, 7);   // trunc(2 x 16384 / 4500)
}

// VOTE ENGINE TERMS

MTEST(projection, e_and_g) {
    struct Case {
        int z, e, g;
    };
    const Case cases[] = {
        {0, 0, 0}, {-1, 0, -1}, {-128, 0, -1}, {-129, 0, -2}, {-725, 2, -6}, {-4096, 64, -32},
        {127, 0, 0}, {128, 0, 1}, {511, 0, 3}, {512, 1, 4}, {16383, 1023, 127}, {15360, 900, 120},
    };
    for (const Case& c : cases) {
        const mtest::Scope scope(mtest::format("Z'_u %d", c.z));
        ldw::Settings settings = homography(1, 0, 0, 0, 1, c.z, 0, 0, 1);
        settings.zmin = -4096;
        settings.zmax = 16383;
        const ldw::Projection p = ldw::project({0, 0, 0}, settings, context.tables);
        EXPECT_EQ(p.z_u, c.z);
        EXPECT_TRUE(p.placed);
        EXPECT_EQ(p.e, c.e);
        EXPECT_EQ(p.g, c.g);
    }
}

// GENERATED CASES

MTEST(projection, reference_cases) {
    const std::vector<mtest::CaseLine> lines = mtest::read_case_file(context, "projection.txt");
    ldw::Settings settings;
    bool have_settings = false;
    int points = 0;
    for (const mtest::CaseLine& line : lines) {
        if (line.tokens[0] == "settings") {
            line.require(14);
            settings = homography(line.integer(1), line.integer(2), line.integer(3), line.integer(4), line.integer(5),
                                  line.integer(6), line.integer(7), line.integer(8), line.integer(9), line.integer(10),
                                  line.integer(11));
            settings.zmin = line.integer(12);
            settings.zmax = line.integer(13);
            have_settings = true;
            continue;
        }
        if (line.tokens[0] != "point" || !have_settings)
            line.fail("unexpected line");
        line.require(17);
        const mtest::Scope scope(line.where());
        const ldw::Point point{int(line.integer(1)), int(line.integer(2)), int(line.integer(3))};
        const ldw::Projection p = ldw::project(point, settings, context.tables);
        EXPECT_EQ(p.s1, line.integer(4));
        EXPECT_EQ(p.s2, line.integer(5));
        EXPECT_EQ(p.s3, line.integer(6));
        if (p.s3 > 0)
            EXPECT_EQ(p.quotients_fit, line.integer(7) != 0);
        EXPECT_EQ(p.placed, line.integer(8) != 0);
        EXPECT_EQ(p.votable, line.integer(9) != 0);
        if (line.defined(10)) {
            EXPECT_EQ(p.x_u, line.integer(10));
            EXPECT_EQ(p.z_u, line.integer(11));
        }
        if (line.defined(12)) {
            EXPECT_EQ(p.num, line.integer(12));
            EXPECT_EQ(p.den, line.integer(13));
            EXPECT_EQ(p.e, line.integer(15));
            EXPECT_EQ(p.g, line.integer(16));
        }
        if (line.defined(14))
            EXPECT_EQ(p.slope, line.integer(14));
        ++points;
    }
    EXPECT_TRUE(points > 900);
}
