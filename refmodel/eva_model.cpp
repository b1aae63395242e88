// Reference model of sealing, order and locks

#include "eva_model.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <deque>
#include <fstream>
#include <map>
#include <ostream>
#include <sstream>
#include <unordered_map>
#include <unordered_set>
#include <utility>

namespace eva {

namespace {

constexpr uint64_t kNever = UINT64_MAX;

const char* const kErrorNames[] = {
    "usage",           "unknown_handle",    "wrong_slice",      "wrong_bank",
    "context_drop_committed", "sequence",   "untraced_event",   "timeout_without_vector",
    "timeout_early",   "timeout_late",      "timeout_overdue",  "egress_format",
    "wrong_link",      "unexpected_vector", "duplicated_vector", "vector_not_sealed",
    "field_mismatch",  "order",             "missing_vector",   "tag_reused",
    "lock",            "lock_request",      "atomic_order",     "latency_bound",
    "overtaken",       "watchdog_window",
};
static_assert(sizeof(kErrorNames) / sizeof(kErrorNames[0]) == unsigned(ErrorKind::count), "error names");

uint32_t key_of(uint32_t flow, unsigned dest) { return (dest & 15u) << 20 | (flow & kFlowMask); }

uint64_t release_key(uint32_t flow, unsigned dest, uint32_t tag) {
  return uint64_t(key_of(flow, dest)) << 32 | tag;
}

std::string hex(uint64_t value, int digits) {
  char text[24];
  std::snprintf(text, sizeof(text), "0x%0*" PRIx64, digits, value);
  return text;
}

std::string nanoseconds(uint64_t ps) {
  char text[32];
  std::snprintf(text, sizeof(text), "%.1f ns", double(ps) / 1000.0);
  return text;
}

constexpr uint64_t kWordPs = 32000;

uint64_t frame_end_ps(uint64_t header_ps, size_t members) { return header_ps + (4 + members) * kWordPs; }

constexpr uint64_t kLongestFramePs = (4 + 32) * 32 * 1000;

}  // namespace

const char* to_string(ErrorKind kind) {
  return unsigned(kind) < unsigned(ErrorKind::count) ? kErrorNames[unsigned(kind)] : "invalid";
}

const char* to_string(VectorState value) {
  static const char* const names[] = {"open", "sealed", "dispatched", "flushed", "reset", "dropped"};
  return names[unsigned(value)];
}

const char* to_string(LatencyCategory value) {
  static const char* const names[] = {"none", "checked", "contended", "credit_wait", "lock_wait", "reset", "weighted"};
  return names[unsigned(value)];
}

void LatencyHistogram::add(uint64_t latency_ps) {
  ++samples;
  sum_ps += latency_ps;
  max_ps = std::max(max_ps, latency_ps);
  uint64_t bin = bin_ps ? latency_ps / bin_ps : 0;
  if (bin < bins.size())
    ++bins[bin];
  else
    ++overflow;
}

struct Model::State {
  struct Flow {
    bool known = false;
    FlowContext context;
    bool check_ok = false;
    uint16_t next_sequence = 0;

    // numbers that a core reset may take back, oldest first
    bool restart_pending = false;
    uint16_t restart_low = 0;
    uint16_t restart_high = 0;
  };

  struct SentEvent {
    EventFields event;
    uint64_t ps = 0;
    unsigned link = 0;
    int context_drop = 0;
    bool lost = false;
    bool traced = false;
    bool arrived = false;
    int sequence = -1;
    FlowContext context;
  };

  struct Key {
    int64_t open = -1;
    std::deque<uint64_t> sealed;
    std::vector<uint64_t> dispatched;
  };

  struct Commit {
    bool timeout = false;
    unsigned slice = 0;
    uint32_t handle = 0;
    unsigned drop = 0;
    uint32_t flow = 0;
    unsigned dest = 0;
    int sequence = -1;
  };

  struct Interval {
    uint64_t begin = 0;
    uint64_t end = kNever;
  };

  ModelConfig config;
  ModelSummary summary;
  std::vector<ModelError> errors;
  bool finished = false;

  std::unordered_map<uint32_t, Flow> flows;
  std::unordered_set<uint32_t> flows_reported;
  std::vector<SentEvent> sent;
  std::unordered_map<uint32_t, std::deque<size_t>> pending_by_handle;
  std::unordered_map<uint32_t, Key> keys;
  std::vector<VectorRecord> vectors;
  std::unordered_map<uint32_t, uint64_t> handle_owner;
  std::map<uint64_t, uint64_t> timeout_lists[kSlices][4];
  uint64_t timeout_due[kSlices] = {};

  uint64_t clock_cycle = 0;
  uint64_t clock_ps = 0;
  uint64_t latest_ps = 0;
  bool have_pending = false;
  uint64_t pending_cycle = 0;
  uint64_t last_commit_cycle = 0;
  std::vector<Commit> pending;

  std::vector<std::pair<uint64_t, uint16_t>> timeout_history[4];
  std::vector<std::pair<uint64_t, unsigned>> credit_history[kDestinations];
  std::vector<Interval> down[kEgressLinks];
  std::vector<SeenVector> headers_cut;
  std::vector<Interval> weighted[kEgressLinks];
  std::vector<uint64_t> resets_ps;
  std::vector<Interval> reset_windows;
  std::unordered_set<uint64_t> open_at_reset;
  std::unordered_map<uint32_t, std::vector<uint64_t>> reset_by_key;
  std::vector<std::pair<uint64_t, uint64_t>> watchdog_history;
  struct Retirement {
    uint64_t ps = 0;
    uint32_t tag = 0;
    uint64_t pop_ps = 0;
  };
  std::vector<Retirement> retirements;

  std::unordered_map<uint64_t, std::vector<uint64_t>> release_index;
  std::unordered_set<uint32_t> tags_seen;

  // latest numbered arrivals of each bank, as (flow, sequence)
  std::deque<std::pair<uint32_t, uint16_t>> recent_arrivals[2];

  // sealed atomic vectors of each slice and flow without a lock request, and the slot of each request
  std::unordered_map<uint32_t, std::deque<uint64_t>> awaiting_lock;
  std::unordered_map<uint32_t, uint64_t> lock_slots;

  // errors

  void error(ErrorKind kind, uint64_t ps, const std::string& message) {
    ++summary.errors;
    ++summary.errors_by_kind[unsigned(kind)];
    if (errors.size() < config.listed_errors)
      errors.push_back({kind, ps, message});
  }

  // drop code of the context rules, in the order reserved, check, disabled, and 4 for a flow without context
  int context_drop_of(uint32_t flow) const {
    auto found = flows.find(flow);
    if (reserved_flow(flow))
      return 1;
    if (found == flows.end() || !found->second.known)
      return 4;
    if (!found->second.check_ok)
      return 3;
    if (found->second.context.flow_class == FlowClass::disabled)
      return 2;
    return 0;
  }

  void count_context_drop(int code, int64_t step) {
    uint64_t* counters[] = {nullptr, &summary.reserved_drops, &summary.disabled_drops, &summary.check_drops, nullptr};
    if (code > 0 && code < 5 && counters[code])
      *counters[code] += uint64_t(step);
  }

  std::string describe(const VectorRecord& vector) const {
    std::ostringstream text;
    text << "vector #" << vector.id << " flow " << hex(vector.flow, 5) << " dest " << vector.dest << " "
         << to_string(vector.flow_class) << " seq " << vector.sequence << " count " << vector.handles.size()
         << " " << to_string(vector.state);
    if (vector.state != VectorState::open)
      text << " sealed by " << to_string(vector.reason) << " at cycle " << vector.seal_cycle;
    if (vector.state == VectorState::dispatched)
      text << " header at " << vector.header_ps << " ps tag " << hex(vector.tag, 8);
    text << " members [";
    for (size_t index = 0; index < vector.handles.size(); ++index) {
      if (index == 8) {
        text << " ...";
        break;
      }
      text << (index ? " " : "") << hex(vector.handles[index], 8);
    }
    text << "]";
    return text.str();
  }

  std::string describe(const SeenVector& seen) const {
    std::ostringstream text;
    text << "seen vector link " << seen.link << " flow " << hex(seen.header.flow, 5) << " dest " << seen.header.dest
         << " " << to_string(seen.header.flow_class) << " seq " << seen.header.sequence << " count "
         << seen.header.count << " reason " << to_string(seen.header.reason) << " tag " << hex(seen.header.tag, 8)
         << " header at " << seen.header_ps << " ps" << (seen.header_cut ? " cut in its header" : "")
         << (seen.truncated ? " truncated" : "") << " members [";
    for (size_t index = 0; index < seen.handles.size(); ++index) {
      if (index == 8) {
        text << " ...";
        break;
      }
      text << (index ? " " : "") << hex(seen.handles[index], 8);
    }
    text << "]";
    return text.str();
  }

  // time base

  uint64_t ps_of(uint64_t cycle) const {
    double offset = (double(cycle) - double(clock_cycle)) * config.core_period_ps;
    double ps = double(clock_ps) + offset;
    return ps <= 0 ? 0 : uint64_t(std::llround(ps));
  }

  uint64_t tick_of(uint64_t cycle) const {
    return cycle >= config.tick_origin_cycle ? (cycle - config.tick_origin_cycle) / kTickCycles : 0;
  }

  uint16_t timeout_at(unsigned timeout_class, uint64_t cycle) const {
    uint16_t value = 0;
    for (const auto& change : timeout_history[timeout_class]) {
      if (change.first > cycle)
        break;
      value = change.second;
    }
    return value;
  }

  // First cycle at which the vector's age reaches the register in force. A
  // register change that makes the deadline immediate reaches the slices only
  // after the register latency, which the seal bound then allows for.
  uint64_t deadline_cycle(const VectorRecord& vector, bool* by_change = nullptr) const {
    const auto& history = timeout_history[vector.timeout_class];
    for (size_t index = 0; index < history.size(); ++index) {
      uint64_t begin = history[index].first;
      uint64_t end = index + 1 < history.size() ? history[index + 1].first : kNever;
      uint16_t ticks = history[index].second;
      if (end <= vector.open_cycle || ticks == 0)
        continue;
      uint64_t reached = config.tick_origin_cycle + kTickCycles * (vector.open_tick + ticks);
      uint64_t candidate = std::max({begin, vector.open_cycle, reached});
      if (candidate < end) {
        if (by_change)
          *by_change = index > 0 && candidate == begin && begin > std::max(vector.open_cycle, reached);
        return candidate;
      }
    }
    return kNever;
  }

  // Latest cycle by which the slice must have sealed the vector. Timed-out
  // vectors of one slice are sealed at the sealing rate from the first
  // deadline of a burst on, so each is due one interval after the one before
  // it, and never before its own deadline.
  uint64_t seal_due_cycle(const VectorRecord& vector, uint64_t deadline, bool by_change) const {
    uint64_t due = deadline + (by_change ? config.register_latency_cycles : 0);
    uint64_t previous = timeout_due[vector.slice & 3];
    if (previous)
      due = std::max(due, previous + config.timeout_seal_interval_cycles);
    return due;
  }

  bool link_weighted_between(unsigned dest, uint64_t from_ps, uint64_t to_ps) const {
    for (const Interval& interval : weighted[link_of(dest)])
      if (interval.begin <= to_ps && interval.end >= from_ps)
        return true;
    return false;
  }

  bool link_down_between(unsigned dest, uint64_t from_ps, uint64_t to_ps) const {
    return link_down_on(link_of(dest), from_ps, to_ps);
  }

  // start of the first link drop that is in force at or after from_ps
  uint64_t first_down_ps(unsigned link, uint64_t from_ps) const {
    uint64_t first = kNever;
    for (const Interval& interval : down[link & 3])
      if (interval.end == kNever || interval.end + config.link_down_margin_ps >= from_ps)
        first = std::min(first, std::max(interval.begin, from_ps));
    return first;
  }

  bool link_down_on(unsigned link, uint64_t from_ps, uint64_t to_ps) const {
    uint64_t margin = config.link_down_margin_ps;
    for (const Interval& interval : down[link & 3]) {
      uint64_t begin = interval.begin > margin ? interval.begin - margin : 0;
      uint64_t end = interval.end == kNever ? kNever : interval.end + margin;
      if (begin <= to_ps && end >= from_ps)
        return true;
    }
    return false;
  }

  // First time at which the watchdog in force can have retired a record started at start_ps
  uint64_t watchdog_retire_ps(uint64_t start_ps) const {
    for (size_t index = 0; index < watchdog_history.size(); ++index) {
      uint64_t begin = watchdog_history[index].first;
      uint64_t end = index + 1 < watchdog_history.size() ? watchdog_history[index + 1].first : kNever;
      uint64_t watchdog = watchdog_history[index].second;
      if (end <= start_ps || watchdog == 0)
        continue;
      uint64_t candidate = std::max(begin, start_ps + watchdog);
      if (candidate < end)
        return candidate;
    }
    return kNever;
  }

  // the reset window of a core reset that a vector frame at this time can belong to
  bool in_reset_window(uint64_t header_ps) const {
    for (const Interval& window : reset_windows) {
      uint64_t begin = window.begin > config.reset_before_ps ? window.begin - config.reset_before_ps : 0;
      uint64_t end = window.end == kNever ? kNever : window.end + config.reset_after_ps;
      if (header_ps >= begin && header_ps <= end)
        return true;
    }
    return false;
  }

  bool reset_between(uint64_t from_ps, uint64_t to_ps) const {
    for (uint64_t ps : resets_ps)
      if (ps >= from_ps && ps <= to_ps)
        return true;
    return false;
  }

  // commits

  void flush_commits() {
    if (!have_pending)
      return;
    std::stable_sort(pending.begin(), pending.end(), [](const Commit& left, const Commit& right) {
      if (left.timeout != right.timeout)
        return left.timeout;
      return left.slice < right.slice;
    });
    for (const Commit& commit : pending) {
      if (commit.timeout)
        apply_timeout(pending_cycle, commit);
      else
        apply_event(pending_cycle, commit);
    }
    pending.clear();
    have_pending = false;
  }

  void add_commit(uint64_t cycle, const Commit& commit) {
    if (have_pending && cycle < pending_cycle) {
      error(ErrorKind::usage, ps_of(cycle),
            "trace at cycle " + std::to_string(cycle) + " after cycle " + std::to_string(pending_cycle));
      return;
    }
    if (!have_pending && cycle < last_commit_cycle) {
      error(ErrorKind::usage, ps_of(cycle),
            "trace at cycle " + std::to_string(cycle) + " after cycle " + std::to_string(last_commit_cycle));
      return;
    }
    if (have_pending && cycle > pending_cycle)
      flush_commits();
    have_pending = true;
    pending_cycle = cycle;
    last_commit_cycle = cycle;
    pending.push_back(commit);
  }

  void apply_event(uint64_t cycle, const Commit& commit) {
    uint64_t ps = ps_of(cycle);
    auto found = pending_by_handle.find(commit.handle);
    if (found == pending_by_handle.end() || found->second.empty()) {
      error(ErrorKind::unknown_handle, ps,
            "slice " + std::to_string(commit.slice) + " committed handle " + hex(commit.handle, 8) +
                " at cycle " + std::to_string(cycle) + ", which no sent event carries");
      return;
    }
    size_t index = found->second.front();
    found->second.pop_front();
    if (found->second.empty())
      pending_by_handle.erase(found);
    SentEvent& sent_event = sent[index];
    sent_event.traced = true;
    const EventFields& event = sent_event.event;

    // events dropped by the context controller never reach a slice
    if (sent_event.context_drop) {
      error(ErrorKind::context_drop_committed, ps,
            "handle " + hex(event.handle, 8) + " of flow " + hex(event.flow, 5) + " committed at cycle " +
                std::to_string(cycle) + ", but its context drops it");
      return;
    }
    if (commit.slice != slice_of(event.flow, event.dest))
      error(ErrorKind::wrong_slice, ps,
            "handle " + hex(event.handle, 8) + " of flow " + hex(event.flow, 5) + " dest " +
                std::to_string(event.dest) + " committed in slice " + std::to_string(commit.slice) + ", expected " +
                std::to_string(slice_of(event.flow, event.dest)));

    // the number taken at arrival, or the next one of the flow when arrivals are not reported
    Flow& flow = flows[event.flow];
    uint16_t sequence = 0;
    if (sent_event.sequence >= 0) {
      sequence = uint16_t(sent_event.sequence);
    } else {
      if (config.arrivals_reported)
        error(ErrorKind::usage, ps,
              "handle " + hex(event.handle, 8) + " of flow " + hex(event.flow, 5) + " committed at cycle " +
                  std::to_string(cycle) + " without an arrival at its bank");
      sequence = flow.next_sequence++;
    }
    if (commit.sequence >= 0 && uint16_t(commit.sequence) != sequence)
      error(ErrorKind::sequence, ps,
            "slice " + std::to_string(commit.slice) + " committed handle " + hex(event.handle, 8) + " of flow " +
                hex(event.flow, 5) + " dest " + std::to_string(event.dest) + " with sequence " +
                std::to_string(commit.sequence) + ", expected " + std::to_string(sequence));
    ++summary.events_committed;
    if (commit.drop != 0) {
      if (commit.drop > 5)
        error(ErrorKind::usage, ps, "drop code " + std::to_string(commit.drop) + " is not defined");
      ++summary.resource_drops[std::min(commit.drop, 5u)];
      return;
    }

    // open a vector on a miss
    Key& key = keys[key_of(event.flow, event.dest)];
    if (key.open < 0) {
      VectorRecord vector;
      vector.id = vectors.size();
      vector.flow = event.flow;
      vector.dest = event.dest;
      vector.slice = commit.slice;
      const FlowContext& context = sent_event.arrived ? sent_event.context : flow.context;
      vector.flow_class = context.flow_class;
      vector.count_limit = context.count_limit;
      vector.byte_limit_kib = context.byte_limit_kib;
      vector.timeout_class = context.timeout_class;
      vector.sequence = sequence;
      vector.open_cycle = cycle;
      vector.open_tick = tick_of(cycle);
      key.open = int64_t(vector.id);
      timeout_lists[vector.slice & 3][vector.timeout_class][vector.id] = vector.id;
      vectors.push_back(vector);
    }

    // append and seal by count, then bytes
    VectorRecord& vector = vectors[uint64_t(key.open)];
    vector.handles.push_back(event.handle);
    vector.bytes += event.bytes;
    vector.last_member_ps = sent_event.ps;
    handle_owner[event.handle] = vector.id;
    if (vector.handles.size() >= vector.count_limit)
      seal(vector, SealReason::count, cycle);
    else if (vector.byte_limit_kib != 0 && vector.bytes >= uint64_t(vector.byte_limit_kib) * 1024)
      seal(vector, SealReason::bytes, cycle);
  }

  void apply_timeout(uint64_t cycle, const Commit& commit) {
    uint64_t ps = ps_of(cycle);
    auto found = keys.find(key_of(commit.flow, commit.dest));
    if (found == keys.end() || found->second.open < 0) {
      error(ErrorKind::timeout_without_vector, ps,
            "slice " + std::to_string(commit.slice) + " timed out flow " + hex(commit.flow, 5) + " dest " +
                std::to_string(commit.dest) + " at cycle " + std::to_string(cycle) + " with no open vector");
      return;
    }
    VectorRecord& vector = vectors[uint64_t(found->second.open)];
    if (commit.slice != vector.slice)
      error(ErrorKind::wrong_slice, ps,
            "timeout of " + describe(vector) + " traced by slice " + std::to_string(commit.slice));

    // check the age against every register value in force lately
    uint64_t age = (tick_of(cycle) - vector.open_tick) & 0xFFFF;
    uint64_t window_begin = cycle > config.register_latency_cycles ? cycle - config.register_latency_cycles : 0;
    bool legal = false;
    std::string values;
    unsigned timeout_class = vector.timeout_class;
    auto consider = [&](uint16_t ticks) {
      values += (values.empty() ? "" : ", ") + std::to_string(ticks);
      if (ticks != 0 && age >= ticks)
        legal = true;
    };
    consider(timeout_at(timeout_class, window_begin));
    for (const auto& change : timeout_history[timeout_class])
      if (change.first > window_begin && change.first <= cycle)
        consider(change.second);
    if (!legal)
      error(ErrorKind::timeout_early, ps,
            "timeout at cycle " + std::to_string(cycle) + " with age " + std::to_string(age) +
                " ticks against timeout class " + std::to_string(timeout_class) + " register " + values + ", " +
                describe(vector));

    // seal against its turn
    bool by_change = false;
    uint64_t deadline = deadline_cycle(vector, &by_change);
    if (legal && deadline != kNever && deadline <= cycle) {
      uint64_t due = seal_due_cycle(vector, deadline, by_change);
      timeout_due[vector.slice & 3] = due;
      ++summary.timeout_seals_checked;
      summary.timeout_seal_worst_cycles = std::max(summary.timeout_seal_worst_cycles, cycle - deadline);
      if (cycle > due)
        summary.timeout_backlog_worst_cycles = std::max(summary.timeout_backlog_worst_cycles, cycle - due);
      if (cycle > due + config.timeout_seal_bound_cycles && !vector.overdue_reported)
        error(ErrorKind::timeout_late, ps,
              "timeout at cycle " + std::to_string(cycle) + ", " + std::to_string(cycle - deadline) +
                  " cycles after its deadline and " + std::to_string(cycle - due) +
                  " after its turn in the slice, " + describe(vector));
    }
    vector.deadline_ps = deadline != kNever && deadline <= cycle ? ps_of(deadline) : ps;
    seal(vector, SealReason::timeout, cycle);
  }

  void seal(VectorRecord& vector, SealReason reason, uint64_t cycle) {
    // A vector sealed by count or bytes after its deadline still counts among
    // the vectors ahead of later deadlines (b in the specification, Sealing),
    // so it takes a turn as a timeout seal would.
    if (reason != SealReason::timeout) {
      bool by_change = false;
      uint64_t deadline = deadline_cycle(vector, &by_change);
      if (deadline != kNever && deadline <= cycle)
        timeout_due[vector.slice & 3] = seal_due_cycle(vector, deadline, by_change);
    }
    vector.state = VectorState::sealed;
    vector.reason = reason;
    vector.seal_cycle = cycle;
    vector.seal_ps = ps_of(cycle);
    timeout_lists[vector.slice & 3][vector.timeout_class].erase(vector.id);
    Key& key = keys[key_of(vector.flow, vector.dest)];
    key.open = -1;
    key.sealed.push_back(vector.id);
    if (vector.flow_class == FlowClass::atomic)
      awaiting_lock[(vector.slice & 3) << 20 | vector.flow].push_back(vector.id);
    ++summary.vectors_sealed;
    ++summary.seals[unsigned(reason)];
  }

  void check_overdue(uint64_t cycle) {
    for (auto& slice_lists : timeout_lists)
      for (auto& list : slice_lists) {
        while (!list.empty()) {
          VectorRecord& vector = vectors[list.begin()->second];
          bool by_change = false;
          uint64_t deadline = deadline_cycle(vector, &by_change);
          if (deadline == kNever || deadline > cycle)
            break;
          uint64_t due = seal_due_cycle(vector, deadline, by_change);
          if (cycle <= due + config.timeout_seal_bound_cycles)
            break;
          vector.overdue_reported = true;
          error(ErrorKind::timeout_overdue, ps_of(cycle),
                "still open at cycle " + std::to_string(cycle) + ", deadline was cycle " + std::to_string(deadline) +
                    " and its turn in the slice cycle " + std::to_string(due) + ", " + describe(vector));
          list.erase(list.begin());
        }
      }
  }

  // lock table seals and drops

  void lock_request(uint64_t cycle, unsigned slice, uint32_t flow, unsigned slot) {
    uint64_t ps = ps_of(cycle);
    auto& waiting = awaiting_lock[(slice & 3) << 20 | flow];
    while (!waiting.empty() && (vectors[waiting.front()].state == VectorState::reset ||
                                vectors[waiting.front()].state == VectorState::dropped))
      waiting.pop_front();
    if (waiting.empty()) {
      error(ErrorKind::lock_request, ps,
            "the lock table took a seal of flow " + hex(flow, 5) + " from slice " + std::to_string(slice) +
                " at cycle " + std::to_string(cycle) + ", but no atomic vector of the flow was sealed there");
      lock_slots.erase((slice & 3) << 11 | slot);
      return;
    }
    lock_slots[(slice & 3) << 11 | slot] = waiting.front();
    waiting.pop_front();
  }

  void lock_retry(uint64_t cycle, unsigned slice, unsigned slot) {
    uint64_t ps = ps_of(cycle);
    auto found = lock_slots.find((slice & 3) << 11 | slot);
    if (found == lock_slots.end()) {
      error(ErrorKind::lock_request, ps,
            "the lock table sent a retry to slot " + std::to_string(slot) + " of slice " + std::to_string(slice) +
                " at cycle " + std::to_string(cycle) + ", for which it took no seal");
      return;
    }
    VectorRecord& vector = vectors[found->second];
    if (vector.state != VectorState::sealed) {
      error(ErrorKind::lock_request, ps, "the lock table sent a retry to " + describe(vector) + " at cycle " +
                                             std::to_string(cycle) + ", which was no longer waiting");
      return;
    }
    vector.wait_list = true;
  }

  void lock_dropped(uint64_t cycle, unsigned slice, unsigned slot) {
    uint64_t ps = ps_of(cycle);
    auto found = lock_slots.find((slice & 3) << 11 | slot);
    if (found == lock_slots.end()) {
      error(ErrorKind::lock_request, ps,
            "the lock table dropped slot " + std::to_string(slot) + " of slice " + std::to_string(slice) +
                " at cycle " + std::to_string(cycle) + ", for which it took no seal");
      return;
    }
    VectorRecord& vector = vectors[found->second];
    lock_slots.erase(found);
    if (vector.state != VectorState::sealed) {
      error(ErrorKind::lock_request, ps, "the lock table dropped " + describe(vector) + " at cycle " +
                                             std::to_string(cycle));
      return;
    }

    // the vector leaves the expected vectors of its key
    Key& key = keys[key_of(vector.flow, vector.dest)];
    key.sealed.erase(std::remove(key.sealed.begin(), key.sealed.end(), vector.id), key.sealed.end());
    vector.state = VectorState::dropped;
    ++summary.vectors_dropped_lock_full;
  }

  // dispatch

  int64_t find_sealed(Key& key, const SeenVector& seen) const {
    for (size_t index = 0; index < key.sealed.size(); ++index) {
      const VectorRecord& vector = vectors[key.sealed[index]];
      if (!seen.handles.empty()) {
        if (!vector.handles.empty() && vector.handles.front() == seen.handles.front())
          return int64_t(index);
      } else if (vector.sequence == seen.header.sequence) {
        return int64_t(index);
      }
    }

    // match a reordered vector by the owner of its first member
    if (seen.handles.empty())
      return -1;
    auto owner = handle_owner.find(seen.handles.front());
    if (owner == handle_owner.end())
      return -1;
    for (size_t index = 0; index < key.sealed.size(); ++index)
      if (key.sealed[index] == owner->second)
        return int64_t(index);
    return -1;
  }

  void compare(const VectorRecord& vector, const SeenVector& seen) {
    std::string problems;
    auto note = [&](const std::string& text) { problems += (problems.empty() ? "" : "; ") + text; };
    bool members_equal;
    if (seen.truncated)
      members_equal = seen.handles.size() <= vector.handles.size() &&
                      std::equal(seen.handles.begin(), seen.handles.end(), vector.handles.begin());
    else
      members_equal = seen.handles == vector.handles;
    if (!members_equal)
      note("members differ");
    if (seen.header.count != vector.handles.size())
      note("count " + std::to_string(seen.header.count) + " expected " + std::to_string(vector.handles.size()));
    if (seen.header.flow_class != vector.flow_class)
      note(std::string("class ") + to_string(seen.header.flow_class) + " expected " + to_string(vector.flow_class));
    if (seen.header.sequence != vector.sequence)
      note("sequence " + std::to_string(seen.header.sequence) + " expected " + std::to_string(vector.sequence));
    if (seen.header.reason != vector.reason)
      note(std::string("reason ") + to_string(seen.header.reason) + " expected " + to_string(vector.reason));
    if (!problems.empty())
      error(ErrorKind::field_mismatch, seen.header_ps, problems + ": " + describe(seen) + " against " + describe(vector));
  }

  void dispatch(const SeenVector& seen) {
    flush_commits();
    latest_ps = std::max(latest_ps, seen.header_ps);

    // check the frame itself
    if (!seen.header_problem.empty()) {
      error(ErrorKind::egress_format, seen.header_ps, "header " + seen.header_problem + ": " + describe(seen));
      return;
    }
    if (!seen.crc_ok && !seen.truncated)
      error(ErrorKind::egress_format, seen.header_ps, "CRC error: " + describe(seen));
    if (!seen.truncated && seen.header.count != seen.handles.size())
      error(ErrorKind::egress_format, seen.header_ps,
            "header count differs from the " + std::to_string(seen.handles.size()) + " handles: " + describe(seen));
    if (seen.link != link_of(seen.header.dest))
      error(ErrorKind::wrong_link, seen.header_ps, "destination on another link: " + describe(seen));

    // leave the vector of a cut header sealed, to be flushed once its link is seen down
    if (seen.header_cut) {
      ++summary.headers_cut;
      headers_cut.push_back(seen);
      return;
    }

    // find the vector among the sealed vectors of its key
    Key& key = keys[key_of(seen.header.flow, seen.header.dest)];
    int64_t position = find_sealed(key, seen);
    if (position < 0) {
      if (!across_reset(seen))
        no_match(key, seen);
      return;
    }

    // earlier vectors of the key were either flushed or overtaken
    std::deque<uint64_t> kept;
    for (int64_t index = 0; index < position; ++index) {
      VectorRecord& skipped = vectors[key.sealed[size_t(index)]];
      if (link_down_between(skipped.dest, skipped.seal_ps, seen.header_ps)) {
        skipped.state = VectorState::flushed;
        ++summary.vectors_flushed;
      } else {
        error(ErrorKind::order, seen.header_ps, describe(seen) + " left before the earlier " + describe(skipped));
        kept.push_back(skipped.id);
      }
    }
    uint64_t id = key.sealed[size_t(position)];
    for (size_t index = size_t(position) + 1; index < key.sealed.size(); ++index)
      kept.push_back(key.sealed[index]);
    key.sealed.swap(kept);

    // compare and record
    VectorRecord& vector = vectors[id];
    compare(vector, seen);
    if (!tags_seen.insert(seen.header.tag).second)
      error(ErrorKind::tag_reused, seen.header_ps, "tag used before in this run: " + describe(seen));
    vector.state = VectorState::dispatched;
    vector.header_ps = seen.header_ps;
    vector.tag = seen.header.tag;
    vector.truncated = seen.truncated;
    key.dispatched.push_back(id);
    release_index[release_key(vector.flow, vector.dest, vector.tag)].push_back(id);
    ++summary.vectors_dispatched;
    if (seen.truncated)
      ++summary.vectors_truncated;
  }

  // A vector sealed before a core reset may still appear, whole or cut, in the reset window
  bool across_reset(const SeenVector& seen) {
    if (!in_reset_window(seen.header_ps))
      return false;

    // a frame cut after its header is matched by its sequence
    int64_t match = -1;
    auto candidates = reset_by_key.find(key_of(seen.header.flow, seen.header.dest));
    if (candidates == reset_by_key.end())
      return false;
    for (uint64_t id : candidates->second) {
      const VectorRecord& candidate = vectors[id];
      if (candidate.state != VectorState::reset)
        continue;
      if (seen.handles.empty() ? candidate.sequence == seen.header.sequence
                               : !candidate.handles.empty() && candidate.handles.front() == seen.handles.front())
        match = int64_t(id);
    }
    if (match < 0)
      return false;
    VectorRecord& vector = vectors[uint64_t(match)];
    if (open_at_reset.count(vector.id)) {
      error(ErrorKind::vector_not_sealed, seen.header_ps,
            describe(seen) + " was still open at the core reset: " + describe(vector));
      return true;
    }
    compare(vector, seen);
    if (!tags_seen.insert(seen.header.tag).second)
      error(ErrorKind::tag_reused, seen.header_ps, "tag used before in this run: " + describe(seen));
    vector.state = VectorState::dispatched;
    vector.across_reset = true;
    vector.header_ps = seen.header_ps;
    vector.tag = seen.header.tag;
    vector.truncated = seen.truncated;
    release_index[release_key(vector.flow, vector.dest, vector.tag)].push_back(vector.id);
    --summary.vectors_lost_to_reset;
    ++summary.vectors_dispatched;
    if (seen.truncated) {
      ++summary.vectors_truncated;
      ++summary.vectors_cut_by_reset;
    } else {
      ++summary.vectors_sent_across_reset;
    }
    return true;
  }

  void no_match(Key& key, const SeenVector& seen) {
    uint32_t first = seen.handles.empty() ? 0 : seen.handles.front();

    // sealed too early or not at all in the model
    if (key.open >= 0 && !seen.handles.empty() && vectors[uint64_t(key.open)].handles.front() == first) {
      error(ErrorKind::vector_not_sealed, seen.header_ps,
            describe(seen) + " while the model still holds open " + describe(vectors[uint64_t(key.open)]));
      return;
    }

    // the same vector a second time
    for (uint64_t id : key.dispatched) {
      const VectorRecord& vector = vectors[id];
      if ((!seen.handles.empty() && vector.handles.front() == first) ||
          (seen.handles.empty() && vector.sequence == seen.header.sequence)) {
        error(ErrorKind::duplicated_vector, seen.header_ps, describe(seen) + " repeats " + describe(vector));
        return;
      }
    }

    // anything else, with the model vector that owns its first member
    std::string context = "no model vector of its key starts with it";
    auto owner = handle_owner.find(first);
    if (!seen.handles.empty() && owner != handle_owner.end())
      context = "its first member belongs to " + describe(vectors[owner->second]);
    else if (!key.sealed.empty())
      context = "next expected " + describe(vectors[key.sealed.front()]);
    error(ErrorKind::unexpected_vector, seen.header_ps, describe(seen) + ", " + context);
  }

  // end of run checks

  // End of a dispatched vector's record, as late as it can have been
  // A link drop within the margin of the frame retires the record only if the frame was cut, and a released
  // vector was received whole, so its record lived until the release.
  uint64_t cleared_ps(const VectorRecord& vector) const {
    uint64_t cleared = vector.release_ps;
    if (vector.release_ps == kNever && vector.truncated &&
        link_down_between(vector.dest, vector.header_ps, frame_end_ps(vector.header_ps, vector.handles.size())))
      cleared = std::min(cleared, frame_end_ps(vector.header_ps, vector.handles.size()));
    cleared = std::min(cleared, watchdog_retire_ps(vector.header_ps));
    for (uint64_t ps : resets_ps)
      if (ps >= vector.header_ps)
        cleared = std::min(cleared, ps);
    return cleared;
  }

  std::map<uint32_t, std::vector<uint64_t>> atomic_dispatches() const {
    std::map<uint32_t, std::vector<uint64_t>> flows_dispatched;
    for (const VectorRecord& vector : vectors)
      if (vector.state == VectorState::dispatched && vector.flow_class == FlowClass::atomic)
        flows_dispatched[vector.flow].push_back(vector.id);
    return flows_dispatched;
  }

  void check_locks() {
    for (auto& entry : atomic_dispatches()) {
      std::vector<uint64_t>& ids = entry.second;
      std::stable_sort(ids.begin(), ids.end(),
                       [&](uint64_t left, uint64_t right) { return vectors[left].header_ps < vectors[right].header_ps; });

      std::vector<uint64_t> holders;
      for (uint64_t id : ids) {
        const VectorRecord& vector = vectors[id];
        ++summary.lock_checks;
        std::vector<uint64_t> still_held;
        for (uint64_t holder_id : holders) {
          const VectorRecord& holder = vectors[holder_id];
          uint64_t frame_end = frame_end_ps(holder.header_ps, holder.handles.size());
          if (holder.release_ps < vector.header_ps || reset_between(holder.header_ps, vector.header_ps))
            continue;

          // A link drop under the holder's frame retires its record at once, unless the frame left whole.
          if (holder.truncated && link_down_between(holder.dest, holder.header_ps, std::min(frame_end, vector.header_ps))) {
            ++summary.lock_cleared_by_flush;
            continue;
          }
          uint64_t retired = watchdog_retire_ps(holder.header_ps);
          if (retired != kNever && vector.header_ps + config.watchdog_slack_ps >= retired) {
            ++summary.watchdog_allowances;
            continue;
          }
          error(ErrorKind::lock, vector.header_ps,
                describe(vector) + " left while the lock was held by " + describe(holder) +
                    (holder.release_ps == kNever ? ", never released"
                                                 : ", released at " + std::to_string(holder.release_ps) + " ps"));
        }
        still_held.push_back(id);
        holders.swap(still_held);
      }
    }
  }

  void check_atomic_order() {
    for (auto& entry : atomic_dispatches()) {
      std::vector<uint64_t>& ids = entry.second;
      std::stable_sort(ids.begin(), ids.end(), [&](uint64_t left, uint64_t right) {
        return vectors[left].seal_cycle < vectors[right].seal_cycle;
      });
      size_t earlier = 0;
      int64_t latest = -1;
      for (uint64_t id : ids) {
        const VectorRecord& vector = vectors[id];
        while (earlier < ids.size() &&
               vectors[ids[earlier]].seal_cycle + config.atomic_seal_window_cycles < vector.seal_cycle) {
          if (latest < 0 || vectors[ids[earlier]].header_ps > vectors[uint64_t(latest)].header_ps)
            latest = int64_t(ids[earlier]);
          ++earlier;
        }
        if (latest >= 0 && vectors[uint64_t(latest)].header_ps > vector.header_ps &&
            !reset_between(vector.header_ps, vectors[uint64_t(latest)].header_ps))
          error(ErrorKind::atomic_order, vector.header_ps,
                describe(vector) + " left before " + describe(vectors[uint64_t(latest)]) + ", sealed " +
                    std::to_string(vector.seal_cycle - vectors[uint64_t(latest)].seal_cycle) + " cycles earlier");
      }
    }
  }

  // Each watchdog retirement must fall in its window, from one tick before the
  // watchdog time (the record's age counts whole ticks) to one sweep after it.
  // When retirements are observed, a record that nothing else cleared must be
  // retired within the window too.
  void check_watchdog() {
    uint64_t tick_ps = uint64_t(std::llround(config.core_period_ps * kTickCycles));
    uint64_t sweep_ps = uint64_t(std::llround(config.core_period_ps * double(config.watchdog_sweep_cycles)));
    std::unordered_map<uint32_t, uint64_t> by_tag;
    for (const VectorRecord& vector : vectors)
      if (vector.state == VectorState::dispatched)
        by_tag[vector.tag] = vector.id;
    bool first = true;
    for (const Retirement& retirement : retirements) {
      ++summary.watchdog_retirements;
      auto found = by_tag.find(retirement.tag);
      if (found == by_tag.end()) {
        error(ErrorKind::watchdog_window, retirement.ps,
              "the watchdog retired tag " + hex(retirement.tag, 8) + ", which no vector at the pins carries");
        continue;
      }
      VectorRecord& vector = vectors[found->second];
      uint64_t start = retirement.pop_ps ? retirement.pop_ps
                       : vector.header_ps > config.grant_lead_ps ? vector.header_ps - config.grant_lead_ps : 0;
      vector.watchdog_retired_ps = retirement.ps;
      uint64_t due = watchdog_retire_ps(start);
      if (due == kNever) {
        error(ErrorKind::watchdog_window, retirement.ps,
              "the watchdog retired " + describe(vector) + " while it was off");
        continue;
      }
      int64_t offset = int64_t(retirement.ps) - int64_t(due);
      if (first || offset < summary.watchdog_earliest_ps)
        summary.watchdog_earliest_ps = offset;
      if (first || offset > summary.watchdog_latest_ps)
        summary.watchdog_latest_ps = offset;
      first = false;
      if (retirement.ps + tick_ps < due || retirement.ps > due + sweep_ps)
        error(ErrorKind::watchdog_window, retirement.ps,
              "watchdog retirement " + nanoseconds(uint64_t(std::llabs(offset))) +
                  (offset < 0 ? " before" : " after") + " the watchdog time, outside the window of one tick before "
                  "to " + nanoseconds(sweep_ps) + " after, " + describe(vector));
      if (vector.release_ps != kNever && vector.release_ps + config.release_latency_ps < retirement.ps)
        error(ErrorKind::watchdog_window, retirement.ps,
              "the watchdog retired " + describe(vector) + " after its release at " +
                  std::to_string(vector.release_ps) + " ps");
    }
    if (!config.watchdog_observed)
      return;

    // missing retirements
    for (const VectorRecord& vector : vectors) {
      if (vector.state != VectorState::dispatched || vector.across_reset ||
          vector.watchdog_retired_ps != kNever)
        continue;
      uint64_t start = vector.header_ps > config.grant_lead_ps ? vector.header_ps - config.grant_lead_ps : 0;
      uint64_t due = watchdog_retire_ps(start);
      if (due == kNever)
        continue;
      uint64_t window_end = due + sweep_ps + config.grant_lead_ps;
      if (window_end > latest_ps)
        continue;
      if (vector.release_ps != kNever && vector.release_ps <= window_end)
        continue;
      if (vector.truncated &&
          link_down_between(vector.dest, vector.header_ps, frame_end_ps(vector.header_ps, vector.handles.size())))
        continue;
      if (reset_between(vector.header_ps, window_end))
        continue;
      error(ErrorKind::watchdog_window, window_end,
            "no watchdog retirement within one sweep of the watchdog time, " + describe(vector) +
                (vector.release_ps == kNever ? ", never released" : ", released late"));
    }
  }

  unsigned credit_limit_at(unsigned dest, uint64_t ps) const {
    unsigned limit = 0;
    for (const auto& change : credit_history[dest]) {
      if (change.first > ps)
        break;
      limit = change.second;
    }
    return limit;
  }

  void check_latency() {
    std::vector<uint64_t> by_link[kEgressLinks];
    std::vector<std::pair<uint64_t, int>> credit_steps[kDestinations];
    for (const VectorRecord& vector : vectors) {
      if (vector.state != VectorState::dispatched)
        continue;
      by_link[link_of(vector.dest)].push_back(vector.id);
      uint64_t begin = vector.header_ps > config.grant_lead_ps ? vector.header_ps - config.grant_lead_ps : 0;
      uint64_t cleared = cleared_ps(vector);
      uint64_t end = cleared == kNever ? kNever : cleared + config.release_latency_ps;
      credit_steps[vector.dest].push_back({begin, +1});
      if (end != kNever)
        credit_steps[vector.dest].push_back({end, -1});
    }
    for (auto& ids : by_link)
      std::sort(ids.begin(), ids.end(),
                [&](uint64_t left, uint64_t right) { return vectors[left].header_ps < vectors[right].header_ps; });

    // live records per destination as a step function
    std::vector<std::pair<uint64_t, int64_t>> live[kDestinations];
    for (unsigned dest = 0; dest < kDestinations; ++dest) {
      auto& steps = credit_steps[dest];
      std::sort(steps.begin(), steps.end());
      int64_t count = 0;
      for (const auto& step : steps) {
        count += step.second;
        if (!live[dest].empty() && live[dest].back().first == step.first)
          live[dest].back().second = count;
        else
          live[dest].push_back({step.first, count});
      }
    }
    auto live_at = [&](unsigned dest, uint64_t ps) -> int64_t {
      const auto& steps = live[dest];
      auto after = std::upper_bound(steps.begin(), steps.end(), std::make_pair(ps, INT64_MAX));
      return after == steps.begin() ? 0 : std::prev(after)->second;
    };

    std::map<uint32_t, std::vector<uint64_t>> atomic = atomic_dispatches();
    for (auto& entry : atomic)
      std::sort(entry.second.begin(), entry.second.end(),
                [&](uint64_t left, uint64_t right) { return vectors[left].header_ps < vectors[right].header_ps; });

    // flushed atomic vectors of each flow, which held the lock until their link dropped them
    std::map<uint32_t, std::vector<uint64_t>> atomic_flushed;
    for (const VectorRecord& vector : vectors)
      if (vector.flow_class == FlowClass::atomic && vector.state == VectorState::flushed)
        atomic_flushed[vector.flow].push_back(vector.id);

    std::unordered_set<unsigned> limits_missing;
    for (VectorRecord& vector : vectors) {
      if (vector.state != VectorState::dispatched || vector.truncated)
        continue;
      if (vector.across_reset) {
        vector.latency_category = LatencyCategory::reset;
        continue;
      }

      // reference time and latency
      uint64_t reference = vector.reason == SealReason::timeout ? vector.deadline_ps : vector.last_member_ps;
      vector.reference_ps = reference;
      if (vector.header_ps < reference) {
        if (vector.reason != SealReason::timeout)
          error(ErrorKind::latency_bound, vector.header_ps,
                "header " + std::to_string(reference - vector.header_ps) + " ps before its last member arrived, " +
                    describe(vector));
        vector.latency_ps = 0;
      } else {
        vector.latency_ps = vector.header_ps - reference;
      }

      // Frames of the link that were on the wire while it waited. One sealed no
      // later than the overtaking margin after it may go first, because ages
      // are kept in whole ticks. One sealed later was granted while this
      // vector was queued and older, which oldest-first grant forbids.
      const auto& link_ids = by_link[link_of(vector.dest)];
      uint64_t earliest_ps = std::min(reference, vector.seal_ps);
      earliest_ps = earliest_ps > kLongestFramePs ? earliest_ps - kLongestFramePs : 0;
      auto from = std::lower_bound(link_ids.begin(), link_ids.end(), earliest_ps,
                                   [&](uint64_t id, uint64_t ps) { return vectors[id].header_ps < ps; });
      uint64_t queued_cycle = vector.seal_cycle;
      if (vector.flow_class == FlowClass::atomic)
        queued_cycle += config.lock_queue_cycles;
      unsigned frames_ahead = 0;
      const VectorRecord* overtaker = nullptr;
      for (auto other_id = from; other_id != link_ids.end(); ++other_id) {
        const VectorRecord& other = vectors[*other_id];
        if (other.header_ps >= vector.header_ps)
          break;
        if (other.id == vector.id)
          continue;
        if (other.seal_cycle > queued_cycle + config.overtake_margin_cycles) {
          if (!overtaker)
            overtaker = &other;
          continue;
        }
        if (frame_end_ps(other.header_ps, other.handles.size()) > reference)
          ++frames_ahead;
      }
      vector.frames_ahead = frames_ahead;

      // Weighted dispatch orders the heads of a link by class and deficit, so a vector that waited
      // while its link was in weighted mode is held neither to oldest-first order nor to the bound.
      // The grant rule checks each of its grants instead.
      if (link_weighted_between(vector.dest, earliest_ps, vector.header_ps)) {
        vector.latency_category = LatencyCategory::weighted;
        ++summary.latency_weighted;
        continue;
      }

      // destination without credit at some time of the wait
      bool credit_wait = false;
      if (credit_history[vector.dest].empty()) {
        limits_missing.insert(vector.dest);
      } else {
        unsigned limit = credit_limit_at(vector.dest, reference);
        uint64_t own_begin = vector.header_ps > config.grant_lead_ps ? vector.header_ps - config.grant_lead_ps : 0;
        auto others_at = [&](uint64_t ps) { return live_at(vector.dest, ps) - (ps >= own_begin ? 1 : 0); };
        credit_wait = others_at(reference) >= int64_t(limit);
        const auto& steps = live[vector.dest];
        auto step = std::upper_bound(steps.begin(), steps.end(), std::make_pair(reference, INT64_MAX));
        for (; !credit_wait && step != steps.end() && step->first < vector.header_ps; ++step)
          credit_wait = others_at(step->first) >= int64_t(limit);
      }

      // flow lock held by an earlier vector during the wait
      bool lock_wait = false;
      if (vector.flow_class == FlowClass::atomic) {
        // Look back over a bounded number of earlier vectors, because any
        // holder further back that still held the lock is already a lock error.
        const auto& flow_ids = atomic[vector.flow];
        auto position = std::lower_bound(flow_ids.begin(), flow_ids.end(), vector.header_ps,
                                         [&](uint64_t id, uint64_t ps) { return vectors[id].header_ps < ps; });
        auto earliest = position - std::min<std::ptrdiff_t>(position - flow_ids.begin(), 64);
        for (auto other = earliest; other != position; ++other) {
          const VectorRecord& holder = vectors[*other];
          uint64_t begin = holder.header_ps > config.grant_lead_ps ? holder.header_ps - config.grant_lead_ps : 0;
          uint64_t cleared = cleared_ps(holder);
          uint64_t end = cleared == kNever ? kNever : cleared + config.release_latency_ps;
          if (begin < vector.header_ps && end > reference)
            lock_wait = true;
        }
        auto flushed = atomic_flushed.find(vector.flow);
        if (flushed != atomic_flushed.end())
          for (uint64_t id : flushed->second) {
            const VectorRecord& holder = vectors[id];
            uint64_t dropped = first_down_ps(link_of(holder.dest), holder.seal_ps);
            uint64_t end = dropped == kNever ? kNever : dropped + config.release_latency_ps;
            if (holder.seal_ps < vector.header_ps && end > reference)
              lock_wait = true;
          }
      }

      // A seal that joined a lock table wait list waited for a way, however
      // free its flow was, and its retry decision shows it.
      bool wait_list = !lock_wait && vector.wait_list;
      if (wait_list)
        lock_wait = true;

      // An atomic vector that waited for its lock was queued at an unknown time,
      // so only one that took the lock at its seal is checked for overtaking.
      if (overtaker && !credit_wait && !lock_wait) {
        ++summary.latency_overtaken;
        summary.latency_overtaken_max_ps = std::max(summary.latency_overtaken_max_ps, vector.latency_ps);
        error(ErrorKind::overtaken, vector.header_ps,
              describe(vector) + " sealed at cycle " + std::to_string(vector.seal_cycle) +
                  " was overtaken on its link by " + describe(*overtaker) + ", latency " +
                  nanoseconds(vector.latency_ps));
      }

      // classify and check the bound
      vector.credit_wait = credit_wait;
      vector.lock_wait = lock_wait;
      if (frames_ahead >= 2) {
        vector.latency_category = LatencyCategory::contended;
        summary.contended.add(vector.latency_ps);
        unsigned index = std::min(frames_ahead, 8u);
        ++summary.contended_by_frames[index];
        summary.contended_max_by_frames[index] = std::max(summary.contended_max_by_frames[index], vector.latency_ps);
        continue;
      }
      summary.uncontended.add(vector.latency_ps);
      if (credit_wait) {
        vector.latency_category = LatencyCategory::credit_wait;
        ++summary.latency_credit_waits;
      } else if (lock_wait) {
        vector.latency_category = LatencyCategory::lock_wait;
        ++summary.latency_lock_waits;
        if (wait_list)
          ++summary.latency_wait_lists;
      } else {
        vector.latency_category = LatencyCategory::checked;
        ++summary.latency_checked;
        summary.latency_checked_max_ps = std::max(summary.latency_checked_max_ps, vector.latency_ps);
        if (vector.latency_ps > config.latency_bound_ps)
          error(ErrorKind::latency_bound, vector.header_ps,
                "latency " + nanoseconds(vector.latency_ps) + " from " +
                    (vector.reason == SealReason::timeout ? "deadline" : "last member") + " at " +
                    std::to_string(reference) + " ps behind " + std::to_string(frames_ahead) + " older frame" +
                    (frames_ahead == 1 ? "" : "s") + ", " +
                    describe(vector));
      }
    }
    for (unsigned dest : limits_missing)
      error(ErrorKind::usage, latest_ps,
            "credit limit of destination " + std::to_string(dest) + " was never given, its vectors were not classified");
  }
};

Model::Model(const ModelConfig& config) : state_(new State) {
  state_->config = config;
  for (LatencyHistogram* histogram :
       {&state_->summary.uncontended, &state_->summary.contended}) {
    histogram->bin_ps = config.histogram_bin_ps;
    histogram->bins.assign(config.histogram_bins, 0);
  }
  state_->watchdog_history.push_back({0, config.watchdog_ps});
}

Model::~Model() = default;

void Model::set_context(uint32_t flow, uint64_t context_word) {
  State::Flow& record = state_->flows[flow & kFlowMask];
  record.known = true;
  record.check_ok = decode_context(context_word, record.context);
  record.next_sequence = record.context.sequence;
  record.restart_pending = false;
}

// A core reset loses the context writes that had not reached the SRAM, so a
// flow may restart below the numbers given before the reset, but only by the
// numbers of its events among the bank's latest arrivals.
void Model::set_context_after_reset(uint32_t flow, uint64_t context_word) {
  State& state = *state_;
  State::Flow& record = state.flows[flow & kFlowMask];
  FlowContext stored;
  bool check_ok = decode_context(context_word, stored);
  if (record.restart_pending && check_ok) {
    uint16_t span = uint16_t(record.restart_high - record.restart_low);
    uint16_t from_low = uint16_t(stored.sequence - record.restart_low);
    if (from_low > span)
      state.error(ErrorKind::sequence, state.latest_ps,
                  "flow " + hex(flow & kFlowMask, 5) + " restarts at sequence " + std::to_string(stored.sequence) +
                      " after the core reset, outside " + std::to_string(record.restart_low) + " to " +
                      std::to_string(record.restart_high));
    else
      state.summary.sequences_reused_after_reset += uint16_t(record.restart_high - stored.sequence);
  }
  record.restart_pending = false;
  set_context(flow, context_word);
}

void Model::set_timeout(uint64_t cycle, unsigned timeout_class, uint16_t ticks) {
  auto& history = state_->timeout_history[timeout_class & 3];
  if (!history.empty() && cycle < history.back().first) {
    state_->error(ErrorKind::usage, state_->ps_of(cycle), "timeout register change goes back in time");
    return;
  }
  if (!history.empty() && history.back().first == cycle)
    history.back().second = ticks;
  else
    history.push_back({cycle, ticks});
}

void Model::set_credit_limit(uint64_t ps, unsigned dest, unsigned limit) {
  auto& history = state_->credit_history[dest & 15];
  if (!history.empty() && ps < history.back().first) {
    state_->error(ErrorKind::usage, ps, "credit limit change goes back in time");
    return;
  }
  history.push_back({ps, limit});
}

void Model::set_tick_origin(uint64_t cycle) { state_->config.tick_origin_cycle = cycle; }

void Model::set_watchdog(uint64_t ps, uint64_t watchdog_ps) {
  auto& history = state_->watchdog_history;
  if (ps < history.back().first) {
    state_->error(ErrorKind::usage, ps, "watchdog change goes back in time");
    return;
  }
  if (history.back().first == ps)
    history.back().second = watchdog_ps;
  else
    history.push_back({ps, watchdog_ps});
}

void Model::watchdog_retired(uint64_t ps, uint32_t tag, uint64_t pop_ps) {
  State& state = *state_;
  state.latest_ps = std::max(state.latest_ps, ps);
  state.retirements.push_back({ps, tag, pop_ps});
}

void Model::event_sent(uint64_t ps, unsigned link, const EventFields& event) {
  State& state = *state_;
  State::SentEvent sent_event;
  sent_event.event = event;
  sent_event.event.flow &= kFlowMask;
  sent_event.ps = ps;
  sent_event.link = link;
  state.latest_ps = std::max(state.latest_ps, ps);
  ++state.summary.events_sent;

  // drops decided from the context, in the order reserved, check, disabled
  sent_event.context_drop = state.context_drop_of(sent_event.event.flow);
  state.count_context_drop(sent_event.context_drop, 1);
  if (sent_event.context_drop == 4 && state.flows_reported.insert(sent_event.event.flow).second)
    state.error(ErrorKind::usage, ps, "no context given for flow " + hex(sent_event.event.flow, 5));

  state.pending_by_handle[event.handle].push_back(state.sent.size());
  state.sent.push_back(sent_event);
}

void Model::event_lost(uint32_t handle) {
  State& state = *state_;
  auto found = state.pending_by_handle.find(handle);
  if (found == state.pending_by_handle.end()) {
    state.error(ErrorKind::usage, state.latest_ps, "lost handle " + hex(handle, 8) + " is not in flight");
    return;
  }
  for (size_t index : found->second)
    if (!state.sent[index].lost) {
      state.sent[index].lost = true;
      ++state.summary.events_lost;
      return;
    }
}

void Model::release_sent(uint64_t ps, unsigned link, const ReleaseFields& release) {
  (void)link;
  State& state = *state_;
  state.latest_ps = std::max(state.latest_ps, ps);
  ++state.summary.releases_sent;
  auto found = state.release_index.find(release_key(release.flow, release.dest, release.tag));
  if (found != state.release_index.end())
    for (uint64_t id : found->second) {
      VectorRecord& vector = state.vectors[id];
      if (vector.release_ps == kNever && vector.header_ps <= ps) {
        vector.release_ps = ps;
        ++state.summary.releases_matched;
        return;
      }
    }
  ++state.summary.releases_unmatched;
}

void Model::release_dropped(uint64_t ps, unsigned link, const ReleaseFields& release) {
  (void)link;
  (void)release;
  State& state = *state_;
  state.latest_ps = std::max(state.latest_ps, ps);
  ++state.summary.releases_dropped;
}

void Model::clock(uint64_t cycle, uint64_t ps) {
  State& state = *state_;
  if (state.have_pending && cycle > state.pending_cycle)
    state.flush_commits();
  state.clock_cycle = cycle;
  state.clock_ps = ps;
  state.latest_ps = std::max(state.latest_ps, ps);
  state.check_overdue(cycle);
}

// The context controller numbers the events of a flow in the order in which
// flow steering passes them to the flow's bank, so the model does the same.
void Model::event_arrived(uint64_t cycle, unsigned bank, uint32_t handle) {
  State& state = *state_;
  if (state.have_pending && cycle > state.pending_cycle)
    state.flush_commits();
  uint64_t ps = state.ps_of(cycle);
  auto found = state.pending_by_handle.find(handle);
  State::SentEvent* sent_event = nullptr;
  if (found != state.pending_by_handle.end())
    for (size_t index : found->second)
      if (!state.sent[index].arrived) {
        sent_event = &state.sent[index];
        break;
      }
  if (!sent_event) {
    state.error(ErrorKind::unknown_handle, ps,
                "flow steering passed handle " + hex(handle, 8) + " to bank " + std::to_string(bank) + " at cycle " +
                    std::to_string(cycle) + ", which no sent event in flight carries");
    return;
  }
  sent_event->arrived = true;
  ++state.summary.events_arrived;
  const EventFields& event = sent_event->event;
  if (bank != bank_of(event.flow))
    state.error(ErrorKind::wrong_bank, ps,
                "handle " + hex(handle, 8) + " of flow " + hex(event.flow, 5) + " reached bank " +
                    std::to_string(bank) + ", expected " + std::to_string(bank_of(event.flow)));

  // a host write since the event was sent can change its context drop
  int drop = state.context_drop_of(event.flow);
  if (drop != sent_event->context_drop) {
    state.count_context_drop(sent_event->context_drop, -1);
    state.count_context_drop(drop, 1);
    sent_event->context_drop = drop;
  }
  if (drop)
    return;

  // take the flow's context and next number, and remember the number for a core reset
  State::Flow& flow = state.flows[event.flow];
  sent_event->context = flow.context;
  sent_event->sequence = flow.next_sequence++;
  auto& recent = state.recent_arrivals[bank_of(event.flow) & 1];
  recent.push_back({event.flow, uint16_t(sent_event->sequence)});
  while (recent.size() > state.config.context_reset_events)
    recent.pop_front();
}

void Model::lock_request(uint64_t cycle, unsigned slice, uint32_t flow, unsigned slot) {
  State& state = *state_;
  if (state.have_pending && cycle > state.pending_cycle)
    state.flush_commits();
  state.lock_request(cycle, slice, flow & kFlowMask, slot);
}

void Model::lock_retry(uint64_t cycle, unsigned slice, unsigned slot) {
  State& state = *state_;
  if (state.have_pending && cycle > state.pending_cycle)
    state.flush_commits();
  state.lock_retry(cycle, slice, slot);
}

void Model::lock_dropped(uint64_t cycle, unsigned slice, unsigned slot) {
  State& state = *state_;
  if (state.have_pending && cycle > state.pending_cycle)
    state.flush_commits();
  state.lock_dropped(cycle, slice, slot);
}

void Model::trace_event(uint64_t cycle, unsigned slice, uint32_t handle, unsigned drop, int sequence) {
  State::Commit commit;
  commit.sequence = sequence;
  commit.slice = slice;
  commit.handle = handle;
  commit.drop = drop;
  state_->add_commit(cycle, commit);
}

void Model::trace_timeout(uint64_t cycle, unsigned slice, uint32_t flow, unsigned dest) {
  State::Commit commit;
  commit.timeout = true;
  commit.slice = slice;
  commit.flow = flow & kFlowMask;
  commit.dest = dest & 15;
  state_->add_commit(cycle, commit);
}

void Model::core_reset(uint64_t cycle, uint64_t ps) {
  State& state = *state_;
  state.flush_commits();
  state.clock_cycle = cycle;
  state.clock_ps = ps;
  state.resets_ps.push_back(ps);
  state.reset_windows.push_back({ps, kNever});

  // the aggregator restarts empty
  for (VectorRecord& vector : state.vectors)
    if (vector.state == VectorState::open || vector.state == VectorState::sealed) {
      if (vector.state == VectorState::open)
        state.open_at_reset.insert(vector.id);
      state.reset_by_key[key_of(vector.flow, vector.dest)].push_back(vector.id);
      vector.state = VectorState::reset;
      ++state.summary.vectors_lost_to_reset;
    }
  state.keys.clear();
  state.awaiting_lock.clear();
  state.lock_slots.clear();

  // every flow restarts from the SRAM, at most back to its oldest recent arrival
  for (auto& entry : state.flows) {
    entry.second.restart_pending = true;
    entry.second.restart_low = entry.second.next_sequence;
    entry.second.restart_high = entry.second.next_sequence;
  }
  for (auto& recent : state.recent_arrivals) {
    std::unordered_set<uint32_t> seen;
    for (const auto& arrival : recent)
      if (seen.insert(arrival.first).second)
        state.flows[arrival.first].restart_low = arrival.second;
    recent.clear();
  }
  for (auto& slice_lists : state.timeout_lists)
    for (auto& list : slice_lists)
      list.clear();
  for (uint64_t& due : state.timeout_due)
    due = 0;
  for (auto& entry : state.pending_by_handle)
    for (size_t index : entry.second)
      if (!state.sent[index].lost) {
        state.sent[index].lost = true;
        ++state.summary.events_lost;
      }
}

void Model::core_reset_end(uint64_t cycle, uint64_t ps) {
  State& state = *state_;
  (void)cycle;
  if (state.reset_windows.empty() || state.reset_windows.back().end != kNever || ps < state.reset_windows.back().begin) {
    state.error(ErrorKind::usage, ps, "core reset released without a core reset");
    return;
  }
  state.reset_windows.back().end = ps;
}

void Model::egress_link_state(uint64_t ps, unsigned link, bool up) {
  State& state = *state_;
  auto& intervals = state.down[link & 3];
  bool is_down = !intervals.empty() && intervals.back().end == kNever;
  state.latest_ps = std::max(state.latest_ps, ps);
  if (!up && !is_down)
    intervals.push_back({ps, kNever});
  else if (up && is_down)
    intervals.back().end = ps;
}

void Model::set_link_weighted(uint64_t ps, unsigned link, bool weighted) {
  State& state = *state_;
  auto& intervals = state.weighted[link & 3];
  bool is_weighted = !intervals.empty() && intervals.back().end == kNever;
  state.latest_ps = std::max(state.latest_ps, ps);
  if (weighted && !is_weighted)
    intervals.push_back({ps, kNever});
  else if (!weighted && is_weighted)
    intervals.back().end = ps;
}

void Model::vector_seen(const SeenVector& seen) { state_->dispatch(seen); }

void Model::vector_seen(const EgressFrame& frame, unsigned link) {
  SeenVector seen;
  seen.header_ps = frame.header_ps;
  seen.link = link;
  seen.header = frame.header;
  seen.handles = frame.handles;
  seen.crc_ok = frame.crc_ok;
  seen.truncated = frame.truncated;
  seen.header_cut = frame.header_cut;
  seen.header_problem = frame.header_problem;
  state_->dispatch(seen);
}

void Model::finish(uint64_t ps) {
  State& state = *state_;
  if (state.finished)
    return;
  state.flush_commits();
  state.latest_ps = std::max(state.latest_ps, ps);

  // a header is cut only by a link drop
  for (const SeenVector& seen : state.headers_cut)
    if (!state.link_down_on(seen.link, seen.header_ps, seen.header_ps + 3 * kWordPs))
      state.error(ErrorKind::egress_format, seen.header_ps, "header cut on a link that stayed up: " + state.describe(seen));

  // sealed vectors that never left
  for (auto& entry : state.keys) {
    for (uint64_t id : entry.second.sealed) {
      VectorRecord& vector = state.vectors[id];
      if (state.link_down_between(vector.dest, vector.seal_ps, ps)) {
        vector.state = VectorState::flushed;
        ++state.summary.vectors_flushed;
      } else {
        state.error(ErrorKind::missing_vector, ps, "never dispatched: " + state.describe(vector));
      }
    }
    entry.second.sealed.clear();
    if (entry.second.open >= 0)
      ++state.summary.vectors_open_at_end;
  }

  // sent events that no slice committed
  for (const State::SentEvent& sent_event : state.sent) {
    if (sent_event.traced || sent_event.context_drop || sent_event.lost)
      continue;
    ++state.summary.events_untraced;
    if (state.config.untraced_events_are_errors)
      state.error(ErrorKind::untraced_event, ps,
                  "handle " + hex(sent_event.event.handle, 8) + " of flow " + hex(sent_event.event.flow, 5) +
                      " dest " + std::to_string(sent_event.event.dest) + " sent at " + std::to_string(sent_event.ps) +
                      " ps on link " + std::to_string(sent_event.link) + " was never committed");
  }

  state.check_locks();
  state.check_atomic_order();
  state.check_latency();
  state.check_watchdog();
  state.finished = true;
}

const ModelConfig& Model::config() const { return state_->config; }

bool Model::passed() const { return state_->finished && state_->summary.errors == 0; }

const ModelSummary& Model::summary() const { return state_->summary; }

const std::vector<ModelError>& Model::listed_errors() const { return state_->errors; }

const std::vector<VectorRecord>& Model::vectors() const { return state_->vectors; }

void Model::print_summary(std::ostream& out) const {
  const ModelSummary& summary = state_->summary;
  auto histogram_line = [&](const char* name, const LatencyHistogram& histogram) {
    out << "  " << name << ": " << histogram.samples << " vectors";
    if (histogram.samples)
      out << ", mean " << nanoseconds(histogram.sum_ps / histogram.samples) << ", max "
          << nanoseconds(histogram.max_ps);
    out << "\n";
    for (size_t bin = 0; bin < histogram.bins.size(); ++bin)
      if (histogram.bins[bin])
        out << "    " << nanoseconds(bin * histogram.bin_ps) << " to " << nanoseconds((bin + 1) * histogram.bin_ps)
            << ": " << histogram.bins[bin] << "\n";
    if (histogram.overflow)
      out << "    above " << nanoseconds(histogram.bins.size() * histogram.bin_ps) << ": " << histogram.overflow
          << "\n";
  };

  out << "Reference model summary\n";
  out << "  events sent " << summary.events_sent << ", arrived at their banks " << summary.events_arrived
      << ", committed " << summary.events_committed << ", lost " << summary.events_lost << ", never committed "
      << summary.events_untraced << "\n";
  out << "  context drops: reserved " << summary.reserved_drops << ", check " << summary.check_drops
      << ", disabled " << summary.disabled_drops << "\n";
  out << "  resource drops: slot full " << summary.resource_drops[1] << ", chunk full " << summary.resource_drops[2]
      << ", lookup full " << summary.resource_drops[3] << ", slot cap " << summary.resource_drops[4]
      << ", handle cap " << summary.resource_drops[5] << "\n";
  out << "  vectors sealed " << summary.vectors_sealed << " (count " << summary.seals[0] << ", bytes "
      << summary.seals[1] << ", timeout " << summary.seals[2] << "), open at end " << summary.vectors_open_at_end
      << "\n";
  out << "  vectors dispatched " << summary.vectors_dispatched << " (truncated " << summary.vectors_truncated
      << "), headers cut " << summary.headers_cut << ", flushed " << summary.vectors_flushed << ", lost to reset " << summary.vectors_lost_to_reset
      << ", cut by reset " << summary.vectors_cut_by_reset << ", sent across reset "
      << summary.vectors_sent_across_reset << ", dropped with the lock table full "
      << summary.vectors_dropped_lock_full << "\n";
  if (summary.sequences_reused_after_reset)
    out << "  sequence numbers given again after core resets " << summary.sequences_reused_after_reset << "\n";
  out << "  releases sent " << summary.releases_sent << ", matched " << summary.releases_matched << ", unmatched "
      << summary.releases_unmatched << ", dropped at full ingress FIFOs " << summary.releases_dropped << "\n";
  out << "  lock checks " << summary.lock_checks << ", locks passed on by flush " << summary.lock_cleared_by_flush
      << ", watchdog allowances " << summary.watchdog_allowances << "\n";
  out << "  latency bound checked on " << summary.latency_checked << " vectors, max "
      << nanoseconds(summary.latency_checked_max_ps) << "; not checked: weighted mode " << summary.latency_weighted
      << ", credit wait " << summary.latency_credit_waits
      << ", lock wait " << summary.latency_lock_waits << " (wait list alone " << summary.latency_wait_lists
      << ")\n";
  out << "  overtaken by younger vectors of their link " << summary.latency_overtaken << ", max latency "
      << nanoseconds(summary.latency_overtaken_max_ps) << "\n";
  out << "  timeout seals checked " << summary.timeout_seals_checked << ", worst "
      << summary.timeout_seal_worst_cycles << " cycles after the deadline and "
      << summary.timeout_backlog_worst_cycles << " after the slice's turn\n";
  if (summary.watchdog_retirements)
    out << "  watchdog retirements " << summary.watchdog_retirements << ", from "
        << nanoseconds(uint64_t(std::llabs(summary.watchdog_earliest_ps))) << " "
        << (summary.watchdog_earliest_ps < 0 ? "before" : "after") << " to "
        << nanoseconds(uint64_t(std::llabs(summary.watchdog_latest_ps))) << " "
        << (summary.watchdog_latest_ps < 0 ? "before" : "after") << " the watchdog time\n";
  histogram_line("behind at most one older frame", summary.uncontended);
  histogram_line("behind two or more older frames", summary.contended);
  for (unsigned frames = 2; frames < 9; ++frames)
    if (summary.contended_by_frames[frames])
      out << "    behind " << frames << (frames == 8 ? " or more" : "") << " frames: "
          << summary.contended_by_frames[frames] << " vectors, max "
          << nanoseconds(summary.contended_max_by_frames[frames]) << "\n";
  if (summary.errors) {
    out << "  errors by kind:";
    for (unsigned kind = 0; kind < unsigned(ErrorKind::count); ++kind)
      if (summary.errors_by_kind[kind])
        out << " " << kErrorNames[kind] << " " << summary.errors_by_kind[kind];
    out << "\n";
    out << "  first " << state_->errors.size() << " of " << summary.errors << " errors:\n";
    for (const ModelError& error : state_->errors)
      out << "    [" << to_string(error.kind) << " at " << error.ps << " ps] " << error.message << "\n";
  }
  if (!state_->finished)
    out << "  finish() was not called, so the end of run checks did not run\n";
  out << summary_line() << "\n";
}

std::string Model::summary_line() const {
  const ModelSummary& summary = state_->summary;
  std::ostringstream line;
  line << "REFMODEL result=" << (passed() ? "PASS" : "FAIL") << " errors=" << summary.errors
       << " events=" << summary.events_sent << " committed=" << summary.events_committed
       << " sealed=" << summary.vectors_sealed << " dispatched=" << summary.vectors_dispatched
       << " lock_dropped=" << summary.vectors_dropped_lock_full
       << " flushed=" << summary.vectors_flushed << " missing=" << summary.errors_by_kind[unsigned(ErrorKind::missing_vector)]
       << " lock_checks=" << summary.lock_checks << " watchdog_allowances=" << summary.watchdog_allowances
       << " latency_checked=" << summary.latency_checked
       << " latency_checked_max_ns=" << summary.latency_checked_max_ps / 1000
       << " uncontended_max_ns=" << summary.uncontended.max_ps / 1000
       << " contended_max_ns=" << summary.contended.max_ps / 1000
       << " overtaken=" << summary.latency_overtaken
       << " timeout_checked=" << summary.timeout_seals_checked
       << " timeout_worst_cycles=" << summary.timeout_seal_worst_cycles;
  return line.str();
}

bool Model::write_latency_csv(const std::string& path) const {
  std::ofstream out(path);
  if (!out)
    return false;
  out << "vector,flow,dest,class,count,reason,sequence,tag,reference_ps,header_ps,latency_ps,category\n";
  for (const VectorRecord& vector : state_->vectors) {
    if (vector.state != VectorState::dispatched)
      continue;
    out << vector.id << "," << hex(vector.flow, 5) << "," << vector.dest << "," << to_string(vector.flow_class) << ","
        << vector.handles.size() << "," << to_string(vector.reason) << "," << vector.sequence << ","
        << hex(vector.tag, 8) << "," << vector.reference_ps << "," << vector.header_ps << "," << vector.latency_ps
        << "," << to_string(vector.latency_category) << "\n";
  }
  return bool(out);
}

}  // namespace eva
