// Testbench scenarios

#ifndef TB_SCENARIOS_H
#define TB_SCENARIOS_H

#include <functional>
#include <string>
#include <vector>

#include "bench.h"

namespace tb {

// A scenario that starts from the ready state continues a bench that has already
// been brought up, so the link training is simulated once per suite.
struct Scenario {
  std::string name;
  std::string suite;
  int wall_limit_s = 600;
  bool from_ready = true;
  std::function<void(Bench&)> run;
};

std::vector<Scenario>& scenarios();

struct Registration {
  Registration(const char* name, const char* suite, int wall_limit_s, bool from_ready,
               std::function<void(Bench&)> run) {
    scenarios().push_back({name, suite, wall_limit_s, from_ready, std::move(run)});
  }
};

// brings the design up with the links, SRAM and host at their defaults
void start_ready(Bench& bench);

// full-rate runs, which other scenarios repeat with other register settings
void full_rate(Bench& bench);
void single_flow(Bench& bench);

}  // namespace tb

#endif
