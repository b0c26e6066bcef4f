#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "ldw/ldw.hpp"
#include "scene.hpp"

namespace {

constexpr double metres_per_unit = 1.0 / 512;
constexpr double near_limit = 0.50;   // metres, as in the accuracy run

struct ChannelOptions {
    double stripe_width = 0.225;
    int foot_radius = 0;
};

struct Options {
    std::string scene;
    scene::CameraId camera = scene::CameraId::rear;
    ChannelOptions channel;
    bool counterfactual = false;
};

[[noreturn]] void usage() {
    std::fprintf(stderr, "usage: stray_sources --scene FILE --camera front|rear [--stripe-width METRES] [--foot-radius N]\n"
                         "                     [--counterfactual]\n");
    std::exit(2);
}

Options parse_options(int argc, char** argv) {
    Options options;
    bool camera_given = false;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (arg == "--scene")
            options.scene = value();
        else if (arg == "--camera") {
            const std::string camera = value();
            if (camera != "front" && camera != "rear")
                usage();
            options.camera = camera == "front" ? scene::CameraId::front : scene::CameraId::rear;
            camera_given = true;
        } else if (arg == "--stripe-width") {
            char* end = nullptr;
            const std::string text = value();
            options.channel.stripe_width = std::strtod(text.c_str(), &end);
            if (end == text.c_str() || *end || !(options.channel.stripe_width > 0))
                usage();
        } else if (arg == "--foot-radius") {
            char* end = nullptr;
            const std::string text = value();
            options.channel.foot_radius = static_cast<int>(std::strtol(text.c_str(), &end, 10));
            if (end == text.c_str() || *end || options.channel.foot_radius < 0 || options.channel.foot_radius > 15)
                usage();
        } else if (arg == "--counterfactual")
            options.counterfactual = true;
        else
            usage();
    }
    if (options.scene.empty() || !camera_given)
        usage();
    return options;
}

// The accuracy run's settings: registers from the pose, STRIPE_ALL, CELL_SHIFT in view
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

ldw::Settings camera_settings(const scene::Camera& camera, const ChannelOptions& channel_options) {
    ldw::Settings settings;
    const scene::HomographyRegs registers = scene::fit_registers(camera);
    int* homography[9] = {&settings.h11, &settings.h12, &settings.h13, &settings.h21, &settings.h22,
                          &settings.h23, &settings.h31, &settings.h32, &settings.h33};
    for (int i = 0; i < 9; ++i)
        *homography[i] = registers.h[i];
    settings.e1 = registers.e1;
    settings.e2 = registers.e2;
    ldw::set_stripe_reach(settings, channel_options.stripe_width);
    settings.stripe_all = 1;
    settings.cell_shift = cell_shift_in_view(settings);
    settings.foot_radius = channel_options.foot_radius;
    return settings;
}

double nearest_marking(const scene::FrameTruth& truth, double c0) {
    double nearest = INFINITY;
    for (const scene::MarkingTruth& marking : truth.markings)
        nearest = std::min(nearest, std::fabs(c0 - marking.c0));
    return nearest;
}

bool stray_trusted(const ldw::LaneResult& lane, const scene::FrameTruth& truth) {
    return lane.valid && lane.matched && lane.refined && !lane.foot &&
           nearest_marking(truth, lane.coefficients.c0 * metres_per_unit) > near_limit;
}

const char* light_name(scene::LightKind kind) {
    switch (kind) {
    case scene::LightKind::tail: return "tail";
    case scene::LightKind::head: return "head";
    case scene::LightKind::lamp: return "lamp";
    }
    return "?";
}

// Disc radius of each light kind, as the renderer draws it
double light_radius(scene::LightKind kind) {
    switch (kind) {
    case scene::LightKind::tail: return 0.07;
    case scene::LightKind::head: return 0.09;
    case scene::LightKind::lamp: return 0.20;
    }
    return 0;
}

// COUNTERFACTUAL RUNS

void count_strays(const std::string& name, const scene::Sequence& sequence, scene::CameraId id,
                  const ldw::Tables& tables, const ChannelOptions& channel_options) {
    scene::Renderer renderer(sequence);
    const ldw::Settings settings = camera_settings(renderer.camera(id), channel_options);
    ldw::Channel channel(tables, settings);
    channel.core().set_record_options({false, false});
    int lanes = 0, trusted = 0, strays = 0;
    scene::Image image;
    for (int frame = 0; frame < sequence.frames; ++frame) {
        scene::FrameTruth truth;
        renderer.render(frame, id, &image, &truth);
        const ldw::FrameRecord record = channel.process(image);
        for (const ldw::LaneResult& lane : record.lanes) {
            lanes += lane.valid;
            trusted += lane.valid && lane.matched && lane.refined && !lane.foot;
            strays += stray_trusted(lane, truth);
        }
    }
    std::printf("%-28s lanes %4d trusted %4d trusted strays %4d\n", name.c_str(), lanes, trusted, strays);
    std::fflush(stdout);
}

void counterfactual_runs(const scene::Sequence& sequence, scene::CameraId id, const ldw::Tables& tables,
                         const ChannelOptions& channel_options) {
    count_strays("as written", sequence, id, tables, channel_options);

    scene::Sequence variant = sequence;
    variant.vehicles.clear();
    count_strays("no vehicles", variant, id, tables, channel_options);
    for (std::size_t v = 0; v < sequence.vehicles.size(); ++v) {
        variant = sequence;
        variant.vehicles.erase(variant.vehicles.begin() + long(v));
        count_strays("without vehicle " + std::to_string(v), variant, id, tables, channel_options);
    }

    variant = sequence;
    variant.puddles = 0;
    count_strays("no puddles", variant, id, tables, channel_options);
    variant = sequence;
    variant.track_contrast = 0;
    count_strays("no wheel tracks", variant, id, tables, channel_options);
    variant = sequence;
    variant.lamp_spacing = 0;
    count_strays("no lamps", variant, id, tables, channel_options);

    // A dry road keeps the light discs and loses every reflection
    variant = sequence;
    variant.wet = 0;
    count_strays("dry road", variant, id, tables, channel_options);
    variant = sequence;
    variant.roughness = sequence.roughness / 2;
    count_strays("roughness halved", variant, id, tables, channel_options);
    for (double width : {0.15, 0.10}) {
        ChannelOptions narrow = channel_options;
        narrow.stripe_width = width;
        count_strays("stripe reach " + std::to_string(width).substr(0, 4) + " m", sequence, id, tables, narrow);
    }
}

// FEATURES OF ONE POINT

enum Feature { reflection, reflection_in_puddle, disc, puddle, track, other, feature_count };
const char* const feature_names[] = {"reflection", "in_puddle", "disc", "puddle", "track", "other"};

using PixelSet = std::set<std::pair<int, int>>;

PixelSet point_pixels(const std::vector<ldw::Point>& points) {
    PixelSet pixels;
    for (const ldw::Point& point : points)
        pixels.insert({point.x, point.y});
    return pixels;
}

// Points of the same frame rendered with one feature left out
struct Variants {
    PixelSet no_lights, no_puddles, no_tracks;
};

struct Attribution {
    Feature feature = other;
    int light = -1;       // nearest light by its road line, reflections only
    double across = 0;    // metres from the road line through the camera's foot and the light's foot
};

// A point is a light's when it goes with the vehicles and lamps. It is a disc point when it lies
// within two pixels of a disc, otherwise a reflection of the light whose road line passes nearest.
Attribution attribute(const ldw::Point& point, const ldw::Projection& projection, const Variants& variants,
                      const scene::FrameTruth& truth, const scene::Camera& camera) {
    Attribution result;
    const std::pair<int, int> key{point.x, point.y};
    const bool with_puddle = !variants.no_puddles.count(key);
    if (!variants.no_lights.count(key)) {
        for (const scene::LightTruth& light : truth.lights) {
            double x = 0, y = 0;
            if (!scene::project_point(camera, light.x, light.height, light.z, &x, &y))
                continue;
            const double rise = camera.height - light.height;
            const double distance = std::sqrt(light.x * light.x + light.z * light.z + rise * rise);
            const double radius = std::max(0.8, camera.fx * light_radius(light.kind) / distance);
            if (std::hypot(point.x - x, point.y - y) <= radius + 2) {
                result.feature = disc;
                return result;
            }
        }
        result.feature = with_puddle ? reflection_in_puddle : reflection;
        if (!projection.placed)
            return result;
        const double X = projection.x_u * metres_per_unit, Z = projection.z_u * metres_per_unit + 10;
        double best = INFINITY;
        for (std::size_t i = 0; i < truth.lights.size(); ++i) {
            const scene::LightTruth& light = truth.lights[i];
            const double across = (X * light.z - Z * light.x) / std::hypot(light.x, light.z);
            if (std::fabs(across) < std::fabs(best)) {
                best = across;
                result.light = static_cast<int>(i);
            }
        }
        result.across = best;
        return result;
    }
    if (with_puddle)
        result.feature = puddle;
    else if (!variants.no_tracks.count(key))
        result.feature = track;
    return result;
}

std::string counts_text(const std::array<int, feature_count>& counts) {
    std::string text;
    for (int f = 0; f < feature_count; ++f)
        text += (f ? "/" : "") + std::to_string(counts[f]);
    return text;
}

void peak_text(const ldw::Peak& peak) { std::printf(" (%d %d %d %u)", peak.heading, peak.curvature, peak.offset, peak.votes); }

// PER FRAME AND LANE

void trace_strays(const scene::Sequence& sequence, scene::CameraId id, const ldw::Tables& tables,
                  const ChannelOptions& channel_options) {
    scene::Sequence no_lights = sequence, no_puddles = sequence, no_tracks = sequence;
    no_lights.vehicles.clear();
    no_lights.lamp_spacing = 0;
    no_puddles.puddles = 0;
    no_tracks.track_contrast = 0;
    const scene::Renderer renderer(sequence), render_no_lights(no_lights), render_no_puddles(no_puddles),
        render_no_tracks(no_tracks);
    const scene::Camera& camera = renderer.camera(id);
    const ldw::Settings settings = camera_settings(camera, channel_options);
    ldw::Channel channel(tables, settings);
    channel.core().set_record_options({true, false});

    std::printf("# %s %s, STRIPE %d + %d y, reach %d to %d pixels, CELL_SHIFT %d\n", sequence.name.c_str(),
                scene::camera_name(id), settings.stripe_base, settings.stripe_slope, ldw::stripe_reach(settings, 0),
                ldw::stripe_reach(settings, scene::kRegionRows - 1), settings.cell_shift);
    std::printf("# feature counts: %s/%s/%s/%s/%s/%s\n", feature_names[0], feature_names[1], feature_names[2],
                feature_names[3], feature_names[4], feature_names[5]);

    std::vector<int> previous_trusted(ldw::lane_slots, 0);
    scene::Image image, without;
    for (int frame = 0; frame < sequence.frames; ++frame) {
        scene::FrameTruth truth;
        renderer.render(frame, id, &image, &truth);
        const ldw::FrameRecord record = channel.process(image);

        Variants variants;
        render_no_lights.render(frame, id, &without, nullptr);
        variants.no_lights = point_pixels(ldw::marking_points(without, settings, tables));
        render_no_puddles.render(frame, id, &without, nullptr);
        variants.no_puddles = point_pixels(ldw::marking_points(without, settings, tables));
        render_no_tracks.render(frame, id, &without, nullptr);
        variants.no_tracks = point_pixels(ldw::marking_points(without, settings, tables));

        // Frame line
        std::array<int, feature_count> frame_counts{};
        std::vector<Attribution> attributions(record.points.size());
        for (std::size_t p = 0; p < record.points.size(); ++p) {
            attributions[p] = attribute(record.points[p], record.projections[p], variants, truth, camera);
            ++frame_counts[attributions[p].feature];
        }
        std::printf("frame %d points %zu %s candidates", frame, record.points.size(), counts_text(frame_counts).c_str());
        for (const ldw::Peak& peak : record.peaks.candidates)
            peak_text(peak);
        std::vector<ldw::Peak> strongest = record.peaks.peaks;
        std::sort(strongest.begin(), strongest.end(),
                  [](const ldw::Peak& left, const ldw::Peak& right) { return left.votes > right.votes; });
        std::printf(" peaks");
        for (std::size_t p = 0; p < strongest.size() && p < 4; ++p)
            peak_text(strongest[p]);
        std::printf(" lights");
        for (const scene::LightTruth& light : truth.lights)
            std::printf(" (%s %.2f %.2f %.0f)", light_name(light.kind), light.x, light.z, light.peak);
        std::printf("\n");

        // Band points back to the image points they came from
        std::multimap<std::pair<int64_t, int>, std::size_t> by_band;
        for (std::size_t p = 0; p < record.projections.size(); ++p)
            if (record.projections[p].placed)
                by_band.insert({{record.projections[p].x_u, ldw::fit_z(record.projections[p].z_u)}, p});

        std::vector<int> trusted_now(ldw::lane_slots, 0);
        for (std::size_t i = 0; i < record.peaks.candidates.size(); ++i) {
            const ldw::LaneResult& lane = record.lanes[i];
            trusted_now[i] = lane.matched && lane.refined && !lane.foot;
            if (!stray_trusted(lane, truth))
                continue;

            // Fit points have a weight above zero in the last successful pass
            const ldw::FitResult& fit = record.fits[i];
            const ldw::FitPass* last = nullptr;
            int passes = 0;
            for (const ldw::FitPass& pass : fit.passes)
                if (pass.failure == ldw::PassFailure::none) {
                    last = &pass;
                    ++passes;
                }
            std::array<int, feature_count> fit_counts{};
            std::map<int, int> by_light;
            std::vector<double> across;
            int near = 1 << 30, far = -(1 << 30);
            for (const ldw::BandPoint& point : record.bands[lane.slot]) {
                const int64_t residual = point.x - ldw::lane_value(last->start, point.z);
                const int64_t step = std::min<int64_t>(std::llabs(residual) >> settings.weight_shift, 63);
                if (tables.irls_weight[step] == 0)
                    continue;
                near = std::min(near, point.z);
                far = std::max(far, point.z);
                const auto found = by_band.find({point.x, point.z});
                if (found == by_band.end()) {
                    ++fit_counts[other];
                    continue;
                }
                const Attribution& attribution = attributions[found->second];
                ++fit_counts[attribution.feature];
                if (attribution.feature == reflection || attribution.feature == reflection_in_puddle) {
                    ++by_light[attribution.light];
                    across.push_back(attribution.across);
                }
            }

            // Voters of the candidate bin
            std::array<int, feature_count> voter_counts{};
            for (std::size_t p = 0; p < record.projections.size(); ++p) {
                for (const ldw::Vote& vote : ldw::vote_set(record.projections[p], tables)) {
                    if (vote.in_range && vote.heading == lane.peak.heading && vote.curvature == lane.peak.curvature &&
                        vote.offset == lane.peak.offset) {
                        ++voter_counts[attributions[p].feature];
                        break;
                    }
                }
            }

            int light = -1, most = 0;
            for (const auto& [index, count] : by_light)
                if (index >= 0 && count > most) {
                    most = count;
                    light = index;
                }
            std::sort(across.begin(), across.end());
            std::printf("stray frame %d lane %zu bin (%d %d %d) votes %u lead %u c0 %.3f c1 %.4f c2 %.2e "
                        "previous c0 %.3f trusted %d n %d passes %d z_near %.2f fit %.2f to %.2f marking %.2f "
                        "fit %s voters %s",
                        frame, i, lane.peak.heading, lane.peak.curvature, lane.peak.offset, lane.peak.votes,
                        record.peaks.candidates.front().votes, lane.coefficients.c0 * metres_per_unit,
                        lane.coefficients.c1 * 0x1p-16, lane.coefficients.c2 * 0x1p-24,
                        record.lanes_before[lane.slot].coefficients.c0 * metres_per_unit, previous_trusted[lane.slot],
                        lane.fit_points, passes, 10 + last->z_near / 8.0, 10 + near / 8.0, 10 + far / 8.0,
                        nearest_marking(truth, lane.coefficients.c0 * metres_per_unit), counts_text(fit_counts).c_str(),
                        counts_text(voter_counts).c_str());
            if (light >= 0)
                std::printf(" light %s %.2f %.2f peak %.0f across %.3f\n", light_name(truth.lights[light].kind),
                            truth.lights[light].x, truth.lights[light].z, truth.lights[light].peak,
                            across[across.size() / 2]);
            else
                std::printf(" light none\n");
        }
        previous_trusted = trusted_now;
        std::fflush(stdout);
    }
}

}  // namespace

int main(int argc, char** argv) {
    const Options options = parse_options(argc, argv);
    try {
        const ldw::Tables tables = ldw::Tables::load();
        const scene::Sequence sequence = scene::load_sequence(options.scene);
        if (sequence.kind != scene::Kind::road)
            throw std::runtime_error(options.scene + " is not a road sequence");
        if (!scene::Renderer(sequence).has(options.camera))
            throw std::runtime_error(options.scene + " has no " + scene::camera_name(options.camera) + " camera");
        if (options.counterfactual)
            counterfactual_runs(sequence, options.camera, tables, options.channel);
        else
            trace_strays(sequence, options.camera, tables, options.channel);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "stray_sources: %s\n", error.what());
        return 2;
    }
    return 0;
}
