// Port reset assertions

#include "reset_monitor.h"

namespace tb {

const char* to_string(ResetPort port) {
  static const char* const names[] = {"ingress", "egress", "SRAM", "host"};
  return unsigned(port) < unsigned(ResetPort::count) ? names[unsigned(port)] : "invalid";
}

ResetMonitor::ResetMonitor(Bench& bench) : bench_(bench) {
  rst_core_ = require("rst_core");
  rst_tx_ = require("rst_tx");
  rst_sram_ = require("rst_sram");
  rx_in_reset_ = require("rx_in_reset");
  tx_in_reset_ = require("tx_in_reset");
  link_grant_ = require("link_grant");
  is_event_ = bench.design_all("is_event");
  is_release_ = bench.design_all("is_release");
  if (is_event_.size() != 8 || is_release_.size() != 8)
    missing_ += missing_.empty() ? "is_event and is_release of 8 ingress links" : ", is_event and is_release";
}

Probe ResetMonitor::require(const std::string& variable) {
  Probe probe = bench_.design(variable);
  if (!probe.valid())
    missing_ += (missing_.empty() ? "" : ", ") + variable;
  return probe;
}

// A planted transfer stands in for the sample once, in the first check of its
// port that falls in a reset.
void ResetMonitor::check(ResetPort port, Time time, bool in_reset, bool transfer, const std::string& what) {
  unsigned index = unsigned(port);
  bool planted = false;
  if (in_reset && plant_pending_[index]) {
    plant_pending_[index] = false;
    planted = transfer = true;
  }
  if (in_reset)
    ++checks_[index];
  if (!(in_reset && transfer))
    return;
  ++violations_[index];
  bench_.report().fail(time, Check::reset_assertion,
                       format("reset assertion, %s port: %s%s", to_string(port), what.c_str(),
                              planted ? " (planted)" : ""));
}

// Registers hold random values until the board reset first reaches them, so the
// checks start once the core has left its first reset.
bool ResetMonitor::update_armed() {
  if (!armed_ && complete()) {
    bool core_reset = rst_core_.read() & 1;
    reset_seen_ = reset_seen_ || core_reset;
    armed_ = reset_seen_ && !core_reset;
  }
  return armed_;
}

void ResetMonitor::before_eval(Time time) {
  (void)time;
  const Vevent_aggregator& top = bench_.top();
  sram_clock_before_[0] = top.sram_a_clk;
  sram_clock_before_[1] = top.sram_b_clk;
  sram_request_before_[0] = !top.sram_a_cen_n && !top.sram_a_ce_n;
  sram_request_before_[1] = !top.sram_b_cen_n && !top.sram_b_ce_n;
  uint64_t sram_reset = rst_sram_.valid() ? rst_sram_.read() : 0;
  sram_reset_before_[0] = sram_reset & 1;
  sram_reset_before_[1] = (sram_reset >> 1) & 1;
}

void ResetMonitor::after_eval(Time time) {
  if (!update_armed())
    return;
  const Vevent_aggregator& top = bench_.top();

  // SRAM requests in PHY reset
  unsigned clocks[2] = {top.sram_a_clk, top.sram_b_clk};
  for (unsigned bank = 0; bank < 2; ++bank)
    if (!sram_clock_before_[bank] && clocks[bank])
      check(ResetPort::sram, time, sram_reset_before_[bank], sram_request_before_[bank],
            format("bank %c issued an SRAM request while its PHY was in reset", 'A' + bank));

  // QSPI drive in core reset
  bool core_reset = rst_core_.read() & 1;
  check(ResetPort::host, time, core_reset, (top.qspi_io__en & 15) != 0, "qspi_io driven while the core was in reset");

  // transmit reset intervals
  uint64_t tx_reset = rst_tx_.read();
  for (unsigned side = 0; side < 2; ++side) {
    bool high = (tx_reset >> side) & 1;
    auto& intervals = tx_reset_[side];
    bool open = !intervals.empty() && intervals.back().end < 0;
    if (high && !open)
      intervals.push_back({time, -1});
    else if (!high && open)
      intervals.back().end = time;
  }
}

// Core side of the ingress and egress ports
void ResetMonitor::core_cycle(uint64_t cycle, Time time) {
  (void)cycle;
  if (!update_armed())
    return;
  bool core_reset = rst_core_.read() & 1;

  // Compare ingress FIFO writes with the cycle before, because each link captures rx_in_reset.
  uint64_t rx_in_reset = rx_in_reset_.read();
  for (unsigned link = 0; link < 8; ++link) {
    bool accepted = is_event_[link].read() || is_release_[link].read();
    check(ResetPort::ingress, time, core_reset || ((rx_in_reset_last_ >> link) & 1), accepted,
          format("ingress link %u accepted a message while its link was in reset", link));
  }
  rx_in_reset_last_ = rx_in_reset;

  // Compare a grant with tx_in_reset four cycles before. The egress link captures tx_in_reset and registers
  // link_up, the arbiter captures link_up, and link_grant is registered.
  uint64_t grants = link_grant_.read();
  for (unsigned link = 0; link < 4; ++link)
    check(ResetPort::egress, time, (tx_in_reset_history_[3] >> (link / 2)) & 1, (grants >> link) & 1,
          format("egress link %u granted a vector while its transmit side was in reset", link));
  for (unsigned age = 3; age > 0; --age)
    tx_in_reset_history_[age] = tx_in_reset_history_[age - 1];
  tx_in_reset_history_[0] = tx_in_reset_.read();
}

Time ResetMonitor::tx_reset_between(unsigned link, Time from, Time to) const {
  for (const Interval& interval : tx_reset_[(link & 3) / 2])
    if (interval.begin <= to && (interval.end < 0 || interval.end >= from))
      return interval.begin;
  return -1;
}

// Vector headers at the egress pins
void ResetMonitor::egress_header(unsigned link, Time header) {
  if (!armed_)
    return;
  bool in_reset = false;
  for (const Interval& interval : tx_reset_[(link & 3) / 2])
    in_reset = in_reset || (header >= interval.begin && (interval.end < 0 || header < interval.end));
  check(ResetPort::egress, header, in_reset, true,
        format("egress link %u started a vector header while its transmit side was in reset", link));
}

}  // namespace tb
