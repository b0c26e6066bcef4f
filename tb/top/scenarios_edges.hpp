#pragma once

#include "bench.hpp"
#include "scenarios_access.hpp"

namespace tb {

// IO_EDGES scenarios, chosen by the procedure key: edges_launch, edges_switch, edges_reset and
// edges_display
Task<void> edges_scenario(Bench& b, ScenarioSteps steps);

}  // namespace tb
