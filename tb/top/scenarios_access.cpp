#include "scenarios_access.hpp"

#include <algorithm>
#include <array>
#include <cstdio>
#include <deque>
#include <string>
#include <vector>

#include "Vldw_top.h"
#include "Vldw_top__Dpi.h"

namespace tb {

namespace {

// REGISTER VALUES
constexpr uint32_t display_reset[4] = {0x00000003, 0x02D00500, 0x02EE0672, 0x0003F723};
constexpr uint32_t status_display_busy = 1u << 8;
constexpr uint32_t camera_lost = 1u << 16;
constexpr uint32_t camera_sync_error = 1u << 17;
constexpr uint32_t camera_marker_lost = 1u << 18;

std::array<bool, 2> marker_drop{};

std::string format(const char* pattern, double a = 0, double b = 0, double c = 0) {
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

const char* camera_name(int camera) { return camera == 0 ? "front" : "rear"; }
int camera_register(int camera) { return camera == 0 ? reg_front_camera : reg_rear_camera; }

uint32_t control_bit(int domain) {
    switch (domain) {
    case domain_front: return 1u << 0;
    case domain_rear: return 1u << 1;
    case domain_core: return 1u << 2;
    case domain_pix: return 1u << 3;
    default: return 0;
    }
}

// WAITS

Task<void> wait_frame(Bench& b, int camera, int index) {
    co_await b.sim.until([&b, camera, index] { return b.cameras[size_t(camera)]->frame_index() >= index; });
}

Task<void> wait_row(Bench& b, int camera, int index, int row) {
    co_await b.sim.until([&b, camera, index, row] {
        const Camera& source = *b.cameras[size_t(camera)];
        return source.frame_index() > index || (source.frame_index() == index && source.active_row() >= row);
    });
}

// Keeps the interrupt service off the bus until the hold is lifted
Task<void> hold_service(Bench& b) {
    b.host.hold = true;
    co_await b.sim.until([&b] { return (b.host.idle || !b.host.serving) && !b.spi.busy(); });
}

// HOST CLOCK EDGES
// Rising edges of clk_ref at the pin, which is the host clock.

struct HostEdges {
    std::deque<Time> rises;
    uint8_t level = 0;
    bool watching = false;
};

HostEdges host_edges;

void watch_host_clock(Bench& b) {
    if (host_edges.watching) return;
    host_edges.watching = true;
    b.sim.after_eval([&b] {
        uint8_t level = b.sim.top().clk_ref;
        if (level && !host_edges.level) {
            host_edges.rises.push_back(b.sim.now());
            if (host_edges.rises.size() > 65536) host_edges.rises.pop_front();
        }
        host_edges.level = level;
    });
}

// The first host cycle after a release runs from the first rising edge at or after it to
// the next one. Fails unless CS_N of the last burst fell at the pin inside that cycle.
void check_first_cycle(Bench& b, const std::string& what, Time release) {
    Log& log = b.sim.log();
    Time select = b.spi.last_select();
    const std::deque<Time>& rises = host_edges.rises;
    auto first = std::lower_bound(rises.begin(), rises.end(), release);
    if (first == rises.end() || std::next(first) == rises.end() || first == rises.begin()) {
        log.fail(what + ": no host clock edges recorded around the release");
        return;
    }
    Time start = *first;
    Time end = *std::next(first);
    if (select < start || select >= end) {
        log.fail(what + format(": CS_N fell %.1f ns after the release, outside the first host cycle (%.1f to %.1f ns)",
                               (double(select) - double(release)) * 1e-3, double(start - release) * 1e-3,
                               double(end - release) * 1e-3));
        return;
    }
    log.note(what + format(": released %.1f ns before the host edge, CS_N fell %.1f ns into the first host cycle",
                           double(start - release) * 1e-3, double(select - start) * 1e-3));
}

// The count-th rising host clock edge at or after a time, counted from 1, or 0 if it
// does not come within 1 us
Task<Time> host_edge_from(Bench& b, Time from, int count) {
    auto edge = [from, count]() -> Time {
        const std::deque<Time>& rises = host_edges.rises;
        auto first = std::lower_bound(rises.begin(), rises.end(), from);
        return rises.end() - first >= count ? *(first + (count - 1)) : 0;
    };
    co_await b.sim.until([&edge] { return edge() != 0; }, from_us(1));
    co_return edge();
}

Time random_offset(Bench& b) {
    double offset = b.config.number("offset_ns", -1);
    if (offset < 0) offset = std::uniform_real_distribution<double>(1.0, 35.0)(b.random);
    return from_ns(offset);
}

// RAW BURSTS
// Bursts that start at a given time, checked like those of the host program.

Task<std::vector<uint32_t>> read_at(Bench& b, int address, int count, Time select_pin) {
    std::vector<uint8_t> mosi(size_t(3 + 4 * count), 0);
    mosi[0] = 0x03;
    mosi[1] = uint8_t(address);
    std::vector<uint8_t> miso = co_await b.spi.transfer(mosi, select_pin);
    if (miso[0] != 0 || miso[1] != 0 || miso[2] != 0)
        b.sim.log().fail("SPI: MISO not low in the command, address or turnaround byte of a read of " + hex(uint32_t(address)));
    std::vector<uint32_t> words(static_cast<size_t>(count));
    for (int i = 0; i < count; ++i) {
        const uint8_t* bytes = &miso[size_t(3 + 4 * i)];
        words[size_t(i)] = uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
    }
    co_return words;
}

Task<void> write_at(Bench& b, int address, std::vector<uint32_t> words, Time select_pin) {
    std::vector<uint8_t> mosi{0x02, uint8_t(address)};
    for (uint32_t word : words) {
        for (int shift = 24; shift >= 0; shift -= 8) mosi.push_back(uint8_t(word >> shift));
    }
    std::vector<uint8_t> miso = co_await b.spi.transfer(mosi, select_pin);
    if (std::any_of(miso.begin(), miso.end(), [](uint8_t byte) { return byte != 0; }))
        b.sim.log().fail("SPI: MISO not low during a write burst");
}

void expect_word(Bench& b, const std::string& what, uint32_t value, uint32_t wanted) {
    if (value != wanted) b.sim.log().fail(what + " reads " + hex(value) + ", expected " + hex(wanted));
}

// VSYNC rising edges the camera sent in (from, to]
int vsyncs_between(Bench& b, int camera, Time from, Time to) {
    int count = 0;
    for (auto& frame : b.cameras[size_t(camera)]->history()) {
        if (frame->vsync_time > from && frame->vsync_time <= to) ++count;
    }
    return count;
}

// Camera word after a reset of that camera at release: not lost, no event bits, and the
// VSYNC count since the release, which may grow by one during the burst
void check_camera_word(Bench& b, int camera, uint32_t value, Time release, const std::string& when) {
    int low = vsyncs_between(b, camera, release, b.spi.last_select());
    int high = vsyncs_between(b, camera, release, b.spi.last_release());
    int count = int(value & 0xFFFF);
    if ((value & ~0xFFFFu) != 0 || count < low || count > high)
        b.sim.log().fail(std::string(camera == 0 ? "FRONT_CAMERA" : "REAR_CAMERA") + " reads " + hex(value) + " " + when +
                         format(", expected frame count %.0f with no other bit", low));
}

// A result block that reads all zero unless the camera published after the release
void check_results_zero(Bench& b, const std::vector<uint32_t>& words, int first_camera, Time release, const std::string& when) {
    for (size_t i = 0; i < words.size(); ++i) {
        int camera = first_camera + int(i) / ldw::result_word_count;
        const Expected* latest = b.scoreboard.latest_published(camera);
        if (words[i] == 0 || (latest && latest->publish_time > release)) continue;
        b.sim.log().fail(std::string(camera_name(camera)) + " result word " + std::to_string(i % ldw::result_word_count) +
                         " reads " + hex(words[i]) + " " + when);
        break;
    }

    // Each whole block read goes through the CRC check
    for (size_t first = 0; first + ldw::result_word_count <= words.size(); first += ldw::result_word_count) {
        int camera = first_camera + int(first) / ldw::result_word_count;
        const Expected* latest = b.scoreboard.latest_published(camera);
        ldw::ResultBlock block{};
        std::copy_n(words.begin() + long(first), ldw::result_word_count, block.begin());
        b.scoreboard.check_crc(camera, block, !(latest && latest->publish_time > release));
    }
}

void check_no_loss(Bench& b, int camera) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.lost) {
            b.sim.log().fail(std::string(camera_name(camera)) + " frame " + std::to_string(expected.count) +
                             " published as LOST although that camera was left alone");
        }
    }
}

const Expected* result_of(Bench& b, int camera, int index) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.frame && expected.frame->index == index) return &expected;
    }
    return nullptr;
}

// RESET_N
// The first burst after the power-on release reads every register from ID to DISPLAY_DELAY. The
// second release comes in mid-region traffic and its first burst writes the display shadows.

Task<void> access_after_host_reset(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    Vldw_top& top = b.sim.top();
    int frames = b.config.integer("frames", 8);
    double hold_us = b.config.number("hold_us", 30);
    int height = b.geometry[0].height;

    // POWER-ON RELEASE
    bool released = co_await b.sim.until([&b] { return b.reset_release[domain_host] > 0 && !b.reset_level[domain_host]; },
                                         from_us(20));
    if (!released) {
        log.fail("the host reset was not seen to release after power-on");
        co_return;
    }
    Time release = b.reset_release[domain_host];
    std::vector<uint32_t> words = co_await read_at(b, reg_id, 12, b.sim.now() + random_offset(b));
    check_first_cycle(b, "power-on RESET_N", release);

    // The PLL model locks 16 reference edges after power-on, before STATUS is fetched
    const uint32_t power_on[8] = {id_value, status_locked, 0, 0, control_reset, 0, 0, 0};
    for (int i = 0; i < 8; ++i) expect_word(b, "first read after power-on, register " + hex(uint32_t(i)), words[size_t(i)], power_on[i]);
    for (int i = 0; i < 4; ++i)
        expect_word(b, "first read after power-on, register " + hex(uint32_t(reg_display + i)), words[size_t(8 + i)], display_reset[i]);
    words = co_await b.host.read(result_base[0], 2 * ldw::result_word_count);
    check_results_zero(b, words, 0, release, "after power-on");

    co_await steps.setup(b, true);
    co_await wait_frame(b, 0, 3);
    co_await wait_row(b, 0, b.cameras[0]->frame_index() + 1, height / 2 + 6);

    // RELEASE IN TRAFFIC
    b.host.stop = true;
    co_await b.sim.until([&b] { return !b.host.serving && !b.spi.busy(); });
    b.host.stop = false;
    Time asserted = b.sim.now();
    top.host_reset_n = 0;
    co_await b.sim.delay(from_us(hold_us));
    top.host_reset_n = 1;
    released = co_await b.sim.until([&b, asserted] {
        return !b.reset_level[domain_host] && b.reset_release[domain_host] > asserted;
    }, from_us(2));
    if (!released) {
        log.fail("the host reset was not seen to release in traffic");
        co_return;
    }
    release = b.reset_release[domain_host];
    const std::vector<uint32_t> display{0x00000001, 0x00800140, 0x00FA01E0, 0x0001E240};
    co_await write_at(b, reg_display, display, b.sim.now() + random_offset(b));
    check_first_cycle(b, "RESET_N in traffic", release);

    // Everything but the written shadows reads its reset value. No frame can have been
    // published since the release, because the core restarts with the cameras.
    words = co_await b.host.read(reg_id, 12);
    const uint32_t after[6] = {id_value, status_locked, 0, 0, control_reset, 0};
    for (int i = 0; i < 6; ++i) expect_word(b, "register " + hex(uint32_t(i)) + " after RESET_N", words[size_t(i)], after[i]);
    for (int camera = 0; camera < 2; ++camera) check_camera_word(b, camera, words[size_t(6 + camera)], release, "after RESET_N");
    for (int i = 0; i < 4; ++i)
        expect_word(b, "register " + hex(uint32_t(reg_display + i)) + " written in the first burst", words[size_t(8 + i)],
                    display[size_t(i)]);
    words = co_await b.host.read(result_base[0], 2 * ldw::result_word_count);
    check_results_zero(b, words, 0, release, "after RESET_N");
    co_await b.host.write(reg_display, std::vector<uint32_t>(std::begin(display_reset), std::end(display_reset)));

    // Setup again, as after the reset_host scenario
    co_await steps.setup(b, false);
    b.sim.spawn(b.host.service());
    for (int camera = 0; camera < 2; ++camera)
        b.scoreboard.disturb(camera, asserted, b.sim.now() + Time(b.cameras[size_t(camera)]->frame_time_ps()));
    b.allow_unread = true;

    co_await wait_frame(b, 0, b.cameras[0]->frame_index() + 2);
    uint32_t value = co_await b.host.read(reg_status);
    if (!(value & status_valid(0))) log.fail("STATUS " + hex(value) + " shows no valid front result two frames after RESET_N");
    co_await steps.finish(b, std::max(frames, b.cameras[0]->frame_index() + 2));
}

// CAMERA RESET WITH THE PIXEL CLOCK STOPPED
// The controller holds the sensor and the camera domain in reset, and the sensor stops its
// clock. The release is written shortly before the clock returns, so the domain leaves reset
// at the second edge of the returning clock, long after the CONTROL burst has ended.

Task<void> access_after_camera_reset(Bench& b, ScenarioSteps steps, int camera) {
    Log& log = b.sim.log();
    Vldw_top& top = b.sim.top();
    int domain = camera == 0 ? domain_front : domain_rear;
    int other = 1 - camera;
    int frame = b.config.integer("stop_frame", 3);
    int frames = b.config.integer("frames", 8);
    double lead_us = b.config.number("release_lead_us", 0.8);
    Camera& source = *b.cameras[size_t(camera)];
    uint8_t& pin = camera == 0 ? top.front_reset_n : top.rear_reset_n;

    Fault fault;
    fault.kind = FaultKind::clock_stop;
    fault.frame = frame;
    fault.row = b.geometry[size_t(camera)].height / 2 + b.config.integer("stop_row", 20);
    fault.lines = b.config.integer("stop_lines", 12);
    source.add_fault(fault);
    Time stopped = 0;
    Time restarted = 0;
    source.on_clock_stop = [&stopped, &restarted](Time stop, Time restart) {
        stopped = stop;
        restarted = restart;
    };

    co_await steps.setup(b, true);
    co_await wait_row(b, camera, frame, fault.row - 4);

    // ASSERT WITH THE CLOCK RUNNING
    co_await hold_service(b);
    uint32_t pin_bit = 1u << (8 + camera);
    co_await b.host.write(reg_control, {(control_reset & ~pin_bit) | control_bit(domain)});
    if (pin) log.fail(std::string(camera_name(camera)) + " camera RESET_N pin is not low");
    bool stop_seen = co_await b.sim.until([&stopped] { return stopped != 0; }, Time(4 * source.line_time_ps()));
    if (!stop_seen || !b.reset_level[size_t(domain)]) {
        log.fail("the camera clock did not stop with its domain in reset");
        co_return;
    }

    // RELEASE WHILE STOPPED
    // The last CONTROL bit rises lead_us before the clock returns. The monitor's clock timer
    // then runs for less than its 64 host cycles before the first clock toggle.
    Time bit_period = from_ns(b.spi.sck_period_ns);
    Time last_rise = restarted - from_us(lead_us);
    Time select_pin = last_rise - from_ns(b.spi.lead_ns) - 47 * bit_period;
    co_await write_at(b, reg_control, {control_reset}, select_pin);
    if (!pin) log.fail(std::string(camera_name(camera)) + " camera RESET_N pin did not return to 1");
    if (!b.reset_level[size_t(domain)]) log.fail("the camera domain left reset before its clock returned");

    bool released = co_await b.sim.until([&b, domain, restarted] {
        return !b.reset_level[size_t(domain)] && b.reset_release[size_t(domain)] >= restarted;
    }, from_us(2));
    if (!released) {
        log.fail("the camera domain did not leave reset when its clock returned");
        co_return;
    }
    Time release = b.reset_release[size_t(domain)];
    log.note(format("clock returned %.1f ns before the release", double(release - restarted) * 1e-3));

    // FIRST BURST: STATUS TO REAR_CAMERA
    std::vector<uint32_t> words = co_await read_at(b, reg_status, 7, b.sim.now() + random_offset(b));
    check_first_cycle(b, std::string(camera_name(camera)) + " camera reset", release);
    uint32_t status = words[0];
    if ((status & status_locked) != status_locked || (status & (status_lost(0) | status_lost(1))) ||
        !(status & status_valid(camera)) || (status & (status_busy(0) | status_busy(1) | status_display_busy)))
        log.fail("STATUS reads " + hex(status) + " in the first burst, expected locked, no camera lost, " +
                 camera_name(camera) + " result still valid and no commit busy");
    expect_word(b, std::string(camera_name(camera)) + " camera register in the first burst", words[size_t(5 + camera)], 0);
    uint32_t other_word = words[size_t(5 + other)];
    if (other_word & (camera_lost | camera_sync_error | camera_marker_lost))
        log.fail(std::string(camera_name(other)) + " camera register reads " + hex(other_word) + " in the first burst");
    b.host.hold = false;

    // The first VSYNC after the release is frame count 1
    co_await wait_row(b, camera, frame + 1, 8);
    uint32_t value = co_await b.host.read(camera_register(camera));
    check_camera_word(b, camera, value, release, "after the first VSYNC");

    co_await steps.finish(b, std::max(frames, frame + 3));
    source.on_clock_stop = nullptr;

    const Expected* next = result_of(b, camera, frame + 1);
    if (!next || next->lost || !next->observed) log.fail("camera did not rejoin at the first frame after the release");
    check_no_loss(b, other);
}

// SOFT RESET RELEASED BY A CONTROL BURST
// The bit falls at the sixth host edge after CS_N of the CONTROL burst rises at the pin (two
// synchroniser edges and four counted cycles), and every domain leaves reset within the host
// cycle that follows. The first round places its burst in the cycle that begins at the seventh
// edge before the release is seen, so a release at any other edge fails the first-cycle check.
// Later rounds start the burst 200 ns after the CONTROL burst, until one begins at the pin
// before the release.

Task<void> access_after_soft_reset(Bench& b, ScenarioSteps steps, int domain) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 8);
    double hold_us = b.config.number("hold_us", 30);
    int early_attempts = b.config.integer("early_attempts", 4);
    int camera = domain == domain_front ? 0 : domain == domain_rear ? 1 : -1;
    int watched = camera < 0 ? 0 : camera;
    int height = b.geometry[size_t(watched)].height;
    std::string name = domain == domain_core ? "core" : domain == domain_pix ? "display" : camera_name(camera);

    co_await steps.setup(b, true);
    co_await wait_frame(b, watched, 2);
    co_await wait_row(b, watched, b.cameras[size_t(watched)]->frame_index() + 1, height / 2 + 6);
    int cut_frame = b.cameras[size_t(watched)]->frame_index();
    co_await hold_service(b);

    bool early_seen = false;
    for (int round = 0; round <= early_attempts && !early_seen; ++round) {
        bool early = round > 0;
        std::string what = name + (early ? " reset, burst 200 ns after CONTROL" : " reset");

        co_await b.host.write(reg_control, {control_reset | control_bit(domain)});
        co_await b.sim.delay(from_us(hold_us));
        if (!b.reset_level[size_t(domain)]) log.fail(name + " domain is not in reset");

        // RELEASE
        // The CONTROL burst ends at the shortest trail the SPI timing allows.
        double trail = b.spi.trail_ns;
        b.spi.trail_ns = 100;
        co_await b.host.write(reg_control, {control_reset});
        b.spi.trail_ns = trail;
        Time control_end = b.spi.last_release();

        Time select_pin = control_end + from_ns(b.spi.gap_ns);
        if (!early) {
            Time start = co_await host_edge_from(b, control_end, 7);
            if (start == 0) {
                log.fail("host clock edges after the CONTROL burst were not recorded");
                co_return;
            }
            select_pin = start + random_offset(b);
            if (select_pin < control_end + from_ns(b.spi.gap_ns))
                log.fail(what + format(": the seventh host edge comes %.1f ns after CS_N rose, before the SPI gap ends",
                                       double(start - control_end) * 1e-3));
        }

        // FIRST BURST
        std::vector<uint32_t> words;
        if (domain == domain_core) words = co_await read_at(b, result_base[0], 2 * ldw::result_word_count, select_pin);
        else words = co_await read_at(b, reg_status, 11, select_pin);

        Time release = b.reset_release[size_t(domain)];
        if (b.reset_level[size_t(domain)] || release <= control_end) {
            log.fail(what + " was not released after the CONTROL burst");
            co_return;
        }
        log.note(what + format(": released %.1f ns after CS_N rose, first burst %.1f ns after CS_N rose",
                               double(release - control_end) * 1e-3, double(b.spi.last_select() - control_end) * 1e-3));
        if (early) {
            if (b.spi.last_select() != select_pin) log.fail(what + ": the burst did not start 200 ns after CONTROL");
            early_seen = b.spi.last_select() < release;
        } else {
            check_first_cycle(b, what, release);
        }

        if (domain == domain_core) {
            check_results_zero(b, words, 0, release, "in the first burst after the core reset");
            uint32_t value = co_await b.host.read(reg_status);
            if (value & (status_valid(0) | status_valid(1)))
                log.fail("STATUS " + hex(value) + " shows a valid result before the first publication after the core reset");
        } else if (domain == domain_pix) {
            uint32_t status = words[0];
            if ((status & status_locked) != status_locked || (status & status_display_busy))
                log.fail("STATUS reads " + hex(status) + " in the first burst after the display reset");
            for (int i = 0; i < 4; ++i)
                expect_word(b, "register " + hex(uint32_t(reg_display + i)) + " in the first burst after the display reset",
                            words[size_t(7 + i)], display_reset[i]);

            // A display commit at the earliest time after that, carried out when its CS_N rises
            if (!early) {
                co_await write_at(b, reg_commit, {0x4}, b.spi.last_release() + from_ns(b.spi.gap_ns));
                words = co_await read_at(b, reg_status, 1, b.spi.last_release() + from_ns(b.spi.gap_ns));
                if (words[0] & status_display_busy)
                    log.fail("display commit still busy " + hex(words[0]) + " after the display reset");
            }
        } else {
            int other = 1 - camera;
            uint32_t status = words[0];
            if ((status & status_locked) != status_locked || (status & (status_lost(0) | status_lost(1))) ||
                !(status & status_valid(camera)) || (status & (status_busy(0) | status_busy(1) | status_display_busy)))
                log.fail("STATUS reads " + hex(status) + " in the first burst, expected locked, no camera lost, " +
                         camera_name(camera) + " result still valid and no commit busy");
            check_camera_word(b, camera, words[size_t(5 + camera)], release, "in the first burst");
            uint32_t other_word = words[size_t(5 + other)];
            if (other_word & (camera_lost | camera_sync_error | camera_marker_lost))
                log.fail(std::string(camera_name(other)) + " camera register reads " + hex(other_word) + " in the first burst");
        }
    }
    if (early_attempts > 0 && !early_seen)
        log.fail(name + format(" reset: no burst 200 ns after CONTROL began before the release in %.0f attempts", early_attempts));
    if (camera >= 0 && b.cameras[size_t(camera)]->frame_index() != cut_frame)
        log.fail("the camera reset rounds did not fit in one frame");
    b.host.hold = false;

    co_await wait_frame(b, watched, b.cameras[size_t(watched)]->frame_index() + 2);
    uint32_t value = co_await b.host.read(reg_status);
    if (!(value & status_valid(watched)))
        log.fail("STATUS " + hex(value) + " shows no valid " + camera_name(watched) + " result two frames after the reset");
    co_await steps.finish(b, std::max(frames, b.cameras[size_t(watched)]->frame_index() + 2));

    if (domain == domain_pix) {
        check_no_loss(b, 0);
        check_no_loss(b, 1);
    }
    if (camera >= 0) {
        const Expected* cut = result_of(b, camera, cut_frame);
        if (!cut || !cut->lost) log.fail("the frame the camera reset cut was not published as LOST");
        const Expected* next = result_of(b, camera, cut_frame + 1);
        if (!next || next->lost || !next->observed) log.fail("camera did not rejoin at the first frame after the release");
        check_no_loss(b, 1 - camera);
    }
}

}  // namespace

// FIRST ACCESS AFTER A RESET

Task<void> first_access(Bench& b, ScenarioSteps steps) {
    std::string name = b.config.text("domain", "host");
    watch_host_clock(b);
    bool stopped = b.config.text("clock", "stopped") == "stopped";
    if (name == "host") co_await access_after_host_reset(b, steps);
    else if (name == "front" && stopped) co_await access_after_camera_reset(b, steps, 0);
    else if (name == "rear" && stopped) co_await access_after_camera_reset(b, steps, 1);
    else if (name == "front") co_await access_after_soft_reset(b, steps, domain_front);
    else if (name == "rear") co_await access_after_soft_reset(b, steps, domain_rear);
    else if (name == "core") co_await access_after_soft_reset(b, steps, domain_core);
    else if (name == "display") co_await access_after_soft_reset(b, steps, domain_pix);
    else b.sim.log().fail("unknown domain " + name);
}

// MARKER LOSS
// The capture of one camera sees a full FIFO for a few lines. With marker = start the window
// covers a VSYNC and the start-of-frame marker is lost, so the frame has no result. With
// marker = end it covers the flush line and the end-of-frame marker is lost, so the frame is
// ended as LOST by the next start of frame.

Task<void> marker_loss(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    bool start = b.config.text("marker", "start") == "start";
    int frame = b.config.integer("drop_frame", 3);
    int frames = b.config.integer("frames", 8);
    int height = b.geometry[size_t(camera)].height;
    Camera& source = *b.cameras[size_t(camera)];

    co_await steps.setup(b, true);
    co_await wait_frame(b, camera, frame - 1);
    for (int side = 0; side < 2; ++side) {
        uint32_t value = co_await b.host.read(camera_register(side));
        if (value & (camera_marker_lost | camera_sync_error))
            log.fail(std::string(camera_name(side)) + " camera register reads " + hex(value) + " before any marker was lost");
    }

    // WINDOW
    Time opened = 0;
    if (start) {
        co_await wait_row(b, camera, frame - 1, height + 8);
        opened = b.sim.now();
        marker_drop[size_t(camera)] = true;
        co_await wait_row(b, camera, frame, 4);
    } else {
        co_await wait_row(b, camera, frame, height);
        opened = b.sim.now();
        marker_drop[size_t(camera)] = true;
        co_await wait_row(b, camera, frame, height + 3);
    }
    marker_drop[size_t(camera)] = false;
    Time closed = b.sim.now();
    auto planted = source.frame(frame);
    if (!planted) {
        log.fail("the frame with the planted loss is not in the camera history");
        co_return;
    }
    planted->faulted = true;
    log.note(format("FIFO shown full from %.3f to %.3f us", to_us(opened), to_us(closed)));

    // The bit reads 1 once, then 0
    co_await b.sim.delay(from_us(1));
    uint32_t first = co_await b.host.read(camera_register(camera));
    uint32_t second = co_await b.host.read(camera_register(camera));
    uint32_t untouched = co_await b.host.read(camera_register(other));
    if (!(first & camera_marker_lost)) log.fail(std::string(camera_name(camera)) + " camera register " + hex(first) + " does not show the lost marker");
    if (second & camera_marker_lost) log.fail("marker lost bit not cleared by the read, second read " + hex(second));
    if ((first | second) & (camera_sync_error | camera_lost)) log.fail("the lost marker set another camera bit: " + hex(first));
    if (untouched & camera_marker_lost) log.fail(std::string(camera_name(other)) + " camera register " + hex(untouched) + " shows a lost marker");

    co_await steps.finish(b, std::max(frames, frame + 3));
    uint32_t last = co_await b.host.read(camera_register(camera));
    if (last & camera_marker_lost) log.fail("marker lost bit set again at the end: " + hex(last));

    // What the core made of the stream
    const Expected* result = result_of(b, camera, frame);
    if (start) {
        if (planted->count != -1) log.fail("the start-of-frame marker of the planted frame was written");
        if (result) log.fail("the frame without a start-of-frame marker has a result");
    } else if (!result || !result->lost || !result->observed) {
        log.fail("the frame without an end-of-frame marker has no LOST result that was read");
    }
    const Expected* next = result_of(b, camera, frame + 1);
    if (!next || next->lost || !next->observed) log.fail("the frame after the lost marker has no clean result");
    check_no_loss(b, other);
}

}  // namespace tb

// DPI TAPS

extern "C" int tb_marker_register(const char* path) { return tb::bench->camera_of(path); }

extern "C" int tb_marker_drop(int camera) { return camera >= 0 && tb::marker_drop[size_t(camera)] ? 1 : 0; }
