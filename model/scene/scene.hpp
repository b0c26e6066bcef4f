#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <stdexcept>
#include <string>
#include <vector>

namespace scene {

constexpr int kWidth = 1280;
constexpr int kHeight = 720;
constexpr int kRegionTop = 360;
constexpr int kRegionRows = kHeight - kRegionTop;

using Image = std::vector<uint16_t>;  // kWidth x kHeight bus words, row-major

class Error : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

// CAMERA

struct Camera {
    double fx = 1000, fy = 1000;   // pixels
    double cx = 640, cy = 360;     // principal point, pixels
    double height = 1.5;           // metres above the road
    double pitch = 0, yaw = 0, roll = 0;  // radians
};

struct Mat3 {
    double m[3][3] = {};
};

Mat3 road_to_image(const Camera& camera);  // (X, Z, 1) -> centred (x, y, 1)
Mat3 image_to_road(const Camera& camera);  // centred (x, y, 1) -> (X, Z, 1)

bool project(const Camera& camera, double X, double Z, double* x, double* y);
bool project_point(const Camera& camera, double X, double up, double Z, double* x, double* y);  // `up` above the road
bool back_project(const Camera& camera, double x, double y, double* X, double* Z);

// Largest y of the horizon over the image width, in centred coordinates
double horizon_lowest_y(const Camera& camera);

// HOMOGRAPHY REGISTERS

struct HomographyRegs {
    std::array<int32_t, 9> h{};  // h11 .. h33
    int e1 = 0, e2 = 0;
};

HomographyRegs fit_registers(const Camera& camera);
bool apply_registers(const HomographyRegs& regs, int x, int y, int64_t* x_u, int64_t* z_u);

// Integer mapping against the camera model over region pixels with 4 m <= Z <= 40 m
struct MappingError {
    double worst_x_mm = 0, worst_z_mm = 0;
    double worst_x_10m_mm = 0, worst_z_10m_mm = 0;  // pixels with |Z - 10 m| < 0.5 m
    double worst_region_mm = 0;  // larger of X and Z over every region pixel, any distance
    double bound_ratio = 0;      // largest error over its rounding bound
    int pixels = 0;
};

MappingError mapping_error(const Camera& camera, const HomographyRegs& regs);

// SEQUENCE DESCRIPTION

enum class Kind { road, density_uniform, density_ramp, density_over };
enum class Paint { solid, dashed, none };
enum class Light { day, dusk, night };

struct Marking {
    Paint type = Paint::solid;
    double width = 0.15;   // metres
    bool yellow = false;
    double contrast = 1;   // share of the nominal paint contrast left
};

struct CurvaturePoint {
    double s = 0;          // metres along the road
    double kappa = 0;      // 1/m, positive bends right
};

struct Bridge {
    double s = 0, length = 12;
};

struct Truck {
    int lane = 0;          // lane index, counted like ego_lane
    double s = 20;         // start position of its rear, metres along the road
    double speed = 0;      // relative to the vehicle, m/s
    double length = 16;
};

struct Vehicle {
    int lane = 0;          // lane index, counted like ego_lane
    double s = 20;         // start position of its rear, metres ahead of the front camera
    double speed = 0;      // relative to the vehicle, m/s
    double length = 4.5;
    bool oncoming = false; // s is then its front and speed its own speed towards the vehicle
    int brake_on = -1, brake_off = -1;  // brake lights in frames brake_on .. brake_off - 1, -1 for none or to the end
};

struct PlacedPuddle {
    double s = 0, offset = 0;        // metres along the road and right of the reference line
    double length = 1, width = 0.5;  // semi-axes, metres
    double angle = 0;                // radians against the road
};

struct Sequence {
    std::string name;
    Kind kind = Kind::road;
    std::string road = "straight";  // label for coverage reports
    int frames = 40;
    double fps = 60;
    uint64_t seed = 1;

    // Vehicle
    double speed = 25;            // m/s
    double start_s = 0;
    double lateral = 0;           // metres right of the ego lane centre at start
    double drift = 0;             // m/s to the right
    double weave_amplitude = 0, weave_period = 4;
    double change_start = -1, change_duration = 3;
    int change_direction = 0;     // -1 left, +1 right
    double heading_offset = 0;    // radians

    // Road
    double lane_width = 3.6;
    std::vector<Marking> markings;  // left to right
    int ego_lane = 0;               // lane between markings ego_lane and ego_lane + 1
    std::vector<CurvaturePoint> curvature;
    double dash_length = 3, dash_gap = 9, dash_phase = 0;
    double shoulder = 1.0;

    // Surface
    double asphalt = 95, texture = 8, noise = 1.5, paint = 215, verge = 70, sky = 190;
    double wear_gaps = 0, wear_gap_length = 2, wear_speckle = 0;
    double tree_shadows = 0;      // trees per 100 m of road
    std::vector<Bridge> bridges;
    std::vector<Truck> trucks;
    double shadow_factor = 0.4, sun_shift = 2.0;
    double wet = 0;               // 0 dry .. 1 soaked
    int wet_streaks = 0;
    double puddles = 0;           // per 100 m of road
    std::vector<PlacedPuddle> placed_puddles;

    // Light and reflections
    Light light = Light::day;
    std::vector<Vehicle> vehicles;
    double lamp_spacing = 0;      // metres along the road, 0 without lamps
    int lamp_side = 0;            // -1 left, +1 right, 0 both
    double lamp_height = 8, lamp_setback = 0.5;
    double track_contrast = 0, track_width = 0.6, track_spacing = 1.8;
    double roughness = 0.04;      // RMS facet slope of the wet surface

    // Cameras, each in its own road frame
    bool has_front = true, has_rear = true;
    Camera front, rear;
    double rear_offset = 12;      // rear camera behind the front camera, metres

    // Density scenes
    double density_shift = 0.37;  // vanishing point drift per frame, pixels
};

Sequence parse_sequence(const std::string& text, const std::string& origin);
Sequence load_sequence(const std::string& path);
void check_sequence(const Sequence& sequence);

// Frames during which the raised-cosine lane change is under way
bool changing_lane(const Sequence& sequence, int frame);

// TRUTH

enum class CameraId { front = 0, rear = 1 };
const char* camera_name(CameraId id);

struct VisibilityRule {
    double z_near = 5, z_far = 30;   // metres
    double row_fraction = 0.30;      // of the rows the centre line crosses
    int min_rows = 10;
    int min_dashes = 2;
    double min_dash_length = 0.5;    // metres in view
    double min_paint_luma = 140;
    double min_contrast = 40;
};

struct MarkingTruth {
    int id = 0;                      // index into Sequence::markings
    Paint type = Paint::solid;
    double width = 0;
    bool yellow = false;
    double c0 = 0, c1 = 0, c2 = 0;   // metres, X = c0 + c1 Z' + c2 Z'^2
    bool visible = false;
    int rows = 0, rows_covered = 0, dashes = 0;
    double paint_luma = 0;
    std::vector<double> z, x;        // centre line, Z ascending, 0.05 m steps

    double x_at(double z_value) const;
};

struct DensityTruth {
    std::vector<int> target;         // points per region row
    long total = 0;
    double vanishing_x = 0, vanishing_y = 0;
    int stripes = 0;
    std::vector<double> stripe_x10;  // lateral offsets of the stripe edges, metres
};

enum class LightKind { tail, head, lamp, brake };

// Point light in the camera road frame
struct LightTruth {
    LightKind kind = LightKind::tail;
    double x = 0, z = 0, height = 0;  // foot position and height, metres
    double peak = 0;                  // reflection luma at the mirror point, 0 on a dry road
    int vehicle = -1;                 // index into Sequence::vehicles, -1 for a lamp
    int side = 0;                     // lamp: -1 left of the road, +1 right
    bool puddle = false;              // part of its reflection lies in a puddle
};

struct FrameTruth {
    int frame = 0;
    CameraId camera = CameraId::front;
    std::vector<MarkingTruth> markings;
    std::vector<LightTruth> lights;
    DensityTruth density;
};

// RENDERING

class Renderer {
public:
    explicit Renderer(const Sequence& sequence);
    ~Renderer();
    Renderer(const Renderer&) = delete;
    Renderer& operator=(const Renderer&) = delete;

    const Sequence& sequence() const;
    const Camera& camera(CameraId id) const;
    bool has(CameraId id) const;

    FrameTruth truth(int frame, CameraId id) const;
    void render(int frame, CameraId id, Image* image, FrameTruth* truth) const;

    // Sample every pixel 4 x 4, not only those that a feature edge crosses
    void set_exhaustive(bool exhaustive);

private:
    struct Impl;
    Impl* impl_;
};

// POINT COUNTER

struct PointCount {
    std::vector<int> per_row;        // region rows 360 .. 719
    long total = 0;
    int min_point_magnitude = 0;     // smallest m among points
    int max_other_magnitude = 0;     // largest m among bright non-points
    long dim_edges = 0;              // m >= mag_min below luma_min, left to the stripe test
};

int cordic_magnitude(int gx, int gy);
PointCount count_points(const Image& image, int mag_min = 200, int luma_min = 128);

// Density targets per region row
std::vector<int> density_target(Kind kind);

// FILES

void write_raw(const std::string& path, const std::vector<Image>& frames);
void append_raw(std::FILE* file, const Image& image);
std::vector<Image> read_raw(const std::string& path);

}  // namespace scene
