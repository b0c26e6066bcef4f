#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "ldw/ldw.hpp"
#include "scene.hpp"

namespace {

constexpr double metres_per_unit = 1.0 / 512;
constexpr double pass_limit = 0.10;   // metres
constexpr double near_limit = 0.50;   // metres, a lane farther away is no lane for the marking
constexpr double peak_limit = 0.375;  // metres, one and a half offset bins

// Controller rule for which published lanes to trust, from result block fields only
struct TrustRule {
    bool matched = true;
    bool refined = true;
    int min_points = 0;      // fit points n
    int min_votes = 0;       // candidate votes
    int vote_ratio = 0;      // trusted when ratio x votes >= votes of lane 0, 0 for no limit
};

struct Options {
    std::vector<std::string> scenes;
    std::string cases;
    std::string camera = "both";
    std::string settings_path;
    std::string tables;
    std::string out;
    std::string commit = "unknown";
    std::vector<std::string> judged;  // road labels the bar is judged on, empty for all
    bool cells_in_view = false;
    int frames = 0;                   // 0 runs every frame of a sequence
    int threads = 1;
    double bar = 0.95;
    int min_marking_frames = 400;
    TrustRule trust;
};

[[noreturn]] void usage() {
    std::fprintf(stderr,
                 "usage: accuracy (--cases DIR | --scene FILE ...) --out DIR [--camera front|rear|both]\n"
                 "                [--frames N] [--threads N] [--settings FILE] [--tables DIR]\n"
                 "                [--bar SHARE] [--min-marking-frames N] [--judge ROAD,ROAD,...]\n"
                 "                [--cells-in-view] [--commit TEXT] [--trust RULE,RULE,...]\n"
                 "rules: any, matched, refined, points=N, votes=N, ratio=K (default matched,refined)\n");
    std::exit(2);
}

int to_int(const std::string& text) {
    std::size_t used = 0;
    int value = 0;
    try {
        value = std::stoi(text, &used);
    } catch (const std::exception&) {
        usage();
    }
    if (used != text.size())
        usage();
    return value;
}

double to_double(const std::string& text) {
    std::size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (const std::exception&) {
        usage();
    }
    if (used != text.size())
        usage();
    return value;
}

Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--cases")
            options.cases = value();
        else if (arg == "--scene")
            options.scenes.push_back(value());
        else if (arg == "--camera")
            options.camera = value();
        else if (arg == "--settings")
            options.settings_path = value();
        else if (arg == "--tables")
            options.tables = value();
        else if (arg == "--out")
            options.out = value();
        else if (arg == "--commit")
            options.commit = value();
        else if (arg == "--frames")
            options.frames = to_int(value());
        else if (arg == "--threads")
            options.threads = to_int(value());
        else if (arg == "--bar")
            options.bar = to_double(value());
        else if (arg == "--min-marking-frames")
            options.min_marking_frames = to_int(value());
        else if (arg == "--judge") {
            std::istringstream list(value());
            std::string road;
            while (std::getline(list, road, ','))
                if (!road.empty())
                    options.judged.push_back(road);
        } else if (arg == "--trust") {
            options.trust = TrustRule{false, false, 0, 0, 0};
            std::istringstream list(value());
            std::string rule;
            while (std::getline(list, rule, ',')) {
                const std::size_t equals = rule.find('=');
                const std::string key = rule.substr(0, equals);
                if (equals == std::string::npos && key == "matched")
                    options.trust.matched = true;
                else if (equals == std::string::npos && key == "refined")
                    options.trust.refined = true;
                else if (equals == std::string::npos && key == "any")
                    continue;
                else if (equals != std::string::npos && key == "points")
                    options.trust.min_points = to_int(rule.substr(equals + 1));
                else if (equals != std::string::npos && key == "votes")
                    options.trust.min_votes = to_int(rule.substr(equals + 1));
                else if (equals != std::string::npos && key == "ratio")
                    options.trust.vote_ratio = to_int(rule.substr(equals + 1));
                else
                    usage();
            }
        } else if (arg == "--cells-in-view")
            options.cells_in_view = true;
        else
            usage();
    }
    if (options.out.empty() || (options.cases.empty() == options.scenes.empty()) || options.frames < 0 ||
        options.trust.min_points < 0 || options.trust.min_votes < 0 || options.trust.vote_ratio < 0 ||
        options.threads < 1 || options.threads > 64 || options.bar <= 0 || options.bar > 1 ||
        (options.camera != "front" && options.camera != "rear" && options.camera != "both"))
        usage();
    return options;
}

std::string trust_text(const TrustRule& rule) {
    std::string text;
    const auto add = [&](const std::string& part) { text += (text.empty() ? "" : ", ") + part; };
    if (rule.matched)
        add("matched");
    if (rule.refined)
        add("refined");
    if (rule.min_points)
        add("n >= " + std::to_string(rule.min_points));
    if (rule.min_votes)
        add("votes >= " + std::to_string(rule.min_votes));
    if (rule.vote_ratio)
        add(std::to_string(rule.vote_ratio) + " x votes >= votes of lane 0");
    return text.empty() ? "every lane" : text;
}

std::vector<std::string> case_files(const std::string& folder) {
    DIR* directory = opendir(folder.c_str());
    if (!directory)
        throw std::runtime_error("cannot read the cases folder " + folder);
    std::vector<std::string> files;
    while (dirent* entry = readdir(directory)) {
        const std::string name = entry->d_name;
        if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
            files.push_back(folder + "/" + name);
    }
    closedir(directory);
    std::sort(files.begin(), files.end());
    return files;
}

std::string read_text(const std::string& path) {
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error("cannot read " + path);
    std::ostringstream text;
    text << file.rdbuf();
    return text.str();
}

// RESULTS

enum class Cause { pass, no_lane, coarse, refined_off };

const char* cause_name(Cause cause) {
    switch (cause) {
    case Cause::pass: return "pass";
    case Cause::no_lane: return "no_lane";
    case Cause::coarse: return "coarse";
    case Cause::refined_off: return "refined_off";
    }
    return "?";
}

// Where the marking's strongest peak stopped short of the candidate list. A weak
// entry is one that the end-of-scan vote ratio dropped.
enum class Stage { candidate, no_peak, weak, merged, crowded };

const char* stage_name(Stage stage) {
    switch (stage) {
    case Stage::candidate: return "candidate";
    case Stage::no_peak: return "no_peak";
    case Stage::weak: return "weak";
    case Stage::merged: return "merged";
    case Stage::crowded: return "crowded";
    }
    return "?";
}

struct MarkingResult {
    int marking = 0;
    const char* type = "";
    double c0_true = 0;
    int lane = -1;                    // nearest published lane, -1 when none
    double c0_fit = 0;
    double error = INFINITY;          // metres
    bool matched = false;
    bool refined = false;
    int fit_points = 0;
    double band_near = 0, band_far = 0;
    Cause cause = Cause::no_lane;
    uint32_t peak_votes = 0;          // strongest peak whose bin centre lies within peak_limit
    Stage stage = Stage::no_peak;
    double trusted_error = INFINITY;  // metres, nearest trusted lane
};

struct PublishedLane {
    uint32_t status = 0;
    uint32_t votes = 0;
    ldw::Coefficients coefficients;
    ldw::Peak peak;
    bool matched = false;
    bool refined = false;
    int fit_points = 0;
    double band_near = 0, band_far = 0;   // Z range of the band points a matched lane was fitted to, metres
    bool trusted = false;
    double marking_distance = INFINITY;   // metres to the nearest visible marking
    double any_distance = INFINITY;       // metres to the nearest marking, hidden ones included
};

struct FrameResult {
    int frame = 0;
    uint32_t points = 0;
    uint32_t lead_votes = 0;               // votes of the first candidate
    std::vector<PublishedLane> lanes;
    std::vector<MarkingResult> markings;   // visible markings only
    int hidden = 0;                        // markings the truth marks not visible
    int on_hidden = 0;                     // lanes near a hidden marking only
    int spurious = 0;                      // lanes not claimed by the nearest-lane search
    int stray = 0;                         // lanes farther than near_limit from every marking
    int stray_trusted = 0;
};

struct Job {
    std::string path;
    scene::Sequence sequence;
    scene::CameraId camera = scene::CameraId::front;
    int frames = 0;
    ldw::Settings settings;
    std::vector<FrameResult> results;
    std::string error;
    double render_seconds = 0;
    double model_seconds = 0;
};

const char* paint_name(scene::Paint paint) {
    switch (paint) {
    case scene::Paint::solid: return "solid";
    case scene::Paint::dashed: return "dashed";
    case scene::Paint::none: return "none";
    }
    return "?";
}

bool is_trusted(const TrustRule& rule, const ldw::LaneResult& lane, uint32_t lead_votes) {
    return (!rule.matched || lane.matched) && (!rule.refined || lane.refined) && lane.fit_points >= rule.min_points &&
           lane.peak.votes >= static_cast<uint32_t>(rule.min_votes) &&
           uint64_t(rule.vote_ratio) * lane.peak.votes >= (rule.vote_ratio ? lead_votes : 0);
}

FrameResult score_frame(int frame, const ldw::FrameRecord& record, const scene::FrameTruth& truth,
                        const TrustRule& trust) {
    FrameResult result;
    result.frame = frame;
    result.points = record.points_read;
    if (!record.peaks.candidates.empty())
        result.lead_votes = record.peaks.candidates.front().votes;
    for (const ldw::LaneResult& lane : record.lanes) {
        if (!lane.valid)
            continue;
        PublishedLane published;
        published.status = ldw::lane_status_word(lane);
        published.votes = lane.peak.votes;
        published.coefficients = lane.coefficients;
        published.peak = lane.peak;
        published.matched = lane.matched;
        published.refined = lane.refined;
        published.fit_points = lane.fit_points;
        published.trusted = is_trusted(trust, lane, result.lead_votes);
        if (lane.matched && !record.bands[lane.slot].empty()) {
            const auto [nearest, farthest] = std::minmax_element(
                record.bands[lane.slot].begin(), record.bands[lane.slot].end(),
                [](const ldw::BandPoint& left, const ldw::BandPoint& right) { return left.z < right.z; });
            published.band_near = 10 + nearest->z / 8.0;
            published.band_far = 10 + farthest->z / 8.0;
        }
        result.lanes.push_back(published);
    }

    // Candidate list before the weak entries are dropped
    std::vector<ldw::Peak> listed;
    for (const ldw::Peak& peak : record.peaks.peaks)
        ldw::insert_candidate(listed, peak);
    const auto peak_c0 = [](const ldw::Peak& peak) { return ((peak.offset - 32) * 128 + 64) * metres_per_unit; };

    std::vector<bool> claimed(result.lanes.size(), false);
    for (const scene::MarkingTruth& marking : truth.markings) {
        if (!marking.visible) {
            ++result.hidden;
            continue;
        }
        MarkingResult scored;
        scored.marking = marking.id;
        scored.type = paint_name(marking.type);
        scored.c0_true = marking.c0;
        for (std::size_t i = 0; i < result.lanes.size(); ++i) {
            const double c0 = result.lanes[i].coefficients.c0 * metres_per_unit;
            const double error = std::fabs(c0 - marking.c0);
            if (error < scored.error) {
                scored.error = error;
                scored.lane = static_cast<int>(i);
                scored.c0_fit = c0;
            }
            if (result.lanes[i].trusted)
                scored.trusted_error = std::min(scored.trusted_error, error);
        }
        const auto near_truth = [&](const ldw::Peak& peak) { return std::fabs(peak_c0(peak) - marking.c0) <= peak_limit; };
        const ldw::Peak* best = nullptr;
        for (const ldw::Peak& peak : record.peaks.peaks)
            if (near_truth(peak) && (!best || peak.votes > best->votes))
                best = &peak;
        if (best)
            scored.peak_votes = best->votes;
        if (std::any_of(record.peaks.candidates.begin(), record.peaks.candidates.end(), near_truth))
            scored.stage = Stage::candidate;
        else if (!best)
            scored.stage = Stage::no_peak;
        else if (std::any_of(listed.begin(), listed.end(), near_truth))
            scored.stage = Stage::weak;
        else if (std::any_of(listed.begin(), listed.end(), [&](const ldw::Peak& peak) {
                     return std::abs(peak.offset - best->offset) <= ldw::candidate_spacing && peak.votes >= best->votes;
                 }))
            scored.stage = Stage::merged;
        else
            scored.stage = Stage::crowded;

        if (scored.lane >= 0) {
            const PublishedLane& lane = result.lanes[scored.lane];
            scored.matched = lane.matched;
            scored.refined = lane.refined;
            scored.fit_points = lane.fit_points;
            scored.band_near = lane.band_near;
            scored.band_far = lane.band_far;
            if (scored.error <= near_limit)
                claimed[scored.lane] = true;
        }
        if (scored.error <= pass_limit)
            scored.cause = Cause::pass;
        else if (scored.error > near_limit)
            scored.cause = Cause::no_lane;
        else if (!scored.refined)
            scored.cause = Cause::coarse;
        else
            scored.cause = Cause::refined_off;
        result.markings.push_back(scored);
    }
    // A lane near a hidden marking is not counted as spurious
    for (const scene::MarkingTruth& marking : truth.markings) {
        if (marking.visible)
            continue;
        for (std::size_t i = 0; i < result.lanes.size(); ++i) {
            if (!claimed[i] && std::fabs(result.lanes[i].coefficients.c0 * metres_per_unit - marking.c0) <= near_limit) {
                claimed[i] = true;
                ++result.on_hidden;
            }
        }
    }
    result.spurious = static_cast<int>(std::count(claimed.begin(), claimed.end(), false));

    // Stray lanes by distance alone, so a second lane on one marking is not stray
    for (PublishedLane& lane : result.lanes) {
        const double c0 = lane.coefficients.c0 * metres_per_unit;
        for (const scene::MarkingTruth& marking : truth.markings) {
            const double distance = std::fabs(c0 - marking.c0);
            lane.any_distance = std::min(lane.any_distance, distance);
            if (marking.visible)
                lane.marking_distance = std::min(lane.marking_distance, distance);
        }
        if (lane.any_distance > near_limit) {
            ++result.stray;
            result.stray_trusted += lane.trusted ? 1 : 0;
        }
    }
    return result;
}

void run_job(Job& job, const ldw::Tables& tables, const TrustRule& trust) {
    using clock = std::chrono::steady_clock;
    try {
        scene::Renderer renderer(job.sequence);
        ldw::Channel channel(tables, job.settings);
        channel.core().set_record_options({false, false});
        scene::Image image;
        for (int frame = 0; frame < job.frames; ++frame) {
            scene::FrameTruth truth;
            const auto start = clock::now();
            renderer.render(frame, job.camera, &image, &truth);
            const auto rendered = clock::now();
            const ldw::FrameRecord record = channel.process(image);
            job.results.push_back(score_frame(frame, record, truth, trust));
            job.render_seconds += std::chrono::duration<double>(rendered - start).count();
            job.model_seconds += std::chrono::duration<double>(clock::now() - rendered).count();
        }
    } catch (const std::exception& error) {
        job.error = error.what();
    }
}

// SUMMARY

struct Tally {
    long marking_frames = 0;
    long within = 0;
    std::map<Cause, long> causes;
    long frames = 0;                 // frames with at least one visible marking
    long frames_within = 0;          // every visible marking within pass_limit
    long trusted_within = 0;         // marking frames with a trusted lane within pass_limit
    long trust_cost = 0;             // marking frames whose only lanes within pass_limit are not trusted
    long lanes = 0, trusted = 0, stray = 0, stray_trusted = 0;
    long trusted_on_marking = 0;     // trusted lanes within pass_limit of a visible marking
    long trusted_on_any = 0;         // trusted lanes within pass_limit of any marking, hidden ones included

    void add(const FrameResult& frame) {
        for (const PublishedLane& lane : frame.lanes) {
            ++lanes;
            trusted += lane.trusted ? 1 : 0;
            trusted_on_marking += lane.trusted && lane.marking_distance <= pass_limit ? 1 : 0;
            trusted_on_any += lane.trusted && lane.any_distance <= pass_limit ? 1 : 0;
        }
        stray += frame.stray;
        stray_trusted += frame.stray_trusted;
        if (frame.markings.empty())
            return;
        bool all = true;
        for (const MarkingResult& marking : frame.markings) {
            ++marking_frames;
            ++causes[marking.cause];
            trusted_within += marking.trusted_error <= pass_limit ? 1 : 0;
            trust_cost += marking.cause == Cause::pass && marking.trusted_error > pass_limit ? 1 : 0;
            if (marking.cause == Cause::pass)
                ++within;
            else
                all = false;
        }
        ++frames;
        frames_within += all ? 1 : 0;
    }

    double share() const { return marking_frames ? double(within) / double(marking_frames) : 0; }
    double frame_share() const { return frames ? double(frames_within) / double(frames) : 0; }
    double trusted_share() const { return marking_frames ? double(trusted_within) / double(marking_frames) : 0; }
    double trusted_lane_share() const { return trusted ? double(trusted_on_any) / double(trusted) : 0; }
};

std::string percent(double share) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f %%", 100 * share);
    return text;
}

void print_table(std::FILE* file, const char* title, const std::map<std::string, Tally>& rows) {
    std::fprintf(file, "\n%-26s %8s %8s %9s %8s %8s %8s %8s %8s %9s\n", title, "marking", "within", "share",
                 "no_lane", "coarse", "off", "frames", "within", "share");
    for (const auto& [name, tally] : rows) {
        auto count = [&](Cause cause) {
            const auto found = tally.causes.find(cause);
            return found == tally.causes.end() ? 0L : found->second;
        };
        std::fprintf(file, "%-26s %8ld %8ld %9s %8ld %8ld %8ld %8ld %8ld %9s\n", name.c_str(), tally.marking_frames,
                     tally.within, percent(tally.share()).c_str(), count(Cause::no_lane), count(Cause::coarse),
                     count(Cause::refined_off), tally.frames, tally.frames_within,
                     percent(tally.frame_share()).c_str());
    }
}

void print_trust_table(std::FILE* file, const char* title, const std::map<std::string, Tally>& rows) {
    std::fprintf(file, "\n%-26s %8s %8s %8s %9s %9s %8s %8s %10s %9s %8s\n", title, "lanes", "trusted", "stray",
                 "stray_tr", "tr_10cm", "marking", "within", "tr_within", "tr_share", "cost");
    for (const auto& [name, tally] : rows)
        std::fprintf(file, "%-26s %8ld %8ld %8ld %9ld %9ld %8ld %8ld %10ld %9s %8ld\n", name.c_str(), tally.lanes,
                     tally.trusted, tally.stray, tally.stray_trusted, tally.trusted_on_any, tally.marking_frames,
                     tally.within, tally.trusted_within, percent(tally.trusted_share()).c_str(), tally.trust_cost);
}

std::string frame_band(int frame) {
    if (frame == 0)
        return "frame 0";
    if (frame == 1)
        return "frame 1";
    if (frame < 6)
        return "frames 2-5";
    return "frames 6+";
}

// Smallest CELL_SHIFT whose 16 cells cover the Z window up to the centre of the top
// region row, so a camera that sees only a few metres still spreads its band over many cells
int cell_shift_in_view(const ldw::Settings& settings) {
    int64_t far = settings.zmax;
    if (settings.h33 > 0)
        far = std::min<int64_t>(far, settings.h23 * (int64_t(1) << settings.e2) / settings.h33);
    const int64_t reach = far - settings.zmin;
    int shift = 0;
    while (shift < 15 && (reach >> shift) >= ldw::store_cells)
        ++shift;
    return shift;
}

double quantile(std::vector<double> values, double share) {
    if (values.empty())
        return 0;
    std::sort(values.begin(), values.end());
    const std::size_t index = std::min(values.size() - 1, static_cast<std::size_t>(std::ceil(share * values.size())) - 1);
    return values[index];
}

}  // namespace

int main(int argc, char** argv) {
    const Options options = parse_options(argc, argv);
    std::vector<Job> jobs;
    ldw::Tables tables;
    ldw::Settings base;

    // SETUP
    try {
        tables = ldw::Tables::load(options.tables);
        if (!options.settings_path.empty()) {
            const std::string text = read_text(options.settings_path);
            base = ldw::parse_settings(text, options.settings_path);
            const ldw::Settings reset;
            if (base.h11 || base.h12 || base.h13 || base.h21 || base.h22 || base.h23 || base.h31 || base.h32 ||
                base.h33 || base.e1 != reset.e1 || base.e2 != reset.e2 || base.stripe_base || base.stripe_slope)
                throw std::runtime_error(options.settings_path + ": the homography and STRIPE come from each scene");
        }

        const std::vector<std::string> files = options.cases.empty() ? options.scenes : case_files(options.cases);
        for (const std::string& path : files) {
            const scene::Sequence sequence = scene::load_sequence(path);
            if (sequence.kind != scene::Kind::road)
                continue;
            const int frames = options.frames ? std::min(options.frames, sequence.frames) : sequence.frames;
            scene::Renderer renderer(sequence);
            for (scene::CameraId camera : {scene::CameraId::front, scene::CameraId::rear}) {
                if (!renderer.has(camera) || (options.camera != "both" && options.camera != scene::camera_name(camera)))
                    continue;
                Job job;
                job.path = path;
                job.sequence = sequence;
                job.camera = camera;
                job.frames = frames;
                job.settings = base;
                const scene::HomographyRegs registers = scene::fit_registers(renderer.camera(camera));
                int* homography[9] = {&job.settings.h11, &job.settings.h12, &job.settings.h13,
                                      &job.settings.h21, &job.settings.h22, &job.settings.h23,
                                      &job.settings.h31, &job.settings.h32, &job.settings.h33};
                for (int i = 0; i < 9; ++i)
                    *homography[i] = registers.h[i];
                job.settings.e1 = registers.e1;
                job.settings.e2 = registers.e2;
                ldw::set_stripe_reach(job.settings);
                if (options.cells_in_view)
                    job.settings.cell_shift = cell_shift_in_view(job.settings);
                const std::string problems = ldw::settings_problems(job.settings);
                if (!problems.empty())
                    throw std::runtime_error(path + ": settings outside the specification: " + problems);
                jobs.push_back(std::move(job));
            }
        }
        if (jobs.empty())
            throw std::runtime_error("no road sequence to run");
    } catch (const std::exception& error) {
        std::fprintf(stderr, "accuracy: %s\n", error.what());
        return 2;
    }

    // RUN
    // Longest jobs start first to keep the threads busy to the end
    std::vector<std::size_t> order(jobs.size());
    for (std::size_t i = 0; i < order.size(); ++i)
        order[i] = i;
    std::stable_sort(order.begin(), order.end(),
                     [&](std::size_t left, std::size_t right) { return jobs[left].frames > jobs[right].frames; });

    const auto started = std::chrono::steady_clock::now();
    std::atomic<std::size_t> next{0};
    std::vector<std::thread> workers;
    const int thread_count = std::min<int>(options.threads, static_cast<int>(jobs.size()));
    for (int t = 0; t < thread_count; ++t) {
        workers.emplace_back([&]() {
            for (std::size_t i = next++; i < order.size(); i = next++)
                run_job(jobs[order[i]], tables, options.trust);
        });
    }
    for (std::thread& worker : workers)
        worker.join();
    const double wall_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

    bool failed_to_run = false;
    for (const Job& job : jobs) {
        if (!job.error.empty()) {
            std::fprintf(stderr, "accuracy: %s %s: %s\n", job.sequence.name.c_str(), scene::camera_name(job.camera),
                         job.error.c_str());
            failed_to_run = true;
        } else if (static_cast<int>(job.results.size()) != job.frames) {
            std::fprintf(stderr, "accuracy: %s %s: %zu of %d frames\n", job.sequence.name.c_str(),
                         scene::camera_name(job.camera), job.results.size(), job.frames);
            failed_to_run = true;
        }
    }
    if (failed_to_run)
        return 2;

    // MARKING AND LANE FILES
    const std::string markings_path = options.out + "/markings.csv";
    const std::string lanes_path = options.out + "/lanes.csv";
    const std::string summary_path = options.out + "/summary.txt";
    std::FILE* markings_file = std::fopen(markings_path.c_str(), "w");
    std::FILE* lanes_file = std::fopen(lanes_path.c_str(), "w");
    std::FILE* summary_file = std::fopen(summary_path.c_str(), "w");
    if (!markings_file || !lanes_file || !summary_file) {
        std::fprintf(stderr, "accuracy: cannot write into %s\n", options.out.c_str());
        return 2;
    }
    std::fprintf(markings_file, "sequence,road,camera,frame,marking,type,c0_true,lane,c0_fit,error_mm,matched,refined,"
                                "fit_points,band_near,band_far,cause,peak_votes,lead_votes,stage,trusted_error_mm\n");
    std::fprintf(lanes_file, "sequence,road,camera,frame,lane,status,votes,lead_votes,b,k,o,matched,refined,fit_points,c0,c1,c2,"
                            "trusted,marking_mm,any_marking_mm\n");

    Tally total, judged;
    const auto is_judged = [&](const std::string& road) {
        return options.judged.empty() || std::find(options.judged.begin(), options.judged.end(), road) != options.judged.end();
    };
    std::map<std::string, Tally> by_road, by_camera, by_frame, by_sequence;
    std::map<Stage, std::map<Cause, long>> stages;
    std::vector<double> errors, points;
    double render_seconds = 0, model_seconds = 0;
    long frames_run = 0, spurious = 0, on_hidden = 0, hidden = 0, lanes = 0;
    for (const Job& job : jobs) {
        const std::string camera = scene::camera_name(job.camera);
        render_seconds += job.render_seconds;
        model_seconds += job.model_seconds;
        for (const FrameResult& frame : job.results) {
            ++frames_run;
            points.push_back(frame.points);
            spurious += frame.spurious;
            on_hidden += frame.on_hidden;
            lanes += static_cast<long>(frame.lanes.size());
            hidden += frame.hidden;
            total.add(frame);
            if (is_judged(job.sequence.road))
                judged.add(frame);
            by_road[job.sequence.road].add(frame);
            by_camera[camera].add(frame);
            by_frame[frame_band(frame.frame)].add(frame);
            by_sequence[job.sequence.name + " " + camera].add(frame);
            for (const MarkingResult& marking : frame.markings) {
                errors.push_back(marking.error);
                std::fprintf(markings_file, "%s,%s,%s,%d,%d,%s,%.4f,%d,%.4f,%.1f,%d,%d,%d,%.1f,%.1f,%s,%u,%u,%s,%.1f\n",
                             job.sequence.name.c_str(), job.sequence.road.c_str(), camera.c_str(), frame.frame,
                             marking.marking, marking.type, marking.c0_true, marking.lane,
                             marking.lane >= 0 ? marking.c0_fit : 0.0,
                             marking.lane >= 0 ? 1000 * marking.error : -1.0, marking.matched, marking.refined,
                             marking.fit_points, marking.band_near, marking.band_far, cause_name(marking.cause), marking.peak_votes, frame.lead_votes,
                             stage_name(marking.stage),
                             std::isfinite(marking.trusted_error) ? 1000 * marking.trusted_error : -1.0);
                if (marking.cause != Cause::pass)
                    ++stages[marking.stage][marking.cause];
            }
            for (std::size_t i = 0; i < frame.lanes.size(); ++i) {
                const PublishedLane& lane = frame.lanes[i];
                std::fprintf(lanes_file, "%s,%s,%s,%d,%zu,0x%08x,%u,%u,%d,%d,%d,%d,%d,%d,%d,%d,%d,%d,%.1f,%.1f\n",
                             job.sequence.name.c_str(), job.sequence.road.c_str(), camera.c_str(), frame.frame, i,
                             lane.status, lane.votes, frame.lead_votes, lane.peak.heading, lane.peak.curvature,
                             lane.peak.offset, lane.matched, lane.refined, lane.fit_points, lane.coefficients.c0,
                             lane.coefficients.c1, lane.coefficients.c2, lane.trusted,
                             std::isfinite(lane.marking_distance) ? 1000 * lane.marking_distance : -1.0,
                             std::isfinite(lane.any_distance) ? 1000 * lane.any_distance : -1.0);
            }
        }
    }
    std::fclose(markings_file);
    std::fclose(lanes_file);

    // SUMMARY
    const bool enough = judged.marking_frames >= options.min_marking_frames;
    const bool met = enough && judged.share() >= options.bar;
    std::string judged_roads;
    for (const std::string& road : options.judged)
        judged_roads += (judged_roads.empty() ? "" : ",") + road;
    if (judged_roads.empty())
        judged_roads = "every road";
    std::vector<double> finite;
    for (double error : errors)
        if (std::isfinite(error))
            finite.push_back(error);
    const ldw::Settings& shown = jobs.front().settings;

    std::FILE* file = summary_file;
    std::fprintf(file, "commit %s\n", options.commit.c_str());
    std::fprintf(file, "settings peak_threshold %d band_half %d match_dist %d fit_passes %d weight_shift %d "
                       "fit_min_points %d mag_min %d luma_min %d zmin %d zmax %d\n",
                 shown.peak_threshold, shown.band_half, shown.match_dist, shown.fit_passes, shown.weight_shift,
                 shown.fit_min_points, shown.mag_min, shown.luma_min, shown.zmin, shown.zmax);
    std::string shifts;
    for (const Job& job : jobs)
        shifts += " " + job.sequence.name + "." + scene::camera_name(job.camera) + "=" +
                  std::to_string(job.settings.cell_shift);
    std::fprintf(file, "cell_shift%s%s\n", options.cells_in_view ? " in view:" : ":", shifts.c_str());
    std::fprintf(file, "%zu camera sequences, %ld frames, %ld hidden markings\n", jobs.size(), frames_run, hidden);
    std::fprintf(file, "%ld lanes published, %ld near a hidden marking only, %ld not the nearest lane of a marking "
                       "within %.2f m\n",
                 lanes, on_hidden, spurious, near_limit);
    std::fprintf(file, "points per frame: median %.0f, largest %.0f, %ld frames above 57,600\n", quantile(points, 0.5),
                 points.empty() ? 0.0 : *std::max_element(points.begin(), points.end()),
                 static_cast<long>(std::count_if(points.begin(), points.end(), [](double count) { return count > 57600; })));
    std::fprintf(file, "time %.1f s wall on %d threads, render %.1f s, model %.1f s (%.1f ms a frame)\n",
                 wall_seconds, thread_count, render_seconds, model_seconds, 1000 * model_seconds / frames_run);
    std::fprintf(file, "error at 10 m, mm: median %.1f, 90 %% %.1f, 95 %% %.1f, 99 %% %.1f, largest %.1f "
                       "(%zu markings with no lane)\n",
                 1000 * quantile(finite, 0.5), 1000 * quantile(finite, 0.9), 1000 * quantile(finite, 0.95),
                 1000 * quantile(finite, 0.99), finite.empty() ? 0.0 : 1000 * *std::max_element(finite.begin(), finite.end()),
                 errors.size() - finite.size());
    std::fprintf(file, "every road: marking frames within %.2f m %ld of %ld, %s, frames with every visible marking "
                       "within %.2f m %ld of %ld, %s\n",
                 pass_limit, total.within, total.marking_frames, percent(total.share()).c_str(), pass_limit,
                 total.frames_within, total.frames, percent(total.frame_share()).c_str());
    std::fprintf(file, "judged on %s: marking frames within %.2f m %ld of %ld, %s, frames with every visible "
                       "marking within %.2f m %ld of %ld, %s\n",
                 judged_roads.c_str(), pass_limit, judged.within, judged.marking_frames,
                 percent(judged.share()).c_str(), pass_limit, judged.frames_within, judged.frames,
                 percent(judged.frame_share()).c_str());
    std::fprintf(file, "bar %s of judged marking frames, at least %d of them: %s\n", percent(options.bar).c_str(),
                 options.min_marking_frames, met ? "met" : enough ? "MISSED" : "TOO FEW MARKING FRAMES");
    std::fprintf(file, "stray lanes (farther than %.2f m from every marking), every road: %ld of %ld lanes, %ld of %ld "
                       "trusted lanes\n",
                 near_limit, total.stray, total.lanes, total.stray_trusted, total.trusted);
    std::fprintf(file, "trust rule %s, judged roads: marking frames with a trusted lane within %.2f m %ld of %ld, %s, "
                       "%ld lost to the rule\n",
                 trust_text(options.trust).c_str(), pass_limit, judged.trusted_within, judged.marking_frames,
                 percent(judged.trusted_share()).c_str(), judged.trust_cost);
    std::fprintf(file, "trust rule %s, every road: trusted lanes within %.2f m of a marking %ld of %ld, %s, "
                       "of a visible marking %ld\n\n",
                 trust_text(options.trust).c_str(), pass_limit, total.trusted_on_any, total.trusted,
                 percent(total.trusted_lane_share()).c_str(), total.trusted_on_marking);
    print_table(file, "road", by_road);
    print_table(file, "camera", by_camera);
    print_table(file, "frame in sequence", by_frame);
    print_table(file, "sequence", by_sequence);
    print_trust_table(file, "trust by road", by_road);
    print_trust_table(file, "trust by camera", by_camera);

    std::fprintf(file, "\n%-26s %8s %8s %8s\n", "failures by peak stage", "no_lane", "coarse", "off");
    for (Stage stage : {Stage::candidate, Stage::no_peak, Stage::weak, Stage::merged, Stage::crowded}) {
        std::map<Cause, long>& row = stages[stage];
        std::fprintf(file, "%-26s %8ld %8ld %8ld\n", stage_name(stage), row[Cause::no_lane], row[Cause::coarse],
                     row[Cause::refined_off]);
    }
    std::fclose(summary_file);

    const std::string summary = read_text(summary_path);
    std::fputs(summary.c_str(), stdout);
    return met ? 0 : 1;
}
