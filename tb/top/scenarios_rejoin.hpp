#pragma once

#include "bench.hpp"
#include "scenarios_access.hpp"

namespace tb {

// Scenarios at a camera's frame start, chosen by the procedure key: rejoin (a camera whose clock
// returns a few PCLK before its VSYNC) and commit_vsync (a commit carried out next to the first
// VSYNC after a camera reset or a loss)
Task<void> rejoin_scenario(Bench& b, ScenarioSteps steps);

}  // namespace tb
