#include "scenarios_rejoin.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "Vldw_top.h"

namespace tb {

namespace {

constexpr int point_thresholds = 2;   // offset of POINT_THRESHOLDS in a settings block

std::string format(const char* pattern, double a = 0, double b = 0, double c = 0, double d = 0) {
    char text[320];
    std::snprintf(text, sizeof text, pattern, a, b, c, d);
    return text;
}

const char* camera_name(int camera) { return camera == 0 ? "front" : "rear"; }
int camera_domain(int camera) { return camera == 0 ? domain_front : domain_rear; }

std::vector<double> numbers(const std::string& text) {
    std::vector<double> values;
    std::stringstream list(text);
    double value = 0;
    while (list >> value) values.push_back(value);
    if (!list.eof()) throw std::runtime_error("'" + text + "' is not a list of numbers");
    return values;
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

Task<void> hold_service(Bench& b) {
    b.host.hold = true;
    co_await b.sim.until([&b] { return (b.host.idle || !b.host.serving) && !b.spi.busy(); });
}

// Until a result with the camera's current tag is out, so that a commit is carried out at once
Task<bool> wait_complete(Bench& b, int camera, Time timeout) {
    co_return co_await b.sim.until([&b, camera] {
        const Expected* latest = b.scoreboard.latest_published(camera);
        return latest && latest->tag == b.scoreboard.tag(camera);
    }, timeout);
}

// VSYNC AT THE PIN
// The launch edge that raises VSYNC next, from a copy of the camera's clock stepped forward

Time next_vsync(Bench& b, int camera) {
    const Camera& source = *b.cameras[size_t(camera)];
    const Geometry& g = source.geometry();
    long edges = source.clocks_to_next_frame();
    if (edges == long(g.frame_lines) * g.line_length) edges = 0;
    SourceClock probe = *b.pclk[size_t(camera)];
    for (long k = 0;;) {
        Time at = probe.next_edge();
        probe.advance();
        if (probe.level()) continue;
        if (k++ == edges) return at;
    }
}

// CS_N rising edge at the pin of a one-word write whose CS_N falls at select
Time write_length(Bench& b) {
    return from_ns(b.spi.lead_ns + 47.5 * b.spi.sck_period_ns + b.spi.trail_ns);
}

// LED AT THE PIN
// Changes of the camera's LED, lit while the camera is not flagged lost

using LedTrace = std::vector<std::pair<Time, bool>>;

std::shared_ptr<LedTrace> watch_led(Bench& b, int camera) {
    auto trace = std::make_shared<LedTrace>();
    uint8_t bit = uint8_t(2u << camera);
    b.sim.after_eval([&b, trace, bit, last = -1]() mutable {
        int lit = (b.sim.top().led & bit) ? 1 : 0;
        if (lit == last) return;
        if (last >= 0) trace->emplace_back(b.sim.now(), lit != 0);
        last = lit;
    });
    return trace;
}

bool led_lit(Bench& b, int camera) { return (b.sim.top().led & (2u << camera)) != 0; }

// SETTINGS

Task<void> write_thresholds(Bench& b, int camera, const ldw::Settings& settings) {
    ldw::SettingsWords words = ldw::settings_to_words(settings);
    co_await b.host.write(settings_base[camera] + point_thresholds, {words[point_thresholds]});
    b.scoreboard.shadow_written(camera, settings);
}

// JUDGED FRAME
// The frame's result must be read, not LOST, and its POINTS must be the marking points of the
// image sent under the set that its tag names. The scoreboard compares every other word with the
// model fed with the entries the core read.

Task<void> judge_frame(Bench& b, int camera, std::shared_ptr<SentFrame> frame, const std::array<ldw::Settings, 2>& sets,
                       std::string what) {
    Log& log = b.sim.log();
    const Expected* found = nullptr;
    auto look = [&b, camera, frame, &found] {
        found = nullptr;
        for (const Expected& expected : b.scoreboard.expected(camera)) {
            if (expected.frame == frame) found = &expected;
        }
        return found && found->observed;
    };
    co_await b.sim.until(look, Time(2 * b.cameras[size_t(camera)]->frame_time_ps()) + from_ms(3));
    look();
    std::string name = what + ": " + camera_name(camera) + format(" frame %.0f (count %.0f)", frame->index, frame->count);
    if (!found) {
        log.fail(name + " has no result");
        co_return;
    }
    const ldw::ResultBlock& words = found->result;
    if (!found->observed) {
        log.fail(name + (found->lost ? " was published LOST and never read" : " has a result that was never read"));
        co_return;
    }
    if (found->lost) {
        log.fail(name + " was published LOST (FLAGS " + hex(words[ldw::result_flags]) +
                 format(", POINTS %.0f)", words[ldw::result_points]));
        co_return;
    }
    if (words[ldw::result_dropped] != 0) {
        log.fail(name + format(" dropped %.0f points at the FIFO, so its points cannot be judged", words[ldw::result_dropped]));
        co_return;
    }

    int tag = int(words[ldw::result_frame] >> 16) & 1;
    const ldw::Settings& named = sets[size_t(tag)];
    const ldw::Settings& other = sets[size_t(1 - tag)];
    auto fits = [&frame](const ldw::Settings& set) {
        return set.width == frame->geometry.width && set.height == frame->geometry.height;
    };
    if (!fits(named)) {
        log.fail(name + format(" carries tag %.0f, whose set has another geometry", tag));
        co_return;
    }
    size_t points = ldw::marking_points(*frame->image, named, b.tables).size();
    long other_points = fits(other) ? long(ldw::marking_points(*frame->image, other, b.tables).size()) : -1;
    if (words[ldw::result_points] == points) {
        log.info(name + format(": tag %.0f, POINTS %.0f as its set gives", tag, points) +
                 (other_points >= 0 ? format(" (the other set gives %.0f)", double(other_points)) : std::string()));
        co_return;
    }
    log.fail(name + format(": FRAME reads tag %.0f and POINTS %.0f, but the set of tag %.0f gives %.0f points", tag,
                           words[ldw::result_points], tag, points) +
             (other_points >= 0 ? format(" (the other set gives %.0f)", double(other_points)) : std::string()));
}

// REJOIN AT A FRAME START
// The camera's clock stops in the vertical blanking and returns a few PCLK before the VSYNC of
// the next frame. The loss flag must clear at that start-of-frame and stay clear, with one lost
// interrupt for the stop, and the frame must be published normally. A further round stops the
// clock while VSYNC is high and resets the camera domain while it is stopped.

Task<void> rejoin(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int domain = camera_domain(camera);
    std::vector<double> returns = numbers(b.config.text("returns", "1 3 7 10"));
    int reset_rounds = b.config.integer("reset_rounds", 1);
    Time stop_length = from_us(b.config.number("stop_us", 30));
    Time reset_length = from_us(b.config.number("reset_stop_us", 80));
    Camera& source = *b.cameras[size_t(camera)];
    const Geometry& g = b.geometry[size_t(camera)];
    double period_ps = b.pclk[size_t(camera)]->nominal_period_ps();
    auto led = watch_led(b, camera);

    Time stopped = 0;
    Time restarted = 0;
    source.on_clock_stop = [&stopped, &restarted](Time stop, Time restart) {
        stopped = stop;
        restarted = restart;
    };

    co_await steps.setup(b, true);
    std::array<ldw::Settings, 2> sets{};
    sets[size_t(b.scoreboard.tag(camera))] = b.settings[size_t(camera)];
    co_await wait_frame(b, camera, 2);

    int rounds = int(returns.size()) + reset_rounds;
    for (int round = 0; round < rounds; ++round) {
        bool reset = round >= int(returns.size());
        int periods = reset ? 0 : int(returns[size_t(round)]);
        std::string name = std::string(camera_name(camera)) +
                           (reset ? " reset round" : format(" return %.0f PCLK before VSYNC", periods));

        // STOP
        // In the last blanking line, or in line 2 of a frame while VSYNC is high
        int frame = source.frame_index() + (reset ? 2 : 1);
        Fault fault;
        fault.kind = FaultKind::clock_stop;
        fault.frame = frame;
        fault.before_vsync = reset ? (g.frame_lines - 2) * g.line_length : periods;
        fault.length = reset ? reset_length : stop_length;
        source.add_fault(fault);
        stopped = restarted = 0;

        // The interrupt service is kept idle from a frame before the stop, so that it clears the
        // lost interrupt while the clock is still stopped and a second one would show. Reading
        // the results of both cameras can keep it busy for 450 us.
        co_await wait_row(b, camera, reset ? frame - 1 : frame, reset ? 2 - g.first_active_line() : -g.first_active_line());
        co_await hold_service(b);

        // OTHER CAMERA
        // Its results are read here while the service is held, because the hold and the block
        // that the service reads first after it can outlast the other camera's frame. A read
        // starts only if it ends 20 us before the stop, so that the bus is free for the lost
        // interrupt.
        int other = 1 - camera;
        double read_ps = 1e3 * (b.spi.lead_ns + 8 * (3 + 4 * ldw::result_word_count) * b.spi.sck_period_ns +
                                b.spi.trail_ns + b.spi.gap_ns) + 20e6;
        long frame_clocks = long(g.frame_lines) * g.line_length;
        auto room = [&source, &fault, frame_clocks, period_ps, read_ps] {
            long edges = long(fault.frame - source.frame_index()) * frame_clocks + source.clocks_to_next_frame() - fault.before_vsync;
            return double(edges) * period_ps > read_ps;
        };
        auto unread = [&b, other] {
            const Expected* latest = b.scoreboard.latest_published(other);
            return latest && !latest->observed;
        };
        while (stopped == 0 && room()) {
            co_await b.sim.until([&room, &unread] { return unread() || !room(); });
            if (!room()) break;
            ldw::ResultBlock block = co_await b.host.read_result(other);
            b.scoreboard.result_read(other, block, b.spi.last_select(), b.spi.last_select());
        }
        if (stopped != 0) {
            log.fail(name + ": the bus was still in use when the clock stopped");
            co_return;
        }
        long events = b.host.lost_events[camera];
        if (!(co_await b.sim.until([&stopped] { return stopped != 0; }, Time(2 * source.frame_time_ps())))) {
            log.fail(name + ": the clock did not stop");
            co_return;
        }
        if (!(co_await b.sim.until([&b, camera] { return !led_lit(b, camera); }, from_us(5))))
            log.fail(name + format(": LED %.0f still lit 5 us after the clock stopped", 1 + camera));
        if (reset) {
            co_await b.host.write(reg_control, {control_reset | (1u << camera)});
            co_await b.sim.delay(from_us(2));
            co_await b.host.write(reg_control, {control_reset});
            if (!b.reset_level[size_t(domain)] || b.sim.now() >= restarted)
                log.fail(name + ": the camera reset was not made while the clock was stopped");
        }
        b.host.hold = false;
        bool cleared = co_await b.sim.until([&b, camera, events] { return b.host.lost_events[camera] > events; },
                                            restarted > b.sim.now() + from_ns(200) ? restarted - b.sim.now() - from_ns(200) : 1);
        if (!cleared) log.fail(name + ": the lost interrupt was not cleared before the clock returned");
        long first_events = b.host.lost_events[camera];

        // RETURN
        co_await b.sim.until_time(restarted);
        size_t mark = led->size();
        if (!(co_await b.sim.until([&b, camera, restarted] { return b.scoreboard.last_start(camera) > restarted; },
                                   Time(2 * source.frame_time_ps())))) {
            log.fail(name + ": no start-of-frame within two frames of the clock's return");
            co_return;
        }
        Time start = b.scoreboard.last_start(camera);
        std::shared_ptr<SentFrame> judged = b.scoreboard.last_start_frame(camera);
        if (!judged) {
            log.fail(name + ": the start-of-frame after the return belongs to no frame sent");
            co_return;
        }
        log.note(name + format(": clock stopped %.1f us, start-of-frame of frame %.0f %.0f PCLK after its return",
                               to_us(restarted - stopped), judged->index, double(start - restarted) / period_ps));

        co_await b.sim.delay(from_us(2));
        uint32_t status = co_await b.host.read(reg_status);
        if (status & status_lost(camera))
            log.fail(name + ": STATUS reads " + hex(status) + " 2 us after the start-of-frame, bit " + std::to_string(2 + camera) +
                     " still shows the camera lost");

        // The LED over the frame and the next start-of-frame
        co_await wait_frame(b, camera, judged->index + 1);
        co_await b.sim.delay(from_us(5));
        std::vector<std::pair<Time, bool>> changes(led->begin() + long(mark), led->end());
        if (changes.empty() || !changes.front().second) {
            log.fail(name + format(": LED %.0f stays dark after the start-of-frame", 1 + camera));
        } else if (changes.size() > 1) {
            log.fail(name + format(": LED %.0f lit %.0f ns after the clock returned and went dark again %.0f ns later, lit "
                                   "again %.1f us after that",
                                   1 + camera, double(changes[0].first - restarted) * 1e-3,
                                   double(changes[1].first - changes[0].first) * 1e-3,
                                   changes.size() > 2 ? to_us(changes[2].first - changes[1].first) : -1.0));
        }
        long lost_interrupts = b.host.lost_events[camera] - events;
        if (lost_interrupts != 1)
            log.fail(name + format(": IRQ_STATUS bit %.0f set %.0f times for one clock stop, %.0f of them after the return",
                                   2 + camera, double(lost_interrupts), double(b.host.lost_events[camera] - first_events)));

        co_await judge_frame(b, camera, judged, sets, name);
        if (!led_lit(b, camera)) co_await b.sim.until([&b, camera] { return led_lit(b, camera); }, Time(2 * source.frame_time_ps()));
    }

    source.on_clock_stop = nullptr;
    co_await steps.finish(b, std::min(b.cameras[0]->frame_index(), b.cameras[1]->frame_index()) + 2);
}

// COMMIT AGAINST THE FIRST VSYNC
// A camera reset or a loss makes the capture take its settings afresh at the next VSYNC. A
// commit carried out next to that VSYNC must give the frame the old set whole or the new set
// whole with the new tag. Each round raises MAG_MIN by 60 to 180 and lowers LUMA_MIN by 20 to 60
// against the scenario's set and moves the commit against the VSYNC by one step.
//
// After a reset the commit is carried out at once, and the round places the CS_N rising edge of
// its burst. After a loss the commit is written while the camera is flagged lost and waits for
// the LOST result of the cut frame, which the core writes when the clock returns. The sensor then
// resumes so many clocks before its next VSYNC that the commit, seen at the tag change, lands the
// round's offset before that VSYNC. The delay from the return to the tag change is measured in
// each round for the next.

Task<void> commit_vsync(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    std::string after = b.config.text("after", "reset");
    if (after != "reset" && after != "loss") throw std::runtime_error("after = " + after + " is not reset or loss");
    bool loss = after == "loss";
    double first_ns = b.config.number("offset_first_ns", 0);
    double last_ns = b.config.number("offset_last_ns", 200);
    double step_ns = b.config.number("offset_step_ns", 10);
    Time stop_length = from_us(b.config.number("stop_us", 40));
    double delay_ns = b.config.number("commit_delay_ns", 16000);   // first guess of return to tag change
    std::vector<double> delays;
    if (step_ns <= 0 || last_ns < first_ns) throw std::runtime_error("the offset sweep is empty");
    std::string name = camera_name(camera);
    Camera& source = *b.cameras[size_t(camera)];
    const Geometry& g = b.geometry[size_t(camera)];
    double period_ps = b.pclk[size_t(camera)]->nominal_period_ps();
    std::uniform_int_distribution<int> rise(60, 180);
    std::uniform_int_distribution<int> drop(20, 60);
    std::uniform_real_distribution<double> release_us(2, 12);

    Time stopped = 0;
    Time restarted = 0;
    source.on_clock_stop = [&stopped, &restarted](Time stop, Time restart) {
        stopped = stop;
        restarted = restart;
    };

    co_await steps.setup(b, true);
    std::array<ldw::Settings, 2> sets{};
    sets[size_t(b.scoreboard.tag(camera))] = b.settings[size_t(camera)];
    co_await wait_frame(b, camera, 2);

    auto variant = [&b, camera, &rise, &drop] {
        ldw::Settings set = b.settings[size_t(camera)];
        set.mag_min += rise(b.random);
        set.luma_min -= drop(b.random);
        return set;
    };

    int round = 0;
    for (double offset_ns = first_ns; offset_ns <= last_ns + 1e-6; offset_ns += step_ns, ++round) {
        std::string what = format("round %.0f", round);
        if (!(co_await wait_complete(b, camera, from_ms(4)))) {
            log.fail(what + ": " + name + " commit still pending or no result with the current tag within 4 ms");
            co_return;
        }

        std::shared_ptr<SentFrame> judged;
        int tag = b.scoreboard.tag(camera);
        Time vsync = 0;
        if (!loss) {
            // CAMERA RESET just after a VSYNC, with the new thresholds in the shadow
            ldw::Settings next = variant();
            int frame = source.frame_index() + 1;
            co_await wait_row(b, camera, frame - 1, g.height);
            co_await hold_service(b);
            co_await wait_frame(b, camera, frame);
            co_await b.host.write(reg_control, {control_reset | (1u << camera)});
            co_await b.sim.delay(from_us(release_us(b.random)));
            co_await b.host.write(reg_control, {control_reset});
            co_await write_thresholds(b, camera, next);
            b.host.hold = false;

            // COMMIT whose CS_N rises offset before the next VSYNC at the pin
            co_await wait_row(b, camera, frame, 20);
            co_await hold_service(b);
            if (source.frame_index() != frame) {
                log.fail(what + ": the bus was not free before the VSYNC after the camera reset");
                b.host.hold = false;
                continue;
            }
            vsync = next_vsync(b, camera);
            Time rise_at = vsync - from_ns(offset_ns);
            std::vector<uint8_t> mosi{0x02, uint8_t(reg_commit), 0, 0, 0, uint8_t(1u << camera)};
            co_await b.spi.transfer(mosi, rise_at - write_length(b));
            if (b.spi.last_release() != rise_at)
                log.fail(what + format(": CS_N rose %.3f ns before the VSYNC instead of %.0f", double(vsync - b.spi.last_release()) * 1e-3, offset_ns));
            if (!(co_await b.sim.until([&b, camera, tag] { return b.scoreboard.tag(camera) != tag; }, from_us(2)))) {
                log.fail(what + ": the commit was not carried out at once");
                b.host.hold = false;
                continue;
            }
            sets[size_t(1 - tag)] = next;
            b.host.hold = false;
            co_await wait_frame(b, camera, frame + 1);
            judged = source.current();
            log.note(what + format(": CS_N rose %.0f ns and the tag changed %.0f ns before the VSYNC of frame %.0f", offset_ns,
                                   double(vsync) * 1e-3 - double(b.scoreboard.last_commit(camera)) * 1e-3, judged->index));
            what += format(", CS_N %.0f ns before VSYNC", offset_ns);
        } else {
            // COMMIT A at once, so that the next frame runs under a new tag
            int frame = source.frame_index() + 1;
            co_await wait_frame(b, camera, frame);
            ldw::Settings first_set = variant();
            co_await write_thresholds(b, camera, first_set);
            co_await b.host.commit(1u << camera);
            if (!(co_await b.sim.until([&b, camera, tag] { return b.scoreboard.tag(camera) != tag; }, from_us(5)))) {
                log.fail(what + ": the first commit was not carried out at once");
                co_return;
            }
            sets[size_t(1 - tag)] = first_set;
            tag = 1 - tag;

            // CLOCK STOP at the start of the next frame's region, and a sensor that resumes just before VSYNC
            int cut = frame + 1;
            long resume = std::lround((delay_ns + offset_ns) * 1e3 / period_ps + 0.5);
            Fault fault;
            fault.kind = FaultKind::clock_stop;
            fault.frame = cut;
            fault.row = g.height / 2;
            fault.length = stop_length;
            fault.resume_before_vsync = int(resume);
            source.add_fault(fault);
            stopped = restarted = 0;

            // The bus is held from the start of the cut frame to the tag change, so that nothing
            // delays the commit at the return. The result of the frame before is read here, since
            // the interrupt service would find only the LOST result published after it.
            co_await wait_frame(b, camera, cut);
            co_await hold_service(b);
            auto before = [&b, camera, frame]() -> const Expected* {
                for (const Expected& expected : b.scoreboard.expected(camera)) {
                    if (expected.frame && expected.frame->index == frame && expected.published) return &expected;
                }
                return nullptr;
            };
            if (!(co_await b.sim.until([&before] { return before() != nullptr; }, from_ms(1)))) {
                log.fail(what + format(": no result published for frame %.0f", frame));
            } else if (!before()->observed) {
                co_await b.sim.delay(from_us(1));
                ldw::ResultBlock block = co_await b.host.read_result(camera);
                b.scoreboard.result_read(camera, block, b.spi.last_select(), b.spi.last_select());
            }
            if (!(co_await b.sim.until([&b, camera] { return b.lost_flag[size_t(camera)]; }, Time(2 * source.frame_time_ps())))) {
                log.fail(what + ": the camera was not flagged lost after its clock stopped");
                co_return;
            }

            // COMMIT B while lost, held for the LOST result of the cut frame
            ldw::Settings next = variant();
            co_await write_thresholds(b, camera, next);
            co_await b.host.commit(1u << camera);
            uint32_t status = co_await b.host.read(reg_status);
            if (!(status & status_busy(camera)))
                log.fail(what + ": STATUS " + hex(status) + " does not show the commit written while lost as pending");
            if (b.sim.now() + from_us(1) >= restarted) log.fail(what + ": the commit was written after the clock returned");

            co_await b.sim.until_time(restarted);
            vsync = next_vsync(b, camera);
            if (!(co_await b.sim.until([&b, camera, tag] { return b.scoreboard.tag(camera) != tag; }, from_us(50)))) {
                log.fail(what + ": the commit written while lost was not carried out within 50 us of the return");
                b.host.hold = false;
                continue;
            }
            Time changed = b.scoreboard.last_commit(camera);
            sets[size_t(1 - tag)] = next;
            b.host.hold = false;
            double delay = double(changed - restarted) * 1e-3;
            delays.push_back(delay);
            delay_ns = 0;
            for (double value : delays) delay_ns += value / double(delays.size());
            const Expected* cut_result = nullptr;
            for (const Expected& expected : b.scoreboard.expected(camera)) {
                if (expected.frame && expected.frame->index == cut) cut_result = &expected;
            }
            if (!cut_result || !cut_result->lost || !cut_result->published || cut_result->publish_time > changed)
                log.fail(what + ": the commit was carried out before the LOST result of the cut frame was published");
            co_await wait_frame(b, camera, cut + 1);
            judged = source.current();
            double offset = double(vsync) * 1e-3 - double(changed) * 1e-3;
            log.note(what + format(": tag changed %.0f ns after the return and %.0f ns before the VSYNC of frame %.0f (asked %.0f)",
                                   delay, offset, judged->index, offset_ns));
            what += format(", tag change %.0f ns before VSYNC", offset);
        }
        if (judged->vsync_time < vsync || judged->vsync_time > vsync + from_ns(period_ps * 1e-3))
            log.fail(what + ": the frame judged did not start at the planned VSYNC");
        co_await judge_frame(b, camera, judged, sets, what);
    }

    source.on_clock_stop = nullptr;
    co_await steps.finish(b, std::min(b.cameras[0]->frame_index(), b.cameras[1]->frame_index()) + 2);
}

}  // namespace

Task<void> rejoin_scenario(Bench& b, ScenarioSteps steps) {
    std::string procedure = b.config.text("procedure", "");
    if (procedure == "rejoin") co_await rejoin(b, steps);
    else if (procedure == "commit_vsync") co_await commit_vsync(b, steps);
    else b.sim.log().fail("unknown procedure " + procedure);
}

}  // namespace tb
