#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <optional>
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
    bool foot = true;        // STATUS bit 31 clear
};

struct Options {
    std::vector<std::string> scenes;
    std::string cases;
    std::string camera = "both";
    std::string settings_path;
    std::string tables;
    std::string out;
    std::string commit = "unknown";
    std::string diagnose;             // folder for the per-lane and per-marking feature files
    std::vector<std::string> judged;  // road labels the bar is judged on, empty for all
    bool cells_in_view = false;
    bool stripe_all = false;          // STRIPE_ALL set in every camera's settings
    double stripe_width = 0.3;        // metres of road the stripe reach covers
    int foot_radius = -1;             // FOOT_RADIUS of every camera, -1 keeps the settings file's
    int frames = 0;                   // 0 runs every frame of a sequence
    int threads = 1;
    double bar = 0.95;
    double stray_bar = 1.0;           // largest share of trusted lanes on judged roads that may be stray
    int min_marking_frames = 400;
    TrustRule trust;
};

[[noreturn]] void usage() {
    std::fprintf(stderr,
                 "usage: accuracy (--cases DIR | --scene FILE ...) --out DIR [--camera front|rear|both]\n"
                 "                [--frames N] [--threads N] [--settings FILE] [--tables DIR]\n"
                 "                [--bar SHARE] [--stray-bar SHARE] [--min-marking-frames N] [--judge ROAD,ROAD,...]\n"
                 "                [--cells-in-view] [--stripe-all] [--stripe-width METRES] [--commit TEXT]\n"
                 "                [--foot-radius N] [--trust RULE,RULE,...] [--diagnose DIR]\n"
                 "rules: any, matched, refined, foot, points=N, votes=N, ratio=K (default matched,refined,foot)\n");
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
        else if (arg == "--diagnose")
            options.diagnose = value();
        else if (arg == "--frames")
            options.frames = to_int(value());
        else if (arg == "--threads")
            options.threads = to_int(value());
        else if (arg == "--bar")
            options.bar = to_double(value());
        else if (arg == "--stray-bar")
            options.stray_bar = to_double(value());
        else if (arg == "--min-marking-frames")
            options.min_marking_frames = to_int(value());
        else if (arg == "--judge") {
            std::istringstream list(value());
            std::string road;
            while (std::getline(list, road, ','))
                if (!road.empty())
                    options.judged.push_back(road);
        } else if (arg == "--trust") {
            options.trust = TrustRule{false, false, 0, 0, 0, false};
            std::istringstream list(value());
            std::string rule;
            while (std::getline(list, rule, ',')) {
                const std::size_t equals = rule.find('=');
                const std::string key = rule.substr(0, equals);
                if (equals == std::string::npos && key == "matched")
                    options.trust.matched = true;
                else if (equals == std::string::npos && key == "refined")
                    options.trust.refined = true;
                else if (equals == std::string::npos && key == "foot")
                    options.trust.foot = true;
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
        else if (arg == "--stripe-all")
            options.stripe_all = true;
        else if (arg == "--stripe-width")
            options.stripe_width = to_double(value());
        else if (arg == "--foot-radius") {
            options.foot_radius = to_int(value());
            if (options.foot_radius < 0 || options.foot_radius > 15)
                usage();
        } else
            usage();
    }
    if (options.out.empty() || (options.cases.empty() == options.scenes.empty()) || options.frames < 0 ||
        options.trust.min_points < 0 || options.trust.min_votes < 0 || options.trust.vote_ratio < 0 ||
        options.threads < 1 || options.threads > 64 || options.bar <= 0 || options.bar > 1 || options.stray_bar < 0 || options.stray_bar > 1 ||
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
    if (rule.foot)
        add("foot clear");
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
    std::string lane_rows, marking_rows;   // feature files, --diagnose only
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
    return (!rule.matched || lane.matched) && (!rule.refined || lane.refined) && (!rule.foot || !lane.foot) &&
           lane.fit_points >= rule.min_points &&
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

// DIAGNOSIS

// Features the renderer adds to a road. Each mask holds the pixels whose luma changes
// when that feature alone is left out of the sequence.
const char* const feature_names[] = {"streak", "puddle", "shadow", "truck"};
constexpr int feature_count = 4;

struct FeatureMasks {
    std::array<std::vector<uint8_t>, feature_count> masks;   // empty when the road has no such feature
};

std::array<std::optional<scene::Sequence>, feature_count> feature_variants(const scene::Sequence& sequence) {
    std::array<std::optional<scene::Sequence>, feature_count> variants;
    if (sequence.wet_streaks > 0) {
        variants[0] = sequence;
        variants[0]->wet_streaks = 0;
    }
    if (sequence.puddles > 0) {
        variants[1] = sequence;
        variants[1]->puddles = 0;
    }
    if (sequence.tree_shadows > 0 || !sequence.bridges.empty()) {
        variants[2] = sequence;
        variants[2]->tree_shadows = 0;
        variants[2]->bridges.clear();
    }
    if (!sequence.trucks.empty()) {
        variants[3] = sequence;
        variants[3]->trucks.clear();
    }
    return variants;
}

// Luma steps of 3 or less come from the adaptive sampling, not from the feature
std::vector<uint8_t> difference_mask(const scene::Image& image, const scene::Image& without) {
    std::vector<uint8_t> mask(image.size(), 0);
    for (std::size_t i = 0; i < image.size(); ++i)
        mask[i] = std::abs(int(image[i] >> 8) - int(without[i] >> 8)) > 3;
    return mask;
}

struct Overlap {
    double share = -1;     // samples with the feature within 0.25 m, -1 with no feature or no sample in view
    double nearest = -1;   // metres, -1 when no sample has the feature within 0.6 m
    double width = -1;     // metres, median across the road of the feature at those samples
};

// Samples the curve every 0.5 m from 5 m to 30 m and looks up to 0.6 m either side for a feature pixel
Overlap curve_overlap(const std::vector<uint8_t>& mask, const scene::Camera& camera,
                      const std::function<double(double)>& curve) {
    Overlap overlap;
    if (mask.empty())
        return overlap;
    const auto pixel = [&](double X, double Z, int* index) {
        double x = 0, y = 0;
        if (!scene::project(camera, X, Z, &x, &y))
            return false;
        const long u = std::lround(x + scene::kWidth / 2), v = std::lround(y + scene::kRegionTop);
        if (u < 0 || u >= scene::kWidth || v < scene::kRegionTop || v >= scene::kHeight)
            return false;
        *index = static_cast<int>(v * scene::kWidth + u);
        return true;
    };
    int in_view = 0, hits = 0;
    double nearest = INFINITY;
    std::vector<double> widths;
    for (int step = 0; step <= 50; ++step) {
        const double Z = 5 + 0.5 * step;
        const double X = curve(Z);
        int index = 0;
        if (!pixel(X, Z, &index))
            continue;
        ++in_view;
        double best = INFINITY;
        int best_side = 0;
        for (int side = -12; side <= 12; ++side) {
            if (pixel(X + 0.05 * side, Z, &index) && mask[index] && 0.05 * std::abs(side) < best) {
                best = 0.05 * std::abs(side);
                best_side = side;
            }
        }
        nearest = std::min(nearest, best);
        if (best > 0.25)
            continue;
        ++hits;

        // Run of feature pixels through the nearest hit, in 2.5 cm steps up to 1.5 m each way
        int left = 0, right = 0;
        while (left < 60 && pixel(X + 0.05 * best_side - 0.025 * (left + 1), Z, &index) && mask[index])
            ++left;
        while (right < 60 && pixel(X + 0.05 * best_side + 0.025 * (right + 1), Z, &index) && mask[index])
            ++right;
        widths.push_back(0.025 * (left + right + 1));
    }
    if (in_view)
        overlap.share = double(hits) / in_view;
    if (!widths.empty()) {
        std::nth_element(widths.begin(), widths.begin() + widths.size() / 2, widths.end());
        overlap.width = widths[widths.size() / 2];
    }
    if (std::isfinite(nearest))
        overlap.nearest = nearest;
    return overlap;
}

double lane_x(const ldw::Coefficients& lane, double Z) {
    const double z = Z - 10;
    return (lane.c0 * 0x1p-9) + (lane.c1 * 0x1p-16) * z + (lane.c2 * 0x1p-24) * z * z;
}

std::string overlap_columns(const FeatureMasks& features, const scene::Camera& camera,
                            const std::function<double(double)>& curve) {
    std::string text;
    char field[64];
    for (int f = 0; f < feature_count; ++f) {
        const Overlap overlap = curve_overlap(features.masks[f], camera, curve);
        std::snprintf(field, sizeof field, ",%.2f,%.2f,%.3f", overlap.share, overlap.nearest, overlap.width);
        text += field;
    }
    return text;
}

std::string overlap_header() {
    std::string text;
    for (const char* name : feature_names)
        text += std::string(",") + name + "_share," + name + "_nearest," + name + "_width";
    return text;
}

const char* lane_feature_header() {
    static const std::string header =
        "sequence,road,camera,frame,lane,matched,refined,slot,votes,lead_votes,b,k,o,fit_points,c0,c1,c2,trusted,"
        "marking,marking_type,marking_visible,marking_mm,road_x,prev_c0,passes,failure,s0,band_points,band_cells,"
        "band_near,band_far,inliers,inlier_cells,inlier_near,inlier_far,touch_marking,touch_share,touch_near,touch_far,"
        "edge_mm" + overlap_header() + "\n";
    return header.c_str();
}

const char* marking_feature_header() {
    static const std::string header =
        "sequence,road,camera,frame,marking,type,c0_true,best_o,best_votes,listed" + overlap_header() + "\n";
    return header.c_str();
}

const char* failure_name(ldw::PassFailure failure) {
    switch (failure) {
    case ldw::PassFailure::none: return "none";
    case ldw::PassFailure::few_points: return "few_points";
    case ldw::PassFailure::singular: return "singular";
    case ldw::PassFailure::coefficient_range: return "range";
    case ldw::PassFailure::far_points: return "far_points";
    case ldw::PassFailure::curvature: return "curvature";
    }
    return "?";
}

void diagnose_frame(Job& job, int frame, const ldw::FrameRecord& record, const scene::FrameTruth& truth,
                    const FrameResult& result, const FeatureMasks& features, const scene::Camera& camera) {
    const std::string head = job.sequence.name + "," + job.sequence.road + "," + scene::camera_name(job.camera) + "," +
                             std::to_string(frame);
    const ldw::Settings& settings = job.settings;
    char text[512];

    // Lateral position across the road from marking 0, the same for both cameras
    double origin = NAN;
    for (const scene::MarkingTruth& marking : truth.markings)
        if (marking.id == 0)
            origin = marking.c0;
    const double across = job.camera == scene::CameraId::front ? 1 : -1;

    // LANES
    for (std::size_t i = 0; i < result.lanes.size(); ++i) {
        const PublishedLane& lane = result.lanes[i];
        const ldw::LaneResult& source = record.lanes[i];
        const double c0 = lane.coefficients.c0 * metres_per_unit;
        const scene::MarkingTruth* nearest = nullptr;
        for (const scene::MarkingTruth& marking : truth.markings)
            if (!nearest || std::fabs(c0 - marking.c0) < std::fabs(c0 - nearest->c0))
                nearest = &marking;

        int passes = 0;
        ldw::PassFailure failure = ldw::PassFailure::none;
        int64_t s0 = 0;
        if (source.matched) {
            for (const ldw::FitPass& pass : record.fits[i].passes) {
                if (pass.failure == ldw::PassFailure::none) {
                    ++passes;
                    s0 = pass.s[0];
                } else
                    failure = pass.failure;
            }
        }

        // Band of the matched slot, against the published coefficients. A residual of 252 units
        // is where the weight table reaches zero at the reset WEIGHT_SHIFT.
        int band_points = 0, inliers = 0;
        std::array<int, ldw::store_cells> cells{}, inlier_cells{};
        int inlier_low = INT32_MAX, inlier_high = INT32_MIN;
        if (source.matched) {
            for (const ldw::BandPoint& point : record.bands[source.slot]) {
                ++band_points;
                const int cell = ldw::store_cell(int64_t(point.z) * 64, settings.zmin, settings.cell_shift);
                ++cells[cell];
                if (std::llabs(point.x - ldw::lane_value(lane.coefficients, point.z)) < 252) {
                    ++inliers;
                    ++inlier_cells[cell];
                    inlier_low = std::min(inlier_low, point.z);
                    inlier_high = std::max(inlier_high, point.z);
                }
            }
        }
        const auto occupied = [](const std::array<int, ldw::store_cells>& counts) {
            return static_cast<int>(std::count_if(counts.begin(), counts.end(), [](int count) { return count > 0; }));
        };

        std::snprintf(text, sizeof text,
                      "%s,%zu,%d,%d,%d,%u,%u,%d,%d,%d,%d,%d,%d,%d,%d,%d,%s,%d,%.1f,%.4f,%d,%d,%s,%lld,%d,%d,%.1f,%.1f,"
                      "%d,%d,%.1f,%.1f",
                      head.c_str(), i, source.matched, source.refined, source.matched ? source.slot : -1, lane.votes,
                      result.lead_votes, lane.peak.heading, lane.peak.curvature, lane.peak.offset, lane.fit_points,
                      lane.coefficients.c0, lane.coefficients.c1, lane.coefficients.c2, lane.trusted,
                      nearest ? nearest->id : -1, nearest ? paint_name(nearest->type) : "none",
                      nearest ? int(nearest->visible) : 0, nearest ? 1000 * std::fabs(c0 - nearest->c0) : -1.0,
                      std::isfinite(origin) ? across * (c0 - origin) : 0.0,
                      source.matched ? record.lanes_before[source.slot].coefficients.c0 : 0, passes,
                      failure_name(failure), static_cast<long long>(s0), band_points, occupied(cells),
                      band_points ? lane.band_near : 0.0, band_points ? lane.band_far : 0.0, inliers,
                      occupied(inlier_cells), inliers ? 10 + inlier_low / 8.0 : 0.0,
                      inliers ? 10 + inlier_high / 8.0 : 0.0);
        job.lane_rows += text;

        // Marking that the lane runs along for most of its length in view, within 0.25 m
        const scene::MarkingTruth* touched = nullptr;
        int in_view = 0, touch_best = 0;
        double touch_near = 0, touch_far = 0;
        for (const scene::MarkingTruth& marking : truth.markings) {
            int count = 0;
            double near = INFINITY, far = -INFINITY;
            in_view = 0;
            for (int step = 0; step <= 50; ++step) {
                const double Z = 5 + 0.5 * step;
                double x = 0, y = 0;
                if (!scene::project(camera, lane_x(lane.coefficients, Z), Z, &x, &y) || y < 0 ||
                    y >= scene::kRegionRows || std::fabs(x) > scene::kWidth / 2)
                    continue;
                ++in_view;
                if (std::fabs(lane_x(lane.coefficients, Z) - marking.x_at(Z)) <= 0.25) {
                    ++count;
                    near = std::min(near, Z);
                    far = std::max(far, Z);
                }
            }
            if (count > touch_best) {
                touch_best = count;
                touched = &marking;
                touch_near = near;
                touch_far = far;
            }
        }

        // Road edges at the shoulder width beyond the outer markings
        double edge = INFINITY;
        for (const scene::MarkingTruth& marking : truth.markings) {
            if (marking.id == 0)
                edge = std::min(edge, std::fabs(c0 - (marking.c0 - across * job.sequence.shoulder)));
            if (marking.id + 1 == static_cast<int>(job.sequence.markings.size()))
                edge = std::min(edge, std::fabs(c0 - (marking.c0 + across * job.sequence.shoulder)));
        }
        std::snprintf(text, sizeof text, ",%d,%.2f,%.1f,%.1f,%.1f", touched ? touched->id : -1,
                      in_view ? double(touch_best) / in_view : 0.0, touch_near, touch_far,
                      std::isfinite(edge) ? 1000 * edge : -1.0);
        job.lane_rows += text;
        job.lane_rows += overlap_columns(features, camera,
                                         [&](double Z) { return lane_x(lane.coefficients, Z); }) + "\n";
    }

    // MARKINGS
    std::vector<ldw::Peak> listed;
    for (const ldw::Peak& peak : record.peaks.peaks)
        ldw::insert_candidate(listed, peak);
    for (const scene::MarkingTruth& marking : truth.markings) {
        if (!marking.visible)
            continue;
        const auto near_truth = [&](const ldw::Peak& peak) {
            return std::fabs(((peak.offset - 32) * 128 + 64) * metres_per_unit - marking.c0) <= peak_limit;
        };
        const ldw::Peak* best = nullptr;
        for (const ldw::Peak& peak : record.peaks.peaks)
            if (near_truth(peak) && (!best || peak.votes > best->votes))
                best = &peak;
        std::snprintf(text, sizeof text, "%s,%d,%s,%.4f,%d,%u,%d", head.c_str(), marking.id, paint_name(marking.type),
                      marking.c0, best ? best->offset : -1, best ? best->votes : 0u,
                      int(std::any_of(listed.begin(), listed.end(), near_truth)));
        job.marking_rows += text;
        job.marking_rows += overlap_columns(features, camera, [&](double Z) { return marking.x_at(Z); }) + "\n";
    }
}

void run_job(Job& job, const ldw::Tables& tables, const TrustRule& trust, bool diagnose) {
    using clock = std::chrono::steady_clock;
    try {
        scene::Renderer renderer(job.sequence);
        ldw::Channel channel(tables, job.settings);
        channel.core().set_record_options({false, false});
        scene::Image image;
        std::array<std::unique_ptr<scene::Renderer>, feature_count> variants;
        if (diagnose) {
            const auto sequences = feature_variants(job.sequence);
            for (int f = 0; f < feature_count; ++f)
                if (sequences[f])
                    variants[f] = std::make_unique<scene::Renderer>(*sequences[f]);
        }
        for (int frame = 0; frame < job.frames; ++frame) {
            scene::FrameTruth truth;
            const auto start = clock::now();
            renderer.render(frame, job.camera, &image, &truth);
            const auto rendered = clock::now();
            const ldw::FrameRecord record = channel.process(image);
            job.results.push_back(score_frame(frame, record, truth, trust));
            job.render_seconds += std::chrono::duration<double>(rendered - start).count();
            job.model_seconds += std::chrono::duration<double>(clock::now() - rendered).count();
            if (diagnose) {
                FeatureMasks features;
                scene::Image without;
                for (int f = 0; f < feature_count; ++f) {
                    if (!variants[f])
                        continue;
                    variants[f]->render(frame, job.camera, &without, nullptr);
                    features.masks[f] = difference_mask(image, without);
                }
                diagnose_frame(job, frame, record, truth, job.results.back(), features, renderer.camera(job.camera));
            }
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
                ldw::set_stripe_reach(job.settings, options.stripe_width);
                job.settings.stripe_all = options.stripe_all ? 1 : 0;
                if (options.foot_radius >= 0)
                    job.settings.foot_radius = options.foot_radius;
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
                run_job(jobs[order[i]], tables, options.trust, !options.diagnose.empty());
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
    std::map<std::string, Tally> lane_change = {{"every road", {}}, {"judged roads", {}}, {"wet roads", {}}};
    Tally wet;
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
            if (job.sequence.road == "wet")
                wet.add(frame);
            if (scene::changing_lane(job.sequence, frame.frame)) {
                lane_change["every road"].add(frame);
                if (is_judged(job.sequence.road))
                    lane_change["judged roads"].add(frame);
                if (job.sequence.road == "wet")
                    lane_change["wet roads"].add(frame);
            }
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

    // FEATURE FILES
    if (!options.diagnose.empty()) {
        const std::string lane_path = options.diagnose + "/lane_features.csv";
        const std::string marking_path = options.diagnose + "/marking_features.csv";
        std::FILE* lane_features = std::fopen(lane_path.c_str(), "w");
        std::FILE* marking_features = std::fopen(marking_path.c_str(), "w");
        if (!lane_features || !marking_features) {
            std::fprintf(stderr, "accuracy: cannot write into %s\n", options.diagnose.c_str());
            return 2;
        }
        std::fputs(lane_feature_header(), lane_features);
        std::fputs(marking_feature_header(), marking_features);
        for (const Job& job : jobs) {
            std::fputs(job.lane_rows.c_str(), lane_features);
            std::fputs(job.marking_rows.c_str(), marking_features);
        }
        if (std::fclose(lane_features) != 0 || std::fclose(marking_features) != 0) {
            std::fprintf(stderr, "accuracy: cannot write into %s\n", options.diagnose.c_str());
            return 2;
        }
    }

    // SUMMARY
    const bool enough = judged.marking_frames >= options.min_marking_frames;
    const double stray_share = judged.trusted ? double(judged.stray_trusted) / double(judged.trusted) : 0;
    const bool met = enough && judged.share() >= options.bar && judged.trusted_share() >= options.bar &&
                     stray_share <= options.stray_bar;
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
                       "fit_min_points %d mag_min %d luma_min %d zmin %d zmax %d foot_radius %d\n",
                 shown.peak_threshold, shown.band_half, shown.match_dist, shown.fit_passes, shown.weight_shift,
                 shown.fit_min_points, shown.mag_min, shown.luma_min, shown.zmin, shown.zmax, shown.foot_radius);
    std::string shifts;
    for (const Job& job : jobs)
        shifts += " " + job.sequence.name + "." + scene::camera_name(job.camera) + "=" +
                  std::to_string(job.settings.cell_shift);
    std::fprintf(file, "cell_shift%s%s\n", options.cells_in_view ? " in view:" : ":", shifts.c_str());
    std::fprintf(file, "stripe reach %.3f m, STRIPE_ALL %d\n", options.stripe_width, options.stripe_all ? 1 : 0);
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
    std::fprintf(file, "judged roads: trusted lanes farther than %.2f m from every marking %ld of %ld, %s\n", near_limit,
                 judged.stray_trusted, judged.trusted, percent(stray_share).c_str());
    std::fprintf(file, "bar %s of judged marking frames within %.2f m by any lane and by a trusted lane, at most %s of "
                       "judged trusted lanes stray, at least %d marking frames: %s\n",
                 percent(options.bar).c_str(), pass_limit, percent(options.stray_bar).c_str(), options.min_marking_frames,
                 met ? "met" : enough ? "MISSED" : "TOO FEW MARKING FRAMES");
    std::fprintf(file, "stray lanes (farther than %.2f m from every marking), every road: %ld of %ld lanes, %ld of %ld "
                       "trusted lanes\n",
                 near_limit, total.stray, total.lanes, total.stray_trusted, total.trusted);
    std::fprintf(file, "trust rule %s, judged roads: marking frames with a trusted lane within %.2f m %ld of %ld, %s, "
                       "%ld lost to the rule\n",
                 trust_text(options.trust).c_str(), pass_limit, judged.trusted_within, judged.marking_frames,
                 percent(judged.trusted_share()).c_str(), judged.trust_cost);
    std::fprintf(file, "trust rule %s, every road: trusted lanes within %.2f m of a marking %ld of %ld, %s, "
                       "of a visible marking %ld\n",
                 trust_text(options.trust).c_str(), pass_limit, total.trusted_on_any, total.trusted,
                 percent(total.trusted_lane_share()).c_str(), total.trusted_on_marking);
    std::fprintf(file, "wet roads: marking frames with a trusted lane within %.2f m %ld of %ld, %s, trusted lanes farther "
                       "than %.2f m from every marking %ld of %ld, %s\n",
                 pass_limit, wet.trusted_within, wet.marking_frames, percent(wet.trusted_share()).c_str(), near_limit,
                 wet.stray_trusted, wet.trusted, percent(wet.trusted ? double(wet.stray_trusted) / double(wet.trusted) : 0).c_str());
    const Tally& changing = lane_change["every road"];
    std::fprintf(file, "lane change under way, every road: marking frames with a trusted lane within %.2f m %ld of %ld, %s, "
                       "trusted lanes farther than %.2f m from every marking %ld of %ld\n\n",
                 pass_limit, changing.trusted_within, changing.marking_frames, percent(changing.trusted_share()).c_str(),
                 near_limit, changing.stray_trusted, changing.trusted);
    print_table(file, "road", by_road);
    print_table(file, "camera", by_camera);
    print_table(file, "frame in sequence", by_frame);
    print_table(file, "sequence", by_sequence);
    print_trust_table(file, "trust by road", by_road);
    print_trust_table(file, "trust by camera", by_camera);
    print_table(file, "lane change", lane_change);
    print_trust_table(file, "trust in lane change", lane_change);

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
