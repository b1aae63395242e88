// Slice storm helpers

#ifndef TB_SLICE_STORM_H
#define TB_SLICE_STORM_H

#include <algorithm>
#include <functional>
#include <map>
#include <memory>
#include <set>

#include "common.h"
#include "traffic.h"

namespace tb {
constexpr Time kFrame = 128 * kNs;
constexpr Time kFullFrame = 1150 * kNs;
constexpr Time kBound = 2 * kUs;
constexpr uint64_t kTimeoutBoundCycles = 48;
constexpr Time kDeadlineToPins = 1940 * kNs;
// The arbiter keeps one grant in flight per slice, so the 48 vectors of a burst take about 10 us to leave.
constexpr Time kPeriod = 20 * kUs;

inline Time tick_time(Bench& bench) { return 16 * bench.core_period(); }

// Lock decisions that each slice takes and the cycles in which it leaves events waiting.
// The banks launch an event only on a ready that they captured, so event_valid never shows
// one waiting. A bank's ready is low while the slice's FIFO of that bank holds three events
// or more, so a run of cycles with a ready low is a run in which the slice leaves events waiting.
class SliceWatch {
 public:
  explicit SliceWatch(Bench& bench) : state_(std::make_shared<State>()) {
    // A slice takes a lock decision from its buffer in the cycle in which it returns the decision's credit.
    state_->done_valid = bench.design("done_credit");
    std::vector<std::string> slices = bench.scopes().with_variable("trace_event_valid");
    for (const std::string& scope : bench.scopes().with_variable("event_ready"))
      if (std::find(slices.begin(), slices.end(), scope) != slices.end()) {
        state_->event_ready.push_back(bench.scopes().find(scope, "event_ready"));
      }
    std::shared_ptr<State> state = state_;
    bench.add_core_hook([state](uint64_t cycle, Time) { state->sample(cycle); });
    if (!complete())
      bench.report().fail(bench.now(), Check::cannot_run, "lock decision or slice event handshake signals not found");
  }

  // the design lacks a signal that the watch needs
  bool complete() const {
    if (!state_->done_valid.valid() || state_->event_ready.size() != 4)
      return false;
    for (unsigned slice = 0; slice < 4; ++slice)
      if (!state_->event_ready[slice].valid())
        return false;
    return true;
  }

  // decisions taken by the slice in cycles from .. to - 1
  unsigned decisions(unsigned slice, uint64_t from, uint64_t to) const {
    const std::vector<uint64_t>& cycles = state_->decisions[slice];
    return unsigned(std::lower_bound(cycles.begin(), cycles.end(), to) -
                    std::lower_bound(cycles.begin(), cycles.end(), from));
  }

  // two-cycle slots from .. to - 1 in which the slice took a decision
  unsigned busy_slots(unsigned slice, uint64_t from, uint64_t to) const {
    unsigned busy = 0;
    for (uint64_t slot = from; slot + 1 < to; slot += 2)
      busy += decisions(slice, slot, slot + 2) != 0;
    return busy;
  }

  // most decisions in any window of the given length
  unsigned densest(unsigned slice, uint64_t window) const {
    const std::vector<uint64_t>& cycles = state_->decisions[slice];
    unsigned best = 0;
    size_t first = 0;
    for (size_t last = 0; last < cycles.size(); ++last) {
      while (cycles[last] - cycles[first] >= window)
        ++first;
      best = std::max(best, unsigned(last - first + 1));
    }
    return best;
  }

  uint64_t longest_stall(unsigned slice) const { return state_->longest[slice]; }

  // longest run of cycles from .. to - 1 in which the slice left events waiting
  uint64_t longest_stall(unsigned slice, uint64_t from, uint64_t to) const {
    uint64_t longest = 0;
    for (unsigned bank = 0; bank < 2; ++bank) {
      std::vector<std::pair<uint64_t, uint64_t>> runs = state_->runs[slice][bank];
      if (state_->run[slice][bank])
        runs.push_back({state_->last_cycle, state_->run[slice][bank]});
      for (const auto& run : runs) {
        uint64_t first = std::max(run.first + 1 - run.second, from);
        uint64_t last = std::min(run.first + 1, to);
        if (last > first)
          longest = std::max(longest, last - first);
      }
    }
    return longest;
  }
  uint64_t stalls(unsigned slice) const { return state_->stalls[slice]; }
  uint64_t total_decisions(unsigned slice) const { return state_->decisions[slice].size(); }

 private:
  static constexpr uint64_t kStallCycles = 8;

  struct State {
    Probe done_valid;
    std::vector<Probe> event_ready;
    std::vector<uint64_t> decisions[4];
    uint64_t run[4][2] = {};
    uint64_t longest[4] = {};
    uint64_t stalls[4] = {};
    // runs of two cycles or more by their last cycle
    std::vector<std::pair<uint64_t, uint64_t>> runs[4][2];
    uint64_t last_cycle = 0;

    void sample(uint64_t cycle) {
      last_cycle = cycle;
      if (done_valid.valid()) {
        uint64_t done = done_valid.read();
        for (unsigned slice = 0; slice < 4; ++slice)
          if ((done >> slice) & 1)
            decisions[slice].push_back(cycle);
      }
      for (unsigned slice = 0; slice < event_ready.size() && slice < 4; ++slice) {
        uint64_t ready = event_ready[slice].read();
        for (unsigned bank = 0; bank < 2; ++bank) {
          if ((ready >> bank) & 1) {
            if (run[slice][bank] >= 2)
              runs[slice][bank].push_back({cycle - 1, run[slice][bank]});
            run[slice][bank] = 0;
            continue;
          }
          if (++run[slice][bank] == kStallCycles)
            ++stalls[slice];
          longest[slice] = std::max(longest[slice], run[slice][bank]);
        }
      }
    }
  };
  std::shared_ptr<State> state_;
};

// Atomic flows of one slice, each with one vector holding its lock and the others parked
// behind it. The releases are held and let go in bursts, so that every release of a
// burst hands a lock to a parked vector of the slice.
class LockStorm {
 public:
  LockStorm(Bench& bench, unsigned slice, unsigned flow_count, unsigned depth, const std::vector<unsigned>& dests)
      : bench_(bench), depth_(depth) {
    for (unsigned index = 0; index < flow_count; ++index) {
      unsigned dest = dests[index % dests.size()];
      uint32_t flow = flow_for_slice(bench, index & 1, dest, slice);
      bench.scoreboard().define_flow(flow, make_context(eva::FlowClass::atomic, 1));
      flows_.push_back(FlowSpec{flow, dest, 64, 1.0});
      members_.insert(flow);
    }
    bench.scoreboard().worker().rule = [this](const eva::VectorHeader& header, WorkerAnswer& answer) {
      if (holding_ && members_.count(header.flow))
        answer.hold = true;
      else if (other)
        other(header, answer);
    };
  }
  ~LockStorm() { end(); }

  // rule for the answers to the scenario's other vectors
  std::function<void(const eva::VectorHeader&, WorkerAnswer&)> other;

  // sends every vector and waits until each flow's first vector waits for its release
  bool fill(Time limit) {
    std::vector<FlowSpec> order;
    for (unsigned round = 0; round < depth_; ++round)
      order.insert(order.end(), flows_.begin(), flows_.end());
    Sequence sequence(bench_, order);
    sequence.start(bench_.now());
    bool filled = bench_.run_while_not(
        [&]() { return sequence.done() && bench_.scoreboard().held_releases() >= flows_.size(); },
        bench_.now() + limit, 200 * kNs);
    printf("    %zu atomic flows with %u vectors each, %zu releases held at %.3f us\n", flows_.size(), depth_,
           bench_.scoreboard().held_releases(), double(bench_.now()) / kUs);
    if (!filled)
      bench_.report().fail(bench_.now(), Check::case_not_reached,
                           format("%zu of %zu storm releases held after the fill",
                                  bench_.scoreboard().held_releases(), flows_.size()));
    return filled;
  }

  size_t burst() {
    // time the previous burst took to reach the pins
    Time last = 0;
    for (const SeenVector& vector : bench_.scoreboard().vectors())
      if (members_.count(vector.frame.header.flow) && Time(vector.frame.header_ps) * kPs > last_burst_)
        last = std::max(last, Time(vector.frame.header_ps) * kPs - last_burst_);
    size_t count = bench_.scoreboard().held_releases();
    bench_.scoreboard().release_held();
    burst_cycles_.push_back(bench_.core_cycle());
    printf("    burst of %zu releases at %.3f us, cycle %llu", count, double(bench_.now()) / kUs,
           (unsigned long long)bench_.core_cycle());
    if (last_burst_)
      printf(", the vectors of the previous burst left within %.3f us of it", double(last) / kUs);
    printf("\n");
    last_burst_ = bench_.now();
    return count;
  }

  void end() {
    if (ended_)
      return;
    ended_ = true;
    holding_ = false;
    bench_.scoreboard().worker().rule = other;
    bench_.scoreboard().release_held();
  }

  // every storm flow sent all its vectors
  void check_delivered() {
    for (const FlowSpec& spec : flows_) {
      size_t out = bench_.scoreboard().vectors_of(spec.flow).size();
      if (out != depth_) {
        bench_.report().fail(bench_.now(), Check::vector_missing,
                             format("atomic flow %05x sent %zu of %u vectors",
                                    spec.flow, out, depth_));
        return;
      }
    }
  }

  const std::vector<FlowSpec>& flows() const { return flows_; }
  const std::vector<uint64_t>& burst_cycles() const { return burst_cycles_; }

 private:
  Bench& bench_;
  unsigned depth_;
  std::vector<FlowSpec> flows_;
  std::set<uint32_t> members_;
  std::vector<uint64_t> burst_cycles_;
  Time last_burst_ = 0;
  bool holding_ = true;
  bool ended_ = false;
};

inline std::vector<unsigned> dests_between(unsigned first, unsigned last) {
  std::vector<unsigned> dests;
  for (unsigned dest = first; dest <= last; ++dest)
    dests.push_back(dest);
  return dests;
}

// Deadline of a timed-out vector from its opening tick and the register, in core cycles
struct Deadline {
  const eva::VectorRecord* vector = nullptr;
  uint64_t cycle = 0;
  int64_t ps = 0;
};

inline std::vector<Deadline> timed_out(Bench& bench, const std::set<uint32_t>& flows, uint16_t ticks) {
  const eva::Model& model = bench.scoreboard().model();
  std::vector<Deadline> found;
  for (const eva::VectorRecord& vector : model.vectors()) {
    if (!flows.count(vector.flow) || vector.state == eva::VectorState::open ||
        vector.reason != eva::SealReason::timeout)
      continue;
    Deadline deadline;
    deadline.vector = &vector;
    deadline.cycle = model.config().tick_origin_cycle + 16 * (vector.open_tick + ticks);
    deadline.ps = int64_t(vector.seal_ps) -
                  int64_t(double(int64_t(vector.seal_cycle) - int64_t(deadline.cycle)) * model.config().core_period_ps);
    found.push_back(deadline);
  }
  return found;
}

// Every timed-out vector of the flows is sealed and leaves no earlier than its deadline,
// and is sealed within the bound of 48 cycles after it
inline void check_timeout_seals(Bench& bench, const std::vector<Deadline>& deadlines) {
  unsigned early = 0, left_early = 0, late = 0;
  uint64_t latest = 0;
  for (const Deadline& deadline : deadlines) {
    const eva::VectorRecord& vector = *deadline.vector;
    int64_t margin = int64_t(vector.seal_cycle) - int64_t(deadline.cycle);
    if (margin < 0) {
      ++early;
      bench.report().fail(Time(vector.seal_ps) * kPs, Check::seal_early,
                          format("flow %05x dest %u sealed by timeout at cycle %llu, %lld cycles before its deadline",
                                 vector.flow, vector.dest, (unsigned long long)vector.seal_cycle,
                                 (long long)-margin));
    } else {
      latest = std::max(latest, uint64_t(margin));
      if (uint64_t(margin) > kTimeoutBoundCycles) {
        ++late;
        bench.report().fail(Time(vector.seal_ps) * kPs, Check::seal_overdue,
                            format("flow %05x dest %u sealed by timeout %lld cycles after its deadline, bound %llu",
                                   vector.flow, vector.dest, (long long)margin,
                                   (unsigned long long)kTimeoutBoundCycles));
      }
    }
    if (vector.header_ps && int64_t(vector.header_ps) < deadline.ps) {
      ++left_early;
      bench.report().fail(Time(vector.header_ps) * kPs, Check::seal_early,
                          format("flow %05x dest %u timed out and left %.3f us before its deadline", vector.flow,
                                 vector.dest, double(deadline.ps - int64_t(vector.header_ps)) / 1e6));
    }
  }
  printf("    %zu timed-out vectors: %u sealed before the deadline, %u left before it, %u sealed more than %llu cycles "
         "after it, latest %llu cycles\n", deadlines.size(), early, left_early, late,
         (unsigned long long)kTimeoutBoundCycles, (unsigned long long)latest);
}

// frames of the link that started after the time and before the vector's header
inline Time frames_between(Bench& bench, unsigned link, int64_t from_ps, uint64_t header_ps) {
  Time busy = 0;
  for (const SeenVector& other : bench.scoreboard().vectors())
    if (other.link == link && int64_t(other.frame.header_ps) > from_ps && other.frame.header_ps < header_ps)
      busy += Time(128 + 32 * other.frame.handles.size()) * kNs;
  return busy;
}


// Events of new atomic flows of slice 0, count limit 1, sent back to back on every link. Each
// one waits as an event and comes back from the lock table as a sealing lock decision, which
// with waiting timeouts is the worst mix of the slice. Their destinations get no credit while
// the stream runs, so their vectors take no grant of the slice and keep their locks, at most
// two in an A set of the lock table, so that none waits for its lock and 512 flows at most can be sent. The flows are all of bank 1, because a slice that
// leaves events waiting holds back its bank's later events of every slice.
class SealStream {
 public:
  explicit SealStream(Bench& bench) : bench_(bench) {
    for (unsigned dest : kDests) {
      uint32_t limit = 16;
      host_read(bench, uint16_t(0x0040 + 4 * dest), limit);
      limits_.push_back(limit & 0xFF);
      set_credit_register(bench, dest, 0);
    }
  }
  ~SealStream() { end(); }

  // queues the events at the partners, so that every link sends them back to back from the time on
  void send(Time when, unsigned per_link) {
    std::vector<FlowSpec> order;
    for (unsigned index = 0; index < 8 * per_link; ++index) {
      unsigned dest = kDests[index % 9];
      uint32_t flow = 0;
      do
        flow = flow_for_slice(bench_, 1, dest, 0);
      while (sets_[(flow ^ flow >> 9 ^ flow >> 18) & 0x1FF] >= set_limit);
      ++sets_[(flow ^ flow >> 9 ^ flow >> 18) & 0x1FF];
      bench_.scoreboard().define_flow(flow, make_context(eva::FlowClass::atomic, 1));
      flows_.insert(flow);
      order.push_back(FlowSpec{flow, dest, 64, 1.0});
    }
    Bench& bench = bench_;
    bench_.at(when, [&bench, order]() {
      for (size_t index = 0; index < order.size(); ++index)
        bench.scoreboard().send_event(unsigned(index % 8), order[index].flow, order[index].dest, 64);
    });
  }

  // takes the credit of the destinations again after an end
  void resume() {
    for (unsigned dest : kDests)
      set_credit_register(bench_, dest, 0);
    ended_ = false;
  }

  // gives the destinations their credit back, so that the queued vectors leave
  void end() {
    if (ended_)
      return;
    ended_ = true;
    for (size_t index = 0; index < limits_.size(); ++index)
      set_credit_register(bench_, kDests[index], limits_[index]);
  }

  const std::set<uint32_t>& flows() const { return flows_; }

  // Flows of one lock table set at most. Slice 0 and bank 1 leave half of the sets, so two a set run out
  // after ten rounds of 48 flows, and rounds beyond take four, which the four-way lock table holds.
  unsigned set_limit = 2;

  // the destinations of links 1 to 3 other than 4, 8 and 12
  static constexpr unsigned kDests[9] = {5, 6, 7, 9, 10, 11, 13, 14, 15};

 private:
  Bench& bench_;
  std::vector<uint32_t> limits_;
  std::set<uint32_t> flows_;
  unsigned sets_[512] = {};
  bool ended_ = false;
};

// Rounds of sixteen keys of slice 0 in one timeout class, sent two on each link so that the
// slice opens one every slot, eight in one tick and eight in the next, or of eight keys, one on
// each link. The sending is timed from the path that a calibration round measured, with a phase
// of a few cycles swept over the rounds. A seal stream around the first deadline of each round
// sets up the worst mix.
class TwoTickRounds {
 public:
  struct Round {
    std::set<uint32_t> keys;
    std::vector<FlowSpec> order;
    uint64_t first_tick = 0;
    int phase = 0;
    // filled in by measure()
    unsigned first_count = 0, second_count = 0;
    uint64_t first_deadline = 0, last_seal = 0;
    unsigned decisions = 0, slots = 0;
    // eight openings in each tick of the round, sealed at one per four cycles
    bool reached() const {
      unsigned keys = unsigned(order.size());
      return first_count == 8 && (keys == 8 || second_count == 8) && last_seal + 4 >= first_deadline + 4 * keys;
    }
  };

  TwoTickRounds(Bench& bench, SliceWatch& watch, unsigned timeout_class, uint16_t timeout, unsigned keys = 16)
      : bench_(bench), watch_(watch), timeout_class_(timeout_class), timeout_(timeout), keys_(keys),
        edge_(std::make_shared<std::pair<uint64_t, Time>>(0, 0)) {
    std::shared_ptr<std::pair<uint64_t, Time>> edge = edge_;
    bench.add_core_hook([edge](uint64_t cycle, Time time) { *edge = {cycle, time}; });
  }

  // destination of each key of a round, by its place in the sending order
  std::function<unsigned(unsigned index)> dest_of = [](unsigned index) { return index % 4; };
  // more stimulus for a round, given the first deadline's cycle and time, called when the round is planned
  // and before its keys are made
  std::function<void(size_t round, uint64_t deadline_cycle, Time deadline)> extra;
  // cycles from the planning of a round to its first opening
  uint64_t plan_cycles = 200;
  // cycles added to the computed time of the first opening, one round after the other
  std::vector<int> phases = {0, 1, -1, 2, 0, 1};
  // told the place in the sending order of the key that the calibration opened last
  std::function<void(unsigned index)> calibrated;

  // false when the calibration round did not open
  bool run(unsigned round_count, SealStream& stream) {
    Scoreboard& board = bench_.scoreboard();

    // time the path from a send to the opening on an idle slice
    bench_.run_while_not([&]() { return board.trace_events() >= board.events_sent(); }, bench_.now() + 30 * kUs,
                         200 * kNs);
    uint64_t sent_cycle = bench_.core_cycle();
    std::vector<FlowSpec> calibration_order = keys(calibration_);
    send(calibration_order);
    uint64_t first_open = UINT64_MAX;
    auto opened = [&]() {
      unsigned count = 0;
      for (const eva::VectorRecord& vector : board.model().vectors())
        if (calibration_.count(vector.flow)) {
          first_open = std::min(first_open, vector.open_cycle);
          ++count;
        }
      return count == calibration_.size();
    };
    if (!bench_.run_while_not(opened, bench_.now() + 20 * kUs, 200 * kNs)) {
      bench_.report().fail(bench_.now(), Check::case_not_reached, "the calibration keys did not all open within 20 us");
      return false;
    }
    lead_ = int64_t(first_open - sent_cycle);
    unsigned last_index = 0;
    uint64_t last_open = 0;
    for (unsigned index = 0; index < calibration_order.size(); ++index)
      for (const eva::VectorRecord& vector : board.model().vectors())
        if (vector.flow == calibration_order[index].flow && vector.open_cycle >= last_open) {
          last_open = vector.open_cycle;
          last_index = index;
        }
    printf("    calibration: first opening %llu cycles after the send, key %u opened last after %llu more\n",
           (unsigned long long)lead_, last_index, (unsigned long long)(last_open - first_open));
    if (calibrated)
      calibrated(last_index);
    bench_.run_until(bench_.now() + Time(timeout_ + 4) * tick_time(bench_));
    more(round_count, stream);
    return true;
  }

  // rounds after the calibration or the sweep, each a few microseconds after the one before
  void more(unsigned round_count, SealStream& stream) {
    const eva::ModelConfig& config = bench_.scoreboard().model().config();
    for (unsigned index = 0; index < round_count; ++index) {
      Round round;
      uint64_t now_cycle = bench_.core_cycle();
      Time send_at = 0;
      uint64_t send_cycle = 0;
      if (swept_) {
        // the send on the swept offset, whose first opening falls where the probe showed, later by the drift
        send_cycle = now_cycle + plan_cycles;
        send_cycle += (offset_ + 48 - (send_cycle - config.tick_origin_cycle) % 48) % 48;
        round.first_tick =
            (send_cycle + uint64_t(probe_lead_[offset_] + drift_) - config.tick_origin_cycle) / 16;
        send_at = edge_time(send_cycle);
      } else {
        round.first_tick = (now_cycle + plan_cycles - config.tick_origin_cycle) / 16 + 1;
        round.phase = phases[index % phases.size()];
        int64_t open_cycle = int64_t(config.tick_origin_cycle + 16 * round.first_tick) + round.phase;
        send_at = bench_.now() + Time(open_cycle - lead_ - int64_t(now_cycle)) * bench_.core_period();
      }
      uint64_t deadline = config.tick_origin_cycle + 16 * (round.first_tick + timeout_);
      if (extra)
        extra(rounds_.size(), deadline, bench_.now() + Time(deadline - now_cycle) * bench_.core_period());
      round.order = keys(round.keys);
      std::vector<FlowSpec> order = round.order;
      bench_.at(send_at, [this, order]() { send(order); });

      // the stream fills the slice's FIFOs before the first deadline and lasts past the last seal
      stream.send(bench_.now() + Time(int64_t(deadline) - 60 - lead_ - int64_t(now_cycle)) * bench_.core_period(), 6);
      rounds_.push_back(round);
      bench_.run_until(bench_.now() + Time(deadline + 400 - now_cycle) * bench_.core_period() + 3 * kUs);
      if (swept_)
        follow(rounds_.back(), send_cycle);
    }
  }

  // Probes the opening pattern at each of the 48 send cycles in which ticks and ingress frames repeat, and
  // takes the offset in the middle of the longest run of offsets that open eight keys in each tick. The
  // rounds that follow send on that offset. The probe keys have a count limit of two and the longest timeout
  // class, so that no seal, vector or release disturbs a later probe, and a second event each seals them
  // after the sweep. False when no offset opens eight keys in each tick.
  bool sweep(const std::vector<unsigned>& dests) {
    Scoreboard& board = bench_.scoreboard();
    const eva::ModelConfig& config = board.model().config();

    // 97 cycles apart, one more than two periods, so that the openings of two probes never meet
    uint64_t first = bench_.core_cycle() + 200;
    first += (48 - (first - config.tick_origin_cycle) % 48) % 48;
    std::vector<std::vector<FlowSpec>> probes(48);
    for (unsigned offset = 0; offset < 48; ++offset) {
      for (unsigned index = 0; index < keys_; ++index) {
        unsigned dest = dests[index % dests.size()];
        uint32_t flow = flow_for_slice(bench_, index & 1, dest, 0);
        board.define_flow(flow, make_context(eva::FlowClass::parallel, 2, 0, 3));
        probes[offset].push_back(FlowSpec{flow, dest, 64, 1.0});
      }
      std::vector<FlowSpec> order = probes[offset];
      bench_.at(edge_time(first + 97 * offset), [this, order]() { send(order); });
    }
    bench_.run_until(edge_time(first + 97 * 48 + 200));

    // first opening, its phase in the tick and whether the openings follow one a slot
    probe_lead_.assign(48, 0);
    probe_phase_.assign(48, 0);
    probe_tight_.assign(48, false);
    probe_last_.assign(48, 0);
    for (unsigned offset = 0; offset < 48; ++offset) {
      std::map<uint32_t, const eva::VectorRecord*> opened;
      for (const eva::VectorRecord& vector : board.model().vectors())
        for (const FlowSpec& spec : probes[offset])
          if (vector.flow == spec.flow && !opened.count(spec.flow))
            opened[spec.flow] = &vector;
      if (opened.size() != keys_)
        continue;
      uint64_t first_open = UINT64_MAX, last_open = 0;
      for (unsigned index = 0; index < keys_; ++index) {
        const eva::VectorRecord& vector = *opened[probes[offset][index].flow];
        first_open = std::min(first_open, vector.open_cycle);
        if (vector.open_cycle >= last_open) {
          last_open = vector.open_cycle;
          probe_last_[offset] = index;
        }
      }
      probe_lead_[offset] = int64_t(first_open - (first + 97 * offset));
      probe_phase_[offset] = int((first_open - config.tick_origin_cycle) % 16);
      probe_tight_[offset] = last_open - first_open == 2 * (keys_ - 1);
    }

    // middle of the longest run of good offsets, around the period
    unsigned best_start = 0, best_length = 0;
    for (unsigned start = 0; start < 48; ++start) {
      unsigned length = 0;
      while (length < 48 && probe_good((start + length) % 48))
        ++length;
      if (length > best_length) {
        best_length = length;
        best_start = start;
      }
    }
    unsigned good_count = 0;
    for (unsigned offset = 0; offset < 48; ++offset)
      good_count += probe_good(offset);

    // seal the probe vectors and let them leave
    for (const std::vector<FlowSpec>& order : probes)
      send(order);
    drain(bench_, 5 * kUs, bench_.now() + 400 * kUs);
    if (!best_length) {
      printf("    sweep: no send offset of 48 opened %u keys in each tick\n", keys_ == 8 ? 8u : 16u);
      return false;
    }
    offset_ = (best_start + best_length / 2) % 48;
    lead_ = probe_lead_[offset_];
    swept_ = true;
    printf("    sweep: %u of 48 send offsets opened eight keys in each tick, offset %u taken (run of %u), first "
           "opening %lld cycles after the send, key %u opened last\n", good_count, offset_, best_length,
           (long long)lead_, probe_last_[offset_]);
    if (calibrated)
      calibrated(probe_last_[offset_]);
    return true;
  }

  bool swept() const { return swept_; }

  // openings per tick, deadlines, seals and the decisions between them
  void measure() {
    const eva::ModelConfig& config = bench_.scoreboard().model().config();
    for (Round& round : rounds_) {
      round.first_count = round.second_count = 0;
      round.last_seal = 0;
      round.first_deadline = UINT64_MAX;
      for (const eva::VectorRecord& vector : bench_.scoreboard().model().vectors()) {
        if (!round.keys.count(vector.flow))
          continue;
        round.first_count += vector.open_tick == round.first_tick;
        round.second_count += vector.open_tick == round.first_tick + 1;
        if (vector.state == eva::VectorState::open || vector.reason != eva::SealReason::timeout)
          continue;
        round.first_deadline =
            std::min(round.first_deadline, config.tick_origin_cycle + 16 * (vector.open_tick + timeout_));
        round.last_seal = std::max(round.last_seal, vector.seal_cycle);
      }
      if (round.first_deadline == UINT64_MAX)
        continue;
      round.slots = unsigned((std::max(round.last_seal, round.first_deadline + 2) - round.first_deadline) / 2);
      round.decisions = watch_.decisions(0, round.first_deadline, round.last_seal + 1);
    }
  }

  const std::vector<Round>& rounds() const { return rounds_; }
  const std::set<uint32_t>& calibration() const { return calibration_; }

 private:
  std::vector<FlowSpec> keys(std::set<uint32_t>& flows) {
    std::vector<FlowSpec> order;
    for (unsigned index = 0; index < keys_; ++index) {
      unsigned dest = dest_of(index);
      uint32_t flow = flow_for_slice(bench_, index & 1, dest, 0);
      bench_.scoreboard().define_flow(flow, make_context(eva::FlowClass::parallel, 32, 0, timeout_class_));
      flows.insert(flow);
      order.push_back(FlowSpec{flow, dest, 64, 1.0});
    }
    return order;
  }

  void send(const std::vector<FlowSpec>& order) {
    for (size_t index = 0; index < order.size(); ++index)
      bench_.scoreboard().send_event(unsigned(index % 8), order[index].flow, order[index].dest, 64);
  }

  // good at the probe's time, after the drift since then
  bool probe_good(unsigned offset, int drift = 0) const {
    return probe_tight_[offset] && (probe_phase_[offset] + drift + 16) % 16 <= 1;
  }

  // The link frames drift against the ticks by up to 100 ppm, about a cycle in 100 us. Each round measures
  // how much later than its probe the keys opened, and the next round takes the nearest offset that is good
  // after that drift.
  void follow(const Round& round, uint64_t send_cycle) {
    uint64_t first_open = UINT64_MAX;
    for (const eva::VectorRecord& vector : bench_.scoreboard().model().vectors())
      if (round.keys.count(vector.flow))
        first_open = std::min(first_open, vector.open_cycle);
    if (first_open == UINT64_MAX)
      return;
    drift_ = int64_t(first_open - send_cycle) - probe_lead_[offset_];
    if (probe_good(offset_, int(drift_)))
      return;
    for (unsigned distance = 1; distance < 24; ++distance)
      for (int sign = -1; sign <= 1; sign += 2) {
        unsigned offset = unsigned(int(offset_) + 48 + sign * int(distance)) % 48;
        if (!probe_good(offset, int(drift_)))
          continue;
        printf("    openings %lld cycles later than the probe showed, send offset %u taken\n", (long long)drift_,
               offset);
        offset_ = offset;
        if (calibrated)
          calibrated(probe_last_[offset_]);
        return;
      }
  }

  // time of a core clock edge from the last one seen
  Time edge_time(uint64_t cycle) const {
    return edge_->second + Time(int64_t(cycle) - int64_t(edge_->first)) * bench_.core_period();
  }

  Bench& bench_;
  SliceWatch& watch_;
  unsigned timeout_class_;
  uint16_t timeout_;
  unsigned keys_;
  std::shared_ptr<std::pair<uint64_t, Time>> edge_;
  std::set<uint32_t> calibration_;
  std::vector<Round> rounds_;
  int64_t lead_ = 0;
  bool swept_ = false;
  unsigned offset_ = 0;
  int64_t drift_ = 0;
  std::vector<int64_t> probe_lead_;
  std::vector<int> probe_phase_;
  std::vector<bool> probe_tight_;
  std::vector<unsigned> probe_last_;
};

}  // namespace tb

#endif
