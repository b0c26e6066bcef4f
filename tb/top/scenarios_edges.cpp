#include "scenarios_edges.hpp"

#include <algorithm>
#include <cstdio>
#include <deque>
#include <functional>
#include <stdexcept>
#include <sstream>
#include <string>
#include <vector>

#include "Vldw_top.h"
#include "display_scenarios.hpp"

namespace tb {

namespace {

constexpr uint32_t camera_lost = 1u << 16;
constexpr uint32_t camera_sync_error = 1u << 17;

std::string format(const char* pattern, double a = 0, double b = 0, double c = 0) {
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

const char* camera_name(int camera) { return camera == 0 ? "front" : "rear"; }
int camera_register(int camera) { return camera == 0 ? reg_front_camera : reg_rear_camera; }
int camera_domain(int camera) { return camera == 0 ? domain_front : domain_rear; }

std::vector<std::string> words_of(const std::string& list) {
    std::vector<std::string> words;
    std::stringstream stream(list);
    std::string item;
    while (std::getline(stream, item, ',')) {
        item.erase(0, item.find_first_not_of(" \t"));
        item.erase(item.find_last_not_of(" \t") + 1);
        if (!item.empty()) words.push_back(item);
    }
    return words;
}

// WAITS

Task<void> wait_frame(Bench& b, int camera, int index) {
    co_await b.sim.until([&b, camera, index] { return b.cameras[size_t(camera)]->frame_index() >= index; });
}

// Until the camera sends the given row of the given frame or a later frame. Rows before the
// first active line are negative.
Task<void> wait_row(Bench& b, int camera, int index, int row) {
    co_await b.sim.until([&b, camera, index, row] {
        const Camera& source = *b.cameras[size_t(camera)];
        return source.frame_index() > index || (source.frame_index() == index && source.active_row() >= row);
    });
}

// Until the camera sends the given line, counted from VSYNC, of the given frame
Task<void> wait_line(Bench& b, int camera, int index, int line) {
    const Geometry& g = b.geometry[size_t(camera)];
    if (line < 0) {
        --index;
        line += g.frame_lines;
    }
    co_await wait_row(b, camera, index, line - g.first_active_line());
}

Task<void> hold_service(Bench& b) {
    b.host.hold = true;
    co_await b.sim.until([&b] { return (b.host.idle || !b.host.serving) && !b.spi.busy(); });
}

void start_cameras(Bench& b) {
    b.begin = b.sim.now();
    b.cameras[0]->start(b.geometry[0]);
    b.sim.spawn([](Bench& bench) -> Task<void> {
        std::uniform_real_distribution<double> share(0.05, 0.4);
        const Geometry& rear = bench.geometry[1];
        co_await bench.sim.delay(Time(share(bench.random) * rear.line_length * rear.frame_lines * bench.pclk[1]->nominal_period_ps()));
        bench.cameras[1]->start(rear);
    }(b));
}

// HOST CLOCK EDGES
// Rising edges of clk_ref at the pin, which clocks the host domain.

std::deque<Time> host_rises;
bool host_watched = false;

void watch_host_clock(Bench& b) {
    if (host_watched) return;
    host_watched = true;
    b.sim.after_eval([&b, level = uint8_t(0)]() mutable {
        uint8_t now = b.sim.top().clk_ref;
        if (now && !level) {
            host_rises.push_back(b.sim.now());
            if (host_rises.size() > 65536) host_rises.pop_front();
        }
        level = now;
    });
}

// The count-th host clock edge after a time, 0 when it has not come yet
Time host_edge_after(Time from, int count) {
    auto first = std::upper_bound(host_rises.begin(), host_rises.end(), from);
    return host_rises.end() - first >= count ? *(first + (count - 1)) : 0;
}

double host_period_ps(Bench& b) { return b.reference->nominal_period_ps(); }

// IO_EDGES
// The flop changes at the fourth host clock edge after the last SCK rising edge of the burst
// reaches the pin. The write returns that time.

Task<Time> write_edges(Bench& b, uint32_t value, Time select_pin = 0) {
    std::vector<uint8_t> mosi{0x02, uint8_t(reg_io_edges)};
    for (int shift = 24; shift >= 0; shift -= 8) mosi.push_back(uint8_t(value >> shift));
    b.display.edges_written((value & edges_disp_inverted) != 0, never);
    std::vector<uint8_t> miso = co_await b.spi.transfer(mosi, select_pin);
    if (std::any_of(miso.begin(), miso.end(), [](uint8_t byte) { return byte != 0; }))
        b.sim.log().fail("SPI: MISO not low during the IO_EDGES write");
    Time last_rise = b.spi.last_select() + from_ns(b.spi.lead_ns) + Time(47 * b.spi.sck_period_ns * 1e3);
    b.display.edges_deadline(b.sim.now() + from_us(2));
    co_await b.sim.until([last_rise] { return host_edge_after(last_rise, 4) != 0; }, from_us(1));
    Time flop = host_edge_after(last_rise, 4);
    if (flop == 0) b.sim.log().fail("no host clock edges recorded after the IO_EDGES write");
    b.sim.log().info(format("IO_EDGES written with 0x%.0f, flop changes at %.3f us", value, to_us(flop)));
    co_return flop;
}

Task<void> check_edges(Bench& b, uint32_t value) {
    uint32_t read = co_await b.host.read(reg_io_edges);
    if (read != value) b.sim.log().fail("IO_EDGES reads " + hex(read) + ", written " + hex(value));
}

// Reads the camera word, fails on a sync error or a loss, and returns the word
Task<uint32_t> expect_clean(Bench& b, int camera, const std::string& when) {
    uint32_t word = co_await b.host.read(camera_register(camera));
    if (word & (camera_sync_error | camera_lost))
        b.sim.log().fail(std::string(camera_name(camera)) + " camera register reads " + hex(word) + " " + when);
    co_return word;
}

// Every LOST result of the camera belongs to one of the allowed frames
void check_losses(Bench& b, int camera, const std::function<bool(const SentFrame&)>& allowed) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (!expected.lost || (expected.frame && allowed(*expected.frame))) continue;
        b.sim.log().fail(std::string(camera_name(camera)) + " frame count " + std::to_string(expected.count) +
                         (expected.frame ? " (frame " + std::to_string(expected.frame->index) + ")" : std::string()) +
                         " published as LOST");
    }
}

const Expected* result_of(Bench& b, int camera, int index) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.frame && expected.frame->index == index) return &expected;
    }
    return nullptr;
}

// LAUNCH EDGE AGAINST THE SETTING
// One camera's sensor launches at the rising edge of PCLK from power-up. With its IO_EDGES bit
// set every frame equals the model. The bit is then cleared for a few frames, which must give
// sync errors or points unlike the model, and set again.

Task<void> launch(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    int good = b.config.integer("good_frames", 3);
    int wrong = b.config.integer("wrong_frames", 2);
    int after = b.config.integer("frames_after", 3);
    int height = b.geometry[size_t(camera)].height;
    Camera& source = *b.cameras[size_t(camera)];
    uint32_t edges = edges_falling(camera);
    watch_host_clock(b);

    b.defer_cameras = true;
    co_await steps.setup(b, true);
    co_await write_edges(b, edges);
    co_await check_edges(b, edges);
    source.set_launch(Launch::rising, 0);
    start_cameras(b);

    // FALLING-EDGE CAPTURE
    co_await wait_row(b, camera, 1, 0);
    co_await expect_clean(b, camera, "after the first frame");
    co_await wait_row(b, camera, good, height / 2);
    co_await expect_clean(b, camera, "with the capture at the falling edge");

    // RISING-EDGE CAPTURE from the next VSYNC
    // The LOST result of a frame aborted at its start can follow the result before it so
    // closely that the interrupt service reads only the later one, so that frame is not
    // required to be read. Every other clean frame still is.
    b.allow_unread = true;
    source.current()->disturbed = true;
    co_await write_edges(b, 0);
    int first_wrong = good + 1;
    int sync_errors = 0;
    for (int frame = first_wrong; frame < first_wrong + wrong; ++frame) {
        co_await wait_frame(b, camera, frame);
        source.current()->wrong_edge = true;
        co_await wait_row(b, camera, frame, height - 1);
        uint32_t word = co_await b.host.read(camera_register(camera));
        if (word & camera_sync_error) ++sync_errors;
    }
    co_await write_edges(b, edges);
    co_await check_edges(b, edges);

    // BACK AT THE FALLING EDGE
    int first_clean = first_wrong + wrong;
    co_await wait_row(b, camera, first_clean, -4);
    co_await b.host.read(camera_register(camera));
    co_await wait_row(b, camera, first_clean + 1, -4);
    co_await expect_clean(b, camera, "in the first frame after IO_EDGES was set again");
    co_await steps.finish(b, first_clean + after);

    int lost = 0;
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.lost && expected.frame && expected.frame->wrong_edge) ++lost;
    }
    ChannelStats& stats = b.scoreboard.stats(camera);
    log.note(format("rising-edge capture: sync errors in %.0f of the frames read, %.0f LOST results, ", sync_errors, lost) +
             format("%.0f of %.0f complete frames with points unlike the model", stats.edge_differ, stats.edge_frames));
    if (sync_errors == 0 && lost == 0 && stats.edge_differ == 0)
        log.fail("the capture at the rising edge of a sensor that launches there gave no sync error and the model's points, "
                 "so the setting made no difference");
    check_losses(b, camera, [](const SentFrame& frame) { return frame.wrong_edge; });
    const Expected* back = result_of(b, camera, first_clean);
    if (!back || back->lost || !back->observed) log.fail("no clean result read for the first frame after IO_EDGES was set again");
    check_losses(b, other, [](const SentFrame&) { return false; });
}

// EDGE CHANGES IN TRAFFIC
// Each round flips the camera's IO_EDGES bit at one place in the frame. The sensor takes the
// matching launch edge at the frame whose VSYNC the specification names, so a capture that
// switches early or late takes a frame at the edge where the sensor changes its outputs. Rounds
// next to the VSYNC keep a falling-edge sensor, which both settings capture, and show only that
// the change is neither a sync error nor a lost frame.

struct Round {
    std::string place;
    double offset_clocks = 0;   // flop change against the VSYNC, in PCLK periods
    bool timed = false;         // placed against a VSYNC
    bool known_frame = true;    // the sensor switches with the capture
};

Round round_of(const std::string& place) {
    Round round;
    round.place = place;
    if (place == "before_vsync") round = Round{place, -5.5, true, true};
    else if (place == "after_vsync") round = Round{place, 6.5, true, true};
    else if (place == "near_before") round = Round{place, -1, true, false};
    else if (place == "near_after") round = Round{place, 1, true, false};
    else if (place != "region" && place != "blanking") throw std::runtime_error("unknown place " + place);
    return round;
}

Task<void> switch_edges(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    std::vector<std::string> places = words_of(b.config.text("places", "region, blanking, before_vsync, after_vsync, near_before, near_after"));
    const Geometry& g = b.geometry[size_t(camera)];
    Camera& source = *b.cameras[size_t(camera)];
    SourceClock& clock = *b.pclk[size_t(camera)];
    watch_host_clock(b);

    if (!(co_await display_prepare(b, steps))) co_return;
    co_await display_start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await display_wait_lock(b))) log.fail("the display did not lock after power-up");
    co_await wait_frame(b, camera, 2);
    co_await expect_clean(b, camera, "before the first change");

    uint32_t edges = 0;
    for (const std::string& place : places) {
        Round round = round_of(place);
        uint32_t value = edges ^ edges_falling(camera);
        bool falling = (value & edges_falling(camera)) != 0;
        Launch wanted = round.known_frame && falling ? Launch::rising : Launch::falling;
        int frame = source.frame_index() + 1;
        int switch_frame = frame + 1;
        Time flop = 0;

        // The interrupt service leaves the bus 60 lines ahead, because a result read takes up
        // to about 250 us
        int line = place == "region" ? g.first_active_line() + g.height / 2 : place == "blanking" ? 8 : g.frame_lines - 3;
        if (place == "blanking") ++frame;
        co_await wait_line(b, camera, frame, line - 60);
        co_await hold_service(b);
        co_await wait_line(b, camera, frame, line);
        switch_frame = frame + 1;

        if (!round.timed) {
            source.set_launch(wanted, switch_frame);
            flop = co_await write_edges(b, value);
        } else {
            // Timed from three lines before the end of the frame, so the drift of the clock
            // does not count. The flop change is put on a host edge next to the target.
            if (source.frame_index() != frame) {
                log.fail(place + ": the camera passed the VSYNC before the write was timed");
                b.host.hold = false;
                continue;
            }
            double period = clock.period_ps(double(b.sim.now()));
            bool next_is_rising = !clock.level();
            bool launch_rising = source.launch() == Launch::rising;
            double next_launch = double(clock.next_edge()) + (next_is_rising == launch_rising ? 0 : period / 2);
            double vsync = next_launch + double(source.clocks_to_next_frame()) * period + period / 2;
            double target = vsync + round.offset_clocks * period;
            double host = host_period_ps(b);
            double edge = double(host_rises.back());
            while (edge + host <= target) edge += host;
            if (round.offset_clocks > 0) edge += host;
            Time last_rise = Time(edge - 3.5 * host);
            Time select = last_rise - from_ns(b.spi.lead_ns) - Time(47 * b.spi.sck_period_ns * 1e3);
            switch_frame = round.offset_clocks < 0 ? frame + 1 : frame + 2;
            source.set_launch(wanted, switch_frame);
            flop = co_await write_edges(b, value, select);
            co_await wait_frame(b, camera, frame + 1);
            double actual = double(source.frame(frame + 1)->vsync_time);
            double clocks = (double(flop) - actual) / period;
            log.note(place + format(": IO_EDGES flop changes %.2f PCLK periods from the VSYNC of frame %.0f", clocks, frame + 1));
            bool placed = round.offset_clocks < 0 ? clocks <= -3 && clocks >= -10 : clocks >= 3 && clocks <= 10;
            if (!round.known_frame) placed = clocks >= -3 && clocks <= 3;
            if (!placed) log.fail(place + ": the write was not placed as planned");
        }
        b.host.hold = false;
        edges = value;
        co_await check_edges(b, edges);
        if (!round.timed)
            log.note(place + format(": IO_EDGES flop changes at row %.0f of frame %.0f", source.active_row(), source.frame_index()));

        // The frame taken at the new edge and the one after it, without a sync error
        co_await wait_row(b, camera, switch_frame + 1, -4);
        co_await expect_clean(b, camera, "after the change " + place);
        log.note(place + ": sensor launches at the " + (wanted == Launch::rising ? "rising" : "falling") +
                 format(" edge from frame %.0f, capture at the ", switch_frame) + (falling ? "falling" : "rising") + " edge");
    }

    co_await steps.finish(b, source.frame_index() + 2);
    co_await expect_clean(b, camera, "at the end");
    check_losses(b, camera, [](const SentFrame&) { return false; });
    check_losses(b, other, [](const SentFrame&) { return false; });
}

// EDGE CHANGE UNDER A CAMERA RESET
// The sensor and the camera domain are held in reset and the sensor stops its clock. IO_EDGES
// is written while the clock is stopped, the release is written before the clock returns, and
// the sensor launches at the rising edge from its next frame on.

Task<void> reset_edges(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    Vldw_top& top = b.sim.top();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    int domain = camera_domain(camera);
    int frames = b.config.integer("frames", 8);
    double lead_us = b.config.number("release_lead_us", 0.8);
    Camera& source = *b.cameras[size_t(camera)];
    uint8_t& pin = camera == 0 ? top.front_reset_n : top.rear_reset_n;
    uint32_t edges = edges_falling(camera);
    watch_host_clock(b);

    if (!(co_await display_prepare(b, steps))) co_return;
    co_await display_start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await display_wait_lock(b))) log.fail("the display did not lock after power-up");

    // The clock stops in the region a few frames after the lock
    int frame = source.frame_index() + b.config.integer("stop_after", 2);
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
    co_await wait_row(b, camera, frame, fault.row - 4);

    // RESET, THEN THE CLOCK STOPS
    co_await hold_service(b);
    uint32_t pin_bit = 1u << (8 + camera);
    co_await b.host.write(reg_control, {(control_reset & ~pin_bit) | (1u << camera)});
    if (pin) log.fail(std::string(camera_name(camera)) + " camera RESET_N pin is not low");
    bool stop_seen = co_await b.sim.until([&stopped] { return stopped != 0; }, Time(4 * source.line_time_ps()));
    if (!stop_seen || !b.reset_level[size_t(domain)]) {
        log.fail("the camera clock did not stop with its domain in reset");
        co_return;
    }

    // IO_EDGES WHILE STOPPED, and the sensor set to launch at the rising edge
    co_await write_edges(b, edges);
    co_await check_edges(b, edges);
    source.set_launch(Launch::rising, frame + 1);

    // RELEASE before the clock returns
    Time last_rise = restarted - from_us(lead_us);
    Time select = last_rise - from_ns(b.spi.lead_ns) - Time(47 * b.spi.sck_period_ns * 1e3);
    std::vector<uint8_t> mosi{0x02, uint8_t(reg_control)};
    for (int shift = 24; shift >= 0; shift -= 8) mosi.push_back(uint8_t(control_reset >> shift));
    co_await b.spi.transfer(mosi, select);
    if (!b.reset_level[size_t(domain)]) log.fail("the camera domain left reset before its clock returned");
    bool released = co_await b.sim.until([&b, domain, restarted] {
        return !b.reset_level[size_t(domain)] && b.reset_release[size_t(domain)] >= restarted;
    }, from_us(2));
    if (!released) {
        log.fail("the camera domain did not leave reset when its clock returned");
        co_return;
    }
    b.host.hold = false;
    log.note(format("IO_EDGES written with the clock stopped, domain released %.1f ns after the clock returned",
                    double(b.reset_release[size_t(domain)] - restarted) * 1e-3));

    // The rest of the cut frame at the falling launch, then rising-launch frames
    co_await wait_row(b, camera, frame + 1, -4);
    co_await expect_clean(b, camera, "at the first VSYNC after the release");
    co_await wait_row(b, camera, frame + 2, -4);
    co_await expect_clean(b, camera, "after the first frame at the falling-edge capture");
    co_await steps.finish(b, std::max(frames, frame + 4));
    co_await expect_clean(b, camera, "at the end");
    source.on_clock_stop = nullptr;

    check_losses(b, camera, [frame](const SentFrame& sent) { return sent.index == frame; });
    const Expected* next = result_of(b, camera, frame + 1);
    if (!next || next->lost || !next->observed) log.fail("no clean result read for the first frame after the release");
    check_losses(b, other, [](const SentFrame&) { return false; });
}

// DISPLAY CLOCK POLARITY
// fixed: bit 2 set before the display starts, a display reset in mid-frame at that setting.
// change: bit 2 set and cleared again while the display runs.

Task<void> display_frames(Bench& b, long count) {
    long target = b.display.frames() + count;
    co_await b.sim.until([&b, target] { return b.display.frames() >= target; });
}

Task<void> mid_frame(Bench& b) {
    const DisplayFrame* current = b.display.current();
    if (!current) co_return;
    const ldw::DisplaySettings& s = b.display.committed_settings();
    co_await b.sim.until_time(current->start + Time(0.5 * s.height * s.line_length * b.display.period_ps()));
}

Task<void> display_edges(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    std::string mode = b.config.text("mode", "fixed");
    int frames = b.config.integer("display_frames", 3);
    watch_host_clock(b);

    if (mode == "fixed") {
        co_await b.sim.until([&b] { return !b.reset_level[domain_host] && b.reset_release[domain_host] > 0; }, from_us(20));
        co_await b.sim.delay(from_us(1));
        co_await write_edges(b, edges_disp_inverted);
    } else if (mode != "change") {
        log.fail("mode = " + mode + " is neither fixed nor change");
        co_return;
    }
    if (!(co_await display_prepare(b, steps))) co_return;
    co_await display_start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await display_wait_lock(b))) log.fail("the display did not lock after power-up");
    co_await display_frames(b, frames);

    if (mode == "fixed") {
        co_await check_edges(b, edges_disp_inverted);
        if (!b.display.sampling_falling()) log.fail("the display monitor does not sample at the falling edge");

        // DISPLAY RESET at the inverted setting, then the committed settings again
        co_await mid_frame(b);
        co_await b.host.write(reg_control, {control_reset | (1u << 3)});
        co_await b.sim.delay(from_us(10));
        co_await b.host.write(reg_control, {control_reset});
        ldw::DisplayWords words = ldw::display_to_words(b.display_settings);
        co_await b.host.write(reg_display, std::vector<uint32_t>(words.begin(), words.end()));
        b.display.shadow_written(b.display_settings);
        co_await b.host.commit(0x4);
        if (!(co_await display_wait_lock(b))) log.fail("the display did not lock after the display reset");
        co_await display_frames(b, frames);
    } else {
        for (uint32_t value : {edges_disp_inverted, 0u}) {
            int changes = b.display.polarity_changes();
            co_await mid_frame(b);
            co_await write_edges(b, value);
            co_await check_edges(b, value);
            co_await display_frames(b, frames);
            if (b.display.polarity_changes() != changes + 1)
                log.fail(format("disp_pclk changed polarity %.0f times after the write of bit 2 = %.0f, expected once",
                                b.display.polarity_changes() - changes, value != 0));
        }
    }

    co_await steps.finish(b, b.cameras[0]->frame_index() + 2);
    check_losses(b, 0, [](const SentFrame&) { return false; });
    check_losses(b, 1, [](const SentFrame&) { return false; });
}

}  // namespace

Task<void> edges_scenario(Bench& b, ScenarioSteps steps) {
    std::string procedure = b.config.text("procedure", "");
    if (procedure == "edges_launch") co_await launch(b, steps);
    else if (procedure == "edges_switch") co_await switch_edges(b, steps);
    else if (procedure == "edges_reset") co_await reset_edges(b, steps);
    else if (procedure == "edges_display") co_await display_edges(b, steps);
    else b.sim.log().fail("unknown procedure " + procedure);
}

}  // namespace tb
