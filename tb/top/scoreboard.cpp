#include "scoreboard.hpp"

#include <algorithm>
#include <cstdio>

#include "result_crc.hpp"

namespace tb {

namespace {

const char* const word_names[32] = {
    "FRAME",     "FLAGS",     "LATENCY",   "POINTS",    "DROPPED",   "VOTES",     "OUT_RANGE", "SATURATED",
    "L0 STATUS", "L0 VOTES",  "L0 C0",     "L0 C1",     "L0 C2",     "L1 STATUS", "L1 VOTES",  "L1 C0",
    "L1 C1",     "L1 C2",     "L2 STATUS", "L2 VOTES",  "L2 C0",     "L2 C1",     "L2 C2",     "L3 STATUS",
    "L3 VOTES",  "L3 C0",     "L3 C1",     "L3 C2",     "PLACED",    "VOTED",     "RESERVED",  "CRC"};

constexpr uint32_t latency_limit = 405000;   // 3 ms of 135 MHz core cycles
constexpr int64_t latency_offset = 0;        // LATENCY less the tap's count, see check_latency
const Time read_window = from_ns(500);

const char* camera_name(int camera) { return camera == 0 ? "front" : "rear"; }

std::string point_text(const ldw::Point& point) {
    char text[48];
    std::snprintf(text, sizeof text, "(%d, %d, %d)", point.x, point.y, point.theta);
    return text;
}

}  // namespace

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

const char* pass_failure_name(int kind) {
    switch (ldw::PassFailure(kind)) {
    case ldw::PassFailure::none: return "none";
    case ldw::PassFailure::few_points: return "few_points";
    case ldw::PassFailure::far_points: return "far_points";
    case ldw::PassFailure::singular: return "singular";
    case ldw::PassFailure::coefficient_range: return "coefficient_range";
    case ldw::PassFailure::curvature: return "curvature";
    }
    return "unknown";
}

const char* domain_name(int domain) {
    static const char* const names[domain_count] = {"host", "core", "display", "front", "rear"};
    return names[domain];
}

Scoreboard::Scoreboard(Sim& sim, const ldw::Tables& tables)
    : sim_(sim), log_(sim.log()), tables_(tables), channels_{Channel(tables), Channel(tables)} {}

// FIFO WRITE SIDE

void Scoreboard::fifo_written(int camera, uint64_t entry) {
    Channel& channel = channels_[camera];
    ++channel.written;
    channel.stats.fifo_peak = std::max(channel.stats.fifo_peak, channel.written - channel.read);
    if ((entry >> 34) == 0) return;

    ldw::Entry marker = ldw::decode_entry(entry);
    if (marker.kind == ldw::EntryKind::start_of_frame) channel.waiting.push_back({marker.frame_count, marker.tag, false});
    if (marker.kind == ldw::EntryKind::end_of_frame && !channel.waiting.empty() &&
        channel.waiting.back().count == marker.frame_count)
        channel.waiting.back().complete = true;
    if (marker.kind != ldw::EntryKind::start_of_frame || !cameras_[camera]) return;
    auto frame = cameras_[camera]->current();
    channel.start_time = sim_.now();
    channel.start_frame = frame;
    if (!frame) return;
    frame->count = marker.frame_count;
    frame->tag = marker.tag;
    auto& by_count = channel.by_count;
    by_count.push_back(frame);
    if (by_count.size() > 64) by_count.pop_front();
}

// FIFO READ SIDE

void Scoreboard::fifo_read(int camera, uint64_t entry) {
    Channel& channel = channels_[camera];
    ++channel.read;
    ldw::Entry decoded = ldw::decode_entry(entry);

    switch (decoded.kind) {
    case ldw::EntryKind::start_of_frame:
        while (!channel.waiting.empty()) {
            bool read = channel.waiting.front().count == decoded.frame_count;
            channel.waiting.pop_front();
            if (read) break;
        }
        channel.open = true;
        channel.open_tag = decoded.tag;
        channel.points.clear();
        channel.frame = nullptr;
        for (auto it = channel.by_count.rbegin(); it != channel.by_count.rend(); ++it) {
            if ((*it)->count == decoded.frame_count) {
                channel.frame = *it;
                break;
            }
        }
        break;
    case ldw::EntryKind::point:
        if (channel.open) channel.points.push_back(entry);
        break;
    case ldw::EntryKind::end_of_frame:
        if (channel.open) check_points(camera, decoded.dropped);
        channel.open = false;
        break;
    case ldw::EntryKind::abort:
        channel.open = false;
        break;
    }

    push(camera, entry);
}

void Scoreboard::push(int camera, uint64_t entry) {
    auto record = channels_[camera].core.push(entry);
    if (record) add_expected(camera, std::move(*record));
}

void Scoreboard::add_expected(int camera, ldw::FrameRecord record) {
    Channel& channel = channels_[camera];
    Expected expected;
    expected.created = sim_.now();
    expected.result = record.result;
    expected.count = record.frame_count;
    expected.tag = record.tag;
    expected.lost = record.lost;
    expected.settings = channel.core.settings(record.tag);
    static_assert(int(ldw::PassFailure::curvature) < pass_failure_kinds);
    for (int lane = 0; lane < ldw::candidate_count; ++lane) {
        for (const ldw::FitPass& pass : record.fits[size_t(lane)].passes) {
            if (pass.failure != ldw::PassFailure::none) ++expected.failures[size_t(pass.failure)];
        }
        if (record.lanes[size_t(lane)].refined) expected.refined |= 1u << lane;
    }
    for (auto it = channel.by_count.rbegin(); it != channel.by_count.rend(); ++it) {
        if ((*it)->count == record.frame_count) {
            expected.frame = *it;
            break;
        }
    }
    if (expected.frame) expected.frame_end_event = expected.frame->end_event;
    char text[160];
    std::snprintf(text, sizeof text, "%s: model result for frame %u tag %d%s, %u points, %u votes", camera_name(camera),
                  record.frame_count, record.tag, record.lost ? " LOST" : "", record.points_read, record.counters.votes);
    log_.info(text);
    channel.expected.push_back(std::move(expected));
    if (channel.expected.size() > 400) channel.expected.pop_front();
}

// Front end: the points the core read against the model's points of the frame sent
void Scoreboard::check_points(int camera, uint32_t dropped) {
    Channel& channel = channels_[camera];
    if (!channel.frame) return;
    const ldw::Settings& settings = channel.core.settings(channel.open_tag);
    const SentFrame& frame = *channel.frame;
    if (frame.geometry.width != settings.width || frame.geometry.height != settings.height) return;
    if (frame.wrong_edge) {
        std::vector<ldw::Point> expected = ldw::marking_points(*frame.image, settings, tables_);
        bool equal = dropped == 0 && channel.points.size() == expected.size();
        for (size_t i = 0; equal && i < expected.size(); ++i) equal = ldw::decode_entry(channel.points[i]).point == expected[i];
        ++channel.stats.edge_frames;
        if (!equal) ++channel.stats.edge_differ;
        return;
    }
    if (frame.faulted) return;

    std::vector<ldw::Point> expected = ldw::marking_points(*frame.image, settings, tables_);
    std::vector<ldw::Point> got;
    got.reserve(channel.points.size());
    for (uint64_t entry : channel.points) got.push_back(ldw::decode_entry(entry).point);
    ++channel.stats.frames_checked;

    char text[256];
    if (dropped == 0) {
        size_t common = std::min(expected.size(), got.size());
        size_t first = common;
        for (size_t i = 0; i < common; ++i) {
            if (!(expected[i] == got[i])) {
                first = i;
                break;
            }
        }
        if (first == common && expected.size() == got.size()) return;
        std::snprintf(text, sizeof text, "%s frame %d (count %d): FIFO points differ from the model at point %zu of %zu/%zu: expected %s, got %s",
                      camera_name(camera), frame.index, frame.count, first, expected.size(), got.size(),
                      first < expected.size() ? point_text(expected[first]).c_str() : "none",
                      first < got.size() ? point_text(got[first]).c_str() : "none");
        log_.fail(text);
        return;
    }

    // With drops the points read must be the model's points less exactly the dropped ones, in order
    size_t position = 0;
    bool ordered = true;
    for (const ldw::Point& point : got) {
        while (position < expected.size() && !(expected[position] == point)) ++position;
        if (position == expected.size()) {
            ordered = false;
            break;
        }
        ++position;
    }
    if (!ordered || got.size() + dropped != expected.size()) {
        std::snprintf(text, sizeof text, "%s frame %d (count %d): %zu points read and %u dropped, the model has %zu%s",
                      camera_name(camera), frame.index, frame.count, got.size(), dropped, expected.size(),
                      ordered ? "" : ", and the points read are not a subsequence of the model's");
        log_.fail(text);
    }
}

void Scoreboard::fifo_reset(int camera, bool in_reset) {
    Channel& channel = channels_[camera];
    if (!in_reset) return;
    channel.open = false;
    channel.waiting.clear();
    channel.written = channel.read = 0;
    if (resets_[domain_core] || resets_[domain_host]) return;
    auto record = channel.core.reset_fifo();
    if (record) add_expected(camera, std::move(*record));
}

// The event belongs to the latest frame whose last region pixel has left the camera. Frames that
// the capture cut or dropped have none, so the next event still finds its own frame.
void Scoreboard::frame_end_event(int camera, uint64_t cycle) {
    Channel& channel = channels_[camera];
    channel.frame_end_event = sim_.now();
    if (!cameras_[camera]) return;

    std::shared_ptr<SentFrame> frame;
    const auto& history = cameras_[camera]->history();
    for (auto it = history.rbegin(); it != history.rend(); ++it) {
        if ((*it)->end_time != 0 && (*it)->end_time <= sim_.now()) {
            frame = *it;
            break;
        }
    }
    if (!frame || frame->end_event != 0) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: frame-end event with no last region pixel at the camera pins since the event before it",
                      camera_name(camera));
        log_.fail(text);
        return;
    }
    frame->end_event = sim_.now();
    frame->end_event_cycle = cycle;
}

// HOST UNIT

void Scoreboard::published(int camera, int tag, bool lost, uint64_t cycle) {
    Channel& channel = channels_[camera];
    ++channel.publications;
    Time previous = channel.publish_time;
    channel.publish_time = sim_.now();
    for (Expected& expected : channel.expected) {
        if (expected.published || expected.cancelled) continue;
        expected.published = true;
        expected.publish_time = sim_.now();
        expected.publish_cycle = cycle;
        expected.previous_publish = previous;
        if (expected.tag != tag || expected.lost != lost) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: publication of frame count %u carries tag %d lost %d, the model has tag %d lost %d",
                          camera_name(camera), expected.count, tag, lost, expected.tag, expected.lost);
            log_.fail(text);
        }
        return;
    }
    char text[128];
    std::snprintf(text, sizeof text, "%s: publication (tag %d, lost %d) with no result expected from the model",
                  camera_name(camera), tag, lost);
    log_.fail(text);
}

void Scoreboard::tag_changed(int camera, int tag) {
    Channel& channel = channels_[camera];
    if (tag == channel.tag) return;
    channel.tag = tag;
    channel.sets[size_t(tag)] = channel.shadow;
    channel.core.set_settings(tag, channel.shadow);
    channel.commit_time = sim_.now();
    channel.rewritten = complete_waiting(camera, tag);
    log_.info(std::string(camera_name(camera)) + ": commit carried out, tag " + std::to_string(tag));
}

int Scoreboard::complete_waiting(int camera, int tag) const {
    int frames = 0;
    for (const Channel::Waiting& frame : channels_[camera].waiting) {
        if (frame.complete && frame.tag == tag) ++frames;
    }
    return frames;
}

void Scoreboard::host_reset() {
    for (auto& channel : channels_) {
        channel.sets = {ldw::Settings(), ldw::Settings()};
        channel.shadow = ldw::Settings();
        channel.tag = 0;
        channel.core.set_settings(0, ldw::Settings());
        channel.core.set_settings(1, ldw::Settings());
    }
}

void Scoreboard::cancel_unpublished(int camera, const char* why) {
    for (Expected& expected : channels_[camera].expected) {
        if (expected.published || expected.cancelled) continue;
        expected.cancelled = true;
        log_.info(std::string(camera_name(camera)) + ": result of frame count " + std::to_string(expected.count) + " dropped by " + why);
    }
}

void Scoreboard::disturb(int camera, Time from, Time to) {
    if (!cameras_[camera]) return;
    for (auto& frame : cameras_[camera]->history()) {
        bool before = frame->vsync_time > to;
        bool after = frame->end_time != 0 && frame->end_time + from_ms(3) < from;
        if (!before && !after) frame->disturbed = true;
    }
}

// A core or host reset soon after a publication makes the result read as zero before a reader
// that took the interrupt has fetched all of it
bool Scoreboard::invalidated(Time published) const {
    for (Time reset : crossing_resets_) {
        if (reset >= published && reset < published + from_us(500)) return true;
    }
    return false;
}

void Scoreboard::reset_changed(int domain, bool asserted) {
    resets_[domain] = asserted;
    reset_since_[domain] = sim_.now();
    if (asserted && (domain == domain_core || domain == domain_host)) crossing_resets_.push_back(sim_.now());
    log_.info(std::string(domain_name(domain)) + (asserted ? " reset asserted" : " reset released"));

    if (domain == domain_front || domain == domain_rear) {
        disturb(domain - domain_front, sim_.now(), sim_.now());
        return;
    }
    if (domain != domain_core && domain != domain_host) return;

    for (int camera = 0; camera < 2; ++camera) {
        disturb(camera, sim_.now(), sim_.now());
        if (!asserted) continue;
        Channel& channel = channels_[camera];
        channel.core.reset();
        channel.open = false;
        cancel_unpublished(camera, domain == domain_core ? "the core reset" : "the host reset");
    }
    if (domain == domain_host && asserted) host_reset();
}

PassFailures Scoreboard::failures_read(int camera) const {
    PassFailures total{};
    for (const Expected& expected : channels_[camera].expected) {
        if (!expected.observed) continue;
        for (int kind = 0; kind < pass_failure_kinds; ++kind) total[size_t(kind)] += expected.failures[size_t(kind)];
    }
    return total;
}

PassFailures Scoreboard::failures_expected(int camera) const {
    PassFailures total{};
    for (const Expected& expected : channels_[camera].expected) {
        if (expected.cancelled) continue;
        for (int kind = 0; kind < pass_failure_kinds; ++kind) total[size_t(kind)] += expected.failures[size_t(kind)];
    }
    return total;
}

// RESULT READS

const Expected* Scoreboard::latest_published(int camera) const {
    const Expected* latest = nullptr;
    for (const Expected& expected : channels_[camera].expected) {
        if (expected.published && !expected.cancelled) latest = &expected;
    }
    return latest;
}

void Scoreboard::result_read(int camera, const ldw::ResultBlock& words, Time select, Time seen) {
    Channel& channel = channels_[camera];
    ++channel.stats.results_read;
    char text[512];

    // A result crossing reset since the last publication leaves the block invalid
    Time reset_time = std::max(reset_since_[domain_core], reset_since_[domain_host]);
    std::vector<Expected*> candidates;
    Expected* base = nullptr;
    for (Expected& expected : channel.expected) {
        if (!expected.published || expected.cancelled) continue;
        if (expected.publish_time + read_window <= select) {
            base = &expected;
        } else if (expected.publish_time <= select + read_window) {
            candidates.push_back(&expected);
        }
    }
    if (base && base->publish_time < reset_time && reset_time + read_window <= select) base = nullptr;
    if (base) candidates.insert(candidates.begin(), base);

    bool zero = std::all_of(words.begin(), words.end(), [](uint32_t word) { return word == 0; });
    bool invalid = zero && (!base || reset_time + read_window > select);
    check_crc(camera, words, invalid);
    if (invalid) {
        ++channel.stats.invalid_reads;
        if (candidates.empty() || !base) return;
    }

    // CRC is checked above from the words read, the model leaves word 31 reserved
    for (Expected* expected : candidates) {
        bool equal = true;
        for (int i = 0; i < crc_word; ++i) {
            if (i == ldw::result_latency && !expected->lost) continue;
            if (words[size_t(i)] != expected->result[size_t(i)]) equal = false;
        }
        if (!equal) continue;

        ++channel.stats.results_matched;
        if (!expected->observed) {
            if (!expected->lost) check_latency(camera, *expected, words[ldw::result_latency]);
            // A result published after the interrupt was taken is first seen by this burst
            expected->observed = true;
            expected->observed_time = expected->publish_time <= seen ? seen : select;
        }
        return;
    }

    // MISMATCH REPORT
    if (!base && candidates.empty()) {
        std::snprintf(text, sizeof text, "%s: result block read at %.3f us holds frame word %s, no result was published",
                      camera_name(camera), to_us(select), hex(words[0]).c_str());
        log_.fail(text);
        return;
    }
    const Expected& reference = base ? *base : *candidates.front();
    std::string report;
    int shown = 0;
    for (int i = 0; i < crc_word; ++i) {
        if (i == ldw::result_latency && !reference.lost) continue;
        if (words[size_t(i)] == reference.result[size_t(i)]) continue;
        if (shown++ < 6) {
            std::snprintf(text, sizeof text, "\n      word %2d %-9s expected %s got %s", i, word_names[i],
                          hex(reference.result[size_t(i)]).c_str(), hex(words[size_t(i)]).c_str());
            report += text;
        }
    }
    std::snprintf(text, sizeof text, "%s frame %d (count %u): result block differs from the model in %d words%s",
                  camera_name(camera), reference.frame ? reference.frame->index : -1, reference.count, shown,
                  candidates.size() > 1 ? " (and from the results published around the read)" : "");
    log_.fail(text + report);
}

// LATENCY counts the core cycles from the frame's own frame-end event to res_publish. The taps
// count both at the core clock edges where the core channel sees them. On every result of
// ci_plain_straight the word equals that count exactly, so no cycle of slack is allowed.
void Scoreboard::check_latency(int camera, Expected& expected, uint32_t latency) {
    Channel& channel = channels_[camera];
    char text[320];
    channel.stats.worst_latency_cycles = std::max(channel.stats.worst_latency_cycles, latency);
    if (latency == 0 || latency > latency_limit) {
        std::snprintf(text, sizeof text, "%s frame count %u: LATENCY %u core cycles is outside 1 .. %u", camera_name(camera),
                      expected.count, latency, latency_limit);
        log_.fail(text);
    }

    const SentFrame* frame = expected.frame.get();
    if (!frame || frame->end_event == 0) {
        std::snprintf(text, sizeof text, "%s frame count %u: LATENCY %u cannot be judged, no frame-end event was seen for the frame",
                      camera_name(camera), expected.count, latency);
        log_.fail(text);
        return;
    }
    bool queued = frame->end_event < expected.previous_publish;
    ++channel.stats.latency_checked;
    if (queued) ++channel.stats.latency_queued;
    int64_t cycles = int64_t(expected.publish_cycle - frame->end_event_cycle);
    if (int64_t(latency) == cycles + latency_offset) return;
    std::snprintf(text, sizeof text,
                  "%s frame %d (count %u): LATENCY reads %u core cycles, but its own frame-end event came %lld cycles before "
                  "its publication (%+lld)%s",
                  camera_name(camera), frame->index, expected.count, latency, (long long)cycles,
                  (long long)(int64_t(latency) - cycles - latency_offset),
                  queued ? ", the frame ended before the result before it was published" : "");
    log_.fail(text);
}

void Scoreboard::check_crc(int camera, const ldw::ResultBlock& words, bool no_valid_result) {
    Channel& channel = channels_[camera];
    bool zero = std::all_of(words.begin(), words.end(), [](uint32_t word) { return word == 0; });
    uint32_t crc = result_crc(words);
    char text[192];
    if (zero && no_valid_result) {
        ++channel.stats.zero_blocks;
        if (crc == words[crc_word]) {
            std::snprintf(text, sizeof text, "%s: a block of zeros passes the CRC check, against the Result CRC rules",
                          camera_name(camera));
            log_.fail(text);
        }
        return;
    }
    ++channel.stats.crc_checked;
    if (crc == words[crc_word]) return;
    std::snprintf(text, sizeof text, "%s frame word %s: CRC word reads %s, the CRC-32C of words 0 to 30 is %s%s",
                  camera_name(camera), hex(words[0]).c_str(), hex(words[crc_word]).c_str(), hex(crc).c_str(),
                  zero ? " (a block of zeros while a result is valid)" : "");
    log_.fail(text);
}

// END OF SCENARIO

void Scoreboard::final_checks(Time begin, bool allow_unread) {
    char text[256];
    for (int camera = 0; camera < 2; ++camera) {
        Channel& channel = channels_[camera];
        // Results still in flight at the end are not judged
        for (const Expected& expected : channel.expected) {
            if (expected.cancelled) continue;
            if (!expected.published && expected.created + from_ms(3) <= sim_.now()) {
                std::snprintf(text, sizeof text, "%s frame count %u: result never published, 3 ms after the model had it",
                              camera_name(camera), expected.count);
                log_.fail(text);
            } else if (expected.published && !expected.observed && !allow_unread &&
                       expected.publish_time + from_us(500) <= sim_.now() && !invalidated(expected.publish_time)) {
                std::snprintf(text, sizeof text, "%s frame count %u: result published at %.3f us but never read",
                              camera_name(camera), expected.count, to_us(expected.publish_time));
                log_.fail(text);
            }
        }

        if (!cameras_[camera]) continue;
        for (auto& frame : cameras_[camera]->history()) {
            if (frame->vsync_time < begin || frame->end_time == 0 || frame->faulted || frame->disturbed || frame->wrong_edge)
                continue;
            if (frame->end_time + from_ms(3) > sim_.now()) continue;
            const Expected* found = nullptr;
            for (const Expected& expected : channel.expected) {
                if (expected.frame == frame) found = &expected;
            }
            if (!found || found->lost || !found->observed) {
                std::snprintf(text, sizeof text, "%s frame %d (count %d) was sent clean but %s", camera_name(camera),
                              frame->index, frame->count,
                              !found ? "the core published no result for it"
                                     : found->lost ? "its result is LOST" : "its result was never read");
                log_.fail(text);
                continue;
            }
            double pin = (double(found->observed_time) - double(frame->end_time)) * 1e-9;
            channel.stats.worst_pin_latency_ms = std::max(channel.stats.worst_pin_latency_ms, pin);
            if (pin > 3.0) {
                std::snprintf(text, sizeof text, "%s frame %d: result seen %.3f ms after its last region pixel, over 3 ms",
                              camera_name(camera), frame->index, pin);
                log_.fail(text);
            }
        }
    }
}

}  // namespace tb
