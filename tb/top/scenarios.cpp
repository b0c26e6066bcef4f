#include <algorithm>
#include <cstdio>
#include <set>
#include <sstream>
#include <string>
#include <utility>

#include "Vldw_top.h"
#include "bench.hpp"
#include "display_scenarios.hpp"
#include "scenarios_access.hpp"
#include "scenarios_edges.hpp"
#include "scenarios_rejoin.hpp"

namespace tb {

namespace {

std::string format(const char* pattern, double a = 0, double b = 0, double c = 0) {
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

// WAITS

Task<void> wait_frame(Bench& b, int camera, int index) {
    co_await b.sim.until([&b, camera, index] { return b.cameras[size_t(camera)]->frame_index() >= index; });
}

// Until the camera sends the given active row of the given frame, or any later frame
Task<void> wait_row(Bench& b, int camera, int index, int row) {
    co_await b.sim.until([&b, camera, index, row] {
        const Camera& source = *b.cameras[size_t(camera)];
        return source.frame_index() > index || (source.frame_index() == index && source.active_row() >= row);
    });
}

Task<uint32_t> status(Bench& b) { co_return co_await b.host.read(reg_status); }

// Time from the frame-end event to the publication of the last frame, 0 before the first
Time publish_delay(Bench& b, int camera) {
    Time delay = 0;
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.published && !expected.lost && expected.frame_end_event)
            delay = expected.publish_time - expected.frame_end_event;
    }
    return delay;
}

// Polls STATUS until the commit of this camera is no longer pending
Task<bool> wait_commit(Bench& b, int camera, Time timeout) {
    Time limit = b.sim.now() + timeout;
    while (b.sim.now() < limit) {
        uint32_t value = co_await status(b);
        if (!(value & status_busy(camera))) co_return true;
        co_await b.sim.delay(from_us(20));
    }
    co_return false;
}

// Polls until the camera's last commit is complete, so that the next one is carried out at once
Task<bool> wait_complete(Bench& b, int camera, Time timeout) {
    if (!(co_await wait_commit(b, camera, timeout))) co_return false;
    co_return co_await b.sim.until([&b, camera] {
        const Expected* latest = b.scoreboard.latest_published(camera);
        return latest && latest->tag == b.scoreboard.tag(camera);
    }, timeout);
}

// SETUP
// PLL lock, ID and reset values, settings of both cameras, commit, interrupts, then the cameras start.

Task<void> setup(Bench& b, bool first = true) {
    Log& log = b.sim.log();
    co_await b.sim.until([&b] { return !b.reset_level[domain_host] && b.reset_release[domain_host] > 0; }, from_us(20));

    uint32_t value = 0;
    for (int attempt = 0; attempt < 50; ++attempt) {
        value = co_await status(b);
        if ((value & status_locked) == status_locked) break;
        co_await b.sim.delay(from_us(2));
    }
    if ((value & status_locked) != status_locked) log.fail("STATUS shows the PLLs not locked: " + hex(value));

    uint32_t id = co_await b.host.read(reg_id);
    if (id != id_value) log.fail("ID reads " + hex(id));

    // Camera RESET_N pins follow CONTROL, LED 0 shows both PLLs locked
    Vldw_top& top = b.sim.top();
    if (!(top.led & 1)) log.fail("LED 0 is off with both PLLs locked");
    if (first) {
        if (!top.front_reset_n || !top.rear_reset_n) log.fail("camera RESET_N pins low after reset");
        co_await b.host.write(reg_control, {0});
        co_await b.sim.delay(from_ns(200));
        if (top.front_reset_n || top.rear_reset_n) log.fail("camera RESET_N pins do not follow CONTROL bits 8 and 9");
        co_await b.host.write(reg_control, {control_reset});
        co_await b.sim.delay(from_ns(200));
        if (!top.front_reset_n || !top.rear_reset_n) log.fail("camera RESET_N pins do not return to 1");
    }

    // Reset values from IRQ_STATUS to DISPLAY_DELAY. The camera words are left out after a reset
    // with the cameras running.
    std::vector<uint32_t> words = co_await b.host.read(reg_irq_status, 10);
    const uint32_t reset_values[10] = {0, 0, control_reset, 0, 0, 0, 0x3, 0x02D00500, 0x02EE0672, 259875};
    for (int i = 0; i < 10; ++i) {
        if (!first && (i == 0 || i == 4 || i == 5)) continue;
        if (words[size_t(i)] != reset_values[i])
            log.fail("register " + hex(uint32_t(reg_irq_status + i)) + " reads " + hex(words[size_t(i)]) + " after reset");
    }
    ldw::SettingsWords defaults = ldw::settings_to_words(ldw::Settings());
    for (int camera = 0; camera < 2; ++camera) {
        words = co_await b.host.read(settings_base[camera], ldw::settings_word_count);
        for (int i = 0; i < ldw::settings_word_count; ++i) {
            if (words[size_t(i)] != defaults[size_t(i)])
                log.fail("settings word " + hex(uint32_t(settings_base[camera] + i)) + " reads " + hex(words[size_t(i)]) +
                         " after reset, expected " + hex(defaults[size_t(i)]));
        }
    }

    for (int camera = 0; camera < 2; ++camera) co_await b.host.write_settings(camera, b.settings[size_t(camera)]);
    uint32_t commit_mask = 0x3;
    if (b.display_given) {
        ldw::DisplayWords shown = ldw::display_to_words(b.display_settings);
        co_await b.host.write(reg_display, std::vector<uint32_t>(shown.begin(), shown.end()));
        b.display.shadow_written(b.display_settings);
        words = co_await b.host.read(reg_display, ldw::display_word_count);
        for (int i = 0; i < ldw::display_word_count; ++i) {
            if (words[size_t(i)] != shown[size_t(i)])
                log.fail("register " + hex(uint32_t(reg_display + i)) + " reads " + hex(words[size_t(i)]) + ", written " +
                         hex(shown[size_t(i)]));
        }
        commit_mask |= 0x4;
    }
    co_await b.host.commit(commit_mask);
    if (!(co_await wait_commit(b, 0, from_us(5))) || !(co_await wait_commit(b, 1, from_us(5))))
        log.fail("the first commit after reset is still pending");
    co_await b.host.write(reg_irq_enable, {0xF});

    if (!first) co_return;
    b.sim.spawn(b.host.service());
    b.begin = b.sim.now();
    if (b.defer_cameras) co_return;
    b.cameras[0]->start(b.geometry[0]);
    std::uniform_real_distribution<double> share(0.05, 0.4);
    const Geometry& rear = b.geometry[1];
    co_await b.sim.delay(Time(share(b.random) * rear.line_length * rear.frame_lines * b.pclk[1]->nominal_period_ps()));
    b.cameras[1]->start(rear);
}

// Lets the last frames publish and be read, then stops the interrupt service
Task<void> finish(Bench& b, int frames) {
    for (int camera = 0; camera < 2; ++camera) co_await wait_frame(b, camera, frames);
    co_await b.sim.delay(from_ms(3.2));
    Vldw_top& top = b.sim.top();
    co_await b.sim.until([&b, &top] { return !b.spi.busy() && top.irq_n == 1; }, from_ms(1));
    b.host.stop = true;
}

const Expected* result_of(Bench& b, int camera, int index) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.frame && expected.frame->index == index) return &expected;
    }
    return nullptr;
}

// Every result read of the camera since begin is not LOST
void check_no_loss(Bench& b, int camera) {
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.lost) {
            b.sim.log().fail(std::string(camera == 0 ? "front" : "rear") + " frame " + std::to_string(expected.count) +
                             " published as LOST although that camera was left alone");
        }
    }
}

// PLAIN FRAMES

Task<void> plain(Bench& b) {
    int frames = b.config.integer("frames", 5);
    bool no_drop = b.config.integer("expect_no_drop", 0) != 0;
    bool dense = b.config.integer("expect_dense", 0) != 0;
    b.spi.sck_period_ns = b.config.number("sck_ns", 200);

    co_await setup(b);
    co_await finish(b, frames);

    for (int camera = 0; camera < 2; ++camera) {
        check_no_loss(b, camera);
        for (const Expected& expected : b.scoreboard.expected(camera)) {
            if (!expected.observed) continue;
            uint32_t flags = expected.result[ldw::result_flags];
            std::string name = std::string(camera == 0 ? "front" : "rear") + " frame " + std::to_string(expected.count);
            if (no_drop && (expected.result[ldw::result_dropped] != 0 || (flags & ldw::flag_dropped)))
                b.sim.log().fail(name + ": points dropped at the FIFO");
            if (dense && !(flags & ldw::flag_dense)) b.sim.log().fail(name + ": DENSE flag not set");
        }
    }
}

// COMMITS
// Settings changed at random times, two commits inside one frame and one during the fit.

ldw::Settings variant(const ldw::Settings& base, int which) {
    ldw::Settings settings = base;
    if (which & 1) {
        settings.peak_threshold = base.peak_threshold + 25;
        settings.mag_min = base.mag_min - 40;
        settings.band_half = 150;
        settings.fit_passes = 5;
    }
    if (which & 2) {
        settings.luma_min = base.luma_min + 20;
        settings.weight_shift = 3;
        settings.match_dist = 200;
        settings.zmax = 12000;
    }
    return settings;
}

Task<void> commits(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 12);
    int random_commits = b.config.integer("random_commits", 4);
    int height = b.geometry[0].height;
    std::array<int, 2> which{0, 0};

    co_await setup(b);
    co_await wait_frame(b, 0, 2);

    // RANDOM TIMES
    std::uniform_real_distribution<double> pause(0.2, 1.1);
    std::uniform_int_distribution<int> pick(0, 1);
    for (int k = 0; k < random_commits; ++k) {
        co_await b.sim.delay(Time(pause(b.random) * b.cameras[0]->frame_time_ps()));
        int camera = pick(b.random);
        if ((co_await status(b)) & status_busy(camera)) continue;
        which[size_t(camera)] = (which[size_t(camera)] + 1) % 4;
        co_await b.host.write_settings(camera, variant(b.settings[size_t(camera)], which[size_t(camera)]));
        co_await b.host.commit(1u << camera);
        log.info(format("commit of camera %.0f at a random time", camera));
    }

    // TWO COMMITS IN ONE FRAME
    // The first is carried out at once only when a result with the current tag is out.
    if (!(co_await wait_commit(b, 0, from_ms(8)))) log.fail("front commit still pending after 8 ms");
    bool complete = co_await b.sim.until([&b] {
        const Expected* latest = b.scoreboard.latest_published(0);
        return latest && latest->tag == b.scoreboard.tag(0);
    }, from_ms(8));
    if (!complete) log.fail("no front result with the current tag within 8 ms");
    int frame = b.cameras[0]->frame_index() + 1;
    co_await wait_row(b, 0, frame, 2);
    which[0] = (which[0] + 1) % 4;
    co_await b.host.write_settings(0, variant(b.settings[0], which[0]));
    co_await b.host.commit(0x1);
    if (!(co_await wait_commit(b, 0, from_us(10)))) log.fail("front commit with nothing pending was not carried out");
    int first_tag = b.scoreboard.tag(0);
    Time first_time = b.sim.now();

    co_await wait_row(b, 0, frame, height / 2 + 8);
    if (b.cameras[0]->frame_index() != frame) log.fail("second commit missed the frame of the first");
    which[0] = (which[0] + 1) % 4;
    co_await b.host.write_settings(0, variant(b.settings[0], which[0]));
    co_await b.host.commit(0x1);

    // The second commit waits for a result with the first commit's tag
    bool held = false;
    Time limit = b.sim.now() + Time(4 * b.cameras[0]->frame_time_ps());
    while (b.sim.now() < limit) {
        uint32_t value = co_await status(b);
        Time asked = b.spi.last_select();
        const Expected* done = nullptr;
        for (const Expected& expected : b.scoreboard.expected(0)) {
            if (expected.published && expected.tag == first_tag && expected.publish_time > first_time &&
                expected.publish_time < asked) {
                done = &expected;
                break;
            }
        }
        if (value & status_busy(0)) {
            held = true;
            if (done && done->publish_time + from_us(20) < asked) {
                log.fail("COMMIT_BUSY still set 20 us after the result of frame " + std::to_string(done->count) +
                         " with the first commit's tag was published");
                break;
            }
        } else {
            if (!done) log.fail("second commit carried out before a result with the first commit's tag was published");
            break;
        }
        co_await b.sim.delay(from_us(40));
    }
    if (!held) log.fail("COMMIT_BUSY did not hold the second commit of one frame");
    if (b.scoreboard.tag(0) == first_tag) log.fail("second commit was never carried out");

    // COMMIT DURING THE FIT
    Time delay = publish_delay(b, 0);
    Time event = b.scoreboard.last_frame_end_event(0);
    co_await b.sim.until([&b, event] { return b.scoreboard.last_frame_end_event(0) != event; });
    co_await b.sim.delay(Time(0.85 * double(delay)));
    which[0] = (which[0] + 1) % 4;
    co_await b.host.write_settings(0, variant(b.settings[0], which[0]));
    co_await b.host.commit(0x1);
    log.info("commit during the fit");

    co_await finish(b, std::max(frames, b.cameras[0]->frame_index() + 3));
    check_no_loss(b, 0);
    check_no_loss(b, 1);
}

// COMMITS INSIDE A FRAME'S WINDOW
// Each commit is written just after a VSYNC of its camera. With a short vertical blanking the core
// is still busy with the frame before, so the other set changes between that VSYNC and the core's
// read of the new frame's start-of-frame entry. The frame checker counts such changes.

Task<void> commit_window(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 8);
    int rounds = b.config.integer("rounds", 2);
    std::array<int, 2> which{0, 0};
    std::array<int, 2> inside{0, 0};

    co_await setup(b);
    co_await wait_frame(b, 1, 1);

    for (int round = 0; round < rounds; ++round) {
        for (int camera = 0; camera < 2; ++camera) {
            std::string name = camera == 0 ? "front" : "rear";
            if (!(co_await wait_complete(b, camera, from_ms(8)))) {
                log.fail(name + " commit still pending or no result with the current tag within 8 ms");
                co_return;
            }
            which[size_t(camera)] = which[size_t(camera)] % 3 + 1;
            co_await b.host.write_settings(camera, variant(b.settings[size_t(camera)], which[size_t(camera)]));

            // The interrupt service keeps off the bus from the last active row, so that the commit
            // follows the VSYNC at once
            int frame = b.cameras[size_t(camera)]->frame_index() + 1;
            co_await wait_row(b, camera, frame - 1, b.geometry[size_t(camera)].height - 1);
            b.host.hold = true;
            co_await b.sim.until([&b] { return b.host.idle || !b.host.serving; });
            co_await wait_frame(b, camera, frame);
            int tag = b.scoreboard.tag(camera);
            long changes = b.window_changes[size_t(camera)];
            co_await b.host.commit(1u << camera);
            b.host.hold = false;
            co_await b.sim.delay(from_us(1));

            if (b.scoreboard.tag(camera) == tag) {
                log.fail(name + " commit after the VSYNC of frame " + std::to_string(frame) + " was not carried out at once");
            } else if (b.window_changes[size_t(camera)] == changes) {
                log.fail(name + " commit after the VSYNC of frame " + std::to_string(frame) +
                         " changed no set while a frame waited for the core to read its start-of-frame entry");
            } else {
                ++inside[size_t(camera)];
                Time vsync = b.cameras[size_t(camera)]->frame(frame)->vsync_time;
                log.info(name + " commit inside the window of frame " + std::to_string(frame) +
                         format(", carried out %.1f us after its VSYNC", to_us(b.scoreboard.last_commit(camera) - vsync)));
            }
        }
    }
    log.note(format("commits inside a window: front %.0f, rear %.0f", inside[0], inside[1]));

    co_await finish(b, std::max(frames, b.cameras[0]->frame_index() + 3));
    check_no_loss(b, 0);
    check_no_loss(b, 1);
}

// COMMIT WHILE LOST, COMPLETE FRAMES WAITING
// The camera's frames are shorter than the core's processing, so complete frames queue in the
// FIFO. A first commit is carried out while frames with the old tag wait, the clock stops in the
// next frame, and a second commit is written while the camera is flagged lost and a complete frame
// with the old tag still waits. The second commit would write the old tag's set, so it must wait
// for a result with the first commit's tag.
//
// The shadow is written once, before the cameras start, and both commits take it. A saturated
// core publishes about every 0.28 ms, and a settings burst in between would keep the interrupt
// service from reading a result.

Task<void> commit_lost(Bench& b) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    int backlog = b.config.integer("backlog", 3);
    int lines = b.config.integer("stop_lines", 600);
    int frames_after = b.config.integer("frames_after", 6);
    std::string name = camera == 0 ? "front" : "rear";
    Camera& source = *b.cameras[size_t(camera)];

    b.defer_cameras = true;
    co_await setup(b);
    co_await b.host.write_settings(camera, variant(b.settings[size_t(camera)], 1));
    b.cameras[0]->start(b.geometry[0]);
    co_await b.sim.delay(from_us(b.config.number("rear_start_us", 150)));
    b.cameras[1]->start(b.geometry[1]);

    // BACKLOG
    auto waiting = [&b, camera] { return b.scoreboard.complete_waiting(camera, 0) + b.scoreboard.complete_waiting(camera, 1); };
    if (!(co_await b.sim.until([&waiting, backlog] { return waiting() >= backlog; }, from_ms(8)))) {
        log.fail(format("fewer than %.0f complete frames ever waited in the FIFO, so the frames are not shorter than the core's processing",
                        backlog));
        co_return;
    }

    // FIRST COMMIT, carried out at once
    if (!(co_await wait_complete(b, camera, from_ms(4)))) {
        log.fail(name + " commit still pending or no result with the current tag within 4 ms");
        co_return;
    }
    int old_tag = b.scoreboard.tag(camera);
    int tag = 1 - old_tag;
    co_await b.host.commit(1u << camera);
    co_await b.sim.until([&b, camera, old_tag] { return b.scoreboard.tag(camera) != old_tag; }, from_us(5));
    if (b.scoreboard.tag(camera) == old_tag) {
        log.fail("first commit was not carried out at once");
        co_return;
    }
    Time first = b.scoreboard.last_commit(camera);
    log.note(format("first commit with %.0f complete frames of tag %.0f waiting", b.scoreboard.complete_waiting(camera, old_tag), old_tag));

    // CLOCK STOP in the region of the next frame
    Fault fault;
    fault.kind = FaultKind::clock_stop;
    fault.frame = source.frame_index() + 1;
    fault.row = b.geometry[size_t(camera)].height / 2 + 2;
    fault.lines = lines;
    source.add_fault(fault);
    Time restarted = 0;
    source.on_clock_stop = [&restarted](Time, Time restart) { restarted = restart; };
    if (!(co_await b.sim.until([&b, camera] { return b.lost_flag[size_t(camera)]; }, from_ms(1)))) {
        log.fail(name + " camera not flagged lost within 1 ms of the planned clock stop");
        co_return;
    }

    // SECOND COMMIT while lost
    int old_frames = b.scoreboard.complete_waiting(camera, old_tag);
    if (old_frames == 0) {
        log.fail(format("no complete frame with tag %.0f waited when the commit was written while the camera was lost", old_tag));
    } else {
        log.note(format("second commit written while lost with %.0f complete frames of tag %.0f waiting", old_frames, old_tag));
    }
    co_await b.host.commit(1u << camera);
    Time written = b.spi.last_release();

    Time limit = Time(lines * source.line_time_ps() + 4 * source.frame_time_ps());
    bool carried = co_await b.sim.until([&b, camera, tag] { return b.scoreboard.tag(camera) != tag; }, limit);
    if (!carried) {
        log.fail("second commit never carried out");
    } else {
        Time at = b.scoreboard.last_commit(camera);
        const Expected* done = nullptr;
        for (const Expected& expected : b.scoreboard.expected(camera)) {
            if (expected.published && expected.tag == tag && expected.publish_time > first && expected.publish_time < at) {
                done = &expected;
                break;
            }
        }
        if (!done) {
            log.fail(format("second commit carried out before a result with tag %.0f was published", tag));
        } else {
            log.note(format("second commit carried out %.1f us after it was written, after the result of frame count %.0f", to_us(at - written),
                            done->count) + (done->lost ? " (LOST)" : "") + (at < restarted ? ", camera still lost" : ", camera back"));
        }
        if (b.scoreboard.rewritten_at_commit(camera) > 0)
            log.fail(format("second commit rewrote set %.0f while %.0f complete frames with that tag waited in the FIFO", old_tag,
                            b.scoreboard.rewritten_at_commit(camera)));
    }

    // REJOIN, then the camera stops for good so that no backlog is left at the end
    co_await b.sim.until([&b, &restarted] { return restarted != 0 && b.sim.now() > restarted; });
    co_await wait_frame(b, camera, fault.frame + frames_after);
    Fault end;
    end.kind = FaultKind::clock_stop;
    end.frame = source.frame_index() + 1;
    end.lines = 1000000;
    source.add_fault(end);
    co_await finish(b, b.cameras[size_t(other)]->frame_index() + 1);

    const Expected* lost = result_of(b, camera, fault.frame);
    if (!lost || !lost->lost) log.fail("stopped frame " + std::to_string(fault.frame) + " has no LOST result");
    const Expected* next = result_of(b, camera, fault.frame + 1);
    if (!next || next->lost || !next->observed) log.fail("camera did not rejoin at the frame after the stop");
    check_no_loss(b, other);
}

// COHERENT READ
// A slow burst of the front result block across a publication reads one frame only.

Task<void> coherent(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 8);
    double slow = b.config.number("slow_sck_ns", 1000);
    double fast = b.spi.sck_period_ns;

    co_await setup(b);
    co_await wait_frame(b, 0, 3);

    int hits = 0;
    for (int attempt = 0; attempt < 5 && hits < 2; ++attempt) {
        Time delay = publish_delay(b, 0);
        if (delay == 0) {
            co_await wait_frame(b, 0, b.cameras[0]->frame_index() + 1);
            continue;
        }

        // Start about a quarter into the burst before the predicted publication
        Time event = b.scoreboard.last_frame_end_event(0);
        co_await b.sim.until([&b, event] { return b.scoreboard.last_frame_end_event(0) != event; });
        Time publish = b.sim.now() + delay;
        Time burst = Time(131 * 8 * slow * 1e3);
        if (publish > burst / 4 + b.sim.now()) co_await b.sim.until_time(publish - burst / 4);

        b.spi.sck_period_ns = slow;
        Time irq_before = b.irq_fall;
        ldw::ResultBlock block = co_await b.host.read_result(0);
        b.spi.sck_period_ns = fast;
        Time select = b.spi.last_select();
        Time release = b.spi.last_release();
        b.scoreboard.result_read(0, block, select, select);

        bool inside = false;
        for (const Expected& expected : b.scoreboard.expected(0)) {
            if (expected.published && expected.publish_time > select + from_us(1) && expected.publish_time < release)
                inside = true;
        }
        if (!inside) continue;
        ++hits;
        if (b.irq_fall == irq_before) log.info("IRQ_N was already low when the publication fell inside the burst");

        // The next burst reads the new frame
        ldw::ResultBlock next = co_await b.host.read_result(0);
        b.scoreboard.result_read(0, next, b.spi.last_select(), b.spi.last_select());
        if (next[0] == block[0]) log.fail("burst after the publication still reads frame word " + hex(block[0]));
    }
    if (hits == 0) log.fail("no publication fell inside a slow result burst in five attempts");
    log.note(format("%.0f publications fell inside a result burst", hits));

    co_await finish(b, std::max(frames, b.cameras[0]->frame_index() + 2));
    check_no_loss(b, 0);
    check_no_loss(b, 1);
}

// RESET OF ONE DOMAIN
// The domain is held in reset from mid-region and released mid-region, once after an odd and
// once after an even number of publications. An SPI access follows the release at once.

uint32_t control_bit(int domain) {
    switch (domain) {
    case domain_front: return 1u << 0;
    case domain_rear: return 1u << 1;
    case domain_core: return 1u << 2;
    case domain_pix: return 1u << 3;
    default: return 0;
    }
}

Task<void> reset_domain(Bench& b) {
    Log& log = b.sim.log();
    std::string name = b.config.text("domain", "core");
    int domain = name == "front" ? domain_front : name == "rear" ? domain_rear : name == "core" ? domain_core
               : name == "display" ? domain_pix : name == "host" ? domain_host : -1;
    if (domain < 0) {
        log.fail("unknown domain " + name);
        co_return;
    }
    int frames = b.config.integer("frames", 10);
    double hold_us = b.config.number("hold_us", 40);
    bool late = b.config.integer("second_during_peaks", 0) != 0;
    int height = b.geometry[0].height;
    Vldw_top& top = b.sim.top();

    // The camera whose traffic decides the moment, the other one for a camera reset
    int camera = domain == domain_front ? 0 : domain == domain_rear ? 1 : 0;

    bool released = false;
    b.on_reset = [&released, domain](int changed, bool asserted) {
        if (changed == domain && !asserted) released = true;
    };

    co_await setup(b);
    co_await wait_frame(b, camera, 2);

    for (int round = 0; round < 2; ++round) {
        // Mid-region, or in the second round optionally between frame end and publication
        bool peaks = late && round == 1;
        int wanted = round == 0 ? 1 : 0;
        int frame = b.cameras[size_t(camera)]->frame_index() + 1;
        for (int attempt = 0;; ++attempt) {
            if (peaks) {
                Time event = b.scoreboard.last_frame_end_event(camera);
                co_await b.sim.until([&b, camera, event] { return b.scoreboard.last_frame_end_event(camera) != event; });
            } else {
                co_await wait_row(b, camera, frame, height / 2 + 6);
            }
            if (b.scoreboard.publications(camera) % 2 == wanted) break;
            if (attempt == 3) {
                log.fail("publication count of the camera did not change in three frames");
                break;
            }
            ++frame;
        }
        if (peaks) co_await b.sim.delay(Time(0.4 * double(publish_delay(b, camera))));
        int publications = b.scoreboard.publications(camera);
        log.note(format("reset round %.0f: %.0f publications before it", round, publications));

        // ASSERT
        released = false;
        if (domain == domain_host) {
            // Bursts in flight would read garbage, so the interrupt service stops first
            b.host.stop = true;
            co_await b.sim.until([&b] { return !b.host.serving && !b.spi.busy(); });
            b.host.stop = false;
        }
        Time asserted = b.sim.now();
        if (domain == domain_host) {
            b.sim.at(b.sim.now() + from_ns(50), [&top] { top.host_reset_n = 0; });
        } else {
            co_await b.host.write(reg_control, {control_reset | control_bit(domain)});
        }
        co_await b.sim.delay(from_us(hold_us));

        // RELEASE, then an access at once. The interrupt service keeps off the bus meanwhile.
        b.host.hold = true;
        co_await b.sim.until([&b] { return b.host.idle || !b.host.serving; });
        if (domain == domain_host) {
            top.host_reset_n = 1;
        } else {
            co_await b.host.write(reg_control, {control_reset});
        }
        co_await b.sim.until([&released] { return released; }, from_us(5));
        if (!released) log.fail(name + " reset was not seen to release");
        if (!peaks && !b.cameras[size_t(camera)]->in_region())
            log.fail("reset released outside the region of the " + std::string(camera ? "rear" : "front") + " camera");
        if (peaks && b.scoreboard.latest_published(camera) &&
            b.scoreboard.latest_published(camera)->publish_time > b.scoreboard.last_frame_end_event(camera))
            log.fail("reset released after the publication it was meant to precede");

        uint32_t value = co_await status(b);
        if (b.spi.last_select() > b.reset_release[size_t(domain)] + from_ns(120))
            log.note("first access " + format("%.0f ns", double(b.spi.last_select() - b.reset_release[size_t(domain)]) * 1e-3) + " after the release");

        if (domain == domain_core || domain == domain_host) {
            if (value & (status_valid(0) | status_valid(1)))
                log.fail("STATUS " + hex(value) + " shows a valid result right after the " + name + " reset");
            for (int side = 0; side < 2; ++side) {
                ldw::ResultBlock block = co_await b.host.read_result(side);
                bool zero = std::all_of(block.begin(), block.end(), [](uint32_t word) { return word == 0; });
                bool published = b.scoreboard.publications(side) > 0 && b.scoreboard.latest_published(side) &&
                                 b.scoreboard.latest_published(side)->publish_time > b.reset_release[size_t(domain)];
                if (!zero && !published) log.fail(std::string(side ? "rear" : "front") + " result block is not zero after the reset");
                b.scoreboard.check_crc(side, block, !published);
            }
        }

        b.host.hold = false;

        if (domain == domain_host) {
            // Everything restarts from reset values
            co_await setup(b, false);
            b.sim.spawn(b.host.service());
            for (int side = 0; side < 2; ++side)
                b.scoreboard.disturb(side, asserted, b.sim.now() + Time(b.cameras[size_t(side)]->frame_time_ps()));
            b.allow_unread = true;
        }

        // After the next publication the result is valid again
        co_await wait_frame(b, camera, b.cameras[size_t(camera)]->frame_index() + 2);
        value = co_await status(b);
        if (!(value & status_valid(camera))) log.fail("STATUS " + hex(value) + " shows no valid result two frames after the reset");
    }

    co_await finish(b, std::max(frames, b.cameras[0]->frame_index() + 2));
    if (domain == domain_front) check_no_loss(b, 1);
    if (domain == domain_rear) check_no_loss(b, 0);
}

// CAMERA CLOCK STOPPED

Task<void> clock_stop(Bench& b) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int other = 1 - camera;
    int frame = b.config.integer("stop_frame", 3);
    int lines = b.config.integer("stop_lines", 40);
    bool commit_while_lost = b.config.integer("commit_while_lost", 0) != 0;
    int frames = b.config.integer("frames", 8);
    Camera& source = *b.cameras[size_t(camera)];

    Fault fault;
    fault.kind = FaultKind::clock_stop;
    fault.frame = frame;
    fault.row = b.geometry[size_t(camera)].height / 2 + b.config.integer("stop_row", 20);
    fault.lines = lines;
    source.add_fault(fault);
    Time stopped = 0;
    Time restarted = 0;
    source.on_clock_stop = [&stopped, &restarted, &log](Time stop, Time restart) {
        stopped = stop;
        restarted = restart;
        log.info(format("camera clock stopped until %.3f us", to_us(restart)));
    };

    co_await setup(b);
    co_await b.sim.until([&stopped] { return stopped != 0; });
    long events = b.host.lost_events[camera];
    double frame_ps = source.frame_time_ps();
    bool flagged = co_await b.sim.until([&b, camera, events] { return b.host.lost_events[camera] > events; },
                                        Time(2 * frame_ps));
    if (!flagged) {
        log.fail("camera loss not flagged within two frames of the clock stop");
    } else {
        log.note(format("loss flagged %.2f us after the clock stopped", to_us(b.host.lost_seen[camera] - stopped)));
    }

    // Register view while the clock is still stopped
    if (b.sim.now() + from_us(30) < restarted) {
        if (b.sim.top().led & (2u << camera)) log.fail("LED of the lost camera is still lit");
        uint32_t value = co_await status(b);
        if (!(value & status_lost(camera))) log.fail("STATUS " + hex(value) + " does not show the camera lost");
        uint32_t word = co_await b.host.read(camera == 0 ? reg_front_camera : reg_rear_camera);
        int count = source.current() ? source.current()->count : -1;
        if (!(word & (1u << 16)) || int(word & 0xFFFF) != count)
            log.fail("camera register reads " + hex(word) + ", expected lost with last good frame count " + std::to_string(count));
    }

    if (commit_while_lost && b.sim.now() + from_us(100) < restarted) {
        co_await b.host.write_settings(camera, variant(b.settings[size_t(camera)], 1));
        co_await b.host.commit(1u << camera);
        if (!(co_await wait_commit(b, camera, from_us(20)))) log.fail("commit while the camera is lost was held");
    }

    co_await b.sim.until([&restarted, &b] { return b.sim.now() > restarted; });
    co_await finish(b, std::max(frames, frame + 3));

    // The stopped frame is published as LOST, the camera rejoins and the other one carries on
    const Expected* lost = result_of(b, camera, frame);
    if (!lost || !lost->lost) log.fail("stopped frame " + std::to_string(frame) + " has no LOST result");
    else if (!lost->observed) log.fail("LOST result of the stopped frame was not read");
    const Expected* next = result_of(b, camera, frame + 1);
    if (!next || next->lost || !next->observed) log.fail("camera did not rejoin at the frame after the stop");
    check_no_loss(b, other);
}

// BROKEN SYNCS
// The front camera has one short line in the region, the rear camera drops VSYNC for two frames.

Task<void> sync_break(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 9);
    int front_frame = b.config.integer("short_line_frame", 3);
    int rear_frame = b.config.integer("no_vsync_frame", 3);
    int missing = b.config.integer("no_vsync_frames", 2);

    Fault short_line;
    short_line.kind = FaultKind::line_length;
    short_line.frame = front_frame;
    short_line.row = b.geometry[0].height / 2 + 8;
    short_line.delta = -12;
    b.cameras[0]->add_fault(short_line);

    Fault no_vsync;
    no_vsync.kind = FaultKind::no_vsync;
    no_vsync.frame = rear_frame;
    no_vsync.lines = missing;
    b.cameras[1]->add_fault(no_vsync);

    co_await setup(b);

    // Sync error bit, cleared by the read
    co_await wait_row(b, 0, front_frame, short_line.row + 2);
    uint32_t first = co_await b.host.read(reg_front_camera);
    uint32_t second = co_await b.host.read(reg_front_camera);
    if (!(first & (1u << 17))) log.fail("FRONT_CAMERA " + hex(first) + " does not show the sync error");
    if (second & (1u << 17)) log.fail("FRONT_CAMERA sync error bit not cleared by the read");

    // Rear loss within two frames of the missing VSYNC
    co_await wait_frame(b, 1, rear_frame);
    Time missed = b.cameras[1]->frame(rear_frame)->vsync_time;
    long events = b.host.lost_events[1];
    double frame_ps = b.cameras[1]->frame_time_ps();
    bool flagged = co_await b.sim.until([&b, events] { return b.host.lost_events[1] > events; }, Time(2 * frame_ps));
    if (!flagged) log.fail("rear camera without VSYNC not flagged lost within two frames");
    else log.note(format("rear flagged lost %.3f ms after its missing VSYNC", to_ms(b.host.lost_seen[1] - missed)));

    co_await finish(b, std::max(frames, rear_frame + missing + 3));

    const Expected* lost = result_of(b, 0, front_frame);
    if (!lost || !lost->lost || !(lost->result[ldw::result_flags] & ldw::flag_sync_error))
        log.fail("front frame with the short line has no LOST result with SYNC_ERROR");
    const Expected* next = result_of(b, 0, front_frame + 1);
    if (!next || next->lost) log.fail("front camera did not rejoin after the sync error");
    const Expected* back = result_of(b, 1, rear_frame + missing);
    if (!back || back->lost || !back->observed) log.fail("rear camera did not rejoin at its first VSYNC");
}

// FIFO OVERFLOW
// One front frame with a point at nearly every region pixel.

Task<void> overflow(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 6);
    int frame = *b.dense_frames[0].begin();

    co_await setup(b);
    co_await finish(b, std::max(frames, frame + 2));

    const Expected* dense = result_of(b, 0, frame);
    if (!dense || !dense->observed) {
        log.fail("no result read for the dense frame");
    } else if (!(dense->result[ldw::result_flags] & ldw::flag_dropped) || dense->result[ldw::result_dropped] == 0) {
        log.fail("dense frame did not overflow the point FIFO");
    } else {
        log.note("dense frame: " + std::to_string(dense->result[ldw::result_points]) + " points read, " +
                 std::to_string(dense->result[ldw::result_dropped]) + " dropped");
    }
    const Expected* next = result_of(b, 0, frame + 1);
    if (!next || next->lost || next->result[ldw::result_dropped] != 0) log.fail("frame after the dense one is not clean");
    check_no_loss(b, 1);
}


// FRAMES QUEUED BEHIND THE CORE
// Frames that take the core longer than a frame, or frames shorter than the core's processing,
// end while the core still works on the frame before, and several can wait in the FIFO. The
// scoreboard judges the LATENCY of each against its own frame-end event.

Task<void> latency_queue(Bench& b) {
    Log& log = b.sim.log();
    int camera = b.config.text("camera", "front") == "rear" ? 1 : 0;
    int frames = b.config.integer("frames", 10);
    int min_queued = b.config.integer("min_queued", 3);
    int min_backlog = b.config.integer("min_backlog", 1);
    bool no_drop = b.config.integer("expect_no_drop", 1) != 0;
    bool stop_at_end = b.config.integer("stop_at_end", 0) != 0;
    std::string name = camera == 0 ? "front" : "rear";

    co_await setup(b);
    int backlog = 0;
    while (b.cameras[size_t(camera)]->frame_index() < frames) {
        backlog = std::max(backlog, b.scoreboard.complete_waiting(camera, 0) + b.scoreboard.complete_waiting(camera, 1));
        co_await b.sim.delay(from_us(10));
    }

    // With frames shorter than the core's processing the camera then stops for good, so that no
    // backlog is left at the end
    Camera& source = *b.cameras[size_t(camera)];
    int last = source.frame_index() + 1;
    if (stop_at_end) {
        Fault end;
        end.kind = FaultKind::clock_stop;
        end.frame = last;
        end.lines = 1000000;
        source.add_fault(end);
    }
    co_await finish(b, std::min(b.cameras[0]->frame_index(), b.cameras[1]->frame_index()) + 1);

    check_no_loss(b, 1 - camera);
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.lost && !(stop_at_end && expected.frame && expected.frame->index == last))
            log.fail(name + format(" frame count %.0f published as LOST", expected.count));
    }
    const ChannelStats& stats = b.scoreboard.stats(camera);
    int dropped = 0;
    for (const Expected& expected : b.scoreboard.expected(camera)) {
        if (expected.observed && expected.result[ldw::result_dropped] != 0) ++dropped;
    }
    log.note(name + format(": up to %.0f complete frames waited in the FIFO, %.0f results read of frames that ended "
                           "before the result before them was published, %.0f with points dropped", backlog,
                           stats.latency_queued, dropped));
    if (no_drop && dropped > 0) log.fail(name + format(": %.0f results read with points dropped at the FIFO", dropped));
    if (stats.latency_queued < min_queued)
        log.fail(name + format(": only %.0f results read of frames that ended before the result before them was published, "
                               "%.0f wanted", stats.latency_queued, min_queued));
    if (backlog < min_backlog)
        log.fail(name + format(": at most %.0f complete frames waited in the FIFO, %.0f wanted", backlog, min_backlog));
}

// FIT LIMITS
// The roads make the model fail IRLS passes on the reach limit (markings seen only far away) and
// on the curvature limit (a marking bent across its band near the camera). Each limit must fail a
// pass in a result read, with refined lanes in results read before and after it.

Task<void> fit_limits(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 11);

    co_await setup(b);
    co_await finish(b, frames);

    const ldw::PassFailure limits[] = {ldw::PassFailure::far_points, ldw::PassFailure::curvature};
    for (int camera = 0; camera < 2; ++camera) {
        std::string name = camera == 0 ? "front" : "rear";
        check_no_loss(b, camera);
        PassFailures modelled = b.scoreboard.failures_expected(camera);
        for (ldw::PassFailure limit : limits) {
            size_t kind = size_t(limit);
            std::string limit_name = pass_failure_name(int(kind));
            const Expected* first = nullptr;
            const Expected* last = nullptr;
            int passes = 0;
            for (const Expected& expected : b.scoreboard.expected(camera)) {
                if (!expected.observed || expected.failures[kind] == 0) continue;
                if (!first) first = &expected;
                last = &expected;
                passes += expected.failures[kind];
            }
            if (!first) {
                log.fail(name + ": no result read equal to the model failed an IRLS pass on " + limit_name +
                         format(", the model failed %.0f such passes in all", modelled[kind]));
                continue;
            }

            // Refined lanes in a result read before the first hit and after the last
            bool before = false;
            bool after = false;
            int position = -1;   // before the first hit, between, after the last
            for (const Expected& expected : b.scoreboard.expected(camera)) {
                if (&expected == first) position = 0;
                bool refined = expected.observed && expected.refined;
                if (refined && position < 0) before = true;
                if (refined && position > 0) after = true;
                if (&expected == last) position = 1;
            }
            if (!before) log.fail(name + ": no refined lane in a result read before the first " + limit_name + " failure");
            if (!after) log.fail(name + ": no refined lane in a result read after the last " + limit_name + " failure");
            log.note(name + ": " + limit_name + format(" failed %.0f passes from frame count %.0f to %.0f", passes, first->count, last->count));
        }
    }
}

// COMMITS BETWEEN FRAMES
// Each round commits on both cameras in the vertical blanking, STRIPE_ALL toggled and ZMIN moved,
// with the STRIPE word of the scenario left as it is. The roads must have points that STRIPE_ALL
// removes, so that the toggle changes the points of each camera.

std::vector<int> integers(const std::string& text) {
    std::vector<int> values;
    std::stringstream list(text);
    int value = 0;
    while (list >> value) values.push_back(value);
    if (!list.eof()) throw std::runtime_error("'" + text + "' is not a list of integers");
    return values;
}

Task<void> commit_modes(Bench& b) {
    Log& log = b.sim.log();
    int frames = b.config.integer("frames", 12);
    int rounds = b.config.integer("rounds", 4);
    std::vector<int> zmins = integers(b.config.text("zmin_steps", "-2048 -4096 -1024 -2560"));
    if (zmins.empty()) throw std::runtime_error("zmin_steps is empty");
    std::array<std::set<std::pair<int, int>>, 2> committed;

    co_await setup(b);
    for (int camera = 0; camera < 2; ++camera) {
        if (b.settings[size_t(camera)].stripe_base == 0 && b.settings[size_t(camera)].stripe_slope == 0)
            log.fail(std::string(camera ? "rear" : "front") + " STRIPE word is zero, so STRIPE_ALL has no effect");
        committed[size_t(camera)].insert({b.settings[size_t(camera)].stripe_all, b.settings[size_t(camera)].zmin});
    }
    co_await wait_frame(b, 1, 1);

    for (int round = 0; round < rounds; ++round) {
        for (int camera = 0; camera < 2; ++camera) {
            std::string name = camera == 0 ? "front" : "rear";
            ldw::Settings settings = b.settings[size_t(camera)];
            settings.stripe_all = (settings.stripe_all + round + 1) % 2;
            settings.zmin = zmins[size_t(round) % zmins.size()];
            co_await b.host.write_settings(camera, settings);
            if (!(co_await wait_complete(b, camera, from_ms(8)))) {
                log.fail(name + " commit still pending or no result with the current tag within 8 ms");
                co_return;
            }

            // After the last active row, with the interrupt service kept off the bus
            Camera& source = *b.cameras[size_t(camera)];
            int height = b.geometry[size_t(camera)].height;
            int frame = source.frame_index() + (source.active_row() >= height ? 1 : 0);
            co_await wait_row(b, camera, frame, height);
            frame = source.frame_index();
            b.host.hold = true;
            co_await b.sim.until([&b] { return b.host.idle || !b.host.serving; });
            int tag = b.scoreboard.tag(camera);
            co_await b.host.commit(1u << camera);
            b.host.hold = false;
            co_await b.sim.delay(from_us(1));

            if (b.scoreboard.tag(camera) == tag) log.fail(name + " commit between frames was not carried out at once");
            if (source.frame_index() != frame || source.in_region())
                log.fail(name + " commit was not carried out between frames " + std::to_string(frame) + " and " +
                         std::to_string(frame + 1));
            committed[size_t(camera)].insert({settings.stripe_all, settings.zmin});
            log.info(name + format(" commit after frame %.0f: STRIPE_ALL %.0f, ZMIN %.0f", frame, settings.stripe_all, settings.zmin));
        }
    }

    co_await finish(b, std::max(frames, b.cameras[0]->frame_index() + 3));

    for (int camera = 0; camera < 2; ++camera) {
        std::string name = camera == 0 ? "front" : "rear";
        check_no_loss(b, camera);

        // Every committed mode has a result read, and STRIPE_ALL changes the points of some frame
        std::set<std::pair<int, int>> read;
        int changed = 0;
        int compared = 0;
        for (const Expected& expected : b.scoreboard.expected(camera)) {
            if (!expected.observed || expected.lost || !expected.frame || expected.result[ldw::result_dropped] != 0) continue;
            read.insert({expected.settings.stripe_all, expected.settings.zmin});
            ldw::Settings other = expected.settings;
            other.stripe_all = 1 - other.stripe_all;
            size_t points = ldw::marking_points(*expected.frame->image, other, b.tables).size();
            ++compared;
            if (points != expected.result[ldw::result_points]) ++changed;
        }
        for (const auto& [stripe_all, zmin] : committed[size_t(camera)]) {
            if (!read.count({stripe_all, zmin}))
                log.fail(name + format(": no result read with STRIPE_ALL %.0f and ZMIN %.0f", stripe_all, zmin));
        }
        if (changed == 0) log.fail(name + ": STRIPE_ALL changed the points of none of the frames read");
        log.note(name + format(": %.0f modes committed, STRIPE_ALL changes the points of %.0f of %.0f frames read",
                               committed[size_t(camera)].size(), changed, compared));
    }
}

}  // namespace

Task<void> run_scenario(Bench& b) {
    std::string procedure = b.config.text("procedure", "plain");
    if (procedure == "plain") co_await plain(b);
    else if (procedure == "commits") co_await commits(b);
    else if (procedure == "commit_window") co_await commit_window(b);
    else if (procedure == "commit_lost") co_await commit_lost(b);
    else if (procedure == "coherent") co_await coherent(b);
    else if (procedure == "reset") co_await reset_domain(b);
    else if (procedure == "clock_stop") co_await clock_stop(b);
    else if (procedure == "sync_break") co_await sync_break(b);
    else if (procedure == "overflow") co_await overflow(b);
    else if (procedure == "fit_limits") co_await fit_limits(b);
    else if (procedure == "commit_modes") co_await commit_modes(b);
    else if (procedure == "first_access") co_await first_access(b, ScenarioSteps{setup, finish});
    else if (procedure == "marker_loss") co_await marker_loss(b, ScenarioSteps{setup, finish});
    else if (procedure.rfind("display_", 0) == 0) co_await display_scenario(b, ScenarioSteps{setup, finish});
    else if (procedure.rfind("edges_", 0) == 0) co_await edges_scenario(b, ScenarioSteps{setup, finish});
    else if (procedure == "rejoin" || procedure == "commit_vsync") co_await rejoin_scenario(b, ScenarioSteps{setup, finish});
    else if (procedure == "latency_queue") co_await latency_queue(b);
    else b.sim.log().fail("unknown procedure " + procedure);
    b.host.stop = true;
}

}  // namespace tb
