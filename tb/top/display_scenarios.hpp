#pragma once

#include "bench.hpp"
#include "scenarios_access.hpp"

namespace tb {

// Display scenarios, chosen by the procedure key: display_plain, display_rejoin, display_drift,
// display_resets, display_copy and display_new_lane
Task<void> display_scenario(Bench& b, ScenarioSteps steps);

// Steps of the display scenarios for others: the display reset and committed before the cameras
// start (false when it does not take up the settings), the cameras started at a share of a frame
// (random when negative), and the wait for the lock
Task<bool> display_prepare(Bench& b, ScenarioSteps steps);
Task<void> display_start_cameras(Bench& b, double share);
Task<bool> display_wait_lock(Bench& b);

}  // namespace tb
