#include <cstdio>
#include <cstring>
#include <exception>
#include <string>

#include "bench.hpp"

int main(int argc, char** argv) {
    std::string scenario;
    std::string coverage;
    bool verbose = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--coverage") && i + 1 < argc) {
            coverage = argv[++i];
        } else if (!std::strcmp(argv[i], "--verbose")) {
            verbose = true;
        } else if (argv[i][0] != '+' && scenario.empty()) {
            scenario = argv[i];
        } else if (argv[i][0] != '+') {
            std::fprintf(stderr, "usage: %s SCENARIO [--coverage FILE] [--verbose]\n", argv[0]);
            return 2;
        }
    }
    if (scenario.empty()) {
        std::fprintf(stderr, "usage: %s SCENARIO [--coverage FILE] [--verbose]\n", argv[0]);
        return 2;
    }

    try {
        tb::Config config = tb::Config::load(scenario);
        tb::Bench bench(argc, argv, config);
        bench.coverage_path = coverage;
        if (verbose) bench.sim.log().verbose = true;
        return bench.run();
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s\n", scenario.c_str(), error.what());
        return 1;
    }
}
