#include "bench.hpp"

#include <algorithm>
#include <cctype>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "Vldw_top.h"
#include "Vldw_top__Dpi.h"
#include "result_crc.hpp"

namespace tb {

Bench* bench = nullptr;

// SCENARIO FILE

Config Config::load(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw std::runtime_error("cannot read " + path);
    Config config;
    std::string base = path.substr(path.find_last_of('/') + 1);
    config.name = base.substr(0, base.find_last_of('.'));

    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        line = line.substr(0, line.find('#'));
        auto blank = [](unsigned char c) { return std::isspace(c) != 0; };
        line.erase(line.begin(), std::find_if_not(line.begin(), line.end(), blank));
        line.erase(std::find_if_not(line.rbegin(), line.rend(), blank).base(), line.end());
        if (line.empty()) continue;
        size_t equals = line.find('=');
        if (equals == std::string::npos) throw std::runtime_error(path + ":" + std::to_string(number) + ": no '=' in line");
        std::string key = line.substr(0, equals);
        std::string value = line.substr(equals + 1);
        key.erase(std::find_if_not(key.rbegin(), key.rend(), blank).base(), key.end());
        value.erase(value.begin(), std::find_if_not(value.begin(), value.end(), blank));
        if (key.empty() || value.empty()) throw std::runtime_error(path + ":" + std::to_string(number) + ": empty key or value");
        if (config.values_.count(key)) throw std::runtime_error(path + ":" + std::to_string(number) + ": " + key + " given twice");
        config.values_[key] = value;
    }
    return config;
}

std::string Config::text(const std::string& key, const std::string& fallback) const {
    used_.insert(key);
    auto it = values_.find(key);
    return it == values_.end() ? fallback : it->second;
}

double Config::number(const std::string& key, double fallback) const {
    used_.insert(key);
    auto it = values_.find(key);
    if (it == values_.end()) return fallback;
    size_t used = 0;
    double value = std::stod(it->second, &used);
    if (used != it->second.size()) throw std::runtime_error(key + " = " + it->second + " is not a number");
    return value;
}

std::vector<std::string> Config::unused() const {
    std::vector<std::string> keys;
    for (auto& [key, value] : values_) {
        if (!used_.count(key)) keys.push_back(key);
    }
    return keys;
}

// BENCH

Bench::Bench(int argc, char** argv, Config config_in)
    : config(std::move(config_in)),
      sim(argc, argv),
      random(uint64_t(config.integer("seed", 1))),
      tables(ldw::Tables::load()),
      spi(sim, random),
      scoreboard(sim, tables),
      host(sim, spi, scoreboard),
      display(sim) {
    bench = this;
    Vldw_top& top = sim.top();
    sim.log().verbose = config.integer("verbose", 0) != 0;

    // With a limit above one the run goes on after a failed assertion, so that the checks at the
    // pins report as well, and the failures are counted at the end
    sim.error_limit(config.integer("assertion_limit", 1));

    // CLOCKS
    double drift = config.number("drift_ppm", 20);
    double period = config.number("drift_period_ms", 6) * 1e-3;
    reference = &sim.add_clock(std::make_unique<SourceClock>(27e6, config.number("reference_ppm", 0), 0, 0,
                                                             config.number("reference_phase_ps", 5000)));
    pclk[0] = &sim.add_clock(std::make_unique<SourceClock>(74.25e6, config.number("front_ppm", 80), drift, period, 1111));
    pclk[1] = &sim.add_clock(std::make_unique<SourceClock>(74.25e6, config.number("rear_ppm", -60), drift, period * 1.37, 3333));
    reference->on_edge = [&top](bool level, Time) { top.clk_ref = level; };
    sim.set_reference(reference);

    // CAMERAS
    CameraPins front{&top.front_pclk, &top.front_vsync, &top.front_hsync, &top.front_de, &top.front_d};
    CameraPins rear{&top.rear_pclk, &top.rear_vsync, &top.rear_hsync, &top.rear_de, &top.rear_d};
    for (int camera = 0; camera < 2; ++camera) {
        cameras[size_t(camera)] = std::make_unique<Camera>(
            camera, sim, *pclk[size_t(camera)], camera == 0 ? front : rear,
            [this, camera](int index, const Geometry& shape) { return make_frame(camera, index, shape); });
        scoreboard.attach(camera, cameras[size_t(camera)].get());
    }

    // GEOMETRY AND SETTINGS
    std::string scene_file = config.text("scene", "");
    if (!scene_file.empty()) {
        scene::Sequence sequence = scene::load_sequence(scene_file);
        sequence.frames = std::max(sequence.frames, 1000);
        renderer = std::make_unique<scene::Renderer>(sequence);
    }
    for (int camera = 0; camera < 2; ++camera) {
        const char* prefix = camera == 0 ? "front_" : "rear_";
        auto key = [prefix](const char* name) { return std::string(prefix) + name; };

        // A camera's own key, such as front_frame_lines, wins over the key of both
        Geometry& shape = geometry[size_t(camera)];
        auto size = [&](const char* name, int fallback) { return config.integer(key(name), config.integer(name, fallback)); };
        shape.width = size("width", renderer ? 1280 : 320);
        shape.height = size("height", renderer ? 720 : 128);
        shape.line_length = size("line_length", renderer ? 1650 : 480);
        shape.frame_lines = size("frame_lines", renderer ? 750 : 250);

        Road& road = roads[size_t(camera)];
        road.kind = config.text(key("road"), camera == 0 ? "straight" : "curved");
        road.curvature = config.number(key("curvature"), road.kind == "curved" ? 0.0015 : 0);
        road.lateral = config.number(key("lateral"), camera == 0 ? 0.1 : -0.15);
        road.lateral_step = config.number(key("lateral_step"), camera == 0 ? 0.01 : -0.008);
        road.noise = config.integer(key("noise"), road.noise);
        road.speckle = config.number(key("speckle"), road.kind == "speckle" ? 0.02 : 0);
        road.seed = uint64_t(config.integer("seed", 1) * 2 + camera);
        road.events = parse_events(config.text(key("events"), ""));
        road.reflections = parse_reflections(config.text(key("reflections"), ""));

        if (renderer) {
            views[size_t(camera)] = renderer->camera(camera == 0 ? scene::CameraId::front : scene::CameraId::rear);
        } else {
            views[size_t(camera)] = short_camera(shape.width, shape.height, camera == 0 ? 1.5 : 1.2, camera == 0 ? 0.01 : -0.015);
        }

        ldw::Settings& set = settings[size_t(camera)];
        set.width = shape.width;
        set.height = shape.height;
        set.line_length = shape.line_length;
        set.frame_lines = shape.frame_lines;
        set.mag_min = config.integer("mag_min", set.mag_min);
        set.luma_min = config.integer("luma_min", set.luma_min);
        set.peak_threshold = config.integer("peak_threshold", set.peak_threshold);
        load_homography(set, views[size_t(camera)]);
        set.zmin = size("zmin", set.zmin);
        set.stripe_all = size("stripe_all", set.stripe_all);
        double reach = config.number(key("stripe_width"), config.number("stripe_width", -1));
        if (reach >= 0) ldw::set_stripe_reach(set, reach);
        std::string problems = ldw::settings_problems(set);
        if (!problems.empty()) throw std::runtime_error(std::string(prefix) + "settings: " + problems);

        int dense = config.integer(key("dense_frame"), -1);
        if (dense >= 0) dense_frames[size_t(camera)].insert(dense);
    }

    // DISPLAY
    ldw::DisplaySettings& shown = display_settings;
    const char* display_keys[] = {"display_control", "display_width", "display_height", "display_line_length",
                                  "display_frame_lines", "display_delay"};
    for (const char* name : display_keys) display_given = display_given || !config.text(name, "").empty();
    shown.control = uint32_t(config.integer("display_control", int(shown.control)));
    shown.width = config.integer("display_width", shown.width);
    shown.height = config.integer("display_height", shown.height);
    shown.line_length = config.integer("display_line_length", shown.line_length);
    shown.frame_lines = config.integer("display_frame_lines", shown.frame_lines);
    shown.delay = config.integer("display_delay", shown.delay);
    std::string display_problems = ldw::display_problems(shown);
    if (!display_problems.empty()) throw std::runtime_error("display settings: " + display_problems);

    bool display_procedure = config.text("procedure", "plain").rfind("display", 0) == 0;
    std::string check = config.text("display_check", display_procedure ? "full" : "raster");
    if (check == "full") display.level = DisplayCheck::full;
    else if (check == "raster") display.level = DisplayCheck::raster;
    else if (check == "none") display.level = DisplayCheck::none;
    else throw std::runtime_error("display_check = " + check + " is not full, raster or none");
    display.dump_folder = config.text("display_dump", "");
    display.attach(*this);

    // HOST PINS
    top.host_reset_n = 0;
    top.spi_cs_n = 1;
    top.spi_sck = 0;
    top.spi_mosi = 0;
    sim.at(from_ns(300), [&top] { top.host_reset_n = 1; });

    sim.after_eval([this, &top, irq_last = uint8_t(1)]() mutable {
        if (irq_last && !top.irq_n) irq_fall = sim.now();
        irq_last = top.irq_n;
    });
}

std::shared_ptr<const ldw::Frame> Bench::make_frame(int camera, int index, const Geometry& shape) {
    if (renderer) {
        auto image = std::make_shared<ldw::Frame>();
        renderer->render(index, camera == 0 ? scene::CameraId::front : scene::CameraId::rear, image.get(), nullptr);
        return image;
    }
    Road road = roads[size_t(camera)];
    if (dense_frames[size_t(camera)].count(index)) road.kind = "dense";
    return std::make_shared<ldw::Frame>(render_road(road, views[size_t(camera)], shape.width, shape.height, index));
}

int Bench::camera_of(const char* path) {
    std::string text(path);
    std::transform(text.begin(), text.end(), text.begin(), [](unsigned char c) { return char(std::tolower(c)); });
    bool front = text.find("front") != std::string::npos;
    bool rear = text.find("rear") != std::string::npos;
    if (front != rear) return front ? 0 : 1;
    sim.log().fail(std::string("cannot tell the camera of the point FIFO at ") + path);
    return -1;
}

int Bench::run() {
    auto wall = std::chrono::steady_clock::now();
    Log& log = sim.log();

    std::string crc_problem = crc_self_check();
    if (!crc_problem.empty()) log.fail("result CRC routine: " + crc_problem);

    sim.spawn(run_scenario(*this));
    Time limit = from_ms(config.number("limit_ms", 60));
    if (!sim.run(limit)) log.fail("scenario did not finish within " + std::to_string(int(to_ms(limit))) + " ms of simulated time");
    if (begin > 0) scoreboard.final_checks(begin, allow_unread);
    if (sim.errors() > 0) log.fail(std::to_string(sim.errors()) + " assertion failures in the RTL checkers, see the %Error lines above");
    for (const std::string& key : config.unused()) log.fail("scenario key '" + key + "' is not used");

    // SUMMARY
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    for (int camera = 0; camera < 2; ++camera) {
        ChannelStats& stats = scoreboard.stats(camera);
        char text[384];
        std::snprintf(text, sizeof text,
                      "%s: %d frames sent, %d point lists checked, %d results read (%d matched, %d invalid), "
                      "%d publications, worst LATENCY %u cycles, worst result seen %.3f ms after frame end, "
                      "FIFO fill up to %ld",
                      camera == 0 ? "front" : "rear", cameras[size_t(camera)]->frame_index() + 1, stats.frames_checked,
                      stats.results_read, stats.results_matched, stats.invalid_reads, scoreboard.publications(camera),
                      stats.worst_latency_cycles, stats.worst_pin_latency_ms, stats.fifo_peak);
        log.note(text);
        auto listed = [](const PassFailures& failures) {
            std::string text;
            for (int kind = 1; kind < pass_failure_kinds; ++kind) {
                if (failures[size_t(kind)] == 0) continue;
                text += std::string(text.empty() ? "" : ", ") + pass_failure_name(kind) + " " + std::to_string(failures[size_t(kind)]);
            }
            return text.empty() ? std::string("none") : text;
        };
        log.note(std::string(camera == 0 ? "front" : "rear") + ": IRLS passes failed in the model's results: " +
                 listed(scoreboard.failures_expected(camera)) + ", in the results read: " + listed(scoreboard.failures_read(camera)));
        std::snprintf(text, sizeof text, "%s: CRC checked on %d blocks read, %d blocks of zeros with no valid result",
                      camera == 0 ? "front" : "rear", stats.crc_checked, stats.zero_blocks);
        log.note(text);
        if (stats.edge_frames > 0) {
            std::snprintf(text, sizeof text, "%s: %d frames taken at the edge where the sensor changes its outputs, %d with points unlike the model",
                          camera == 0 ? "front" : "rear", stats.edge_frames, stats.edge_differ);
            log.note(text);
        }
        if (stats.latency_checked > 0) {
            std::snprintf(text, sizeof text, "%s: LATENCY checked against the frame's own frame-end event on %d results, %d of frames that ended before the result before them was published",
                          camera == 0 ? "front" : "rear", stats.latency_checked, stats.latency_queued);
            log.note(text);
        }
    }
    char text[256];
    std::snprintf(text, sizeof text, "SPI: %ld bursts, worst MISO setup margin %.1f ns, hold margin %.1f ns",
                  spi.bursts(), spi.worst_setup_ns(), spi.worst_hold_ns());
    log.note(text);
    display.finish();
    std::snprintf(text, sizeof text, "%.3f ms simulated in %.1f s", to_ms(sim.now()), seconds);
    log.note(text);

    if (!coverage_path.empty() && !sim.write_coverage(coverage_path)) log.fail("this testbench was built without coverage");

    if (log.failures() == 0) {
        std::printf("PASS %s\n", config.name.c_str());
        return 0;
    }
    std::printf("FAIL %s: %d failures\n", config.name.c_str(), log.failures());
    return 1;
}

}  // namespace tb

// DPI TAPS

using tb::bench;

extern "C" int tb_fifo_register(const char* path) { return bench->camera_of(path); }

extern "C" void tb_fifo_write(int camera, long long entry) {
    if (camera >= 0) bench->scoreboard.fifo_written(camera, uint64_t(entry));
}

extern "C" void tb_fifo_read(int camera, long long entry) {
    if (camera >= 0) bench->scoreboard.fifo_read(camera, uint64_t(entry));
}

extern "C" void tb_fifo_reset(int camera, svBit in_reset) {
    if (camera >= 0) bench->scoreboard.fifo_reset(camera, in_reset != 0);
}

extern "C" void tb_frame_end(int camera, long long cycle) {
    if (camera >= 0) bench->scoreboard.frame_end_event(camera, uint64_t(cycle));
    if (camera == 0) bench->display.front_event_delivered();
}

extern "C" int tb_window_register(const char* path) { return bench->camera_of(path); }

extern "C" void tb_window_change(int camera, int changes) {
    if (camera >= 0) bench->window_changes[size_t(camera)] = changes;
}

extern "C" void tb_lost_flag(int camera, svBit lost) {
    bench->lost_flag[size_t(camera)] = lost != 0;
    bench->display.lost_changed(camera, lost != 0);
}

extern "C" void tb_display_commit(svBit draw_lanes, svBit draw_status, int width, int height, int line_length,
                                  int frame_lines, int delay) {
    ldw::DisplaySettings values;
    values.control = (draw_lanes ? ldw::display_draw_lanes : 0u) | (draw_status ? ldw::display_draw_marks : 0u);
    values.width = width;
    values.height = height;
    values.line_length = line_length;
    values.frame_lines = frame_lines;
    values.delay = delay;
    bench->display.committed(values);
}

extern "C" void tb_publish(int camera, svBit tag, svBit lost, long long cycle) {
    bench->scoreboard.published(camera, tag, lost != 0, uint64_t(cycle));
}

extern "C" void tb_set_tag(int camera, svBit tag) { bench->scoreboard.tag_changed(camera, tag); }

extern "C" void tb_reset_change(int domain, svBit asserted) {
    bool level = asserted != 0;
    if (bench->reset_level[size_t(domain)] == level) return;
    bench->reset_level[size_t(domain)] = level;
    if (!level) bench->reset_release[size_t(domain)] = bench->sim.now();
    if (domain == tb::domain_host && level) bench->display.host_reset();
    bench->display.reset_changed(domain, level);
    bench->scoreboard.reset_changed(domain, level);
    if (bench->on_reset) bench->on_reset(domain, level);
}
