#include "Vcordic_vector.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <string>
#include <vector>

namespace {

constexpr int LIMIT = 1020;
constexpr int LATENCY_LIMIT = 64;

// Arithmetic shift with floor, independent of the compiler's choice.
int64_t shift_floor(int64_t value, int step) {
  const int64_t unit = int64_t(1) << step;
  return value >= 0 ? value / unit : -((-value + unit - 1) / unit);
}

std::vector<int64_t> read_angles(const std::string& path) {
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "cordic_check: cannot open %s\n", path.c_str());
    std::exit(2);
  }
  std::vector<int64_t> angles;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line.rfind("//", 0) == 0) continue;
    angles.push_back(std::stoll(line, nullptr, 16));
  }
  if (angles.size() != 12) {
    std::fprintf(stderr, "cordic_check: %s holds %zu angles, expected 12\n", path.c_str(), angles.size());
    std::exit(2);
  }
  return angles;
}

struct Result {
  int magnitude;
  int theta;
};

Result reference(int gx, int gy, const std::vector<int64_t>& angles) {
  if (gx < 0) {
    gx = -gx;
    gy = -gy;
  }
  int64_t x = 4 * gx, y = 4 * gy, z = 0;
  for (int i = 0; i < 12; i++) {
    const int64_t x_shift = shift_floor(x, i), y_shift = shift_floor(y, i);
    if (y >= 0) {
      x += y_shift;
      y -= x_shift;
      z += angles[i];
    } else {
      x -= y_shift;
      y += x_shift;
      z -= angles[i];
    }
  }
  int64_t theta = shift_floor(z + 8, 4);
  if (theta >= 512) theta -= 1024;
  if (theta < -512) theta += 1024;
  return {int(x >> 2), int(theta)};
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: cordic_check ANGLE_TABLE\n");
    return 2;
  }
  const std::vector<int64_t> angles = read_angles(argv[1]);

  std::vector<Result> expected;
  std::vector<uint32_t> inputs;
  for (int gx = -LIMIT; gx <= LIMIT; gx++) {
    for (int gy = -LIMIT; gy <= LIMIT; gy++) {
      expected.push_back(reference(gx, gy, angles));
      inputs.push_back((uint32_t(gx) & 0x7ff) << 11 | (uint32_t(gy) & 0x7ff));
    }
  }

  Vcordic_vector dut;
  dut.clk = 0;
  dut.rst = 1;
  dut.in_valid = 0;
  for (int i = 0; i < 4; i++) {
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
  }
  dut.rst = 0;

  size_t sent = 0, checked = 0, wrong = 0, idle = 0;
  while (checked < expected.size()) {
    dut.in_valid = sent < inputs.size();
    if (dut.in_valid) {
      dut.in_gx = (inputs[sent] >> 11) & 0x7ff;
      dut.in_gy = inputs[sent] & 0x7ff;
      dut.in_tag = uint32_t(sent);
      sent++;
    }
    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();

    if (!dut.out_valid) {
      if (++idle > LATENCY_LIMIT) {
        std::fprintf(stderr, "cordic_check: no output after %d cycles\n", LATENCY_LIMIT);
        return 1;
      }
      continue;
    }
    idle = 0;
    if (dut.out_tag != checked) {
      std::fprintf(stderr, "cordic_check: output %u out of order at %zu\n", dut.out_tag, checked);
      return 1;
    }
    const Result& want = expected[checked];
    const int theta = int(dut.out_theta & 0x3ff) - ((dut.out_theta & 0x200) ? 1024 : 0);
    if (int(dut.out_magnitude) != want.magnitude || theta != want.theta) {
      if (wrong++ < 10) {
        std::fprintf(stderr, "cordic_check: gx %d gy %d gives m %u theta %d, expected %d %d\n",
                     int(checked / (2 * LIMIT + 1)) - LIMIT, int(checked % (2 * LIMIT + 1)) - LIMIT,
                     dut.out_magnitude, theta, want.magnitude, want.theta);
      }
    }
    checked++;
  }

  if (wrong) {
    std::printf("cordic_check: FAIL, %zu of %zu gradients differ\n", wrong, checked);
    return 1;
  }
  std::printf("cordic_check: PASS, %zu gradients\n", checked);
  return 0;
}
