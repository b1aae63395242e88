// Port reset assertions

#ifndef TB_RESET_MONITOR_H
#define TB_RESET_MONITOR_H

#include <string>
#include <vector>

#include "bench.h"

namespace tb {

enum class ResetPort : unsigned { ingress, egress, sram, host, count };

const char* to_string(ResetPort port);

// Checks at every port that no transfer is accepted or issued while the logic
// behind the port is in reset. A planted transfer is one bad sample put in
// front of a check during a reset of its port, to show that the check fires.
class ResetMonitor : public Observer {
 public:
  explicit ResetMonitor(Bench& bench);
  void plant(ResetPort port) { plant_pending_[unsigned(port)] = true; }
  bool plant_pending(ResetPort port) const { return plant_pending_[unsigned(port)]; }
  uint64_t violations(ResetPort port) const { return violations_[unsigned(port)]; }
  uint64_t checks(ResetPort port) const { return checks_[unsigned(port)]; }
  // whether the design has every signal the checks need
  bool complete() const { return missing_.empty(); }
  const std::string& missing() const { return missing_; }

  void before_eval(Time time) override;
  void after_eval(Time time) override;
  void core_cycle(uint64_t cycle, Time time);
  // a vector header at the egress pins
  void egress_header(unsigned link, Time header);
  // start of the first transmit reset of the link's side that overlaps the interval, or -1
  Time tx_reset_between(unsigned link, Time from, Time to) const;

 private:
  void check(ResetPort port, Time time, bool in_reset, bool transfer, const std::string& what);
  Probe require(const std::string& variable);

  Bench& bench_;
  std::string missing_;
  bool armed_ = false;
  bool reset_seen_ = false;
  bool update_armed();
  Probe rst_core_, rst_tx_, rst_sram_;
  Probe rx_in_reset_, tx_in_reset_;
  Probe link_grant_;
  std::vector<Probe> is_event_, is_release_;
  bool plant_pending_[unsigned(ResetPort::count)] = {};
  uint64_t violations_[unsigned(ResetPort::count)] = {};
  uint64_t checks_[unsigned(ResetPort::count)] = {};

  // SRAM pins and PHY resets just before each evaluation
  unsigned sram_clock_before_[2] = {};
  bool sram_request_before_[2] = {};
  bool sram_reset_before_[2] = {};

  // transmit resets as intervals, for headers that the receivers report later
  struct Interval {
    Time begin = 0;
    Time end = -1;
  };
  std::vector<Interval> tx_reset_[2];
  uint64_t rx_in_reset_last_ = 0;
  uint64_t tx_in_reset_history_[4] = {0, 0, 0, 0};
};

}  // namespace tb

#endif
