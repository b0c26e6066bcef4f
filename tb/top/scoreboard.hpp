#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "camera.hpp"
#include "ldw/core.hpp"
#include "ldw/fifo.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"
#include "sim.hpp"

namespace tb {

// IRLS pass failures of the model, indexed by ldw::PassFailure
constexpr int pass_failure_kinds = 6;
using PassFailures = std::array<int, pass_failure_kinds>;
const char* pass_failure_name(int kind);

enum Domain { domain_host = 0, domain_core = 1, domain_pix = 2, domain_front = 3, domain_rear = 4, domain_count = 5 };

const char* domain_name(int domain);

// One result the model says the core publishes
struct Expected {
    Time created = 0;
    ldw::ResultBlock result{};
    uint16_t count = 0;
    int tag = 0;
    bool lost = false;
    ldw::Settings settings;      // the set named by the tag, which the display snapshot takes
    std::shared_ptr<SentFrame> frame;
    bool published = false;
    bool cancelled = false;      // a core or host reset came first
    Time publish_time = 0;
    uint64_t publish_cycle = 0;
    Time previous_publish = 0;   // publication of the result before it
    Time frame_end_event = 0;    // the frame's own frame-end event
    bool observed = false;
    Time observed_time = 0;
    PassFailures failures{};     // failed passes of the frame's fits
    uint32_t refined = 0;        // mask of the lanes refined
};

struct ChannelStats {
    int frames_checked = 0;      // front-end point lists compared
    long fifo_peak = 0;          // entries written and not yet read
    int results_read = 0;
    int results_matched = 0;
    int invalid_reads = 0;
    double worst_pin_latency_ms = 0;
    uint32_t worst_latency_cycles = 0;
    int latency_checked = 0;     // results whose LATENCY was compared with their own frame-end event
    int latency_queued = 0;      // of those, frames that ended before the result before them was published
    int crc_checked = 0;         // results read whose CRC word was recomputed
    int zero_blocks = 0;         // blocks of zeros read with no valid result, each failing the CRC
    int edge_frames = 0;         // frames taken at the wrong capture edge whose points were compared
    int edge_differ = 0;         // of those, frames whose points differ from the model
};

class Scoreboard {
public:
    Scoreboard(Sim& sim, const ldw::Tables& tables);

    void attach(int camera, Camera* model) { cameras_[camera] = model; }

    // TAPS
    void fifo_written(int camera, uint64_t entry);
    void fifo_read(int camera, uint64_t entry);
    void fifo_reset(int camera, bool in_reset);
    void frame_end_event(int camera, uint64_t cycle);
    void published(int camera, int tag, bool lost, uint64_t cycle);
    void tag_changed(int camera, int tag);
    void reset_changed(int domain, bool asserted);

    // HOST SIDE
    // Shadow contents as written over SPI, taken by the next commit carried out
    void shadow_written(int camera, const ldw::Settings& settings) { channels_[camera].shadow = settings; }
    void host_reset();

    // Checks a result block read in a burst that began at select. seen is when the
    // host first saw the publication (IRQ_N low), for the latency at the pins.
    void result_read(int camera, const ldw::ResultBlock& words, Time select, Time seen);

    // CRC word of a block read. A block of zeros is accepted only when no result is valid, and
    // its CRC must then fail.
    void check_crc(int camera, const ldw::ResultBlock& words, bool no_valid_result);

    bool reset_asserted(int domain) const { return resets_[domain]; }
    int tag(int camera) const { return channels_[camera].tag; }
    const std::deque<Expected>& expected(int camera) const { return channels_[camera].expected; }
    int publications(int camera) const { return channels_[camera].publications; }
    const Expected* latest_published(int camera) const;
    ChannelStats& stats(int camera) { return channels_[camera].stats; }
    // Pass failures of the results read that equal the model, and of every model result
    PassFailures failures_read(int camera) const;
    PassFailures failures_expected(int camera) const;
    Time last_frame_end_event(int camera) const { return channels_[camera].frame_end_event; }
    Time last_commit(int camera) const { return channels_[camera].commit_time; }
    int rewritten_at_commit(int camera) const { return channels_[camera].rewritten; }

    // Frames with the given tag whose end-of-frame is in the FIFO and whose start-of-frame the core has not read
    int complete_waiting(int camera, int tag) const;

    // Latest start-of-frame marker written to the FIFO
    Time last_start(int camera) const { return channels_[camera].start_time; }
    std::shared_ptr<SentFrame> last_start_frame(int camera) const { return channels_[camera].start_frame; }

    // End of scenario: every frame sent clean since begin has a matching result
    void final_checks(Time begin, bool allow_unread);

    // Marks frames of a camera that overlap [from, to] as disturbed
    void disturb(int camera, Time from, Time to);

private:
    struct Channel {
        explicit Channel(const ldw::Tables& tables) : core(tables) {}
        ldw::CoreChannel core;
        std::array<ldw::Settings, 2> sets;
        ldw::Settings shadow;
        int tag = 0;
        std::deque<Expected> expected;
        int publications = 0;
        ChannelStats stats;
        Time frame_end_event = 0;
        Time publish_time = 0;
        Time start_time = 0;
        std::shared_ptr<SentFrame> start_frame;

        // Frame as read from the FIFO
        bool open = false;
        std::shared_ptr<SentFrame> frame;
        std::vector<uint64_t> points;
        int open_tag = 0;

        Time commit_time = 0;
        int rewritten = 0;       // complete frames waiting with the tag whose set the last commit wrote

        // Frames whose start-of-frame marker is in the FIFO, oldest first
        struct Waiting {
            int count;
            int tag;
            bool complete;
        };
        std::deque<Waiting> waiting;

        // Frames by capture count, filled when the start-of-frame marker is written
        std::deque<std::shared_ptr<SentFrame>> by_count;
        long written = 0;
        long read = 0;
    };

    void push(int camera, uint64_t entry);
    void add_expected(int camera, ldw::FrameRecord record);
    void check_points(int camera, uint32_t dropped);
    void check_latency(int camera, Expected& expected, uint32_t latency);
    void cancel_unpublished(int camera, const char* why);
    bool invalidated(Time published) const;

    Sim& sim_;
    Log& log_;
    const ldw::Tables& tables_;
    std::array<Camera*, 2> cameras_{};
    std::array<Channel, 2> channels_;
    std::array<bool, domain_count> resets_{};
    std::array<Time, domain_count> reset_since_{};
    std::vector<Time> crossing_resets_;   // core and host reset assertions
};

std::string hex(uint32_t value);

}  // namespace tb
