// Reference model of sealing, order and locks

#ifndef EVA_MODEL_H
#define EVA_MODEL_H

#include <cstdint>
#include <iosfwd>
#include <memory>
#include <string>
#include <vector>

#include "eva_format.h"

namespace eva {

// Usage from the testbench harness. Times are simulation time in ps, cycles
// count core clock rising edges. Call in this order within a run:
//
//   ModelConfig config;                      // tick origin, bounds, watchdog
//   Model model(config);
//   model.set_context(flow, word36);         // every flow, before its events, and at host writes
//   model.set_timeout(0, timeout_class, ticks);
//   model.set_credit_limit(0, dest, limit);
//
//   model.event_sent(ps, link, event);       // last bit of the frame at the pins
//   model.release_sent(ps, link, release);   // last bit, only releases the design can receive
//   model.release_dropped(ps, link, release); // dropped at a full ingress FIFO
//   model.event_lost(handle);                // a sent event the design cannot receive
//   model.clock(cycle, ps);                  // every core cycle, or at least often
//   model.event_arrived(cycle, bank, handle);           // flow steering passes an event to its bank
//   model.trace_event(cycle, slice, handle, drop);      // trace_event_* of each slice
//   model.trace_timeout(cycle, slice, flow, dest);      // trace_timeout_* of each slice
//   model.lock_request(cycle, slice, flow, slot);       // the lock table takes a seal
//   model.lock_retry(cycle, slice, slot);               // a retry decision, the seal joined a wait list
//   model.lock_dropped(cycle, slice, slot);             // its decision drops the vector
//   model.egress_link_state(ps, link, up);   // training seen (down) or idle seen (up)
//   model.set_link_weighted(ps, link, on);   // a link changed to or from weighted dispatch
//   model.vector_seen(frame, link);          // every EgressParser frame, cut ones too
//   model.core_reset(cycle, ps);             // reset asserted, the aggregator empties
//   model.core_reset_end(cycle, ps);         // reset released, then set_tick_origin
//   model.set_context_after_reset(flow, word36);        // every flow, as the SRAM holds it
//   model.set_watchdog(ps, watchdog_ps);     // every watchdog register change
//   model.watchdog_retired(ps, tag, pop_ps); // every record the watchdog retires
//
//   model.finish(ps);                        // after the drain
//   model.print_summary(std::cout);          // ends with the summary line
//   return model.passed() ? 0 : 1;
//
// With arrivals_reported set, every event takes its flow's next sequence
// number at event_arrived, in the order of flow steering. Without it the model
// numbers events as they commit. Events and timeout seals of one cycle may be
// given in any order, the model applies timeout seals first. Handles must be
// unique among events in flight.
// Lock, atomic order and latency checks run in finish(), the others at once.

struct ModelConfig {
  double core_period_ps = 1.0e6 / 93.75;
  uint64_t tick_origin_cycle = 0;

  // timeout seals
  uint64_t timeout_seal_interval_cycles = 4;
  uint64_t timeout_seal_bound_cycles = 18;
  uint64_t register_latency_cycles = 4;

  // sequence numbers
  bool arrivals_reported = false;
  unsigned context_reset_events = 64;

  // order and locks
  uint64_t atomic_seal_window_cycles = 8;
  uint64_t watchdog_ps = 0;
  uint64_t watchdog_slack_ps = 1300000;
  uint64_t watchdog_sweep_cycles = 16450;
  bool watchdog_observed = false;
  uint64_t link_down_margin_ps = 1000000;

  // vectors on the wire or queued at a core reset
  uint64_t reset_before_ps = 1300000;
  uint64_t reset_after_ps = 3000000;

  // latency
  uint64_t latency_bound_ps = 2000000;
  uint64_t release_latency_ps = 1000000;
  uint64_t grant_lead_ps = 1300000;
  uint64_t overtake_margin_cycles = 32;
  uint64_t lock_queue_cycles = 16;
  uint64_t histogram_bin_ps = 100000;
  unsigned histogram_bins = 100;

  // reporting
  unsigned listed_errors = 20;
  bool untraced_events_are_errors = true;
};

struct SeenVector {
  uint64_t header_ps = 0;
  unsigned link = 0;
  VectorHeader header;
  std::vector<uint32_t> handles;
  bool crc_ok = true;
  bool truncated = false;
  bool header_cut = false;
  std::string header_problem;
};

enum class ErrorKind : unsigned {
  usage,
  unknown_handle,
  wrong_slice,
  wrong_bank,
  context_drop_committed,
  sequence,
  untraced_event,
  timeout_without_vector,
  timeout_early,
  timeout_late,
  timeout_overdue,
  egress_format,
  wrong_link,
  unexpected_vector,
  duplicated_vector,
  vector_not_sealed,
  field_mismatch,
  order,
  missing_vector,
  tag_reused,
  lock,
  lock_request,
  atomic_order,
  latency_bound,
  overtaken,
  watchdog_window,
  count
};

const char* to_string(ErrorKind kind);

struct ModelError {
  ErrorKind kind = ErrorKind::usage;
  uint64_t ps = 0;
  std::string message;
};

struct LatencyHistogram {
  uint64_t bin_ps = 0;
  std::vector<uint64_t> bins;
  uint64_t overflow = 0;
  uint64_t samples = 0;
  uint64_t max_ps = 0;
  uint64_t sum_ps = 0;

  void add(uint64_t latency_ps);
};

struct ModelSummary {
  uint64_t events_sent = 0;
  uint64_t events_lost = 0;
  uint64_t events_arrived = 0;
  uint64_t events_committed = 0;
  uint64_t events_untraced = 0;
  uint64_t resource_drops[6] = {};
  uint64_t reserved_drops = 0;
  uint64_t disabled_drops = 0;
  uint64_t check_drops = 0;
  uint64_t vectors_sealed = 0;
  uint64_t seals[3] = {};
  uint64_t vectors_open_at_end = 0;
  uint64_t vectors_dispatched = 0;
  uint64_t vectors_truncated = 0;
  uint64_t vectors_flushed = 0;
  uint64_t vectors_lost_to_reset = 0;
  uint64_t vectors_dropped_lock_full = 0;
  uint64_t sequences_reused_after_reset = 0;
  uint64_t vectors_cut_by_reset = 0;
  uint64_t headers_cut = 0;
  uint64_t vectors_sent_across_reset = 0;
  uint64_t releases_sent = 0;
  uint64_t releases_matched = 0;
  uint64_t releases_unmatched = 0;
  uint64_t releases_dropped = 0;
  uint64_t lock_checks = 0;
  uint64_t lock_cleared_by_flush = 0;
  uint64_t watchdog_allowances = 0;
  uint64_t latency_checked = 0;
  uint64_t latency_checked_max_ps = 0;
  uint64_t latency_credit_waits = 0;
  uint64_t latency_lock_waits = 0;
  // lock waits whose flow held no lock but whose seal joined a lock table wait list
  uint64_t latency_wait_lists = 0;
  uint64_t latency_weighted = 0;
  uint64_t latency_overtaken = 0;
  uint64_t latency_overtaken_max_ps = 0;
  LatencyHistogram uncontended;
  LatencyHistogram contended;
  // vectors behind 2, 3, ... older frames, the last entry for 8 or more
  uint64_t contended_by_frames[9] = {};
  uint64_t contended_max_by_frames[9] = {};
  uint64_t timeout_seals_checked = 0;
  uint64_t timeout_seal_worst_cycles = 0;
  uint64_t timeout_backlog_worst_cycles = 0;
  uint64_t watchdog_retirements = 0;
  int64_t watchdog_earliest_ps = 0;
  int64_t watchdog_latest_ps = 0;
  uint64_t errors = 0;
  uint64_t errors_by_kind[unsigned(ErrorKind::count)] = {};
};

enum class VectorState : unsigned { open, sealed, dispatched, flushed, reset, dropped };

enum class LatencyCategory : unsigned { none, checked, contended, credit_wait, lock_wait, reset, weighted };

const char* to_string(VectorState value);
const char* to_string(LatencyCategory value);

struct VectorRecord {
  uint64_t id = 0;
  uint32_t flow = 0;
  unsigned dest = 0;
  unsigned slice = 0;
  FlowClass flow_class = FlowClass::parallel;
  unsigned count_limit = 0;
  unsigned byte_limit_kib = 0;
  unsigned timeout_class = 0;
  uint16_t sequence = 0;
  std::vector<uint32_t> handles;
  uint64_t bytes = 0;
  uint64_t open_cycle = 0;
  uint64_t open_tick = 0;
  uint64_t seal_cycle = 0;
  uint64_t seal_ps = 0;
  SealReason reason = SealReason::count;
  uint64_t last_member_ps = 0;
  uint64_t deadline_ps = 0;
  bool overdue_reported = false;
  VectorState state = VectorState::open;
  uint64_t header_ps = 0;
  uint32_t tag = 0;
  bool truncated = false;
  bool across_reset = false;
  uint64_t release_ps = UINT64_MAX;
  uint64_t reference_ps = 0;
  uint64_t latency_ps = 0;
  unsigned frames_ahead = 0;
  // kept for contended vectors too, whose category hides them
  bool credit_wait = false;
  bool lock_wait = false;
  // a retry decision went to its slot
  bool wait_list = false;
  LatencyCategory latency_category = LatencyCategory::none;
  uint64_t watchdog_retired_ps = UINT64_MAX;
};

class Model {
 public:
  explicit Model(const ModelConfig& config = ModelConfig());
  ~Model();

  // setup
  void set_context(uint32_t flow, uint64_t context_word);
  void set_context_after_reset(uint32_t flow, uint64_t context_word);
  void set_timeout(uint64_t cycle, unsigned timeout_class, uint16_t ticks);
  void set_credit_limit(uint64_t ps, unsigned dest, unsigned limit);
  void set_tick_origin(uint64_t cycle);
  void set_watchdog(uint64_t ps, uint64_t watchdog_ps);
  void watchdog_retired(uint64_t ps, uint32_t tag, uint64_t pop_ps);

  // ingress pins
  void event_sent(uint64_t ps, unsigned link, const EventFields& event);
  void event_lost(uint32_t handle);
  void release_sent(uint64_t ps, unsigned link, const ReleaseFields& release);
  void release_dropped(uint64_t ps, unsigned link, const ReleaseFields& release);

  // core domain
  void clock(uint64_t cycle, uint64_t ps);
  void event_arrived(uint64_t cycle, unsigned bank, uint32_t handle);
  void trace_event(uint64_t cycle, unsigned slice, uint32_t handle, unsigned drop, int sequence = -1);
  void trace_timeout(uint64_t cycle, unsigned slice, uint32_t flow, unsigned dest);
  void lock_request(uint64_t cycle, unsigned slice, uint32_t flow, unsigned slot);
  void lock_retry(uint64_t cycle, unsigned slice, unsigned slot);
  void lock_dropped(uint64_t cycle, unsigned slice, unsigned slot);
  void core_reset(uint64_t cycle, uint64_t ps);
  void core_reset_end(uint64_t cycle, uint64_t ps);

  // egress pins
  void egress_link_state(uint64_t ps, unsigned link, bool up);
  // the link's mode at the arbiter's dispatch_weighted port changed
  void set_link_weighted(uint64_t ps, unsigned link, bool weighted);
  void vector_seen(const SeenVector& seen);
  void vector_seen(const EgressFrame& frame, unsigned link);

  // results
  const ModelConfig& config() const;
  void finish(uint64_t ps);
  bool passed() const;
  const ModelSummary& summary() const;
  const std::vector<ModelError>& listed_errors() const;
  const std::vector<VectorRecord>& vectors() const;
  void print_summary(std::ostream& out) const;
  std::string summary_line() const;
  bool write_latency_csv(const std::string& path) const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace eva

#endif
