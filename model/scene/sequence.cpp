#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

#include "scene.hpp"

namespace scene {

namespace {

constexpr double kDegree = 3.14159265358979323846 / 180;

std::string trim(const std::string& text) {
    size_t begin = text.find_first_not_of(" \t\r");
    if (begin == std::string::npos) return "";
    size_t end = text.find_last_not_of(" \t\r");
    return text.substr(begin, end - begin + 1);
}

class LineParser {
public:
    LineParser(const std::string& origin, int line, const std::string& key, const std::string& value)
        : origin_(origin), line_(line), key_(key) {
        std::istringstream stream(value);
        std::string word;
        while (stream >> word) words_.push_back(word);
    }

    [[noreturn]] void fail(const std::string& what) const {
        throw Error(origin_ + ":" + std::to_string(line_) + ": " + key_ + ": " + what);
    }

    size_t size() const { return words_.size(); }

    void expect(size_t low, size_t high) const {
        if (words_.size() < low || words_.size() > high) {
            fail("expected " + std::to_string(low) + (high > low ? " to " + std::to_string(high) : std::string()) +
                 " values, got " + std::to_string(words_.size()));
        }
    }

    const std::string& word(size_t index) const { return words_.at(index); }

    double number(size_t index) const {
        const std::string& text = words_.at(index);
        size_t used = 0;
        double value = 0;
        try {
            value = std::stod(text, &used);
        } catch (const std::exception&) {
            fail("not a number: '" + text + "'");
        }
        if (used != text.size() || !std::isfinite(value)) fail("not a number: '" + text + "'");
        return value;
    }

    long integer(size_t index) const {
        double value = number(index);
        if (value != std::floor(value) || std::fabs(value) > 9.0e15) fail("not an integer: '" + words_.at(index) + "'");
        return long(value);
    }

    double single() const {
        expect(1, 1);
        return number(0);
    }

    Camera camera() const {
        expect(8, 8);
        Camera camera;
        camera.fx = number(0);
        camera.fy = number(1);
        camera.cx = number(2);
        camera.cy = number(3);
        camera.height = number(4);
        camera.pitch = number(5) * kDegree;
        camera.yaw = number(6) * kDegree;
        camera.roll = number(7) * kDegree;
        return camera;
    }

private:
    std::string origin_;
    int line_;
    std::string key_;
    std::vector<std::string> words_;
};

Kind parse_kind(const LineParser& parser) {
    parser.expect(1, 1);
    const std::string& word = parser.word(0);
    if (word == "road") return Kind::road;
    if (word == "density_uniform") return Kind::density_uniform;
    if (word == "density_ramp") return Kind::density_ramp;
    if (word == "density_over") return Kind::density_over;
    parser.fail("unknown kind '" + word + "'");
}

Marking parse_marking(const LineParser& parser) {
    parser.expect(2, 4);
    Marking marking;
    const std::string& type = parser.word(0);
    if (type == "solid") {
        marking.type = Paint::solid;
    } else if (type == "dashed") {
        marking.type = Paint::dashed;
    } else if (type == "none") {
        marking.type = Paint::none;
    } else {
        parser.fail("unknown marking type '" + type + "'");
    }
    marking.width = parser.number(1);
    for (size_t i = 2; i < parser.size(); ++i) {
        const std::string& word = parser.word(i);
        if (word == "yellow") {
            marking.yellow = true;
        } else if (word == "white") {
            marking.yellow = false;
        } else {
            marking.contrast = parser.number(i);
        }
    }
    return marking;
}

// lane ahead speed [length] [brake FROM [TO]], the brake lights only for a vehicle going our way
Vehicle parse_vehicle(const LineParser& parser, bool oncoming) {
    parser.expect(3, 7);
    Vehicle vehicle{int(parser.integer(0)), parser.number(1), parser.number(2)};
    vehicle.oncoming = oncoming;
    size_t next = 3;
    if (next < parser.size() && parser.word(next) != "brake") vehicle.length = parser.number(next++);
    if (next < parser.size()) {
        if (oncoming || parser.word(next) != "brake" || next + 1 >= parser.size() || next + 3 < parser.size()) {
            parser.fail("expected lane, distance, speed, [length] and [brake FROM [TO]]");
        }
        vehicle.brake_on = int(parser.integer(next + 1));
        if (vehicle.brake_on < 0) parser.fail("brake frame must not be negative");
        if (next + 2 < parser.size()) vehicle.brake_off = int(parser.integer(next + 2));
    }
    return vehicle;
}

}  // namespace

Sequence parse_sequence(const std::string& text, const std::string& origin) {
    Sequence sequence;
    std::istringstream stream(text);
    std::string raw;
    int line = 0;
    bool front_set = false, rear_set = false, pose_given = false;
    while (std::getline(stream, raw)) {
        ++line;
        std::string content = trim(raw.substr(0, raw.find('#')));
        if (content.empty()) continue;
        size_t equal = content.find('=');
        if (equal == std::string::npos) {
            throw Error(origin + ":" + std::to_string(line) + ": expected 'key = value'");
        }
        std::string key = trim(content.substr(0, equal));
        std::string value = trim(content.substr(equal + 1));
        LineParser p(origin, line, key, value);

        if (key == "name") {
            p.expect(1, 1);
            sequence.name = p.word(0);
        } else if (key == "road") {
            p.expect(1, 1);
            static const char* labels[] = {"straight", "curved", "dashed", "worn", "shadowed", "wet"};
            if (std::find(std::begin(labels), std::end(labels), p.word(0)) == std::end(labels)) p.fail("unknown road label");
            sequence.road = p.word(0);
        } else if (key == "kind") {
            sequence.kind = parse_kind(p);
        } else if (key == "frames") {
            p.expect(1, 1);
            sequence.frames = int(p.integer(0));
        } else if (key == "fps") {
            sequence.fps = p.single();
        } else if (key == "seed") {
            p.expect(1, 1);
            sequence.seed = uint64_t(p.integer(0));
        } else if (key == "speed") {
            sequence.speed = p.single();
        } else if (key == "start_s") {
            sequence.start_s = p.single();
        } else if (key == "lateral") {
            sequence.lateral = p.single();
        } else if (key == "drift") {
            sequence.drift = p.single();
        } else if (key == "weave") {
            p.expect(2, 2);
            sequence.weave_amplitude = p.number(0);
            sequence.weave_period = p.number(1);
        } else if (key == "lane_change") {
            p.expect(3, 3);
            sequence.change_start = p.number(0);
            sequence.change_duration = p.number(1);
            sequence.change_direction = int(p.integer(2));
        } else if (key == "heading_offset") {
            sequence.heading_offset = p.single() * kDegree;
        } else if (key == "lane_width") {
            sequence.lane_width = p.single();
        } else if (key == "marking") {
            sequence.markings.push_back(parse_marking(p));
        } else if (key == "ego_lane") {
            p.expect(1, 1);
            sequence.ego_lane = int(p.integer(0));
        } else if (key == "curvature") {
            p.expect(2, 2);
            sequence.curvature.push_back({p.number(0), p.number(1)});
        } else if (key == "dash") {
            p.expect(2, 3);
            sequence.dash_length = p.number(0);
            sequence.dash_gap = p.number(1);
            if (p.size() == 3) sequence.dash_phase = p.number(2);
        } else if (key == "shoulder") {
            sequence.shoulder = p.single();
        } else if (key == "asphalt") {
            p.expect(1, 2);
            sequence.asphalt = p.number(0);
            if (p.size() == 2) sequence.texture = p.number(1);
        } else if (key == "noise") {
            sequence.noise = p.single();
        } else if (key == "paint") {
            sequence.paint = p.single();
        } else if (key == "verge") {
            sequence.verge = p.single();
        } else if (key == "sky") {
            sequence.sky = p.single();
        } else if (key == "wear") {
            p.expect(1, 3);
            sequence.wear_gaps = p.number(0);
            if (p.size() >= 2) sequence.wear_gap_length = p.number(1);
            if (p.size() >= 3) sequence.wear_speckle = p.number(2);
        } else if (key == "trees") {
            sequence.tree_shadows = p.single();
        } else if (key == "bridge") {
            p.expect(2, 2);
            sequence.bridges.push_back({p.number(0), p.number(1)});
        } else if (key == "truck") {
            p.expect(4, 4);
            sequence.trucks.push_back({int(p.integer(0)), p.number(1), p.number(2), p.number(3)});
        } else if (key == "shadow") {
            p.expect(1, 2);
            sequence.shadow_factor = p.number(0);
            if (p.size() == 2) sequence.sun_shift = p.number(1);
        } else if (key == "wet") {
            sequence.wet = p.single();
        } else if (key == "wet_streaks") {
            p.expect(1, 1);
            sequence.wet_streaks = int(p.integer(0));
        } else if (key == "puddles") {
            sequence.puddles = p.single();
        } else if (key == "light") {
            p.expect(1, 1);
            const std::string& word = p.word(0);
            if (word == "day") {
                sequence.light = Light::day;
            } else if (word == "dusk") {
                sequence.light = Light::dusk;
            } else if (word == "night") {
                sequence.light = Light::night;
            } else {
                p.fail("unknown light '" + word + "'");
            }
        } else if (key == "vehicle" || key == "oncoming") {
            sequence.vehicles.push_back(parse_vehicle(p, key == "oncoming"));
        } else if (key == "puddle") {
            p.expect(4, 5);
            PlacedPuddle puddle{p.number(0), p.number(1), p.number(2), p.number(3)};
            if (p.size() == 5) puddle.angle = p.number(4) * kDegree;
            sequence.placed_puddles.push_back(puddle);
        } else if (key == "lamps") {
            p.expect(3, 4);
            sequence.lamp_spacing = p.number(0);
            const std::string& side = p.word(1);
            if (side == "left") {
                sequence.lamp_side = -1;
            } else if (side == "right") {
                sequence.lamp_side = 1;
            } else if (side == "both") {
                sequence.lamp_side = 0;
            } else {
                p.fail("unknown side '" + side + "'");
            }
            sequence.lamp_height = p.number(2);
            if (p.size() == 4) sequence.lamp_setback = p.number(3);
        } else if (key == "wheel_tracks") {
            p.expect(1, 3);
            sequence.track_contrast = p.number(0);
            if (p.size() >= 2) sequence.track_width = p.number(1);
            if (p.size() >= 3) sequence.track_spacing = p.number(2);
        } else if (key == "roughness") {
            sequence.roughness = p.single();
        } else if (key == "front" || key == "rear") {
            bool front = key == "front";
            if (value == "none") {
                (front ? sequence.has_front : sequence.has_rear) = false;
            } else {
                (front ? sequence.front : sequence.rear) = p.camera();
                (front ? sequence.has_front : sequence.has_rear) = true;
                pose_given = true;
            }
            (front ? front_set : rear_set) = true;
        } else if (key == "rear_offset") {
            sequence.rear_offset = p.single();
        } else if (key == "density_shift") {
            sequence.density_shift = p.single();
        } else {
            p.fail("unknown key");
        }
    }
    if (sequence.name.empty()) throw Error(origin + ": no name");
    if (sequence.kind == Kind::road && (!front_set || !rear_set)) {
        throw Error(origin + ": both front and rear must be given (a pose or none)");
    }
    if (sequence.kind != Kind::road && pose_given) {
        throw Error(origin + ": a density scene takes no camera pose, only none");
    }
    std::sort(sequence.curvature.begin(), sequence.curvature.end(),
              [](const CurvaturePoint& a, const CurvaturePoint& b) { return a.s < b.s; });
    check_sequence(sequence);
    return sequence;
}

Sequence load_sequence(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Error("cannot read " + path);
    std::ostringstream text;
    text << file.rdbuf();
    return parse_sequence(text.str(), path);
}

void check_sequence(const Sequence& s) {
    auto fail = [&](const std::string& what) { throw Error(s.name + ": " + what); };
    if (s.frames < 1 || s.frames > 100000) fail("frames out of range");
    if (!(s.fps > 0)) fail("fps must be positive");
    if (!s.has_front && !s.has_rear) fail("no camera");
    if (s.kind != Kind::road) return;

    if (!(s.speed >= 0 && s.speed < 80)) fail("speed out of range");
    if (s.markings.size() < 2) fail("at least two markings are needed");
    if (s.ego_lane < 0 || s.ego_lane + 1 >= int(s.markings.size())) fail("ego_lane out of range");
    if (!(s.lane_width > 2 && s.lane_width < 6)) fail("lane_width out of range");
    for (const Marking& marking : s.markings) {
        if (!(marking.width > 0.02 && marking.width < 1)) fail("marking width out of range");
        if (!(marking.contrast >= 0 && marking.contrast <= 1)) fail("marking contrast out of range");
    }
    for (const CurvaturePoint& point : s.curvature) {
        if (std::fabs(point.kappa) > 1.0 / 150) fail("curvature radius below 150 m");
    }
    if (!(s.dash_length > 0 && s.dash_gap > 0)) fail("dash lengths must be positive");
    if (s.wear_gaps < 0 || s.wear_gaps > 1 || s.wear_speckle < 0 || s.wear_speckle > 1) fail("wear out of range");
    if (!(s.wear_gap_length > 0)) fail("wear gap length must be positive");
    if (s.change_direction < -1 || s.change_direction > 1) fail("lane change direction must be -1, 0 or 1");
    if (s.change_direction != 0 && !(s.change_duration > 0)) fail("lane change duration must be positive");
    for (const Truck& truck : s.trucks) {
        if (truck.lane < 0 || truck.lane + 1 >= int(s.markings.size())) fail("truck lane out of range");
    }
    for (const Vehicle& vehicle : s.vehicles) {
        if (vehicle.lane < 0 || vehicle.lane + 1 >= int(s.markings.size())) fail("vehicle lane out of range");
        if (!(vehicle.length >= 2 && vehicle.length <= 20)) fail("vehicle length out of range");
        if (vehicle.oncoming && !(vehicle.speed >= 0)) fail("oncoming speed must not be negative");
        if (vehicle.brake_on < -1 || (vehicle.brake_off >= 0 && vehicle.brake_off <= vehicle.brake_on)) fail("brake frames out of order");
    }
    for (const PlacedPuddle& puddle : s.placed_puddles) {
        if (!(puddle.length > 0.05 && puddle.length <= 5 && puddle.width > 0.05 && puddle.width <= 3)) fail("puddle size out of range");
    }
    if (s.light != Light::day && (s.tree_shadows > 0 || !s.bridges.empty() || !s.trucks.empty())) {
        fail("shadows need daylight");
    }
    if (s.lamp_spacing != 0 && !(s.lamp_spacing >= 10 && s.lamp_height >= 3 && s.lamp_height <= 15)) fail("lamps out of range");
    if (s.track_contrast != 0) {
        if (!(std::fabs(s.track_contrast) <= 0.3)) fail("wheel track contrast out of range");
        if (!(s.track_width >= 0.2 && s.track_width <= 1 && s.track_spacing > s.track_width && s.track_spacing < s.lane_width)) {
            fail("wheel tracks do not fit the lane");
        }
    }
    if (!(s.roughness >= 0.005 && s.roughness <= 0.08)) fail("roughness out of range");

    // Every region pixel must see the road ahead
    for (int camera = 0; camera < 2; ++camera) {
        if (!(camera == 0 ? s.has_front : s.has_rear)) continue;
        const Camera& c = camera == 0 ? s.front : s.rear;
        const char* name = camera == 0 ? "front" : "rear";
        if (!(c.fx > 100 && c.fy > 100 && c.height > 0.3 && c.height < 6)) fail(std::string(name) + " camera out of range");
        if (horizon_lowest_y(c) > -0.5) fail(std::string(name) + " camera horizon is below row 360");
        for (int corner = 0; corner < 4; ++corner) {
            double X = 0, Z = 0;
            double x = corner & 1 ? kWidth / 2 - 1 : -kWidth / 2;
            double y = corner & 2 ? kRegionRows - 1 : 0;
            if (!back_project(c, x, y, &X, &Z)) fail(std::string(name) + " camera region corner is off the road");
        }
    }
}

bool changing_lane(const Sequence& sequence, int frame) {
    if (sequence.change_direction == 0) return false;
    double progress = (double(frame) / sequence.fps - sequence.change_start) / sequence.change_duration;
    return progress > 0 && progress < 1;
}

const char* camera_name(CameraId id) { return id == CameraId::front ? "front" : "rear"; }

}  // namespace scene
