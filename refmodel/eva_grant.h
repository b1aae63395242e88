// Dispatch grant rule

#ifndef EVA_GRANT_H
#define EVA_GRANT_H

#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

namespace eva {

constexpr unsigned kGrantLinks = 4;
constexpr unsigned kGrantSlices = 4;
constexpr unsigned kGrantQueues = 64;
constexpr int kGrantQuantum = 36;
constexpr unsigned kGrantSnapshotCycles = 5;
constexpr unsigned kGrantPopCycles = 6;
constexpr unsigned kGuardCountLimit = 63;

// The arbiter's ports in one core cycle. Queue q is slice q / 16, destination q % 16.
struct ArbiterPorts {
  uint64_t head_valid = 0;
  uint16_t head_tick[kGrantQueues] = {};
  unsigned link_up = 0;
  uint16_t outstanding[16] = {};
  uint8_t credit_limit[16] = {};

  unsigned pop_valid = 0;
  unsigned pop_flush = 0;
  uint8_t pop_dest[kGrantSlices] = {};
  uint8_t pop_count[kGrantSlices] = {};

  unsigned grant_valid = 0;
  unsigned grant_dest = 0;
  unsigned grant_link = 0;
  bool grant_flush = false;

  unsigned dispatch_weighted = 0;
  uint8_t dispatch_guard[kGrantLinks] = {16, 16, 16, 16};
  unsigned dispatch_strict = 0;
  uint8_t dispatch_weight[16] = {1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
};

// pointer, deficits by position (dest mod 4) and guard count of one link
struct LinkDispatchState {
  unsigned pointer = 3;
  int deficit[4] = {};
  unsigned guard_count = 0;
  // the queue of a weighted grant whose pop has not been charged, or -1
  int charge_queue = -1;
};

struct GrantError {
  uint64_t cycle = 0;
  uint64_t ps = 0;
  std::string message;
};

struct GrantSummary {
  uint64_t oldest_first = 0;
  uint64_t weighted = 0;
  uint64_t strict = 0;
  uint64_t flush = 0;
  uint64_t guard_turns = 0;
  uint64_t charges = 0;
  // grants whose eligible heads joined 2^15 ticks apart, for which the rule names no winner
  uint64_t undecided = 0;
  uint64_t errors = 0;
  // cycles from a grant to the pop_valid of its queue, over every pop
  uint64_t pops = 0;
  uint64_t pop_delay_min = 0;
  uint64_t pop_delay_max = 0;
  // per link, strict grants, other grants with a record, and their words (counters 110 + 4j + k)
  uint64_t counters[16] = {};
};

// Names the winner of every grant of the dispatch arbiter from its ports
class GrantModel {
 public:
  // every core cycle outside a core reset, in order
  void cycle(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports);
  // a core reset returns every link to its reset state and forgets the grants in flight
  void reset();

  const LinkDispatchState& state(unsigned link) const { return links_[link & 3]; }
  const GrantSummary& summary() const { return summary_; }
  const std::vector<GrantError>& listed_errors() const { return errors_; }
  uint64_t counter(unsigned index) const {
    return index >= 110 && index < 126 ? summary_.counters[index - 110] : 0;
  }
  // An undecided grant fails the run unless the scenario expects it, with the reason why its heads joined so far apart.
  void expect_undecided(const std::string& reason) { undecided_reason_ = reason; }
  const std::string& undecided_reason() const { return undecided_reason_; }
  bool undecided_failed() const { return summary_.undecided != 0 && undecided_reason_.empty(); }
  const std::vector<GrantError>& listed_undecided() const { return undecided_; }
  bool passed() const { return summary_.errors == 0 && !undecided_failed(); }
  void print_summary(std::ostream& out) const;
  std::string summary_line() const;

  unsigned listed_error_limit = 20;

 private:
  struct Pending {
    bool valid = false;
    uint64_t grant_cycle = 0;
    bool popped = false;
    uint64_t pop_cycle = 0;
    bool flush = false;
    bool strict = false;
    bool weighted = false;
  };

  struct Snapshot {
    bool valid = false;
    uint64_t cycle = 0;
    ArbiterPorts ports;
  };

  void grant(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports);
  void pops(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports);
  void check_registers(uint64_t cycle, uint64_t ps, const ArbiterPorts& ports);
  void error(uint64_t cycle, uint64_t ps, const std::string& message);

  LinkDispatchState links_[kGrantLinks];
  Pending queues_[kGrantQueues];
  Snapshot history_[8];
  GrantSummary summary_;
  std::vector<GrantError> errors_;
  std::vector<GrantError> undecided_;
  std::string undecided_reason_;
  bool zero_weight_reported_ = false;
  bool zero_guard_reported_ = false;
};

// head a joined its queue no later than head b, among heads less than 2^15 ticks apart
inline bool at_least_as_old(uint16_t tick_a, uint16_t tick_b) { return uint16_t(tick_b - tick_a) < 0x8000; }

}  // namespace eva

#endif
