#include "display_scenarios.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <sstream>
#include <string>
#include <vector>

#include "Vldw_top.h"

namespace tb {

namespace {

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* pattern, ...) {
    char buffer[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

std::vector<double> numbers(const std::string& list) {
    std::vector<double> values;
    std::stringstream stream(list);
    std::string item;
    while (std::getline(stream, item, ',')) {
        size_t used = 0;
        double value = std::stod(item, &used);
        if (item.find_first_not_of(" \t", used) != std::string::npos)
            throw std::runtime_error("'" + item + "' is not a number");
        values.push_back(value);
    }
    return values;
}

// Clocks from line 0, column 0 of a camera frame to its last active pixel
int64_t clocks_to_frame_end(const Geometry& g) {
    return int64_t(g.first_active_line() + g.height - 1) * g.line_length + g.hsync + g.hback() + g.width - 1;
}

double camera_period_ps(Bench& b) { return b.pclk[0]->period_ps(double(b.sim.now())); }
double camera_frame_ps(Bench& b) {
    const Geometry& g = b.geometry[0];
    return camera_period_ps(b) * g.line_length * g.frame_lines;
}

// LOCK PLANNER
// Display decisions from the frame starting at start on, with the lock rule of the model.
// The front frame ends at first_event and every period after it, and before that the latest
// event is old_event (0 for none). The front camera is flagged lost in [lost_from, lost_to).

struct Plan {
    bool seen = false;
    int64_t first_error = 0;    // e at the first decision that sees first_event
    int lock = -1;              // decision after which the frame start is inside the window
    int first_correction = -1;  // first decision with n != 0 after the lock
};

Plan plan_lock(const ldw::DisplaySettings& s, double display_ps, Time start, Time old_event, double first_event,
               double period_ps, Time lost_from, Time lost_to, int decisions) {
    Plan plan;
    double at = double(start);
    double line_ps = s.line_length * display_ps;
    for (int k = 0; k < decisions; ++k) {
        double decision = at + s.height * line_ps;
        bool lost = decision >= double(lost_from) && decision < double(lost_to);
        double event = -1;
        bool fresh = decision >= first_event;
        if (fresh) event = first_event + std::floor((decision - first_event) / period_ps) * period_ps;
        else if (old_event) event = double(old_event);
        int64_t clocks = event < 0 ? 0 : int64_t((decision - event) / display_ps);
        int n = ldw::lock_lines(s, event >= 0, std::min(clocks, ldw::lock_count_limit), lost);
        if (fresh && !plan.seen) {
            plan.seen = true;
            plan.first_error = ldw::lock_error(s, clocks);
        }
        if (fresh && !lost) {
            int64_t offset = clocks + s.nominal_rest() + int64_t(n) * s.line_length;
            bool inside = offset > s.delay - s.line_length && offset <= s.delay;
            if (inside && plan.lock < 0) plan.lock = k;
            else if (plan.lock >= 0 && n != 0 && plan.first_correction < 0) plan.first_correction = k;
        }
        at += double(s.frame_lines + n) * line_ps;
    }
    return plan;
}

// WAITS

Task<void> wait_display_frames(Bench& b, long count) {
    long target = b.display.frames() + count;
    co_await b.sim.until([&b, target] { return b.display.frames() >= target; });
}

// Until the display is locked, for at most the lock limit and a few frames more
Task<bool> wait_lock(Bench& b) {
    long limit = b.display.frames() + b.display.lock_limit(b.display.committed_settings()) + 4;
    co_await b.sim.until([&b, limit] { return b.display.locked() || b.display.frames() > limit; });
    co_return b.display.locked();
}

Task<void> wait_row(Bench& b, int camera, int index, int row) {
    co_await b.sim.until([&b, camera, index, row] {
        const Camera& source = *b.cameras[size_t(camera)];
        return source.frame_index() > index || (source.frame_index() == index && source.active_row() >= row);
    });
}

// Keeps the interrupt service off the bus so that a burst can start at a given time
Task<void> hold_service(Bench& b) {
    b.host.hold = true;
    co_await b.sim.until([&b] { return (b.host.idle || !b.host.serving) && !b.spi.busy(); });
}

// The interrupt service spends about 220 us of bus time on each result it reads, so a timed
// burst goes where no publication of either camera falls from 250 us before it to its end.
bool bus_quiet(Bench& b, Time from, Time to) {
    for (int camera = 0; camera < 2; ++camera) {
        const Expected* last = b.scoreboard.latest_published(camera);
        if (last && last->publish_time + from_us(250) > from) return false;
        if (!last || !last->frame_end_event) continue;
        Time latency = last->publish_time - last->frame_end_event;
        Time event = b.scoreboard.last_frame_end_event(camera);
        Time next = event > last->frame_end_event ? event + latency
                                                  : event + Time(b.cameras[size_t(camera)]->frame_time_ps()) + latency;
        if (next + from_us(250) > from && next < to) return false;
    }
    return true;
}

// CONTROL written by a burst whose CS_N falls at select
Task<void> control_at(Bench& b, uint32_t value, Time select) {
    std::vector<uint8_t> mosi{0x02, uint8_t(reg_control)};
    for (int shift = 24; shift >= 0; shift -= 8) mosi.push_back(uint8_t(value >> shift));
    co_await b.spi.transfer(mosi, select);
}

uint32_t control_bit(int domain) { return domain == domain_core ? 1u << 2 : 1u << 3; }

// The display registers written again and committed
Task<void> commit_display(Bench& b) {
    ldw::DisplayWords words = ldw::display_to_words(b.display_settings);
    co_await b.host.write(reg_display, std::vector<uint32_t>(words.begin(), words.end()));
    b.display.shadow_written(b.display_settings);
    co_await b.host.commit(0x4);
}

// SETUP
// Registers and commits, then the cameras start once the display runs the committed settings.

// False when the display does not take up the committed size and line length, which every
// later check depends on.
Task<bool> prepare(Bench& b, ScenarioSteps& steps) {
    b.defer_cameras = true;
    co_await steps.setup(b, true);

    // A display reset starts a frame at once instead of after the 720p frame in progress. The
    // commit is repeated because the reset may bring back the reset values.
    co_await b.host.write(reg_control, {control_reset | control_bit(domain_pix)});
    co_await b.sim.delay(from_us(2));
    co_await b.host.write(reg_control, {control_reset});
    co_await commit_display(b);
    Time committed = b.sim.now();
    bool applied = co_await b.sim.until([&b, committed] {
        const DisplayFrame* frame = b.display.current();
        return frame && frame->start > committed + from_us(2);
    }, from_ms(40));
    long first = b.display.current() ? b.display.current()->index : 0;
    if (applied) applied = co_await b.sim.until([&b, first] { return b.display.frames() > first + 1; }, from_ms(40));
    const ldw::DisplaySettings& s = b.display.committed_settings();
    for (const DisplayFrame& frame : b.display.judged()) {
        if (frame.index != first) continue;
        if (frame.width == s.width && frame.rows == s.height && frame.line_length == s.line_length) co_return true;
        b.sim.log().fail(text("the display sends %d x %d with lines of %d clocks after the commit of %d x %d with lines of "
                              "%d, so the display scenario stops here",
                              frame.width, frame.rows, frame.line_length, s.width, s.height, s.line_length));
        co_return false;
    }
    b.sim.log().fail("the display sent no whole frame after the commit, so the display scenario stops here");
    co_return false;
}

void start_front(Bench& b) {
    b.begin = b.sim.now();
    b.cameras[0]->start(b.geometry[0]);
}

// The rear camera after the given share of a frame, or a random share when none is given
Task<void> start_rear(Bench& b) {
    std::uniform_real_distribution<double> random_share(0.05, 0.4);
    double share = b.config.number("rear_start", -1);
    if (share < 0) share = random_share(b.random);
    const Geometry& rear = b.geometry[1];
    co_await b.sim.delay(Time(share * rear.line_length * rear.frame_lines * b.pclk[1]->nominal_period_ps()));
    b.cameras[1]->start(rear);
}

// Front camera after a delay of the given share of a frame (random when negative), then the rear
Task<void> start_cameras(Bench& b, double share) {
    if (share < 0) share = std::uniform_real_distribution<double>(0, 1)(b.random);
    co_await b.sim.delay(Time(share * camera_frame_ps(b)));
    start_front(b);
    co_await start_rear(b);
}

// PLAIN ROADS
// Every frame compared from power-up, lock from the phase the front camera starts at.

Task<void> plain(Bench& b, ScenarioSteps steps) {
    int frames = b.config.integer("frames", 14);
    if (!(co_await prepare(b, steps))) co_return;
    co_await start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await wait_lock(b))) b.sim.log().fail("the display did not lock after power-up");
    co_await steps.finish(b, frames);
    if (!b.display.locked()) b.sim.log().fail("the display is not locked at the end of the run");
}

// REJOIN
// The front clock stops inside the region long enough to be flagged lost, and restarts at a
// phase chosen so that the first decision after the rejoin sees the error asked for.

Task<void> rejoin(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    std::vector<double> phases = numbers(b.config.text("phases", "-1.2, 0.5"));
    if (!(co_await prepare(b, steps))) co_return;
    co_await start_cameras(b, b.config.number("front_start", -1));
    const Geometry& g = b.geometry[0];

    for (size_t round = 0; round < phases.size(); ++round) {
        if (!(co_await wait_lock(b))) log.fail(text("the display is not locked before rejoin %zu", round));
        co_await wait_display_frames(b, 2);
        int frame = b.cameras[0]->frame_index() + 1;
        co_await wait_row(b, 0, frame, g.height / 2 + 4);

        // PLAN
        const ldw::DisplaySettings& s = b.display.committed_settings();
        const DisplayFrame* current = b.display.current();
        double display_ps = b.display.period_ps();
        double camera_ps = camera_period_ps(b);
        double period = camera_frame_ps(b);
        auto sent = b.cameras[0]->current();
        Time stop = b.sim.now();
        int64_t target = int64_t(std::llround(phases[round] * s.line_length));
        double best_delta = 0;
        int64_t best_error = 0;
        bool found = false;
        for (double delta = 5e6; delta < 5e6 + period; delta += display_ps) {
            double next_vsync = double(sent->vsync_time) + period + delta;
            Plan plan = plan_lock(s, display_ps, current->start, b.display.last_event(),
                                  next_vsync + double(clocks_to_frame_end(g)) * camera_ps, period,
                                  stop + from_us(2.5), Time(next_vsync) + from_us(1), 12);
            if (!plan.seen) continue;
            if (!found || std::llabs(plan.first_error - target) < std::llabs(best_error - target)) {
                found = true;
                best_delta = delta;
                best_error = plan.first_error;
            }
        }
        if (!found) {
            log.fail(text("rejoin %zu: no stop length gives a decision after the rejoin", round));
            continue;
        }

        // STOP
        b.pclk[0]->pause_until(b.pclk[0]->next_edge() + Time(best_delta));
        sent->faulted = true;
        b.scoreboard.disturb(0, stop, stop + Time(best_delta));
        log.note(text("rejoin %zu: front clock stopped for %.3f us, planned e %.2f lines (asked %.2f)", round,
                      best_delta * 1e-6, double(best_error) / s.line_length, phases[round]));
        Time restart = stop + Time(best_delta);
        co_await b.sim.until_time(restart + from_us(1));

        // LOCK AGAIN
        bool locked = co_await wait_lock(b);
        if (!locked) log.fail(text("rejoin %zu: the display did not lock again", round));
        for (const DisplayFrame& judged : b.display.judged()) {
            if (judged.decision_event_time <= restart) continue;
            log.note(text("rejoin %zu: first decision after the rejoin saw e %.2f lines at the pins", round,
                          double(judged.decision_error) / s.line_length));
            break;
        }
    }
    co_await wait_display_frames(b, 3);
    co_await steps.finish(b, b.cameras[0]->frame_index() + 2);
}

// DRIFT
// The front camera starts at a phase whose lock needs a correction a few frames later, and the
// run lasts until the lock has corrected the drift the required number of times.

Task<void> drift(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int wanted = b.config.integer("corrections", 2);
    int frames_limit = b.config.integer("display_frames", 80);
    if (!(co_await prepare(b, steps))) co_return;

    // PLAN THE START
    const ldw::DisplaySettings& s = b.display.committed_settings();
    const DisplayFrame* current = b.display.current();
    double display_ps = b.display.period_ps();
    double camera_ps = camera_period_ps(b);
    double period = camera_frame_ps(b);
    // The earliest first correction that comes three or more frames after the lock, because the
    // run lasts from there until the drift has moved the phase by a whole line.
    Time earliest = b.sim.now() + from_us(20);
    Time chosen = 0;
    int chosen_gap = 0;
    int chosen_correction = 0;
    for (double at = double(earliest); at < double(earliest) + period; at += 4 * display_ps) {
        double event = at + (double(clocks_to_frame_end(b.geometry[0])) + 0.5) * camera_ps;
        Plan plan = plan_lock(s, display_ps, current->start, 0, event, period, 0, 0, 60);
        if (plan.lock < 0 || plan.first_correction < 0) continue;
        int gap = plan.first_correction - plan.lock;
        if (gap >= 3 && (chosen == 0 || plan.first_correction < chosen_correction)) {
            chosen = Time(at);
            chosen_gap = gap;
            chosen_correction = plan.first_correction;
        }
    }
    if (chosen == 0) {
        log.fail("no front start phase gives a correction soon after the lock");
        chosen = earliest;
    }
    log.note(text("front camera starts at %.3f us, planned first correction %d frames after the lock", to_us(chosen),
                  chosen_gap));
    co_await b.sim.until_time(chosen);
    start_front(b);
    co_await start_rear(b);

    if (!(co_await wait_lock(b))) log.fail("the display did not lock");
    long limit = b.display.frames() + frames_limit;
    bool fast = b.config.number("front_ppm", 80) > 0;
    co_await b.sim.until([&b, wanted, limit, fast] {
        return (fast ? b.display.shortened() : b.display.lengthened()) >= wanted || b.display.frames() > limit;
    });
    int corrections = fast ? b.display.shortened() : b.display.lengthened();
    if (corrections < wanted)
        log.fail(text("the lock corrected the phase %d times in %d display frames, the scenario needs %d", corrections,
                      frames_limit, wanted));
    if ((fast ? b.display.lengthened() : b.display.shortened()) != 0)
        log.fail("the lock corrected against the direction of the drift");
    co_await wait_display_frames(b, 2);
    co_await steps.finish(b, b.cameras[0]->frame_index() + 2);
}

// RESETS
// A reset of the display or the core domain alone in mid-frame, then timed rounds. A display
// reset is released next to a front publication, and a core reset is asserted while a snapshot
// is being taken and released just before the next frame start.

Task<void> resets(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    std::string which = b.config.text("reset", "display");
    int domain = which == "display" ? domain_pix : which == "core" ? domain_core : -1;
    if (domain < 0) {
        log.fail("reset = " + which + " is neither display nor core");
        co_return;
    }
    std::vector<double> offsets = numbers(b.config.text("offsets_ns", "0, 40, 120"));
    Time asserted = 0, released = 0;
    b.on_reset = [&b, &asserted, &released, domain](int changed, bool level) {
        if (changed != domain) return;
        (level ? asserted : released) = b.sim.now();
    };

    if (!(co_await prepare(b, steps))) co_return;
    co_await start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await wait_lock(b))) log.fail("the display did not lock after power-up");
    co_await wait_display_frames(b, 2);
    const ldw::DisplaySettings s = b.display.committed_settings();

    // FIRST RESET, MID-FRAME
    // Also measures how long after CS_N falls the reset changes, for the timed rounds.
    const DisplayFrame* current = b.display.current();
    co_await b.sim.until_time(current->start + Time(0.6 * s.height * s.line_length * b.display.period_ps()));
    co_await hold_service(b);
    co_await control_at(b, control_reset | control_bit(domain), b.sim.now() + from_ns(300));
    Time calibration = b.spi.last_select();
    Time assert_delay = asserted - calibration;
    co_await b.sim.delay(from_us(10));
    co_await control_at(b, control_reset, b.sim.now() + from_ns(300));
    co_await b.sim.until([&released, &asserted] { return released > asserted; }, from_us(5));
    Time release_delay = released - b.spi.last_select();
    b.host.hold = false;
    log.note(text("%s reset in mid-frame: asserted %.1f ns and released %.1f ns after CS_N falls", which.c_str(),
                  double(assert_delay) * 1e-3, double(release_delay) * 1e-3));
    if (domain == domain_pix) co_await commit_display(b);
    if (!(co_await wait_lock(b))) log.fail("the display did not lock after the mid-frame reset");
    co_await wait_display_frames(b, 2);

    for (size_t round = 0; round < offsets.size(); ++round) {
        Time offset = Time(std::llround(offsets[round] * 1e3));
        if (domain == domain_pix) {
            // Release so that the front publication comes offset after it
            const Expected* last = b.scoreboard.latest_published(0);
            if (!last || !last->frame_end_event) {
                log.fail("no front publication to time the display reset against");
                break;
            }
            Time latency = last->publish_time - last->frame_end_event;
            Time event = b.scoreboard.last_frame_end_event(0);
            co_await b.sim.until([&b, event] { return b.scoreboard.last_frame_end_event(0) != event; });
            Time publication = b.scoreboard.last_frame_end_event(0) + latency;
            Time release = publication - offset;
            co_await hold_service(b);
            co_await control_at(b, control_reset | control_bit(domain), release - from_us(40) - assert_delay);
            co_await control_at(b, control_reset, release - release_delay);
            b.host.hold = false;
            co_await wait_display_frames(b, 2);
            double after = 0;
            for (const Expected& result : b.scoreboard.expected(0)) {
                if (!result.published || result.publish_time + from_us(5) < released) continue;
                after = double(result.publish_time) - double(released);
                break;
            }
            for (const DisplayFrame& frame : b.display.judged()) {
                if (!frame.after_reset || frame.start < released) continue;
                log.note(text("display reset round %zu: publication %.1f ns after the release (aimed %.0f), the first "
                              "frame draws %s", round, after * 1e-3, offsets[round], frame.drawn.c_str()));
                break;
            }
            co_await commit_display(b);
        } else {
            // Assert offset after a frame start and release just before the next one. The frame
            // start is taken well after a front frame end, so that it draws that frame's result.
            // The reset follows CS_N by exactly assert_delay only when CS_N falls at the phase of
            // the host clock that it had in the first reset, so CS_N is moved to that phase, and
            // a frame start is taken only where the reset then lands within 4 ns of its aim.
            double host_ps = b.reference->period_ps(double(b.sim.now()));
            auto host_phase = [calibration, host_ps](Time select) {
                double cycles = std::round((double(select) - double(calibration)) / host_ps);
                return Time(double(calibration) + cycles * host_ps + 0.5);
            };
            Time start = 0, select = 0;
            for (int attempt = 0; attempt < 20 && start == 0; ++attempt) {
                co_await b.sim.until([&b] { return b.display.next_start() != 0; });
                Time candidate = b.display.next_start();
                Time end = b.display.last_event();
                select = host_phase(candidate + offset - assert_delay);
                double miss = double(select + assert_delay) - double(candidate + offset);
                if (end != 0 && candidate > end + from_us(700) && double(candidate - end) < 0.9 * camera_frame_ps(b) &&
                    std::fabs(miss) <= 4e3 && bus_quiet(b, b.sim.now(), candidate + offset + from_us(20))) {
                    start = candidate;
                    break;
                }
                co_await wait_display_frames(b, 1);
            }
            if (start == 0) {
                log.fail(text("core reset round %zu: no frame start 0.7 ms or more after a front frame end with the "
                              "host clock at a phase that lands the reset within 4 ns of its aim", round));
                break;
            }
            co_await hold_service(b);
            co_await control_at(b, control_reset | control_bit(domain), select);
            b.host.hold = false;
            co_await wait_display_frames(b, 1);
            co_await b.sim.until([&b, start] { return b.display.next_start() > start + from_us(10); });
            Time next = b.display.next_start();
            co_await hold_service(b);
            co_await control_at(b, control_reset, next - from_ns(150) - release_delay);
            co_await b.sim.until([&released, &asserted] { return released > asserted; }, from_us(5));
            b.host.hold = false;
            log.note(text("core reset round %zu: asserted %.1f ns after a frame start, released %.1f ns before the next",
                          round, (double(asserted) - double(start)) * 1e-3, (double(next) - double(released)) * 1e-3));
            co_await wait_display_frames(b, 2);
            for (const DisplayFrame& frame : b.display.judged()) {
                if (frame.start + from_us(1) < start) continue;
                log.note(text("core reset round %zu: frame %ld at %.3f us draws %s", round, frame.index,
                              to_us(frame.start), frame.drawn.c_str()));
                if (frame.start > next) break;
            }
        }
        co_await wait_display_frames(b, 1);
    }
    if (!(co_await wait_lock(b))) log.fail("the display did not lock again after the last reset");
    co_await wait_display_frames(b, 2);
    b.on_reset = nullptr;
    co_await steps.finish(b, b.cameras[0]->frame_index() + 2);
}

// PUBLICATION DURING THE SNAPSHOT COPY
// With D near the publication latency the locked frame start falls next to the publication.
// Short stops of the front clock, too short to be flagged lost, move the publication against
// the frame start in steps, and each frame must still equal one whole result.

Task<void> copy(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    std::vector<double> targets = numbers(b.config.text("targets_ns", "-100, -40, 0, 20, 40, 80, 150"));
    int tries = b.config.integer("tries", 40);
    if (!(co_await prepare(b, steps))) co_return;
    co_await start_cameras(b, b.config.number("front_start", -1));
    if (!(co_await wait_lock(b))) log.fail("the display did not lock after power-up");
    double display_ps = b.display.period_ps();
    double line_ps = b.display.committed_settings().line_length * display_ps;

    // D half a line past the publication latency at the pins, so the lock window holds it
    const Expected* last = b.scoreboard.latest_published(0);
    if (last && last->frame && last->frame->end_time) {
        ldw::DisplaySettings& s = b.display_settings;
        int latency = int(double(last->publish_time - last->frame->end_time) / display_ps);
        int delay = latency + s.line_length / 2;
        log.note(text("publication %d pixel clocks after the front frame end at the pins, D set to %d", latency, delay));
        if (std::abs(delay - s.delay) > s.line_length / 4) {
            s.delay = delay;
            std::string problems = ldw::display_problems(s);
            if (!problems.empty()) log.fail("D for this latency is outside its range: " + problems);
            co_await commit_display(b);
            co_await wait_display_frames(b, 2);
            if (!(co_await wait_lock(b))) log.fail("the display did not lock with the new D");
        }
    }

    // Publication time less the nearest frame start, at the pins
    auto offset_of = [&b](Time publication) {
        double best = 1e18;
        for (const DisplayFrame& frame : b.display.judged()) {
            double offset = double(publication) - double(frame.start);
            if (std::fabs(offset) < std::fabs(best)) best = offset;
        }
        if (const DisplayFrame* frame = b.display.current()) {
            double offset = double(publication) - double(frame->start);
            if (std::fabs(offset) < std::fabs(best)) best = offset;
        }
        return best;
    };

    size_t step = 0;
    int near = 0;
    std::vector<std::string> outcomes;
    for (int attempt = 0; attempt < tries && step < targets.size(); ++attempt) {
        int publications = b.scoreboard.publications(0);
        co_await b.sim.until([&b, publications] { return b.scoreboard.publications(0) > publications; });
        const Expected* last = b.scoreboard.latest_published(0);
        int published = last->frame ? last->frame->index : b.cameras[0]->frame_index();
        co_await b.sim.delay(from_us(5));
        double offset = offset_of(last->publish_time);
        if (std::fabs(offset) <= 100e3) ++near;
        if (std::fabs(offset - targets[step] * 1e3) <= 20e3) {
            log.note(text("publication %.1f ns after a frame start (aimed %.0f)", offset * 1e-3, targets[step]));
            ++step;
            if (step == targets.size()) break;
        }

        // Stop the front clock in the top rows of the frame after the published one, so that the
        // next publication moves. With a short vertical blanking that frame has already begun.
        double pause = std::fmod(targets[step] * 1e3 - offset, line_ps);
        if (pause < 0) pause += line_ps;
        co_await wait_row(b, 0, published + 1, 2);
        while (pause > 0) {
            double piece = std::min(pause, 1.5e6);
            b.pclk[0]->pause_until(b.pclk[0]->next_edge() + Time(piece));
            pause -= piece;
            co_await b.sim.delay(from_us(5));
        }
    }

    // Frames whose start is within 100 ns of a publication, and what each drew
    for (const DisplayFrame& frame : b.display.judged()) {
        for (const Expected& result : b.scoreboard.expected(0)) {
            if (!result.published) continue;
            double offset = double(result.publish_time) - double(frame.start);
            if (std::fabs(offset) > 100e3) continue;
            outcomes.push_back(text("%+.1f ns: %s", offset * 1e-3, frame.equal ? frame.drawn.c_str() : "no match"));
        }
    }
    for (const std::string& outcome : outcomes) log.note("publication near a frame start, " + outcome);
    if (step < targets.size())
        log.fail(text("the publication reached %zu of %zu aimed offsets from the frame start", step, targets.size()));
    if (near < 3) log.fail(text("only %d publications fell within 100 ns of a frame start", near));
    co_await steps.finish(b, b.cameras[0]->frame_index() + 2);
}

// NEW LANE
// A front marking absent from the first frames gives a lane that is valid but neither matched
// nor refined in the result of its first frame. The display frame showing that result must not
// draw it, and the one showing the next result must. Drawn is judged from the pixels at the pins
// along the lane's own stroke, so it does not rest on the model's image.

struct Sighting {
    long display = 0;          // display frame
    int camera = -1;           // front frame whose result it shows
    int slot = -1;             // lane on the new marking, -1 for none
    double offset = 0;         // c0 of that lane, metres
    double marking = 0;        // the marking at 10 m on the road drawn
    bool matched = false;
    bool refined = false;
    long stroke = 0;           // pixels of the lane's stroke
    long lit = 0;              // of those, drawn in the lane's colour
};

constexpr double new_lane_reach = 0.5;   // metres between c0 and the marking at 10 m

Sighting sight_new_lane(Bench& b, const DisplayFrame& frame, int marking) {
    Sighting sighting;
    sighting.display = frame.index;

    // The front result the frame shows, none when a publication falls next to its start
    const Time window = from_us(2);
    const Expected* shown = nullptr;
    for (const Expected& result : b.scoreboard.expected(0)) {
        if (!result.published || !result.frame) continue;
        if (result.publish_time + window > frame.start && result.publish_time <= frame.start + window) return sighting;
        if (result.publish_time <= frame.start) shown = &result;
    }
    if (!shown) return sighting;
    sighting.camera = shown->frame->index;
    sighting.marking = marking_position(b.roads[0], sighting.camera, marking, 10);

    ldw::DisplaySnapshot snapshot = ldw::make_snapshot(shown->result, shown->settings, false, false);
    for (int slot = 0; slot < ldw::lane_slots; ++slot) {
        const ldw::DisplayLane& lane = snapshot.lanes[size_t(slot)];
        double offset = lane.coefficients.c0 / 512.0;
        if (!lane.valid || std::fabs(offset - sighting.marking) > new_lane_reach) continue;
        sighting.slot = slot;
        sighting.offset = offset;
        sighting.matched = lane.matched;
        sighting.refined = lane.refined;
        break;
    }
    const ldw::DisplaySettings& s = frame.settings;
    if (sighting.slot < 0 || frame.rgb.size() != size_t(s.width) * size_t(s.height) * 3) return sighting;

    // Stroke of that lane alone, drawn as if trusted
    ldw::DisplaySnapshot alone = snapshot;
    for (int slot = 0; slot < ldw::lane_slots; ++slot) {
        ldw::DisplayLane& lane = alone.lanes[size_t(slot)];
        lane.valid = slot == sighting.slot;
        lane.matched = lane.refined = true;
    }
    ldw::DisplaySettings lanes_only = s;
    lanes_only.control = ldw::display_draw_lanes;
    ldw::DisplayImage stroke = ldw::render_display(alone, lanes_only);
    for (size_t i = 0; i < stroke.rgb.size(); i += 3) {
        if (!stroke.rgb[i] && !stroke.rgb[i + 1] && !stroke.rgb[i + 2]) continue;
        ++sighting.stroke;
        sighting.lit += std::equal(&stroke.rgb[i], &stroke.rgb[i] + 3, &frame.rgb[i]);
    }
    return sighting;
}

Task<void> new_lane(Bench& b, ScenarioSteps steps) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 14);
    int marking = b.config.integer("new_marking", 2);

    // First front frame with paint on the marking at 10 m
    int first = -1;
    for (int index = 0; index < frames && first < 0; ++index) {
        if (marking_painted(b.roads[0], index, marking, 10)) first = index;
    }
    if (first < 1) {
        log.fail(text("front marking %d is not absent from frame 0 and painted later", marking));
        co_return;
    }

    std::vector<Sighting> sightings;
    b.display.on_judged = [&b, &sightings, marking](const DisplayFrame& frame) {
        sightings.push_back(sight_new_lane(b, frame, marking));
    };
    co_await plain(b, steps);
    b.display.on_judged = nullptr;

    // LOG
    for (const Sighting& seen : sightings) {
        if (seen.camera < 0) continue;
        if (seen.slot < 0) {
            log.note(text("display frame %ld shows front frame %d, no valid lane on marking %d (%.2f m)", seen.display,
                          seen.camera, marking, seen.marking));
            continue;
        }
        log.note(text("display frame %ld shows front frame %d, lane %d on marking %d (c0 %.2f m, marking %.2f m), "
                      "matched %d refined %d, %ld of %ld stroke pixels drawn",
                      seen.display, seen.camera, seen.slot, marking, seen.offset, seen.marking, seen.matched,
                      seen.refined, seen.lit, seen.stroke));
    }

    // NOT DRAWN FROM ITS FIRST FRAME
    bool shown_first = false;
    for (const Sighting& seen : sightings) {
        if (seen.camera != first) continue;
        shown_first = true;
        if (seen.slot < 0)
            log.fail(text("the result of front frame %d, the first with marking %d, has no valid lane on it, so the "
                          "rule is not exercised", first, marking));
        else if (seen.lit > 0)
            log.fail(text("display frame %ld draws %ld pixels of lane %d on marking %d from front frame %d, its first "
                          "frame", seen.display, seen.lit, seen.slot, marking, first));
        else
            log.note(text("display frame %ld leaves lane %d on marking %d undrawn, from front frame %d, its first frame",
                          seen.display, seen.slot, marking, first));
    }
    if (!shown_first) log.fail(text("no display frame shows the result of front frame %d", first));

    // DRAWN FROM THE NEXT
    bool shown_next = false;
    for (const Sighting& seen : sightings) {
        if (seen.camera != first + 1) continue;
        shown_next = true;
        if (seen.slot < 0 || 2 * seen.lit <= seen.stroke)
            log.fail(text("display frame %ld does not draw a lane on marking %d from front frame %d, its second frame",
                          seen.display, marking, first + 1));
        else
            log.note(text("display frame %ld draws lane %d on marking %d from front frame %d, its second frame",
                          seen.display, seen.slot, marking, first + 1));
    }
    if (!shown_next) log.fail(text("no display frame shows the result of front frame %d", first + 1));
}

}  // namespace

Task<bool> display_prepare(Bench& b, ScenarioSteps steps) { co_return co_await prepare(b, steps); }

Task<void> display_start_cameras(Bench& b, double share) { co_await start_cameras(b, share); }

Task<bool> display_wait_lock(Bench& b) { co_return co_await wait_lock(b); }

Task<void> display_scenario(Bench& b, ScenarioSteps steps) {
    std::string procedure = b.config.text("procedure", "");
    if (procedure == "display_plain") co_await plain(b, steps);
    else if (procedure == "display_rejoin") co_await rejoin(b, steps);
    else if (procedure == "display_drift") co_await drift(b, steps);
    else if (procedure == "display_resets") co_await resets(b, steps);
    else if (procedure == "display_copy") co_await copy(b, steps);
    else if (procedure == "display_new_lane") co_await new_lane(b, steps);
    else b.sim.log().fail("unknown procedure " + procedure);
}

}  // namespace tb
