#pragma once

#include "bench.hpp"
#include "scenarios_access.hpp"

namespace tb {

// Display scenarios, chosen by the procedure key: display_plain, display_rejoin, display_drift,
// display_resets, display_copy and display_new_lane
Task<void> display_scenario(Bench& b, ScenarioSteps steps);

}  // namespace tb
