// Scenario utilities

#ifndef TB_COMMON_H
#define TB_COMMON_H

#include "bench.h"
#include "components.h"
#include "scoreboard.h"
#include "traffic.h"

namespace tb {

// link partner clocks with offset, drift and skew drawn from the seed
void randomize_links(Bench& bench, double ppm_range, double drift_ppm);

// starts every partner and releases the board reset
void power_up(Bench& bench, Time reset_release = 1 * kUs);

// waits for PLL lock, every link up and both banks ready, as the status pins show
bool wait_ready(Bench& bench, Time limit);

// status pin meanings
bool status_ingress_up(Bench& bench);
bool status_egress_up(Bench& bench);
bool status_banks_ready(Bench& bench);
bool status_locked(Bench& bench);

// host register access, run until done
bool host_write(Bench& bench, uint16_t address, uint32_t value, Time limit = 20 * kUs);
bool host_read(Bench& bench, uint16_t address, uint32_t& value, Time limit = 20 * kUs);

// drains traffic: runs until no vector arrived for quiet time
void drain(Bench& bench, Time quiet, Time limit);

// flows with a context in the SRAM model and the reference model
eva::FlowContext make_context(eva::FlowClass flow_class, unsigned count_limit, unsigned byte_limit_kib = 0,
                              unsigned timeout_class = 0);
// a flow number of the given bank, away from the reserved calibration flows
uint32_t flow_in_bank(Bench& bench, unsigned bank);
// lock table set of a flow
unsigned lock_set_of(uint32_t flow);
// B set of a flow (lock table chapter, Organization)
unsigned lock_b_set_of(uint32_t flow);
// every flow of A set a and B set b that a scenario may still define
std::vector<uint32_t> flows_of_lock_sets(Bench& bench, unsigned a, unsigned b);

// Places of new locks decided one at a time: the less full of the flow's A and B sets, ties to A, then the
// stash, else the A set's wait list
class LockOccupancy {
 public:
  enum class Place { table_a, table_b, stash, wait };
  static constexpr unsigned kWays = 4;
  static constexpr unsigned kStash = 16;
  Place place_of(uint32_t flow) const;
  Place take(uint32_t flow);
  unsigned used_a(unsigned set) const { return used_a_[set]; }
  unsigned used_b(unsigned set) const { return used_b_[set]; }
  unsigned stash_used() const { return stash_; }

 private:
  std::vector<unsigned> used_a_ = std::vector<unsigned>(512, 0);
  std::vector<unsigned> used_b_ = std::vector<unsigned>(512, 0);
  unsigned stash_ = 0;
};

// distinct lock table sets drawn at random, none of them equal to avoid
std::vector<unsigned> random_lock_sets(Bench& bench, unsigned count, int avoid = -1);
// Flows of the A sets a_sets and the B sets b_sets, in the order in which their new locks fill every way of
// those A sets in table A, of those B sets in table B and the whole stash, without a wait. Empty, with a
// failure reported, when the flows of those sets cannot do it.
std::vector<uint32_t> lock_fill_flows(Bench& bench, const std::vector<unsigned>& a_sets,
                                      const std::vector<unsigned>& b_sets);
// Defines the flows as atomic with count limit 1 on destinations 4 to 15 and seals each by one event, one
// flow every spacing, then runs 5 us
std::vector<FlowSpec> seal_lock_fill(Bench& bench, const std::vector<uint32_t>& flows, Time spacing);
// valid stash entries of the lock table, -1 where the design shows none
int stash_entries(Bench& bench);

// Atomic flows of count limit 1 in one lock table set, on destinations 4 to 15. The bank is the parity of the
// set, so they share context bank 0.
std::vector<FlowSpec> atomic_flows_in_one_set(Bench& bench, unsigned count);

// registers, written through the host port and told to the reference model
bool set_timeout_register(Bench& bench, unsigned timeout_class, uint16_t ticks);
bool set_credit_register(Bench& bench, unsigned dest, unsigned limit);
bool set_watchdog_register(Bench& bench, uint32_t ticks);
bool read_counter(Bench& bench, unsigned index, uint32_t& value);

// occurrences of counter n that the design signalled on stat_increment
uint64_t occurrences(Bench& bench, unsigned index);
uint64_t occurrences(Bench& bench, unsigned first, unsigned stride, unsigned count);

// occurrences of counter n as the pins show them, false for a counter that no pin shows
bool pin_count(Bench& bench, unsigned index, uint64_t& count);

// Host counters read at two quiet moments must advance exactly as the pins show, and in the RTL
// also exactly as stat_increment did. On a netlist a counter that no pin shows fails.
class CounterCheck {
 public:
  CounterCheck(Bench& bench, std::vector<unsigned> counters);
  void check();

 private:
  Bench& bench_;
  std::vector<unsigned> counters_;
  std::vector<uint32_t> host_;
  std::vector<uint64_t> signalled_;
  std::vector<uint64_t> pins_;
  std::vector<bool> at_pins_;
};

// checks shared by most scenarios
void check_clean_links(Bench& bench);
void check_all_delivered(Bench& bench, Time sent_before);

// a flow of the bank whose key with this destination lands in the slice
uint32_t flow_for_slice(Bench& bench, unsigned bank, unsigned dest, unsigned slice);

// last member at the partner to header at the egress pins
Time latency_of(const SeenVector& vector);

// destination registers
uint32_t outstanding(Bench& bench, unsigned dest);
bool set_dest_cap(Bench& bench, unsigned dest, unsigned slots, unsigned handles);

// counter occurrences between two points of a scenario
class Occurrences {
 public:
  Occurrences(Bench& bench, std::vector<unsigned> counters);
  uint64_t since(unsigned counter) const;

 private:
  Bench& bench_;
  std::vector<unsigned> counters_;
  std::vector<uint64_t> start_;
};

// resource drops of every slice: slot full, chunk full, lookup full, slot cap, handle cap
uint64_t slice_drops(Bench& bench, unsigned kind);

// undelivered events that no slice dropped
std::vector<SentEvent> lost_events(Bench& bench);
void check_none_lost(Bench& bench);

// Sends events in the given order on every link, one per frame time and link
class Sequence : public Source {
 public:
  Sequence(Bench& bench, std::vector<FlowSpec> events) : bench_(bench), events_(std::move(events)) {}
  void start(Time time) { bench_.schedule(time, this); }
  bool done() const { return next_ >= events_.size(); }
  bool fire(Time time, int argument) override;

 private:
  Bench& bench_;
  std::vector<FlowSpec> events_;
  size_t next_ = 0;
};

}  // namespace tb

#endif
