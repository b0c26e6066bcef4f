#pragma once

#include <functional>

#include "bench.hpp"

namespace tb {

// Steps shared with the other scenarios
struct ScenarioSteps {
    std::function<Task<void>(Bench&, bool first)> setup;
    std::function<Task<void>(Bench&, int frames)> finish;
};

// An SPI burst whose CS_N falls in the first host cycle after a reset is released
Task<void> first_access(Bench& b, ScenarioSteps steps);

// A frame marker lost at a full FIFO, seen once in the camera register
Task<void> marker_loss(Bench& b, ScenarioSteps steps);

}  // namespace tb
