// Testbench scoreboard

#ifndef TB_SCOREBOARD_H
#define TB_SCOREBOARD_H

#include <deque>
#include <functional>
#include <map>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "bench.h"
#include "components.h"
#include "eva_grant.h"
#include "eva_model.h"

namespace tb {

// One worker's answer to a vector, which a scenario's rule can change
struct WorkerAnswer {
  bool send = true;
  int copies = 1;
  Time delay = 0;
  // kept until the scenario calls release_held
  bool hold = false;
};

// How the workers behind the egress links answer vectors
struct WorkerPolicy {
  bool enabled = true;
  Time delay = 400 * kNs;
  double drop = 0;
  double duplicate = 0;
  double late = 0;
  Time late_delay = 5 * kUs;
  int link = -1;
  // a link the workers leave free of releases
  int avoid_link = -1;
  // holds every release back until this time
  Time hold_until = 0;
  // changes the answer to chosen vectors
  std::function<void(const eva::VectorHeader&, WorkerAnswer&)> rule;
};

// Times of one vector inside the design, from the probes
struct VectorStages {
  Time grant = -1;
  Time readout = -1;
  unsigned slice = 0;
};

struct SentEvent {
  eva::EventFields event;
  unsigned link = 0;
  uint64_t link_order = 0;
  Time sent = 0;
  bool corrupt = false;
  bool delivered = false;
};

struct SeenVector {
  unsigned link = 0;
  eva::EgressFrame frame;
  Time last_member = 0;
  Time release_sent = -1;
  VectorStages stages;
};

struct Histogram {
  Time bin = 100 * kNs;
  std::vector<uint64_t> bins = std::vector<uint64_t>(60, 0);
  uint64_t samples = 0;
  Time maximum = 0;
  double sum = 0;
  void add(Time value);
  void print(FILE* out, const char* title) const;
};

// Mode, guard, strict bits and weights at the arbiter's ports, or constants for an arbiter without them
class DispatchRegisters {
 public:
  void attach(Bench& bench, const std::string& beside);
  bool from_design() const { return from_design_; }
  bool partial() const { return found_ != 0 && found_ != 4; }
  void read(eva::ArbiterPorts& ports) const;

  // the reset values of the registers, all links oldest-first
  unsigned weighted = 0;
  uint8_t guard[4] = {16, 16, 16, 16};
  unsigned strict = 0;
  uint8_t weight[16] = {1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

 private:
  bool from_design_ = false;
  unsigned found_ = 0;
  Probe weighted_, guard_, strict_, weight_;
};

class Scoreboard {
 public:
  explicit Scoreboard(Bench& bench);

  // flows and traffic
  void define_flow(uint32_t flow, const eva::FlowContext& context);
  const eva::FlowContext* flow(uint32_t flow) const;
  uint32_t send_event(unsigned link, uint32_t flow, unsigned dest, uint16_t bytes, bool corrupt = false);
  WorkerPolicy& worker() { return worker_; }
  // a watchdog register change, told to the reference model with its time
  void set_watchdog(Time watchdog);
  void set_timeout(unsigned timeout_class, uint16_t ticks);
  void set_credit_limit(unsigned dest, unsigned limit);
  eva::Model& model() { return *model_; }
  // the grant rule, fed from the dispatch arbiter's ports every core cycle
  eva::GrantModel& grants() { return grants_; }
  DispatchRegisters& dispatch_registers() { return dispatch_registers_; }
  // pulses of class_increment bit n - 110, where the arbiter has that port
  uint64_t class_increments(unsigned index) const { return index >= 110 && index < 126 ? class_counts_[index - 110] : 0; }
  bool has_class_increments() const { return class_increment_.valid(); }
  // ends the run: reference model end checks and summaries
  void finish();
  bool ingress_up(unsigned link) const;
  // occurrences of statistics counter n seen on stat_increment in the core clock
  uint64_t stat(unsigned index) const { return index < 110 ? stats_[index] : 0; }
  bool has_stats() const { return stat_increment_.valid(); }
  // seals and releases of one flow that reached the lock table within 8 cycles
  uint64_t close_lock_pairs() const { return close_lock_pairs_; }
  // falls of an ingress link's link_up seen in the core clock
  uint64_t ingress_drops(unsigned link) const { return ingress_drops_[link]; }
  // events of an uncertain window that no slice committed were dropped by the design
  uint64_t resolve_untraced(const std::vector<uint32_t>& handles);
  bool traced(uint32_t handle) const { return traced_.count(handle) != 0; }
  // time at which a slice committed the event, or -1
  Time commit_time(uint32_t handle) const {
    auto found = commit_time_.find(handle);
    return found == commit_time_.end() ? -1 : found->second;
  }
  const SentEvent* sent_event(uint32_t handle) const;
  // every defined flow's context word in its SRAM bank, after traffic has drained
  void check_contexts();

  // results
  const std::vector<SeenVector>& vectors() const { return vectors_; }
  uint64_t vectors_by_reason(eva::SealReason reason) const { return by_reason_[unsigned(reason)]; }
  uint64_t events_sent() const { return events_sent_; }
  // events that left a partner intact on a link that was up
  uint64_t events_sent_on(unsigned link) const { return link < 8 ? events_on_[link] : 0; }
  uint64_t events_delivered() const { return events_delivered_; }
  uint64_t releases_sent() const { return releases_sent_; }
  uint64_t truncated() const { return truncated_; }
  uint64_t headers_cut() const { return headers_cut_; }
  uint64_t trace_events() const { return trace_events_; }
  uint64_t trace_drops() const { return trace_drops_; }
  uint64_t trace_timeouts() const { return trace_timeouts_; }
  uint64_t egress_link_changes(unsigned link) const { return link_changes_[link]; }
  const Histogram& latency() const { return latency_; }
  // events sent and not delivered, excluding corrupted ones
  std::vector<SentEvent> undelivered(Time sent_before) const;
  void print_summary(FILE* out) const;
  // sends every release kept back by a worker rule
  void release_held();
  // sends the kept releases of the chosen flows only
  void release_held(const std::function<bool(uint32_t flow)>& chosen);
  size_t held_releases() const { return held_.size(); }
  // vectors of a flow at the pins
  std::vector<const SeenVector*> vectors_of(uint32_t flow) const;
  // commits of one key in neighbouring slots, and such pairs where the first sealed its vector
  uint64_t back_to_back_commits() const { return back_to_back_; }
  uint64_t back_to_back_across_seal() const { return back_to_back_seal_; }
  // lock table seal minus release cycle of one flow, for pairs within the window
  const std::map<int, uint64_t>& lock_offsets() const { return lock_offsets_; }
  // releases that entered the lock table while a seal of their flow waited beside them
  uint64_t lock_seal_waiting() const { return lock_seal_waiting_; }
  // handles a slice dropped, with the drop code
  const std::unordered_map<uint32_t, unsigned>& dropped() const { return dropped_; }
  // records the watchdog retired, as seen at the record unit
  uint64_t watchdog_retirements() const { return watchdog_retirements_; }
  // time of the last grant to an egress link
  Time last_grant(unsigned link) const { return last_grant_[link & 3]; }
  // prints the stages of every vector above the latency threshold that the reference model held to the bound
  void print_stages(FILE* out, Time threshold, unsigned limit) const;

 private:
  void event_left(unsigned link, Time time, const IngressMessage& message);
  void vector_arrived(unsigned link, const eva::EgressFrame& received);
  void answer(unsigned link, const eva::EgressFrame& frame);
  void trace(uint64_t cycle, Time time);
  void core_cycle(uint64_t cycle, Time time);

  Bench& bench_;
  std::unique_ptr<eva::Model> model_;
  void build_model();
  uint16_t timeouts_[4] = {6, 59, 586, 5859};
  uint64_t tick_origin_ = 0;
  std::unordered_set<uint32_t> traced_;
  std::vector<Probe> ingress_up_;
  Probe reset_core_;
  Probe now_tick_;
  bool origin_confirmed_ = false;
  bool ingress_was_up_[8] = {};
  Probe stat_increment_;
  Probe lock_seal_valid_, lock_seal_flow_;
  Probe lock_release_valid_, lock_release_flow_;
  std::unordered_map<uint32_t, uint64_t> last_seal_cycle_;
  std::unordered_map<uint32_t, uint64_t> last_release_cycle_;
  uint64_t close_lock_pairs_ = 0;
  std::map<int, uint64_t> lock_offsets_;
  uint64_t lock_seal_waiting_ = 0;
  void watch_locks(uint64_t cycle);

  // grant and read-out probes at the dispatch arbiter, lock decisions at the lock table
  Probe pop_valid_, pop_tag_, pop_flush_;
  Probe retire_kind_, retire_match_, retire_record_, retire_generation_;
  uint64_t watchdog_retirements_ = 0;
  void watch_retirements(Time time);
  Probe readout_valid_, readout_first_, link_grant_;
  Time last_grant_[4] = {-1, -1, -1, -1};
  Probe lock_seal_slot_, lock_done_valid_, lock_done_slot_, lock_done_retry_, lock_seal_retry_;
  uint64_t lock_retries_ = 0;
  std::deque<uint32_t> readout_queue_[4];
  std::unordered_map<uint32_t, VectorStages> stages_;
  std::map<uint32_t, std::pair<uint32_t, Time>> lock_requests_;
  std::unordered_map<uint32_t, std::vector<std::pair<Time, Time>>> lock_decisions_;
  std::unordered_map<uint32_t, Time> commit_time_;
  void watch_dispatch(uint64_t cycle, Time time);

  // ports of the dispatch arbiter for the grant rule
  eva::GrantModel grants_;
  DispatchRegisters dispatch_registers_;
  std::vector<Probe> slice_head_valid_, slice_head_tick_;
  Probe arbiter_link_up_, arbiter_outstanding_, arbiter_credit_limit_;
  Probe arbiter_pop_valid_, arbiter_pop_flush_, arbiter_pop_dest_, arbiter_pop_count_;
  Probe arbiter_grant_valid_, arbiter_grant_dest_, arbiter_grant_link_, arbiter_grant_flush_;
  Probe class_increment_;
  uint64_t class_counts_[16] = {};
  unsigned weighted_links_ = 0;
  std::string arbiter_missing_;
  void attach_arbiter();
  void watch_grants(uint64_t cycle, Time time);
  void finish_grants();

  // events that flow steering passes to each bank, which number them in this order
  Probe steer_valid_, steer_data_;
  void watch_arrivals(uint64_t cycle);

  // releases on their way from each partner to its ingress FIFO, oldest first
  std::vector<Probe> release_taken_;
  std::vector<Probe> message_drop_;
  uint64_t releases_dropped_ = 0;
  std::deque<std::pair<Time, eva::ReleaseFields>> releases_in_flight_[8];
  uint64_t releases_taken_ = 0;
  uint64_t releases_intact_ = 0;
  Time longest_release_path_ = 0;
  void watch_releases(Time time);
  std::vector<std::pair<unsigned, eva::ReleaseFields>> held_;
  void send_release(unsigned preferred, const eva::ReleaseFields& release);

  // neighbouring commits of one key
  std::unordered_map<uint32_t, std::pair<uint64_t, uint64_t>> key_commits_;
  uint64_t back_to_back_ = 0;
  uint64_t back_to_back_seal_ = 0;
  std::unordered_map<uint32_t, unsigned> dropped_;
  uint64_t stats_[110] = {};
  uint64_t ingress_drops_[8] = {};
  uint64_t events_on_[8] = {};
  bool core_in_reset_ = true;
  bool core_reset_seen_ = false;
  unsigned core_reset_count_ = 0;
  Time default_watchdog() const;
  bool finished_ = false;
  WorkerPolicy worker_;
  Time watchdog_ = 0;
  std::unordered_map<uint32_t, eva::FlowContext> flows_;
  std::unordered_map<uint32_t, SentEvent> events_;
  uint32_t next_handle_ = 0;
  uint64_t link_order_[8] = {};
  uint64_t events_sent_ = 0;
  uint64_t events_delivered_ = 0;
  uint64_t releases_sent_ = 0;
  uint64_t truncated_ = 0;
  uint64_t headers_cut_ = 0;
  uint64_t by_reason_[4] = {};
  uint64_t link_changes_[4] = {};
  std::vector<SeenVector> vectors_;

  // order per (flow, destination), last member seen from each link
  struct KeyOrder {
    bool seen[8] = {};
    uint64_t link_order[8] = {};
  };
  std::unordered_map<uint32_t, KeyOrder> key_order_;

  // lock holder per atomic flow
  struct LockState {
    bool held = false;
    uint32_t tag = 0;
    Time header = 0;
    Time released = -1;
  };
  std::unordered_map<uint32_t, LockState> locks_;
  std::map<uint32_t, size_t> vector_by_tag_;

  // trace outputs of the slices
  std::vector<Probe> trace_valid_;
  std::vector<Probe> trace_handle_;
  std::vector<Probe> trace_sequence_;
  // sequence numbers of each flow as the slices committed them
  std::unordered_map<uint32_t, std::vector<uint16_t>> sequences_;
  std::unordered_map<uint32_t, uint16_t> sequence_of_handle_;
  std::unordered_map<uint32_t, uint16_t> last_sequence_of_key_;
  std::unordered_map<uint32_t, unsigned> committed_;
  void rebase_contexts();
  void check_sequences();
  void check_runs_at_pins();
  std::string pin_line(const SeenVector& vector) const;
  void write_pin_record(const std::string& path);
  void match_pin_record(const std::string& path);
  std::vector<Probe> trace_drop_;
  std::vector<Probe> trace_timeout_valid_;
  std::vector<Probe> trace_timeout_flow_;
  std::vector<Probe> trace_timeout_dest_;
  uint64_t trace_events_ = 0;
  uint64_t trace_drops_ = 0;
  uint64_t trace_timeouts_ = 0;
  Histogram latency_;
};

}  // namespace tb

#endif
