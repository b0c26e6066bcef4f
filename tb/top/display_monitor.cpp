#include "display_monitor.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <functional>
#include <set>

#include "Vldw_top.h"
#include "bench.hpp"

namespace tb {

namespace {

// The two events are each delayed by their own pipeline, so the testbench allows this many
// pixel clocks on either side of every distance it measures between them at the pins.
constexpr int64_t pin_slack = 16;
constexpr size_t judged_kept = 128;
constexpr int failures_shown = 40;
constexpr double nominal_period_ps = 1e6 / 74.25;

std::string text(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* pattern, ...) {
    char buffer[512];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
    va_end(arguments);
    return buffer;
}

std::string colour(const uint8_t* pixel) { return text("(%d, %d, %d)", pixel[0], pixel[1], pixel[2]); }

std::string settings_text(const ldw::DisplaySettings& s) {
    return text("%d x %d, L_D %d, F_D %d, D %d, DISPLAY %u", s.width, s.height, s.line_length, s.frame_lines, s.delay,
                s.control);
}

bool same_timing(const ldw::DisplaySettings& a, const ldw::DisplaySettings& b) {
    return a.width == b.width && a.height == b.height && a.line_length == b.line_length &&
           a.frame_lines == b.frame_lines && a.delay == b.delay;
}

bool crossing_domain(int domain) { return domain == domain_core || domain == domain_pix || domain == domain_host; }

}  // namespace

DisplayMonitor::DisplayMonitor(Sim& sim) : sim_(sim) {
    sim_.after_eval([this] { sample(); });
}

void DisplayMonitor::attach(Bench& bench) { bench_ = &bench; }

void DisplayMonitor::fail(const std::string& message) {
    if (++failures_ <= failures_shown) sim_.log().fail("display: " + message);
    else if (failures_ == failures_shown + 1) sim_.log().fail("display: further display failures are counted only");
}

// HOST SIDE

void DisplayMonitor::committed(const ldw::DisplaySettings& host_values) {
    // The tag settles at the first host reset, with nothing committed
    if (!bench_ || bench_->reset_release[domain_host] == 0) return;
    if (!bench_->reset_level[domain_host] && !(host_values == shadow_)) {
        fail("the host sends " + settings_text(host_values) + " at the display commit, the registers were written with " +
             settings_text(shadow_));
    }
    committed_ = host_values;
    commits_.push_back(Commit{sim_.now(), host_values});
    sim_.log().info("display commit: " + settings_text(host_values));
}

void DisplayMonitor::edges_written(bool inverted, Time deadline) {
    wanted_falling_ = inverted;
    change_pending_ = inverted != sample_falling_;
    change_deadline_ = deadline;
}

void DisplayMonitor::host_reset() {
    shadow_ = committed_ = ldw::DisplaySettings();
    commits_.push_back(Commit{sim_.now(), committed_});
}

// TAPS

void DisplayMonitor::reset_changed(int domain, bool asserted) {
    Time now = sim_.now();
    if (crossing_domain(domain)) {
        if (asserted) {
            resets_.push_back(ResetSpan{domain, now, never});
        } else {
            for (auto it = resets_.rbegin(); it != resets_.rend(); ++it) {
                if (it->domain == domain && it->release_time == never) {
                    it->release_time = now;
                    break;
                }
            }
        }
    }
    if (domain != domain_pix) return;

    if (asserted) {
        in_reset_ = true;
        phase_start_ = 0;
        if (frame_) {
            ++cut_;
            sim_.log().info(text("display frame %ld cut by the display reset, not compared", frame_->index));
            frame_.reset();
        }
        running_ = false;
        locked_ = acquiring_ = false;
        restart_pending_ = true;
        restart_after_ = never;
        previous_known_ = false;
    } else {
        in_reset_ = false;
        high_in_reset_ = false;
        if (change_pending_) {
            sample_falling_ = wanted_falling_;
            change_pending_ = false;
        }
        release_clock_ = clock_;
        release_checked_ = false;
        display_reset_release_ = now;
        restart_after_ = now;
    }
}

void DisplayMonitor::lost_changed(int camera, bool lost) {
    flags_[camera].push_back(FlagChange{sim_.now(), lost});
    if (camera != 0) return;
    restart_pending_ = true;
    if (lost) {
        locked_ = acquiring_ = false;
        restart_after_ = never;
    } else {
        restart_after_ = sim_.now();
    }
}

// A front frame end at the pins counts once the core has seen its frame-end event
void DisplayMonitor::front_event_delivered() {
    Time now = sim_.now();
    for (auto it = pending_.rbegin(); it != pending_.rend(); ++it) {
        if (it->delivered || it->time > now || now - it->time > from_us(5)) continue;
        it->delivered = true;
        events_.push_back(*it);
        pending_.erase(std::next(it).base());
        return;
    }
    sim_.log().info("front frame-end event with no frame end at the camera pins in the 5 us before it");
}

void DisplayMonitor::poll_front_end() {
    Time now = sim_.now();
    auto frame = bench_->cameras[0]->current();
    if (frame && frame->end_time != 0 && frame->end_time <= now && frame->index != last_end_index_) {
        last_end_index_ = frame->index;
        pending_.push_back(PinEvent{frame->end_time, clock_ - (last_edge_ > frame->end_time ? 1 : 0), frame, false});
    }
    // A frame end that the core never saw, while the camera is not flagged lost, is one that a
    // reset swallowed. The display then lengthens until the next target lies ahead, so the lock
    // starts again from the next frame end.
    while (!pending_.empty() && pending_.front().time + from_us(5) < now) {
        const PinEvent& missed = pending_.front();
        sim_.log().info(text("front frame %d ended at %.3f us without a frame-end event in the core", missed.frame->index,
                             to_us(missed.time)));
        if (!flag_at(0, missed.time) && !missed.frame->faulted) {
            restart_pending_ = true;
            restart_after_ = missed.time;
            locked_ = acquiring_ = false;
        }
        pending_.pop_front();
    }
}

// PINS

void DisplayMonitor::sample() {
    if (level == DisplayCheck::none || !bench_) return;
    poll_front_end();

    Vldw_top& top = sim_.top();
    Time now = sim_.now();
    uint8_t pixel_clock = top.disp_pclk;
    bool rise = pixel_clock && !clock_last_;
    bool fall = !pixel_clock && clock_last_;
    clock_last_ = pixel_clock;

    // DISP_PCLK IN RESET
    if (in_reset_ && pixel_clock && !high_in_reset_) {
        high_in_reset_ = true;
        fail(text("disp_pclk is high while the display is in reset, IO_EDGES bit 2 %s", wanted_falling_ ? "set" : "clear"));
    }

    // DATA CHANGES against the last sampling edge
    uint64_t data = uint64_t(top.disp_de) << 26 | uint64_t(top.disp_hsync) << 25 | uint64_t(top.disp_vsync) << 24 |
                    uint64_t(top.disp_r) << 16 | uint64_t(top.disp_g) << 8 | top.disp_b;
    if (data != data_last_) {
        data_last_ = data;
        data_change_ = now;
        if (!in_reset_ && last_sample_ != 0) {
            double hold = double(now - last_sample_);
            worst_hold_ps_ = std::min(worst_hold_ps_, hold);
            if (hold < nominal_period_ps / 4)
                fail(text("display outputs change %.2f ns after the sampling edge of disp_pclk", hold * 1e-3));
        }
    }

    // PHASES of disp_pclk, and the polarity change of bit 2
    if ((rise || fall) && !in_reset_) {
        if (phase_start_ != 0) {
            double length = double(now - phase_start_);
            shortest_phase_ps_ = std::min(shortest_phase_ps_, length);
            if (length < nominal_period_ps / 2 - 10)
                fail(text("disp_pclk %s for %.3f ns, shorter than half a period", fall ? "high" : "low", length * 1e-3));
            if (length > 0.75 * nominal_period_ps) {
                if (change_pending_) {
                    sample_falling_ = wanted_falling_;
                    change_pending_ = false;
                    ++polarity_changes_;
                    sim_.log().info(text("disp_pclk inverted to %s after a %s phase of %.3f ns", sample_falling_ ? "falling" : "rising",
                                         fall ? "high" : "low", length * 1e-3));
                } else {
                    fail(text("disp_pclk %s for %.3f ns with no change of IO_EDGES bit 2", fall ? "high" : "low", length * 1e-3));
                }
            }
        }
        phase_start_ = now;
    }
    if (change_pending_ && !in_reset_ && now > std::max(change_deadline_, display_reset_release_ + from_us(2))) {
        fail(text("disp_pclk did not change polarity within 2 us of the IO_EDGES write with bit 2 %s",
                  wanted_falling_ ? "set" : "clear"));
        sample_falling_ = wanted_falling_;
        change_pending_ = false;
    }
    if (!(sample_falling_ ? fall : rise)) return;
    if (!in_reset_) {
        if (data_change_ != 0) {
            double setup = double(now - data_change_);
            worst_setup_ps_ = std::min(worst_setup_ps_, setup);
            if (setup < nominal_period_ps / 4)
                fail(text("display outputs changed %.2f ns before the sampling edge of disp_pclk", setup * 1e-3));
        }
        last_sample_ = now;
    }

    if (last_edge_ != 0) {
        double spacing = double(now - last_edge_);
        if (spacing < 2 * period_ps_) period_ps_ += (spacing - period_ps_) / 256;
    }
    ++clock_;
    last_edge_ = now;

    bool de = top.disp_de, hsync = top.disp_hsync, vsync = top.disp_vsync;
    bool hsync_rise = hsync && !hsync_last_;
    bool hsync_fall = !hsync && hsync_last_;
    bool vsync_edge = vsync != vsync_last_;
    bool de_rise = de && !de_last_;
    bool de_fall = !de && de_last_;
    de_last_ = de;
    hsync_last_ = hsync;
    vsync_last_ = vsync;
    if (in_reset_) return;

    // FRAME START
    if (de_rise && (!running_ || vsync_since_de_)) {
        bool first = !running_;
        if (first && !release_checked_) {
            release_checked_ = true;
            int64_t delay = clock_ - release_clock_;
            first_de_worst_ = std::max(first_de_worst_, int(delay));
            if (delay > pin_slack)
                fail(text("first DE %lld pixel clocks after the display reset release, the timing must restart at once",
                          (long long)delay));
        }
        running_ = true;
        vsync_since_de_ = false;
        hsync_rise_ = -1;
        line_de_rise_ = -1;
        begin_frame(first);
    }
    if (!running_) return;
    DisplayFrame& frame = *frame_;
    auto raster_error = [&frame](const std::string& message) {
        if (frame.raster_errors.size() < 3) frame.raster_errors.push_back(message);
    };
    int64_t at = clock_ - frame.start_clock;

    // HSYNC
    if (hsync_rise) {
        if (hsync_rise_ >= 0) {
            int spacing = int(clock_ - hsync_rise_);
            if (frame.line_length == 0) frame.line_length = spacing;
            else if (spacing != frame.line_length)
                raster_error(text("HSYNC rises %d clocks after the one before, the frame's lines are %d", spacing,
                                  frame.line_length));
        }
        hsync_rise_ = clock_;
        if (line_de_rise_ >= 0) {
            int64_t column = clock_ - line_de_rise_;
            if (de || column != run_ + 110)
                raster_error(text("HSYNC rises at column %lld of an active line of %d pixels, not W_D + 110",
                                  (long long)column, run_));
            line_de_rise_ = -1;
        }
    }
    if (hsync_fall && hsync_rise_ >= 0 && clock_ - hsync_rise_ != 40)
        raster_error(text("HSYNC high for %lld clocks, not 40", (long long)(clock_ - hsync_rise_)));

    // VSYNC
    if (vsync_edge) {
        if (!hsync_rise) raster_error(text("VSYNC %s %lld clocks into the frame, not with the leading edge of HSYNC",
                                           vsync ? "rises" : "falls", (long long)at));
        if (vsync) {
            if (frame.vsync_rise >= 0) raster_error("a second VSYNC pulse in one frame");
            else frame.vsync_rise = at;
            vsync_since_de_ = true;
        } else if (frame.vsync_fall < 0) {
            frame.vsync_fall = at;
        }
    }

    // ACTIVE PIXELS
    if (de_rise) {
        line_de_rise_ = clock_;
        run_ = 0;
        line_.clear();
    }
    if (de) {
        ++run_;
        line_.push_back(top.disp_r);
        line_.push_back(top.disp_g);
        line_.push_back(top.disp_b);
    }
    if (de_fall) {
        if (frame.width == 0) frame.width = run_;
        else if (run_ != frame.width)
            raster_error(text("active line %d has %d pixels, the first one %d", frame.rows, run_, frame.width));
        if (run_ == frame.width && frame.rows < 2048) frame.rgb.insert(frame.rgb.end(), line_.begin(), line_.end());
        ++frame.rows;
    }
}

void DisplayMonitor::begin_frame(bool after_reset) {
    auto next = std::make_unique<DisplayFrame>();
    next->index = frames_++;
    next->start = sim_.now();
    next->start_clock = clock_;
    next->after_reset = after_reset;

    if (frame_) {
        judge(*frame_, next->start_clock);
        if (on_judged) on_judged(*frame_);
        if (frame_->decision_event && !events_.empty()) {
            // The event the decision saw, kept by judge() as the latest before the decision
            const PinEvent* used = nullptr;
            int64_t decision = frame_->start_clock + int64_t(frame_->settings.height) * frame_->settings.line_length;
            for (const PinEvent& event : events_) {
                if (event.clock <= decision - pin_slack && event.time > display_reset_release_) used = &event;
            }
            if (used) {
                const ldw::DisplaySettings& s = frame_->settings;
                next->window_known = true;
                next->window_offset = next->start_clock - used->clock;
                next->window_frame = used->frame;
                next->window_event = used->time;
                next->in_window = next->window_offset > s.delay - s.line_length - pin_slack &&
                                  next->window_offset <= s.delay + pin_slack;
            }
        }
        frame_->rgb = std::vector<uint8_t>();
        judged_.push_back(std::move(*frame_));
        if (judged_.size() > judged_kept) judged_.pop_front();
    }
    frame_ = std::move(next);
    if (level == DisplayCheck::full) track_lock(*frame_);
}

// FRAME CHECKS

std::vector<ldw::DisplaySettings> DisplayMonitor::settings_candidates(const DisplayFrame& frame) const {
    // A commit reaches the display within 8 host cycles and applies at the next frame start
    const Time settle = from_us(1);
    std::vector<ldw::DisplaySettings> list;
    ldw::DisplaySettings primary;
    for (const Commit& commit : commits_) {
        if (commit.time + settle <= frame.start) primary = commit.settings;
    }
    list.push_back(primary);
    auto add = [&list](const ldw::DisplaySettings& settings) {
        if (std::find(list.begin(), list.end(), settings) == list.end()) list.push_back(settings);
    };
    for (const Commit& commit : commits_) {
        if (commit.time + settle > frame.start && commit.time <= frame.start) add(commit.settings);
    }
    return list;
}

std::vector<std::string> DisplayMonitor::timing_problems(const DisplayFrame& frame, const ldw::DisplaySettings& s,
                                                         int64_t next_start_clock) const {
    std::vector<std::string> problems;
    if (frame.rows != s.height) problems.push_back(text("%d active lines, H_D is %d", frame.rows, s.height));
    if (frame.width != s.width) problems.push_back(text("%d pixels a line, W_D is %d", frame.width, s.width));
    if (frame.line_length != s.line_length)
        problems.push_back(text("lines of %d clocks, L_D is %d", frame.line_length, s.line_length));
    for (const std::string& error : frame.raster_errors) problems.push_back(error);
    if (!problems.empty()) return problems;

    int64_t length = next_start_clock - frame.start_clock;
    if (length % s.line_length != 0) {
        problems.push_back(text("%lld clocks to the next frame start, not a whole number of lines", (long long)length));
        return problems;
    }
    int lines = int(length / s.line_length);
    int n = lines - s.frame_lines;
    if (n < -1 || n > ldw::lock_lengthen_limit)
        problems.push_back(text("%d lines, outside F_D - 1 .. F_D + 30 = %d .. %d", lines, s.frame_lines - 1,
                                s.frame_lines + ldw::lock_lengthen_limit));
    int64_t vsync_rise = int64_t(s.frame_lines - 25 + n) * s.line_length + s.width + 110;
    if (frame.vsync_rise != vsync_rise || frame.vsync_fall != vsync_rise + 5 * s.line_length)
        problems.push_back(text("VSYNC from clock %lld to %lld of the frame, expected %lld to %lld for %d lines",
                                (long long)frame.vsync_rise, (long long)frame.vsync_fall, (long long)vsync_rise,
                                (long long)(vsync_rise + 5 * s.line_length), lines));
    return problems;
}

bool DisplayMonitor::flag_at(int camera, Time at) const {
    bool lost = false;
    for (const FlagChange& change : flags_[camera]) {
        if (change.time > at) break;
        lost = change.lost;
    }
    return lost;
}

std::vector<std::string> DisplayMonitor::rule_problems(DisplayFrame& frame, const ldw::DisplaySettings& s,
                                                       Time decision) {
    int64_t decision_clock = frame.start_clock + int64_t(s.height) * s.line_length;

    // Events the decision may have seen
    const PinEvent* latest = nullptr;
    std::vector<const PinEvent*> near;
    for (const PinEvent& event : events_) {
        if (event.time <= display_reset_release_) continue;
        if (event.clock <= decision_clock - pin_slack) latest = &event;
        else if (event.clock <= decision_clock + pin_slack) near.push_back(&event);
    }
    std::set<bool> lost{flag_at(0, decision - window_)};
    for (const FlagChange& change : flags_[0]) {
        if (change.time > decision - window_ && change.time <= decision + window_) lost.insert(change.lost);
    }

    std::set<int> allowed;
    auto add = [&](const PinEvent* event) {
        for (bool front_lost : lost) {
            if (!event) {
                allowed.insert(ldw::lock_lines(s, false, 0, front_lost));
                continue;
            }
            for (int64_t shift = -pin_slack; shift <= pin_slack; ++shift) {
                int64_t clocks = std::clamp<int64_t>(decision_clock - event->clock + shift, 0, ldw::lock_count_limit);
                allowed.insert(ldw::lock_lines(s, true, clocks, front_lost));
            }
        }
    };
    add(latest);
    for (const PinEvent* event : near) add(event);

    frame.decision_event = latest != nullptr;
    frame.decision_event_time = latest ? latest->time : 0;
    frame.decision_error = latest ? ldw::lock_error(s, decision_clock - latest->clock) : 0;
    if (allowed.count(frame.n)) return {};

    std::string options;
    for (int n : allowed) options += (options.empty() ? "" : ", ") + std::to_string(n);
    std::string seen = latest ? text("c %lld at the pins, e %lld", (long long)(decision_clock - latest->clock),
                                     (long long)frame.decision_error)
                              : std::string("no front frame end since the display reset");
    return {text("n = %d, the lock rule allows %s (%s%s)", frame.n, options.c_str(), seen.c_str(),
                 lost.count(true) ? ", front lost" : "")};
}

void DisplayMonitor::judge(DisplayFrame& frame, int64_t next_start_clock) {
    frame.judged = true;
    std::string where = text("frame %ld at %.3f us: ", frame.index, to_us(frame.start));
    std::vector<ldw::DisplaySettings> candidates = settings_candidates(frame);

    if (level == DisplayCheck::raster) {
        for (const ldw::DisplaySettings& s : candidates) {
            if (frame.rows == s.height && frame.width == s.width) return;
        }
        fail(where + text("%d active lines of %d pixels, the committed settings give %d x %d", frame.rows, frame.width,
                          candidates[0].height, candidates[0].width));
        return;
    }

    std::vector<std::string> first;
    bool found = false;
    for (const ldw::DisplaySettings& s : candidates) {
        std::vector<std::string> problems = timing_problems(frame, s, next_start_clock);
        int64_t length = next_start_clock - frame.start_clock;
        frame.lines = int(length / s.line_length);
        frame.n = frame.lines - s.frame_lines;
        if (problems.empty()) {
            Time decision = frame.start + Time(double(s.height) * s.line_length * period_ps_);
            problems = rule_problems(frame, s, decision);
        }
        if (problems.empty()) {
            frame.settings = s;
            found = true;
            break;
        }
        if (first.empty()) {
            first = problems;
            for (std::string& problem : first) problem += " [" + settings_text(s) + "]";
        }
    }
    if (!found) {
        std::string report;
        for (size_t i = 0; i < first.size() && i < 4; ++i) report += (i ? "; " : "") + first[i];
        fail(where + report);
        frame.settings = candidates[0];
        int64_t decision = frame.start_clock + int64_t(frame.settings.height) * frame.settings.line_length;
        frame.decision_event = std::any_of(events_.begin(), events_.end(), [&](const PinEvent& event) {
            return event.clock <= decision - pin_slack && event.time > display_reset_release_;
        });
    }
    check_pixels(frame);
}

// LOCK

void DisplayMonitor::track_lock(DisplayFrame& next) {
    const DisplayFrame* previous = judged_.empty() ? nullptr : &judged_.back();

    // A settings change, a rejoin, a display reset or a missed event restarts the lock
    if (previous && previous_known_ && !same_timing(previous->settings, previous_settings_) && !next.after_reset) {
        restart_pending_ = true;
        restart_after_ = previous->start;
        locked_ = acquiring_ = false;
    }
    if (previous) {
        previous_settings_ = previous->settings;
        previous_known_ = true;
    }
    if (restart_pending_ && restart_after_ != never) {
        for (const PinEvent& event : events_) {
            if (event.time <= restart_after_) continue;
            restart_event_ = event.time;
            restart_pending_ = false;
            acquiring_ = true;
            locked_ = false;
            break;
        }
    }

    const ldw::DisplaySettings& s = previous ? previous->settings : committed_;
    if (acquiring_) {
        int count = 0;
        for (const DisplayFrame& frame : judged_) count += frame.start > restart_event_;
        count += next.start > restart_event_;
        if (next.window_known && next.in_window && next.start > restart_event_) {
            locked_ = true;
            acquiring_ = false;
            ++lock_count_;
            worst_lock_frames_ = std::max(worst_lock_frames_, count);
            sim_.log().note(text("display locked at frame %ld, %d frames after the front frame end at %.3f us (limit %d)",
                                 next.index, count, to_us(restart_event_), lock_limit(s)));
        } else if (count >= lock_limit(s)) {
            fail(text("no lock within %d display frames of the front frame end at %.3f us", lock_limit(s),
                      to_us(restart_event_)));
            acquiring_ = false;
            restart_pending_ = true;
            restart_after_ = next.start;
        }
    } else if (locked_) {
        if (!next.window_known || !next.in_window) {
            fail(text("frame %ld starts %lld clocks after the front frame end, outside the lock window %d .. %d", next.index,
                      (long long)next.window_offset, s.delay - s.line_length - int(pin_slack) + 1, s.delay + int(pin_slack)));
            locked_ = false;
            restart_pending_ = true;
            restart_after_ = next.start;
        } else if (previous) {
            shortened_ += previous->n < 0;
            lengthened_ += previous->n > 0;
        }
    }
    if (locked_) {
        next.locked = true;
        offset_low_ = std::min(offset_low_, next.window_offset - s.delay);
        offset_high_ = std::max(offset_high_, next.window_offset - s.delay);
    }
}

// PIXELS

DisplayMonitor::Candidate DisplayMonitor::holder_at(Time at, bool front_lost, bool rear_lost) const {
    const auto& results = bench_->scoreboard.expected(0);
    for (auto it = results.rbegin(); it != results.rend(); ++it) {
        if (!it->published || it->publish_time > at) continue;
        for (const ResetSpan& reset : resets_) {
            if (reset.assert_time <= at && reset.release_time > it->publish_time)
                return Candidate{ldw::empty_snapshot(front_lost, rear_lost),
                                 text("no result (%s reset at %.3f us)", domain_name(reset.domain), to_us(reset.assert_time)),
                                 -1, 0};
        }
        // The core half of the crossing leaves reset two pixel clocks and two core clocks after
        // the release, so a publication in the first 100 ns may or may not be taken.
        bool near_release = false;
        for (const ResetSpan& reset : resets_) {
            near_release = near_release || (reset.release_time != never && reset.release_time <= it->publish_time &&
                                            it->publish_time < reset.release_time + from_ns(100));
        }
        return Candidate{ldw::make_snapshot(it->result, it->settings, front_lost, rear_lost),
                         text("front count %u published at %.3f us", it->count, to_us(it->publish_time)), int(it->count),
                         it->publish_time, near_release};
    }
    return Candidate{ldw::empty_snapshot(front_lost, rear_lost), "no result published", -1, 0};
}

namespace {

std::string flags_text(bool front_lost, bool rear_lost) {
    if (!front_lost && !rear_lost) return "";
    return std::string(", ") + (front_lost ? "front" : "") + (front_lost && rear_lost ? " and " : "") +
           (rear_lost ? "rear" : "") + " lost";
}

}  // namespace

std::vector<DisplayMonitor::Candidate> DisplayMonitor::snapshot_candidates(const DisplayFrame& frame) const {
    Time from = frame.start > window_ ? frame.start - window_ : 0;
    Time to = frame.start + window_;
    auto inside = [from, to](Time at) { return at > from && at <= to; };

    std::vector<Time> times{from};
    for (const Expected& result : bench_->scoreboard.expected(0)) {
        if (result.published && inside(result.publish_time)) times.push_back(result.publish_time);
    }
    for (const ResetSpan& reset : resets_) {
        if (inside(reset.assert_time)) times.push_back(reset.assert_time);
        if (reset.release_time != never && inside(reset.release_time)) times.push_back(reset.release_time);
    }
    std::set<bool> front{flag_at(0, from)}, rear{flag_at(1, from)};
    for (int camera = 0; camera < 2; ++camera) {
        for (const FlagChange& change : flags_[camera]) {
            if (inside(change.time)) (camera ? rear : front).insert(change.lost);
        }
    }

    std::vector<Candidate> list;
    std::function<void(Candidate)> add = [&list, &add](Candidate candidate) {
        for (const Candidate& other : list) {
            if (other.snapshot == candidate.snapshot) return;
        }
        bool near_release = candidate.near_release;
        ldw::DisplaySnapshot missed = ldw::empty_snapshot(candidate.snapshot.front_lost, candidate.snapshot.rear_lost);
        std::string label = "no result (" + candidate.label + " just after a reset of the crossing)";
        candidate.label += flags_text(candidate.snapshot.front_lost, candidate.snapshot.rear_lost);
        list.push_back(std::move(candidate));
        if (near_release) add(Candidate{missed, label, -1, 0, false});
    };
    // The state at the start itself first, so a mismatch is reported against it
    for (bool front_lost : front) {
        for (bool rear_lost : rear) add(holder_at(frame.start, front_lost, rear_lost));
    }
    for (Time at : times) {
        for (bool front_lost : front) {
            for (bool rear_lost : rear) add(holder_at(at, front_lost, rear_lost));
        }
    }
    return list;
}

void DisplayMonitor::check_pixels(DisplayFrame& frame) {
    const ldw::DisplaySettings& s = frame.settings;
    std::string where = text("frame %ld at %.3f us: ", frame.index, to_us(frame.start));
    if (frame.rows != s.height || frame.width != s.width ||
        frame.rgb.size() != size_t(s.width) * size_t(s.height) * 3) {
        sim_.log().info(where + "pixels not compared, the raster does not match the settings");
        return;
    }
    ++compared_;
    std::vector<Candidate> candidates = snapshot_candidates(frame);
    std::vector<ldw::DisplayImage> images;
    for (const Candidate& candidate : candidates) {
        images.push_back(ldw::render_display(candidate.snapshot, s));
        if (images.back().rgb != frame.rgb) continue;
        frame.equal = true;
        frame.drawn = candidate.label;
        frame.drawn_count = candidate.count;
        frame.drawn_publication = candidate.publication;
        ++equal_;
        const ldw::DisplaySnapshot& drawn = candidate.snapshot;
        bool lanes = drawn.holds_result && !drawn.front_lost && (s.control & ldw::display_draw_lanes) &&
                     std::any_of(drawn.lanes.begin(), drawn.lanes.end(), [](const ldw::Lane& lane) { return lane.valid; });
        with_lanes_ += lanes;
        sim_.log().info(where + "equal to the model's image of " + candidate.label);
        break;
    }

    if (!frame.equal) {
        // Reported against the nearest image, with the rows that differ
        std::vector<long> counts;
        for (const ldw::DisplayImage& image : images) {
            long differing = 0;
            for (size_t i = 0; i < image.rgb.size(); i += 3)
                differing += image.rgb[i] != frame.rgb[i] || image.rgb[i + 1] != frame.rgb[i + 1] ||
                             image.rgb[i + 2] != frame.rgb[i + 2];
            counts.push_back(differing);
        }
        size_t nearest = size_t(std::min_element(counts.begin(), counts.end()) - counts.begin());
        const std::vector<uint8_t>& expected = images[nearest].rgb;
        int shown = 0, first_row = -1, last_row = -1;
        std::string first;
        for (size_t i = 0; i < expected.size(); i += 3) {
            if (expected[i] == frame.rgb[i] && expected[i + 1] == frame.rgb[i + 1] && expected[i + 2] == frame.rgb[i + 2])
                continue;
            int row = int(i / 3 / size_t(s.width));
            if (first_row < 0) first_row = row;
            last_row = row;
            if (shown++ < 5)
                first += text("\n      (%zu, %d) expected %s got %s", i / 3 % size_t(s.width), row,
                              colour(&expected[i]).c_str(), colour(&frame.rgb[i]).c_str());
        }
        std::string others;
        for (size_t i = 0; i < candidates.size(); ++i) {
            if (i != nearest) others += text("; %ld from %s", counts[i], candidates[i].label.c_str());
        }
        fail(where + text("%ld of %d pixels in rows %d to %d differ from the model's image of %s", counts[nearest],
                          s.width * s.height, first_row, last_row, candidates[nearest].label.c_str()) +
             (others.empty() ? std::string() : " (" + others.substr(2) + ")") + first);
        if (!dump_folder.empty()) {
            std::string base = dump_folder + text("/frame%ld", frame.index);
            ldw::DisplayImage got{s.width, s.height, frame.rgb};
            ldw::write_ppm(got, base + "_pins.ppm");
            ldw::write_ppm(images[nearest], base + "_model.ppm");
            sim_.log().note("display: frame written to " + base + "_pins.ppm and the model's image to " + base + "_model.ppm");
        }
        return;
    }

    // Lanes one frame late: the frame draws the front frame that ended D before its start
    if (!frame.locked || !frame.window_frame) return;
    for (const Expected& result : bench_->scoreboard.expected(0)) {
        if (result.frame != frame.window_frame || !result.published) continue;
        if (result.publish_time + window_ > frame.start) return;
        for (const ResetSpan& reset : resets_) {
            if (reset.assert_time <= frame.start + window_ && reset.release_time > result.publish_time) return;
        }
        ++late_checked_;
        if (frame.drawn_count != int(result.count) || frame.drawn_publication != result.publish_time)
            fail(where + "draws " + frame.drawn + text(", not front count %u, the frame that ended %lld clocks before its start",
                                                       result.count, (long long)frame.window_offset));
        return;
    }
}

// SCENARIO VIEW

Time DisplayMonitor::next_start() const {
    if (!frame_ || frame_->vsync_rise < 0 || frame_->line_length == 0) return 0;
    int64_t start = frame_->start_clock + frame_->vsync_rise + 25 * int64_t(frame_->line_length) - (frame_->width + 110);
    return last_edge_ + Time(double(start - clock_) * period_ps_);
}

int64_t DisplayMonitor::clocks_since_event() const { return events_.empty() ? -1 : clock_ - events_.back().clock; }

void DisplayMonitor::finish() {
    if (level != DisplayCheck::none && last_sample_ != 0)
        sim_.log().note(text("display pins: sampled at the %s edge of disp_pclk at the end, %d polarity changes, shortest "
                             "disp_pclk phase %.3f ns, outputs stable %.3f ns before and %.3f ns after the sampling edge",
                             sample_falling_ ? "falling" : "rising", polarity_changes_, shortest_phase_ps_ * 1e-3,
                             worst_setup_ps_ * 1e-3, worst_hold_ps_ * 1e-3));
    if (level != DisplayCheck::full) {
        sim_.log().note(text("display: %ld frames", frames_));
        return;
    }
    long judged = 0;
    for (const DisplayFrame& frame : judged_) judged += frame.judged;
    if (compared_ == 0) fail("no display frame was compared with the model");
    if (acquiring_) sim_.log().note("display: the run ended while the lock was being acquired");
    sim_.log().note(text("display: %ld frames, %ld compared, %ld equal to the model (%ld with lanes), %ld cut by a "
                         "reset, %d locks (worst %d frames), start less front frame end less D from %lld to %lld clocks "
                         "at the pins, %d shortened and %d lengthened while locked, %ld frames checked one frame late, "
                         "first DE after a release within %d clocks",
                         frames_, compared_, equal_, with_lanes_, cut_, lock_count_, worst_lock_frames_,
                         (long long)(offset_low_ == INT64_MAX ? 0 : offset_low_),
                         (long long)(offset_high_ == INT64_MIN ? 0 : offset_high_), shortened_, lengthened_,
                         late_checked_, first_de_worst_));
    if (failures_ > failures_shown) sim_.log().note(text("display: %d failures in all", failures_));
}

}  // namespace tb
