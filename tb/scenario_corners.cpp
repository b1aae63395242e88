// Latency corner scenarios

#include <algorithm>
#include <functional>
#include <map>
#include <memory>
#include <set>

#include "common.h"
#include "scenarios.h"
#include "slice_storm.h"
#include "traffic.h"

namespace tb {

namespace {

constexpr Time kSpecReadout = 2340 * kNs;
// cycles from a seal at the lock table to its decision with no request ahead (lock table chapter, Latency)
constexpr uint64_t kLockPath = 7;

// One vector against the bound of the specification's reading
struct Figure {
  const eva::VectorRecord* vector = nullptr;
  Time latency = -1;
  unsigned ahead = 0;
  const eva::VectorRecord* first_ahead = nullptr;
};

Time reference_ps(const eva::VectorRecord& vector) {
  return Time(vector.reason == eva::SealReason::timeout ? vector.deadline_ps : vector.last_member_ps);
}

uint64_t frame_end_ps(const eva::VectorRecord& vector) {
  return vector.header_ps + 1000 * (128 + 32 * uint64_t(vector.handles.size()));
}

// latency from the last member or the deadline, and the frames of its link on the wire after that point
Figure figure_of(Bench& bench, const eva::VectorRecord& vector) {
  Figure figure;
  figure.vector = &vector;
  if (vector.state != eva::VectorState::dispatched || !vector.header_ps)
    return figure;
  Time reference = reference_ps(vector);
  figure.latency = (Time(vector.header_ps) - reference) * kPs;
  for (const eva::VectorRecord& other : bench.scoreboard().model().vectors())
    if (other.id != vector.id && other.state == eva::VectorState::dispatched &&
        eva::link_of(other.dest) == eva::link_of(vector.dest) && other.header_ps < vector.header_ps &&
        Time(frame_end_ps(other)) > reference) {
      ++figure.ahead;
      if (!figure.first_ahead || other.header_ps < figure.first_ahead->header_ps)
        figure.first_ahead = &other;
    }
  return figure;
}

void print_figure(const char* label, const Figure& figure) {
  const eva::VectorRecord& vector = *figure.vector;
  printf("    %s: flow %05x dest %u slice %u sealed by %s, %.3f us after its %s, %u older frame%s ahead", label,
         vector.flow, vector.dest, vector.slice, eva::to_string(vector.reason), double(figure.latency) / kUs,
         vector.reason == eva::SealReason::timeout ? "deadline" : "last member", figure.ahead,
         figure.ahead == 1 ? "" : "s");
  if (figure.first_ahead)
    printf(" (first of %zu members, slice %u)", figure.first_ahead->handles.size(), figure.first_ahead->slice);
  printf("\n");
}

// Fails each figure above the bound with at most one older frame ahead, and returns the worst of those
Time check_bound(Bench& bench, const std::vector<Figure>& figures, Time bound, const char* what) {
  Time worst = 0;
  unsigned checked = 0, over = 0;
  for (const Figure& figure : figures) {
    if (figure.latency < 0) {
      bench.report().fail(bench.now(), Check::vector_missing,
                          format("%s: flow %05x dest %u never left", what, figure.vector->flow,
                                 figure.vector->dest));
      continue;
    }
    if (figure.ahead > 1)
      continue;
    ++checked;
    worst = std::max(worst, figure.latency);
    if (figure.latency > bound) {
      ++over;
      bench.report().fail(Time(figure.vector->header_ps) * kPs, Check::latency,
                          format("%s: flow %05x dest %u left %.3f us after its %s behind %u older frame, bound %.3f us",
                                 what, figure.vector->flow, figure.vector->dest, double(figure.latency) / kUs,
                                 figure.vector->reason == eva::SealReason::timeout ? "deadline" : "last member",
                                 figure.ahead, double(bound) / kUs));
    }
  }
  printf("    %s: %u vectors behind at most one older frame, worst %.3f us, %u above %.3f us\n", what, checked,
         double(worst) / kUs, over, double(bound) / kUs);
  return worst;
}

const eva::VectorRecord* record_of(Bench& bench, uint32_t flow, unsigned dest) {
  for (const eva::VectorRecord& vector : bench.scoreboard().model().vectors())
    if (vector.flow == flow && vector.dest == dest)
      return &vector;
  return nullptr;
}

// grant of a vector that left, or -1
Time grant_of(Bench& bench, const eva::VectorRecord* vector) {
  if (!vector || !vector->header_ps)
    return -1;
  for (const SeenVector& seen : bench.scoreboard().vectors())
    if (seen.frame.header_ps == vector->header_ps && seen.frame.header.tag == vector->tag)
      return seen.stages.grant;
  return -1;
}

// A count-sealed vector of 32 members: 31 sent early, the last one at its time
struct FullVector {
  uint32_t flow = 0;
  unsigned dest = 0;
};

FullVector full_vector(Bench& bench, unsigned dest, unsigned slice, Time prefix, Time last, unsigned last_link,
                       unsigned held = 0) {
  FullVector full;
  full.dest = dest;
  full.flow = flow_for_slice(bench, 0, dest, slice);
  bench.scoreboard().define_flow(full.flow, make_context(eva::FlowClass::parallel, 32, 0, 3));
  Scoreboard& board = bench.scoreboard();
  bench.at(prefix, [&board, full, held]() {
    for (unsigned member = 0; member < 31 - held; ++member)
      board.send_event(member % 8, full.flow, full.dest, 64);
  });

  // send the held members ahead of the last one on its link, each delaying it by one ingress frame
  bench.at(last, [&board, full, last_link, held]() {
    for (unsigned member = 0; member <= held; ++member)
      board.send_event(last_link, full.flow, full.dest, 64);
  });
  return full;
}

// Seals, decisions and releases at the lock table ports, by cycle
class LockPorts {
 public:
  explicit LockPorts(Bench& bench) : state_(std::make_shared<State>()) {
    static const char* const names[5] = {"seal_valid", "seal_slot", "done_valid", "done_slot", "release_valid"};
    Probe* probes[5] = {&state_->seal_valid, &state_->seal_slot, &state_->done_valid, &state_->done_slot,
                        &state_->release_valid};
    for (unsigned index = 0; index < 5; ++index)
      *probes[index] = bench.design(names[index]);
    std::shared_ptr<State> state = state_;
    bench.add_core_hook([state](uint64_t cycle, Time) { state->sample(cycle); });
    if (!state_->complete())
      bench.report().fail(bench.now(), Check::cannot_run, "lock table seal, decision or release signals not found");
  }

  struct Seal {
    uint64_t cycle = 0;
    uint64_t done = 0;
    unsigned slice = 0;
  };

  // the first seal of the slice taken from the cycle on
  const Seal* seal_after(unsigned slice, uint64_t cycle) const {
    for (const Seal& seal : state_->seals)
      if (seal.slice == slice && seal.cycle >= cycle)
        return &seal;
    return nullptr;
  }

  // requests that entered from .. to - 1, seals of every slice and releases
  unsigned requests(uint64_t from, uint64_t to) const {
    unsigned count = 0;
    for (const auto& entry : state_->entered)
      if (entry.first >= from && entry.first < to)
        count += entry.second;
    return count;
  }

 private:
  struct State {
    Probe seal_valid, seal_slot, done_valid, done_slot, release_valid;
    std::vector<Seal> seals;
    std::map<unsigned, size_t> waiting;
    std::map<uint64_t, unsigned> entered;

    bool complete() const {
      return seal_valid.valid() && seal_slot.valid() && done_valid.valid() && done_slot.valid() &&
             release_valid.valid();
    }

    void sample(uint64_t cycle) {
      if (!complete())
        return;
      uint64_t taken = seal_valid.read();
      uint64_t done = done_valid.read();
      unsigned count = unsigned(release_valid.read() & 1);
      for (unsigned slice = 0; slice < 4; ++slice) {
        if ((done >> slice) & 1) {
          auto found = waiting.find(slice << 11 | unsigned((done_slot.read() >> (11 * slice)) & 0x7FF));
          if (found != waiting.end()) {
            seals[found->second].done = cycle;
            waiting.erase(found);
          }
        }
        if ((taken >> slice) & 1) {
          ++count;
          waiting[slice << 11 | unsigned((seal_slot.read() >> (11 * slice)) & 0x7FF)] = seals.size();
          seals.push_back({cycle, 0, slice});
        }
      }
      if (count)
        entered[cycle] = count;
    }
  };
  std::shared_ptr<State> state_;
};

// Core cycles in which slice 0 committed the events of each key that the scenario sent through it
class KeyCommits {
 public:
  explicit KeyCommits(Bench& bench) : bench_(bench), state_(std::make_shared<State>()) {
    state_->valid = bench.design_all("trace_event_valid");
    state_->handle = bench.design_all("trace_event_handle");
    std::shared_ptr<State> state = state_;
    bench.add_core_hook([state](uint64_t cycle, Time) { state->sample(cycle); });
    if (!complete())
      bench.report().fail(bench.now(), Check::cannot_run, "slice trace signals not found");
  }

  bool complete() const { return state_->valid.size() == 4 && state_->handle.size() == 4; }

  void send(Time when, unsigned link, uint32_t flow, unsigned dest) {
    Bench& bench = bench_;
    std::shared_ptr<State> state = state_;
    bench_.at(when, [&bench, state, link, flow, dest]() {
      state->keys[bench.scoreboard().send_event(link, flow, dest, 64)] = flow;
    });
  }

  const std::vector<uint64_t>& of(uint32_t flow) const { return state_->commits[flow]; }

 private:
  struct State {
    std::vector<Probe> valid, handle;
    std::map<uint32_t, uint32_t> keys;
    std::map<uint32_t, std::vector<uint64_t>> commits;

    void sample(uint64_t cycle) {
      if (valid.empty() || !valid[0].read())
        return;
      auto found = keys.find(uint32_t(handle[0].read()));
      if (found != keys.end())
        commits[found->second].push_back(cycle);
    }
  };
  Bench& bench_;
  std::shared_ptr<State> state_;
};

// An atomic vector's figure, the lock table seal of its slice that followed its seal, and whether a
// full frame alone was ahead of it
struct AtomicFigure {
  Figure figure;
  const LockPorts::Seal* seal = nullptr;
  uint64_t path = 0;
  bool full_ahead = false;
};

bool atomic_figure(Bench& bench, const LockPorts& ports, uint32_t flow, unsigned dest, AtomicFigure& result) {
  const eva::VectorRecord* vector = record_of(bench, flow, dest);
  if (!vector) {
    bench.report().fail(bench.now(), Check::vector_missing, format("the atomic vector of flow %05x is missing", flow));
    return false;
  }
  result.figure = figure_of(bench, *vector);
  result.seal = ports.seal_after(vector->slice, vector->seal_cycle);
  if (result.seal && result.seal->done)
    result.path = result.seal->done - result.seal->cycle;
  else
    result.seal = nullptr;
  result.full_ahead = result.figure.ahead == 1 && result.figure.first_ahead &&
                      result.figure.first_ahead->handles.size() == 32;
  return true;
}

// the open vectors of the round's keys at the target's deadline, itself included
unsigned b_of(Bench& bench, const TwoTickRounds::Round& round, const eva::VectorRecord& target, uint16_t timeout) {
  const eva::ModelConfig& config = bench.scoreboard().model().config();
  uint64_t deadline = config.tick_origin_cycle + 16 * (target.open_tick + timeout);
  unsigned count = 0;
  for (const eva::VectorRecord& vector : bench.scoreboard().model().vectors())
    if (round.keys.count(vector.flow) && vector.state != eva::VectorState::open &&
        config.tick_origin_cycle + 16 * (vector.open_tick + timeout) <= deadline && vector.seal_cycle >= deadline)
      ++count;
  return count;
}

// Aims the last member of a full frame of link 0 so that the frame is granted just before the
// round's last timed-out vector, from what the rounds before showed: which key was sealed last and
// how long after the first deadline, and how long the frame took from its last member to its
// grant. Unless the scenario holds it steady, a sweep of the aim over four rounds covers the rest.
class Aim {
 public:
  Aim(Bench& bench, TwoTickRounds& rounds) : bench_(bench), rounds_(rounds) {}

  // called when round r is planned, before its keys are made
  Time plan(size_t round, uint64_t deadline_cycle, Time deadline, unsigned& target) {
    if (round > 0)
      learn(rounds_.rounds()[round - 1], target);

    // Aim the grant 80 ns before the seal, or from 40 to 160 ns with the sweep. A frame granted after the
    // seal lets the vector go first, while one granted early only shortens the vector's wait.
    static const int steps[4] = {-2, -1, -3, -4};
    Time last = deadline + seal_after_ - path_ + Time(sweep ? steps[round % 4] : -2) * 40 * kNs;
    deadlines_.push_back(deadline_cycle);
    sent_.push_back(last);
    return last;
  }

  std::vector<FullVector> fulls;
  bool sweep = true;

  // keeps the target of a new sending pattern for the next round instead of the round before's
  void hold(unsigned target) {
    hold_target = true;
    held = target;
  }

 private:
  bool hold_target = false;
  unsigned held = 0;

  void learn(const TwoTickRounds::Round& round, unsigned& target) {
    uint64_t latest = 0;
    for (unsigned index = 0; index < round.order.size(); ++index) {
      const eva::VectorRecord* vector = record_of(bench_, round.order[index].flow, round.order[index].dest);
      if (vector && vector->state != eva::VectorState::open && vector->seal_cycle >= latest) {
        latest = vector->seal_cycle;
        target = index;
      }
    }
    if (hold_target) {
      target = held;
      hold_target = false;
    }

    // Keep the shortest path seen, and for a steady aim the earliest last seal. Only a round that opens
    // its keys in as few ticks as it can reaches the case, and it seals earliest. A last member sent while
    // its ingress link still carries the seal stream waits behind it, and learning that wait would move
    // the aim further into the stream.
    size_t previous = deadlines_.size() - 1;
    if (latest > deadlines_[previous]) {
      Time seal_after = Time(latest - deadlines_[previous]) * bench_.core_period();
      seal_after_ = previous && !sweep ? std::min(seal_after_, seal_after) : seal_after;
    }
    const eva::VectorRecord* full =
        fulls.size() > previous ? record_of(bench_, fulls[previous].flow, fulls[previous].dest) : nullptr;
    Time grant = grant_of(bench_, full);
    if (grant >= 0) {
      Time path = grant - sent_[previous];
      path_ = learned_ ? std::min(path_, path) : path;
      learned_ = true;
    }
  }

  Bench& bench_;
  TwoTickRounds& rounds_;
  Time seal_after_ = 490 * kNs;
  Time path_ = 560 * kNs;
  bool learned_ = false;
  std::vector<uint64_t> deadlines_;
  std::vector<Time> sent_;
};

// Rounds of timed-out vectors of slice 0 at the worst mix, of which the one on destination 0 has
// credit and the others wait without it, so that it is the last sealed and has only the frames
// of link 0 ahead. A full frame of slice 1 on link 0 is aimed at its grant in every round.
class TargetRounds {
 public:
  static constexpr uint16_t kTimeout = 30;

  struct Result {
    const TwoTickRounds::Round* round = nullptr;
    const eva::VectorRecord* vector = nullptr;
    Figure figure;
    unsigned b = 0;
    // sealed last of its round at the worst mix, with the full frame alone ahead
    bool behind_full = false;
  };

  // With retry, up to that many rounds on a swept send offset follow when none of the ten reached the case.
  TargetRounds(Bench& bench, unsigned keys, unsigned full_link, unsigned retry = 0)
      : bench_(bench), watch_(bench), stream_(std::make_unique<SealStream>(bench)),
        rounds_(bench, watch_, 2, kTimeout, keys), aim_(bench, rounds_),
        retry_(retry) {
    this->full_link = full_link;
    set_timeout_register(bench, 2, kTimeout);
    rounds_.plan_cycles = 800;
    if (keys < 16)
      rounds_.phases = {2, 3, 1, 2, 3, 4};
    target_ = keys - 1;
    rounds_.dest_of = [this](unsigned index) { return index == target_ ? 0u : SealStream::kDests[index % 9]; };
    rounds_.calibrated = [this](unsigned index) {
      target_ = index;
      if (rounds_.swept())
        aim_.hold(index);
    };
  }

  // runs ten rounds, the scenario adding its own stimulus around the full frame's last member
  bool run(std::function<void(size_t round, Time last)> more) {
    rounds_.extra = [this, more](size_t round, uint64_t deadline_cycle, Time deadline) {
      Time last = aim_.plan(round, deadline_cycle, deadline, target_);
      if (more)
        more(round, last);
      aim_.fulls.push_back(full_vector(bench_, 1, 1, bench_.now(), last, full_link, held));
    };
    bool ran = rounds_.run(10, *stream_);

    // The ten rounds keep the sending pattern of a calibration round, whose link frames can fall so that the
    // keys never open eight in each tick. The held vectors then leave, probes find a send offset that opens
    // eight in each tick, and more rounds use it.
    if (ran && retry_ && !reached()) {
      stream_->end();
      drain(bench_, 5 * kUs, bench_.now() + 200 * kUs);
      if (rounds_.sweep({2, 4, 8, 12})) {
        stream_->resume();
        stream_->set_limit = 4;
        for (unsigned more = 0; more < retry_ && !reached(); ++more) {
          // Replace the stream every ten rounds once its held vectors have left, because a stream runs out
          // of lock table sets for its flows after twenty.
          if (more && more % 10 == 0) {
            stream_->end();
            drain(bench_, 5 * kUs, bench_.now() + 200 * kUs);
            stream_ = std::make_unique<SealStream>(bench_);
          }
          rounds_.more(1, *stream_);
        }
      }
    }
    stream_->end();
    drain(bench_, 5 * kUs, bench_.now() + 200 * kUs);
    if (!ran)
      return false;
    rounds_.measure();
    for (const TwoTickRounds::Round& round : rounds_.rounds()) {
      Result result = result_of(round);
      if (!result.vector) {
        bench_.report().fail(bench_.now(), Check::vector_missing, "a round's vector of destination 0 is missing");
        continue;
      }
      results_.push_back(result);
    }
    return true;
  }

  // the figures of a round that has ended, with rounds measured
  Result result_of(const TwoTickRounds::Round& round) {
    Result result;
    result.round = &round;
    for (const FlowSpec& spec : round.order)
      if (spec.dest == 0)
        result.vector = record_of(bench_, spec.flow, 0);
    if (!result.vector)
      return result;
    result.figure = figure_of(bench_, *result.vector);
    result.b = b_of(bench_, round, *result.vector, kTimeout);
    result.behind_full = behind_full(round, *result.vector, result.figure);
    return result;
  }

  // the round planned last before the current one, measured
  const Result* previous(size_t round) {
    if (!round)
      return nullptr;
    rounds_.measure();
    previous_ = result_of(rounds_.rounds()[round - 1]);
    return previous_.vector ? &previous_ : nullptr;
  }

  const std::vector<Result>& results() const { return results_; }
  const FullVector& full(size_t round) const { return aim_.fulls[round]; }

  // aims every round at the same point, for a scenario that sweeps the full frame's last member itself
  void steady_aim() { aim_.sweep = false; }

  // ingress link of the full frame's last member and the members sent just ahead of it there, which the
  // scenario may change from round to round
  unsigned full_link;
  unsigned held = 0;

  // whether the frame ahead of a round's vector was placed as the scenario's case needs
  std::function<bool(const Result&)> placed = [](const Result&) { return true; };

  // sealed last of its round at the worst mix, with the full frame alone ahead
  static bool behind_full(const TwoTickRounds::Round& round, const eva::VectorRecord& vector, const Figure& figure) {
    return round.reached() && vector.seal_cycle == round.last_seal && figure.ahead == 1 && figure.first_ahead &&
           figure.first_ahead->handles.size() == 32 && figure.first_ahead->slice == 1;
  }

  // whether a round so far reached the case
  bool reached() {
    rounds_.measure();
    for (const TwoTickRounds::Round& round : rounds_.rounds()) {
      Result result = result_of(round);
      if (result.vector && result.behind_full && placed(result))
        return true;
    }
    return false;
  }

  std::vector<Figure> figures() const {
    std::vector<Figure> figures;
    for (const Result& result : results_)
      figures.push_back(result.figure);
    return figures;
  }

 private:
  Bench& bench_;
  SliceWatch watch_;
  std::unique_ptr<SealStream> stream_;
  TwoTickRounds rounds_;
  Aim aim_;
  unsigned retry_;
  unsigned target_ = 0;
  std::vector<Result> results_;
  Result previous_;
};

void end_checks(Bench& bench) {
  check_all_delivered(bench, bench.now());
  bench.scoreboard().print_summary(stdout);
  check_clean_links(bench);
}

}  // namespace

// Sixteen timed-out vectors of slice 0 from two ticks of eight openings at the worst mix. The one
// on destination 0 has credit and a full frame of slice 1 started ahead of it on its link, the
// others wait without credit, so that it is the sixteenth sealed and waits behind one frame.
static void corner_two_ticks(Bench& bench) {
  TargetRounds rounds(bench, 16, 0, 10);
  if (!rounds.run(nullptr))
    return;
  unsigned reached = 0;
  const eva::ModelConfig& config = bench.scoreboard().model().config();
  for (const TargetRounds::Result& result : rounds.results()) {
    const TwoTickRounds::Round& round = *result.round;
    const eva::VectorRecord& vector = *result.vector;
    reached += result.behind_full;
    printf("    round: %u and %u opened, seals for %llu cycles after the first deadline, destination 0 sealed %lld "
           "cycles after its deadline with b = %u%s\n", round.first_count, round.second_count,
           (unsigned long long)(round.last_seal - round.first_deadline),
           (long long)(vector.seal_cycle - (config.tick_origin_cycle + 16 * (vector.open_tick + TargetRounds::kTimeout))),
           result.b, result.behind_full ? ", case reached" : "");
    print_figure("      destination 0", result.figure);
  }
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no round sealed the vector of destination 0 sixteenth at the worst mix behind "
                        "one full frame, so the case was not reached");
  check_bound(bench, rounds.figures(), 2 * kUs, "two-tick timeout");
  end_checks(bench);
}

// Eight timed-out vectors of slice 0 in one tick at the worst mix, the one with credit on link 0
// behind a full frame of slice 1. With three full vectors of slice 1 on the other links sealed
// just before it, that frame waits in the read-out of slice 1, and without them a stream of
// single vectors of slice 0 on the other links holds link 0's turn by the slice spacing.
enum class Ahead { readout, spacing };

// The frame ahead's wait from its grant to its first beat, or for the spacing the vector's grant
// after the last grant of slice 0 before it, and whether that places the round at the case
struct Placement {
  Time wait = -1;
  bool placed = false;
};

Placement placement_of(Bench& bench, Ahead ahead, const TargetRounds::Result& result) {
  Placement placement;
  const SeenVector* seen = nullptr;
  const SeenVector* frame = nullptr;
  for (const SeenVector& candidate : bench.scoreboard().vectors()) {
    if (candidate.link != 0)
      continue;
    if (candidate.frame.header_ps == result.vector->header_ps)
      seen = &candidate;
    if (result.figure.first_ahead && candidate.frame.header_ps == result.figure.first_ahead->header_ps)
      frame = &candidate;
  }
  bool full_ahead = result.figure.first_ahead && result.figure.first_ahead->handles.size() == 32 &&
                    result.figure.first_ahead->slice == 1;
  if (ahead == Ahead::readout) {
    if (frame && frame->stages.grant >= 0 && frame->stages.readout >= 0)
      placement.wait = frame->stages.readout - frame->stages.grant;
    placement.placed = full_ahead && placement.wait >= 30 * bench.core_period();
    return placement;
  }
  Time previous = -1;
  for (const SeenVector& other : bench.scoreboard().vectors())
    if (seen && other.stages.slice == 0 && other.stages.grant >= 0 && other.stages.grant < seen->stages.grant)
      previous = std::max(previous, other.stages.grant);
  placement.wait = seen && previous >= 0 ? seen->stages.grant - previous : -1;
  placement.placed = full_ahead && placement.wait >= 0 && placement.wait <= 8 * bench.core_period() + 1 * kNs;
  return placement;
}

static void timeout_behind_frame(Bench& bench, Ahead ahead, Time bound, const char* what) {
  Scoreboard& board = bench.scoreboard();
  TargetRounds rounds(bench, 8, 1, 30);
  if (ahead == Ahead::readout)
    rounds.steady_aim();
  rounds.placed = [&bench, ahead](const TargetRounds::Result& result) {
    return placement_of(bench, ahead, result).placed;
  };

  // The ingress links' frame phases, not the send time, decide within an ingress frame when the last
  // member of link 0's frame arrives, and a seal stream still on its link holds it to the stream's end.
  // A round that misses the placement therefore makes the next one send that member on the next ingress
  // link, from the ninth on behind one more member of its vector. Behind a read-out wait the rounds are
  // aimed alike, and a link that placed the frame once is kept until it misses three rounds in a row,
  // because the openings vary from round to round. Behind the spacing the grants of three links decide,
  // so the aim is swept as well and every miss moves on.
  bool keep = ahead == Ahead::readout;
  unsigned first_link = ahead == Ahead::readout ? 2 : 1;
  unsigned choice = 0;
  unsigned misses = 0;
  bool kept = false;
  std::vector<std::pair<unsigned, unsigned>> sent;
  bool ran = rounds.run([&](size_t round, Time last) {
    const TargetRounds::Result* previous = rounds.previous(round);
    if (previous && placement_of(bench, ahead, *previous).placed) {
      kept = keep;
      misses = 0;
    } else if (previous && (!kept || ++misses == 3)) {
      ++choice;
      kept = false;
      misses = 0;
    }
    rounds.full_link = (first_link + choice) % 8;
    rounds.held = choice / 8 % 2;
    sent.emplace_back(rounds.full_link, rounds.held);

    // three full vectors of slice 1 whose last members are sent just before the one of link 0's frame
    static const unsigned others[3] = {4, 8, 12};
    if (ahead == Ahead::readout) {
      for (unsigned index = 0; index < 3; ++index)
        full_vector(bench, others[index], 1, bench.now(), last - 40 * kNs, 2 * index + 2);
      return;
    }

    // full frames of slice 2 on links 1 to 3 beside the one of link 0, and behind each a single vector of
    // slice 0, so that all four links take a vector of slice 0 at about the same time
    for (unsigned index = 0; index < 3; ++index) {
      full_vector(bench, others[index], 2, bench.now(), last, 2 * index + 2);
      unsigned dest = others[index];
      uint32_t flow = flow_for_slice(bench, 0, dest, 0);
      board.define_flow(flow, make_context(eva::FlowClass::parallel, 1));
      unsigned link = 2 * index + 3;
      bench.at(last + 100 * kNs, [&board, flow, dest, link]() { board.send_event(link, flow, dest, 64); });
    }
  });
  if (!ran)
    return;

  unsigned reached = 0;
  for (size_t index = 0; index < rounds.results().size(); ++index) {
    const TargetRounds::Result& result = rounds.results()[index];
    const TwoTickRounds::Round& round = *result.round;
    Placement placement = placement_of(bench, ahead, result);
    bool here = result.behind_full && placement.placed;
    printf("    round: %u opened in one tick, seals for %llu cycles after the deadline, b = %u, destination 0 sealed "
           "%lld cycles before the last, frame's last member on ingress link %u behind %u, ", round.first_count,
           (unsigned long long)(round.last_seal - round.first_deadline), result.b,
           (long long)(round.last_seal - result.vector->seal_cycle), sent[index].first, sent[index].second);
    if (ahead == Ahead::readout)
      printf("the frame ahead waited %.3f us from its grant to its first beat", double(placement.wait) / kUs);
    else
      printf("granted %.1f ns after the last grant of slice 0", double(placement.wait) / kNs);
    printf("%s\n", here ? ", case reached" : "");
    reached += here;
    print_figure("      destination 0", result.figure);
  }
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        ahead == Ahead::readout
                            ? "no round put the eighth timed-out vector at the worst mix behind a full "
                              "frame that waited in its slice's read-out, so the case was not reached"
                            : "no round put the eighth timed-out vector at the worst mix behind a full "
                              "frame with its grant held by the slice spacing, so the case was not "
                              "reached");
  check_bound(bench, rounds.figures(), bound, what);
  end_checks(bench);
}

static void corner_timeout_readout(Bench& bench) {
  timeout_behind_frame(bench, Ahead::readout, 2 * kUs, "timeout behind a read-out wait");
}

static void corner_timeout_spacing(Bench& bench) {
  timeout_behind_frame(bench, Ahead::spacing, 2 * kUs, "timeout behind the slice spacing");
}

// test case 23: the same, reported against the specification's 2.34 us
static void slice_case_23(Bench& bench) {
  timeout_behind_frame(bench, Ahead::readout, kSpecReadout, "test case 23");
}

// Events of one key entering slice 0 one to three slots after the event that opens its vector
// and after the one that seals it, with count limits 2 and 32. The reference model checks every
// member and every vector, so a third event that opened a second vector or joined a sealed one fails.
static void slice_case_21(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  KeyCommits commits(bench);
  if (!commits.complete())
    return;

  // three events of a new key each round, on three links at once, with a few nanoseconds between the links
  std::uniform_int_distribution<unsigned> pick(0, 7);
  std::uniform_int_distribution<int> skew(0, 40);
  std::map<uint32_t, unsigned> limit_of;
  const unsigned round_count = 240;
  for (unsigned round = 0; round < round_count; ++round) {
    unsigned limit = round % 2 ? 32 : 2;
    unsigned dest = round % 16;
    uint32_t flow = flow_for_slice(bench, round & 1, dest, 0);
    board.define_flow(flow, make_context(eva::FlowClass::parallel, limit, 0, 3));
    limit_of[flow] = limit;
    unsigned links[3] = {pick(bench.random()), 0, 0};
    links[1] = (links[0] + 1 + pick(bench.random()) % 7) % 8;
    do
      links[2] = pick(bench.random());
    while (links[2] == links[0] || links[2] == links[1]);
    Time start = bench.now() + 100 * kNs;
    for (unsigned index = 0; index < 3; ++index)
      commits.send(start + (index ? Time(skew(bench.random())) * kNs : 0), links[index], flow, dest);
    bench.run_until(bench.now() + 1 * kUs);
  }

  // seal the open vectors by count, at 25 M events/s, which slice 0 takes without a backlog
  std::vector<FlowSpec> rest;
  for (const eva::VectorRecord& vector : board.model().vectors())
    if (vector.state == eva::VectorState::open && limit_of.count(vector.flow))
      for (size_t member = vector.handles.size(); member < vector.count_limit; ++member)
        rest.push_back(FlowSpec{vector.flow, vector.dest, 64, 1.0});
  Time rest_start = bench.now();
  for (size_t index = 0; index < rest.size(); ++index) {
    FlowSpec spec = rest[index];
    unsigned link = unsigned(index % 8);
    bench.at(rest_start + Time(index) * 40 * kNs,
             [&board, spec, link]() { board.send_event(link, spec.flow, spec.dest, spec.bytes); });
  }
  bench.run_until(rest_start + Time(rest.size()) * 40 * kNs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // offsets in slots between the commits of the opening or sealing event and the next one of the key
  unsigned seen[2][2][4] = {};
  for (const auto& entry : limit_of) {
    const std::vector<uint64_t>& cycles = commits.of(entry.first);
    unsigned limit_index = entry.second == 2 ? 0 : 1;
    for (size_t index = 0; index + 1 < cycles.size() && index < 2; ++index) {
      uint64_t slots = (cycles[index + 1] - cycles[index]) / 2;
      // the second event of limit 2 seals, so the third follows a seal
      unsigned after = limit_index == 0 && index == 1 ? 1 : 0;
      if (index == 1 && limit_index == 1)
        continue;
      if (slots >= 1 && slots <= 3)
        ++seen[limit_index][after][slots];
    }
  }
  printf("    commits one, two and three slots apart: limit 2 after the opening %u, %u, %u and after the seal %u, %u, "
         "%u; limit 32 after the opening %u, %u, %u\n", seen[0][0][1], seen[0][0][2], seen[0][0][3], seen[0][1][1],
         seen[0][1][2], seen[0][1][3], seen[1][0][1], seen[1][0][2], seen[1][0][3]);
  for (unsigned slots = 1; slots <= 3; ++slots)
    if (!seen[0][0][slots] || !seen[0][1][slots] || !seen[1][0][slots])
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("no event of a key entered %u slots after the opening or seal of each "
                                 "kind, so the case was not reached", slots));

  // every key of limit 2 left as one vector of two and one of one, every key of limit 32 as one vector
  unsigned wrong = 0;
  for (const auto& entry : limit_of) {
    std::vector<const SeenVector*> out = board.vectors_of(entry.first);
    size_t expected = entry.second == 2 ? 2 : 1;
    if (out.size() != expected)
      ++wrong;
  }
  if (wrong)
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("%u keys left in another number of vectors than their limit gives", wrong));
  end_checks(bench);
}

// A key opened behind another key of its timeout class, then sealed by count by an event a few
// slots later, so that its unlink uses a forwarded previous link. Both the key ahead of it and a
// key opened after it must still time out at their deadlines.
static void slice_case_22(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const uint16_t timeout = 20;
  set_timeout_register(bench, 2, timeout);
  KeyCommits commits(bench);
  if (!commits.complete())
    return;

  std::uniform_int_distribution<unsigned> pick(0, 7);
  std::uniform_int_distribution<int> skew(0, 60);
  std::set<uint32_t> timing_out, sealed;
  const unsigned round_count = 120;
  for (unsigned round = 0; round < round_count; ++round) {
    unsigned dest = round % 16;
    uint32_t ahead = flow_for_slice(bench, 0, dest, 0);
    uint32_t key = flow_for_slice(bench, 1, (dest + 5) % 16, 0);
    uint32_t after = flow_for_slice(bench, 0, (dest + 9) % 16, 0);
    board.define_flow(ahead, make_context(eva::FlowClass::parallel, 32, 0, 2));
    board.define_flow(key, make_context(eva::FlowClass::parallel, 2, 0, 2));
    board.define_flow(after, make_context(eva::FlowClass::parallel, 32, 0, 2));
    timing_out.insert(ahead);
    timing_out.insert(after);
    sealed.insert(key);
    unsigned first = pick(bench.random());
    unsigned second = (first + 1 + pick(bench.random()) % 7) % 8;
    Time start = bench.now() + 100 * kNs;
    commits.send(start, first, ahead, dest);
    commits.send(start, second, key, (dest + 5) % 16);
    commits.send(start + 1 * kNs + Time(skew(bench.random())) * kNs, first, key, (dest + 5) % 16);
    commits.send(start + 300 * kNs, second, after, (dest + 9) % 16);
    bench.run_until(bench.now() + 1500 * kNs);
  }
  bench.run_until(bench.now() + Time(timeout + 10) * tick_time(bench));
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // slots between the opening and the sealing event of the middle key
  unsigned seen[8] = {};
  for (uint32_t flow : sealed) {
    const std::vector<uint64_t>& cycles = commits.of(flow);
    if (cycles.size() == 2)
      ++seen[std::min<uint64_t>((cycles[1] - cycles[0]) / 2, 7)];
  }
  printf("    sealing event of the middle key 1 to 6 slots after its opening: %u, %u, %u, %u, %u, %u\n", seen[1], seen[2],
         seen[3], seen[4], seen[5], seen[6]);
  if (!seen[3])
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no middle key was sealed by an event three slots after its opening, so the case "
                        "was not reached");
  for (uint32_t flow : sealed)
    for (const SeenVector* vector : board.vectors_of(flow))
      if (vector->frame.header.reason != eva::SealReason::count)
        bench.report().fail(bench.now(), Check::seal_reason,
                            format("middle key %05x left sealed by %s", flow,
                                   eva::to_string(vector->frame.header.reason)));
  std::vector<Deadline> deadlines = timed_out(bench, timing_out, timeout);
  if (deadlines.size() != timing_out.size())
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("%zu of %zu keys around the middle one sealed by timeout", deadlines.size(),
                               timing_out.size()));
  check_timeout_seals(bench, deadlines);
  end_checks(bench);
}

// Largest value of a slice trace counter over the four slices
static uint64_t slice_trace_most(Bench& bench, const char* variable) {
  uint64_t most = 0;
  for (const Probe& probe : bench.design_all(variable))
    most = std::max(most, probe.read());
  return most;
}

// test case 24: a timeout of a class whose list has just emptied enters on the stale expired bit
// while an event opens the new list head two slots ahead, with a timeout register of one tick. Each
// round opens a key, seals it by count as the tick ends, opens a new key of the class and sends an
// event of another key behind them.
static void slice_case_24(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const uint16_t timeout = 1;
  const unsigned timeout_class = 1;
  set_timeout_register(bench, timeout_class, timeout);
  std::vector<Probe> voids = bench.design_all("trace_head_opened_voids");
  if (voids.size() != 4) {
    bench.report().fail(bench.now(), Check::cannot_run, "slice trace counter trace_head_opened_voids not found");
    return;
  }
  uint64_t voids_before = voids[0].read();

  std::uniform_int_distribution<unsigned> pick(0, 7);
  std::uniform_int_distribution<int> offset(0, 220);
  std::uniform_int_distribution<int> skew(0, 30);
  std::set<uint32_t> timing_out;
  const unsigned round_count = 600;
  for (unsigned round = 0; round < round_count; ++round) {
    unsigned dest = round % 16;
    uint32_t sealed = flow_for_slice(bench, 0, dest, 0);
    uint32_t opened = flow_for_slice(bench, 1, (dest + 5) % 16, 0);
    uint32_t other = flow_for_slice(bench, round & 1, (dest + 9) % 16, 0);
    board.define_flow(sealed, make_context(eva::FlowClass::parallel, 2, 0, timeout_class));
    board.define_flow(opened, make_context(eva::FlowClass::parallel, 32, 0, timeout_class));
    board.define_flow(other, make_context(eva::FlowClass::parallel, 1, 0, 3));
    timing_out.insert(opened);
    unsigned links[3] = {pick(bench.random()), 0, 0};
    links[1] = (links[0] + 1 + pick(bench.random()) % 7) % 8;
    do
      links[2] = pick(bench.random());
    while (links[2] == links[0] || links[2] == links[1]);

    // the second event of the first key, the new key and the other key arrive as the tick ends
    Time start = bench.now() + 100 * kNs;
    Time late = start + Time(offset(bench.random())) * kNs;
    bench.at(start, [&board, sealed, dest, links]() { board.send_event(links[0], sealed, dest, 64); });
    bench.at(late, [&board, sealed, dest, links]() { board.send_event(links[0], sealed, dest, 64); });
    Time second = late + Time(skew(bench.random())) * kNs;
    bench.at(second, [&board, opened, dest, links]() { board.send_event(links[1], opened, (dest + 5) % 16, 64); });
    Time third = second + Time(skew(bench.random())) * kNs;
    bench.at(third, [&board, other, dest, links]() { board.send_event(links[2], other, (dest + 9) % 16, 64); });
    bench.run_until(start + 2 * kUs);
  }
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  uint64_t reached = voids[0].read() - voids_before;
  printf("    %llu timeouts of slice 0 void because the last apply opened their list head\n",
         (unsigned long long)reached);
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no timeout met a list head opened by the last apply, so the case was not reached");
  std::vector<Deadline> deadlines = timed_out(bench, timing_out, timeout);
  check_timeout_seals(bench, deadlines);
  end_checks(bench);
}

// test case 25: a chain of timeouts runs over a list of eight keys of one class, and an event
// seals the list head by count in the slot between two timeouts of the chain. The chain must go
// on from the new list head, so no third timeout in a row is void (the slice stops on it) and
// every key behind is sealed within the bound.
static void slice_case_25(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const uint16_t timeout = 8;
  const unsigned timeout_class = 2;
  set_timeout_register(bench, timeout_class, timeout);
  Time tick = tick_time(bench);

  std::uniform_int_distribution<unsigned> pick(0, 7);
  std::uniform_int_distribution<int> offset(0, 400);
  std::set<uint32_t> all;
  std::vector<std::vector<uint32_t>> rounds;
  std::vector<uint32_t> targets;
  const unsigned round_count = 192;
  for (unsigned round = 0; round < round_count; ++round) {
    std::vector<uint32_t> keys;
    unsigned target = pick(bench.random());
    for (unsigned index = 0; index < 8; ++index) {
      unsigned dest = (round + index) % 16;
      uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
      board.define_flow(flow, make_context(eva::FlowClass::parallel, index == target ? 2 : 32, 0, timeout_class));
      all.insert(flow);
      keys.push_back(flow);
    }
    Time start = bench.now() + 100 * kNs;
    for (unsigned index = 0; index < 8; ++index) {
      uint32_t flow = keys[index];
      unsigned dest = (round + index) % 16;
      bench.at(start, [&board, flow, dest, index]() { board.send_event(index, flow, dest, 64); });
    }

    // the sealing event reaches the slice while the chain runs
    uint32_t flow = keys[target];
    unsigned dest = (round + target) % 16;
    unsigned link = pick(bench.random());
    bench.at(start + Time(timeout) * tick + Time(offset(bench.random())) * kNs,
             [&board, flow, dest, link]() { board.send_event(link, flow, dest, 64); });
    rounds.push_back(keys);
    targets.push_back(flow);
    bench.run_until(start + Time(2 * timeout + 8) * tick);
  }
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  // reached when the key opened just ahead of the sealed one was sealed by a timeout one slot before it
  const eva::Model& model = board.model();
  unsigned reached = 0, behind = 0;
  for (size_t round = 0; round < rounds.size(); ++round) {
    std::vector<const eva::VectorRecord*> list;
    for (uint32_t flow : rounds[round])
      for (const eva::VectorRecord& vector : model.vectors())
        if (vector.flow == flow) {
          list.push_back(&vector);
          break;
        }
    std::sort(list.begin(), list.end(), [](const eva::VectorRecord* left, const eva::VectorRecord* right) {
      return left->open_cycle < right->open_cycle;
    });
    for (size_t index = 1; index < list.size(); ++index) {
      const eva::VectorRecord& vector = *list[index];
      if (vector.flow != targets[round] || vector.reason != eva::SealReason::count || vector.state == eva::VectorState::open)
        continue;
      bool head = true;
      for (size_t ahead = 0; ahead < index; ++ahead)
        head = head && list[ahead]->state != eva::VectorState::open && list[ahead]->seal_cycle < vector.seal_cycle;
      const eva::VectorRecord& before = *list[index - 1];
      if (head && before.reason == eva::SealReason::timeout && before.seal_cycle + 2 == vector.seal_cycle) {
        ++reached;
        behind += index + 1 < list.size();
        if (bench.options().verbose)
          printf("    round %zu: key %zu of 8 sealed by count at cycle %llu, the key ahead by timeout at %llu\n",
                 round, index + 1, (unsigned long long)vector.seal_cycle, (unsigned long long)before.seal_cycle);
      }
    }
  }
  printf("    %u of %u rounds sealed the list head by an event in the slot after a chained timeout, %u of them with "
         "keys behind it; longest run of void timeouts %llu\n", reached, round_count, behind,
         (unsigned long long)slice_trace_most(bench, "trace_void_longest"));
  if (!behind)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no event sealed the list head between two timeouts of a chain with keys behind "
                        "it, so the case was not reached");
  std::vector<Deadline> deadlines = timed_out(bench, all, timeout);
  check_timeout_seals(bench, deadlines);
  end_checks(bench);
}

// Eight atomic flows of one lock table set, each holding its lock while its release is held
static void corner_lock_set(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  Occurrences counters(bench, {102});
  const unsigned count = 8;
  std::vector<FlowSpec> flows = atomic_flows_in_one_set(bench, count);
  unsigned set = lock_set_of(flows[0].flow);
  printf("    %u atomic flows in lock table set %u\n", count, set);
  std::set<uint32_t> members;
  for (const FlowSpec& spec : flows)
    members.insert(spec.flow);
  board.worker().rule = [&members](const eva::VectorHeader& header, WorkerAnswer& answer) {
    answer.hold = members.count(header.flow) != 0;
  };
  Sequence first(bench, flows);
  first.start(bench.now());
  bench.run_until(bench.now() + 10 * kUs);
  size_t holding = board.held_releases();
  uint64_t joins = counters.since(102);
  printf("    %zu of %u flows hold their locks, %llu seals joined the set's wait list\n", holding, count,
         (unsigned long long)joins);

  // every flow sends a second vector once its lock is free
  board.worker().rule = nullptr;
  board.release_held();
  Sequence second(bench, flows);
  second.start(bench.now() + 2 * kUs);
  bench.run_until(bench.now() + 10 * kUs);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  joins = counters.since(102);
  printf("    %llu seals joined the set's wait list in all\n", (unsigned long long)joins);
  if (holding != count)
    bench.report().fail(bench.now(), Check::lock,
                        format("%zu of %u atomic flows of one lock table set held their locks", holding,
                               count));
  // a vector lost for lack of room fails end_checks as a missing vector
  end_checks(bench);
}

// Atomic vectors of slice 0 whose flows hold no lock, sealed while seals of the other slices
// reach the lock table in the same cycles, each behind a full frame of link 0
static void corner_atomic_requests(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  LockPorts ports(bench);
  const unsigned round_count = 10;
  struct Round {
    uint32_t flow;
    Time last;
  };
  std::vector<Round> rounds;
  Time start = bench.now() + 8 * kUs;
  for (unsigned round = 0; round < round_count; ++round) {
    Time at = start + Time(round) * 6 * kUs;

    // the target and six atomic flows of slices 1 to 3, sealed by one event each in the same frame time
    uint32_t flow = flow_for_slice(bench, 0, 0, 0);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
    rounds.push_back({flow, at});
    bench.at(at, [&board, flow]() { board.send_event(0, flow, 0, 64); });
    for (unsigned index = 0; index < 7; ++index) {
      unsigned dest = 4 + index;
      uint32_t other = flow_for_slice(bench, index & 1, dest, 1 + index % 3);
      board.define_flow(other, make_context(eva::FlowClass::atomic, 1));
      unsigned link = 1 + index;
      bench.at(at, [&board, other, dest, link]() { board.send_event(link, other, dest, 64); });
    }

    // a full frame of slice 1 on link 0 whose header starts about when the target is granted
    full_vector(bench, 1, 1, at - 5 * kUs, at - 300 * kNs + Time(round) * 40 * kNs, 1 + round % 7);
  }
  bench.run_until(start + Time(round_count) * 6 * kUs);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  std::vector<Figure> figures;
  unsigned reached = 0;
  uint64_t longest = 0;
  for (size_t index = 0; index < rounds.size(); ++index) {
    AtomicFigure atomic;
    if (!atomic_figure(bench, ports, rounds[index].flow, 0, atomic))
      continue;
    unsigned ahead = atomic.seal ? ports.requests(atomic.seal->cycle - 4, atomic.seal->cycle + 1) - 1 : 0;
    bool here = atomic.full_ahead && atomic.path >= kLockPath + 3;
    longest = std::max(longest, atomic.path);
    reached += here;
    printf("    round %zu: seal to decision %llu cycles, %u other requests entered in the 4 cycles up to its seal%s\n",
           index, (unsigned long long)atomic.path, ahead, here ? ", case reached" : "");
    print_figure("      atomic vector", atomic.figure);
    figures.push_back(atomic.figure);
  }
  printf("    longest lock path %llu cycles\n", (unsigned long long)longest);
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("no atomic vector waited for more than two lock requests ahead of its seal "
                               "(a lock path of %llu cycles or more) behind a full frame, the longest "
                               "path was %llu cycles, so the case was not reached",
                               (unsigned long long)(kLockPath + 3), (unsigned long long)longest));
  check_bound(bench, figures, 2 * kUs, "atomic behind lock requests");
  end_checks(bench);
}

// Atomic vectors of slice 0 whose flows hold no lock, sealed during a storm of lock releases at
// the full rate of the eight links, each behind a full frame of link 0
static void corner_atomic_storm(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  LockPorts ports(bench);
  set_watchdog_register(bench, 0);
  board.worker().avoid_link = 0;
  const unsigned per_dest = 64;
  for (unsigned dest = 4; dest < 16; ++dest)
    set_credit_register(bench, dest, per_dest);

  // atomic flows, at most two in a lock table set, their releases held
  std::vector<FlowSpec> order;
  unsigned per_set[512] = {};
  std::set<uint32_t> storm;
  for (unsigned index = 0; index < 12 * per_dest; ++index) {
    uint32_t flow = 0;
    do
      flow = flow_in_bank(bench, index & 1);
    while (per_set[lock_set_of(flow)] >= 2);
    ++per_set[lock_set_of(flow)];
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
    storm.insert(flow);
    order.push_back(FlowSpec{flow, 4 + index % 12, 64, 1.0});
  }
  board.worker().rule = [&storm](const eva::VectorHeader& header, WorkerAnswer& answer) {
    answer.hold = storm.count(header.flow) != 0;
  };
  Sequence fill(bench, order);
  fill.start(bench.now());
  bool filled = bench.run_while_not([&]() { return board.held_releases() >= order.size(); }, bench.now() + 150 * kUs,
                                    1 * kUs);
  printf("    %zu storm releases held at %.3f us\n", board.held_releases(), double(bench.now()) / kUs);
  if (!filled)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("%zu of %zu storm releases held after the fill", board.held_releases(),
                               order.size()));

  // targets on link 0, which carries no release, every 2.5 us from 1 us into the storm, with the full
  // frames ahead of them swept
  Time storm_start = bench.now() + 6 * kUs;
  const unsigned round_count = 5;
  std::vector<uint32_t> targets;
  for (unsigned round = 0; round < round_count; ++round) {
    Time at = storm_start + 1 * kUs + Time(round) * 2500 * kNs;
    uint32_t flow = 0;
    do
      flow = flow_for_slice(bench, round & 1, round % 4, 0);
    while (per_set[lock_set_of(flow)] >= 1);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
    targets.push_back(flow);
    unsigned dest = round % 4;
    bench.at(at, [&board, flow, dest]() { board.send_event(0, flow, dest, 64); });
    full_vector(bench, (round + 1) % 4, 1, storm_start - 5 * kUs, at - 300 * kNs + Time(round) * 50 * kNs, 0);
  }
  bench.run_until(storm_start);
  uint64_t storm_cycle = bench.core_cycle();
  board.worker().rule = nullptr;
  board.release_held();
  bench.run_until(storm_start + 15 * kUs);
  uint64_t storm_end = bench.core_cycle();
  unsigned releases = ports.requests(storm_cycle, storm_end);
  printf("    %u lock table requests in the %.1f us from the storm, %.2f per cycle\n", releases,
         double(15 * kUs) / kUs, double(releases) / double(storm_end - storm_cycle));
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  std::vector<Figure> figures;
  unsigned reached = 0;
  uint64_t longest = 0;
  for (size_t index = 0; index < targets.size(); ++index) {
    AtomicFigure atomic;
    if (!atomic_figure(bench, ports, targets[index], unsigned(index % 4), atomic))
      continue;
    unsigned during = atomic.seal ? ports.requests(atomic.seal->cycle, atomic.seal->done) : 0;
    bool here = atomic.full_ahead && during > 3 && atomic.path >= kLockPath + 3;
    longest = std::max(longest, atomic.path);
    reached += here;
    printf("    round %zu: seal to decision %llu cycles with %u requests entering meanwhile%s\n", index,
           (unsigned long long)atomic.path, during, here ? ", case reached" : "");
    print_figure("      atomic vector", atomic.figure);
    figures.push_back(atomic.figure);
  }
  printf("    longest lock path %llu cycles\n", (unsigned long long)longest);
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("no atomic vector sealed in the storm waited for more than two lock "
                               "requests (a lock path of %llu cycles or more) behind a full frame, the "
                               "longest path was %llu cycles, so the case was not reached",
                               (unsigned long long)(kLockPath + 3), (unsigned long long)longest));
  check_bound(bench, figures, 2 * kUs, "atomic in a release storm");
  for (unsigned dest = 4; dest < 16; ++dest)
    set_credit_register(bench, dest, 16);
  end_checks(bench);
}

// Count seals of slice 0 while it takes more than 0.225 of the messages at the full rate, and
// timeouts opened eight a tick keep every other slot of the slice
static void corner_count_share(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  SliceWatch watch(bench);
  const uint16_t timeout = 30;
  set_timeout_register(bench, 2, timeout);
  SealStream stream(bench);
  Time tick = tick_time(bench);

  // Full-rate traffic, 12 of 32 flows in slice 0 on links 0 and 1 and the others on links 2 and 3, so
  // that most vectors of slice 0 wait behind one frame at most. Their timeout class seals what is left
  // open at the end.
  set_timeout_register(bench, 0, 200);
  std::vector<FlowSpec> flows;
  std::set<uint32_t> hot;
  for (unsigned index = 0; index < 32; ++index) {
    unsigned dest = index < 12 ? 4 * (index % 2) : 8 + 4 * (index % 2);
    uint32_t flow = flow_for_slice(bench, index & 1, dest, index < 12 ? 0 : 1 + index % 3);
    board.define_flow(flow, make_context(eva::FlowClass::parallel, index < 12 ? 16 : 8, 0, 0));
    flows.push_back(FlowSpec{flow, dest, 64, 1.0});
    if (index < 12)
      hot.insert(flow);
  }
  uint64_t fifo_before = occurrences(bench, 4, 6, 8);
  Time start = bench.now();
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  traffic.start(start, start + 40 * kUs);

  // Rounds of eight keys of slice 0 a tick for 24 ticks, on destinations without credit, so the timeouts wait
  // from the first deadline for about 7 us. How long events wait depends on the traffic's random bursts, so
  // another round follows while the worst mix was not reached, three at most.
  const unsigned round_limit = 3;
  auto make_keys = [&](std::set<uint32_t>& keys, Time open) {
    for (unsigned tick_index = 0; tick_index < 24; ++tick_index)
      for (unsigned index = 0; index < 8; ++index) {
        unsigned dest = SealStream::kDests[(tick_index + index) % 9];
        uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
        board.define_flow(flow, make_context(eva::FlowClass::parallel, 32, 0, 2));
        keys.insert(flow);
        unsigned link = index;
        bench.at(open + Time(tick_index) * tick,
                 [&board, flow, dest, link]() { board.send_event(link, flow, dest, 64); });
      }
  };
  std::vector<std::set<uint32_t>> rounds(1);
  Time open = start + 5 * kUs;
  make_keys(rounds[0], open);
  std::vector<std::pair<Time, Time>> windows;
  auto in_window = [&hot](const eva::VectorRecord& vector, Time from, Time to) {
    return hot.count(vector.flow) && vector.reason == eva::SealReason::count &&
           Time(vector.last_member_ps) * kPs >= from && Time(vector.last_member_ps) * kPs < to;
  };
  Time traffic_end = start + 40 * kUs;
  bool reached = false;
  for (unsigned round = 0; round < round_limit && !reached; ++round) {
    if (round > 0) {
      rounds.emplace_back();
      open = bench.now() + 1 * kUs;
      make_keys(rounds.back(), open);
    }
    Time window_from = open + Time(timeout) * tick;
    Time window_to = window_from + 7 * kUs;
    if (round > 0) {
      traffic_end = window_to + 23 * kUs;
      traffic.extend(traffic_end);
    }
    bench.run_until(window_from);
    uint64_t window_cycle = bench.core_cycle();
    uint64_t messages_before = occurrences(bench, 0, 6, 8) + occurrences(bench, 1, 6, 8);
    bench.run_until(window_to);
    uint64_t messages = occurrences(bench, 0, 6, 8) + occurrences(bench, 1, 6, 8) - messages_before;
    uint64_t stall = watch.longest_stall(0, window_cycle, bench.core_cycle());

    // every key of the round sealed, at 4.5 cycles each at most
    bench.run_until(window_to + 2 * kUs);

    // share of the messages for slice 0 in the window, from the events sent then
    uint64_t slice0 = 0;
    for (const eva::VectorRecord& vector : board.model().vectors())
      if (vector.slice == 0)
        for (uint32_t member : vector.handles) {
          const SentEvent* event = board.sent_event(member);
          if (event && event->sent >= window_from && event->sent < window_to)
            ++slice0;
        }
    double share = messages ? double(slice0) / double(messages) : 0;
    std::vector<Deadline> deadlines = timed_out(bench, rounds.back(), timeout);
    uint64_t first = UINT64_MAX, last = 0;
    for (const Deadline& deadline : deadlines) {
      first = std::min(first, deadline.cycle);
      last = std::max(last, deadline.vector->seal_cycle);
    }
    double per_seal = deadlines.empty() ? 0 : double(last - first) / double(deadlines.size());

    // count-sealed vectors of slice 0 whose last member arrived in the window
    unsigned counted = 0;
    for (const eva::VectorRecord& vector : board.model().vectors())
      counted += in_window(vector, window_from, window_to);
    windows.push_back({window_from, window_to});

    // Timeouts waiting in every slot give events one slot in four, the worst mix for events, and then seal at
    // three slots in four or at one in two while sealing lock decisions wait too.
    reached = share > 0.225 && per_seal >= 2.5 && per_seal <= 4.5 && stall >= 8 && counted > 0;
    printf("    round %u: slice 0 took %.3f of the %llu messages of the window, %zu timeouts sealed at one per %.2f "
           "cycles, events left waiting up to %llu cycles in the window%s\n", round, share,
           (unsigned long long)messages, deadlines.size(), per_seal, (unsigned long long)stall,
           reached ? ", case reached" : "");
  }
  bench.run_until(traffic_end);
  stream.end();
  drain(bench, 5 * kUs, bench.now() + 200 * kUs);
  std::vector<Figure> figures;
  for (const eva::VectorRecord& vector : board.model().vectors())
    for (const auto& window : windows)
      if (in_window(vector, window.first, window.second))
        figures.push_back(figure_of(bench, vector));
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "slice 0 did not take more than 0.225 of the messages at the worst mix, so the "
                        "case was not reached");
  check_bound(bench, figures, 2 * kUs, "count seal at a slice share above 0.225");

  // The backlog of slice 0 can fill ingress FIFOs, which count what they drop.
  uint64_t fifo = occurrences(bench, 4, 6, 8) - fifo_before;
  std::vector<SentEvent> lost = lost_events(bench);
  printf("    %llu messages dropped at full ingress FIFOs, %zu events not delivered\n", (unsigned long long)fifo,
         lost.size());
  if (lost.size() > fifo)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%zu events lost against %llu messages counted at full ingress FIFOs",
                               lost.size(), (unsigned long long)fifo));
  board.print_summary(stdout);
  check_clean_links(bench);
}

// 62.5 M messages/s with 96 flows through 4,096 vectors that open together and time out together
static void full_rate_timeouts(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const uint16_t timeout = 600;
  set_timeout_register(bench, 2, timeout);
  set_timeout_register(bench, 0, 300);
  std::vector<FlowSpec> flows(96);
  for (size_t index = 0; index < flows.size(); ++index) {
    eva::FlowClass flow_class = index % 8 == 7 ? eva::FlowClass::atomic : eva::FlowClass::ordered;
    flows[index] = FlowSpec{flow_in_bank(bench, index & 1), unsigned(index % 16), 512, 1.0};
    board.define_flow(flows[index].flow, make_context(flow_class, 16, 0, 0));
  }

  // 256 flows on all 16 destinations, one event per key, as the first pass of scenario capacity
  std::vector<FlowSpec> burst;
  std::vector<uint32_t> burst_flows;
  for (unsigned index = 0; index < 256; ++index) {
    burst_flows.push_back(flow_in_bank(bench, index & 1));
    board.define_flow(burst_flows.back(), make_context(eva::FlowClass::parallel, 32, 0, 2));
  }
  for (unsigned dest = 0; dest < 16; ++dest)
    for (uint32_t flow : burst_flows)
      burst.push_back(FlowSpec{flow, dest, 64, 1.0});
  for (unsigned link = 0; link < 8; ++link) {
    IngressPartner::Config config = bench.ingress(link).config();
    config.ppm = 50;
    config.drift_ppm = 0;
    bench.ingress(link).configure(config);
  }
  board.worker().delay = 300 * kNs;
  printf("    spread: 96 flows, 6 per destination, and 4,096 keys of 256 flows on all 16 destinations\n");

  // The keys are queued at the partners at once, so they open at the full rate, as in scenario capacity,
  // and the flows fill the links again before the deadlines.
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  Time start = bench.now();
  traffic.start(start, start + 1000 * kUs);
  bench.run_until(start + 20 * kUs);
  uint64_t events_before = occurrences(bench, 0, 6, 8) + occurrences(bench, 1, 6, 8);
  uint64_t fifo_before = occurrences(bench, 4, 6, 8);
  auto partners = [&bench](bool messages) {
    uint64_t count = 0;
    for (unsigned link = 0; link < 8; ++link)
      count += messages ? bench.ingress(link).messages_sent() : bench.ingress(link).frames_sent();
    return count;
  };
  uint64_t frames_before = partners(false), messages_before = partners(true);
  Time measured = bench.now();
  for (size_t index = 0; index < burst.size(); ++index)
    board.send_event(unsigned(index % 8), burst[index].flow, burst[index].dest, burst[index].bytes);
  bench.run_while_not(
      [&]() {
        size_t queued = 0;
        for (unsigned link = 0; link < 8; ++link)
          queued += bench.ingress(link).queued_events();
        return queued < 16;
      },
      bench.now() + 400 * kUs, 1 * kUs);
  Time opened = bench.now() - measured;
  bench.run_until(measured + opened + Time(timeout) * tick_time(bench) + 40 * kUs);
  Time window = bench.now() - measured;
  double seconds = double(window) * 1e-15;
  uint64_t accepted = occurrences(bench, 0, 6, 8) + occurrences(bench, 1, 6, 8) - events_before;
  uint64_t fifo = occurrences(bench, 4, 6, 8) - fifo_before;
  uint64_t frames = partners(false) - frames_before, messages = partners(true) - messages_before;
  traffic.stop();
  drain(bench, 10 * kUs, bench.now() + 600 * kUs);

  std::set<uint32_t> burst_set(burst_flows.begin(), burst_flows.end());
  std::vector<Deadline> deadlines = timed_out(bench, burst_set, timeout);
  Time first = -1, last = 0;
  for (const Deadline& deadline : deadlines) {
    Time when = Time(deadline.ps) * kPs;
    first = first < 0 ? when : std::min(first, when);
    last = std::max(last, when);
  }
  uint64_t drops = 0;
  for (unsigned kind = 0; kind < 5; ++kind)
    drops += slice_drops(bench, kind);
  printf("    frames at the ingress pins %.3f M/s, messages among them %.3f M/s, accepted %.3f M messages/s over %.1f "
         "us, %llu FIFO drops, %llu slice drops\n", double(frames) / seconds / 1e6, double(messages) / seconds / 1e6,
         double(accepted) / seconds / 1e6, double(window) / kUs, (unsigned long long)fifo, (unsigned long long)drops);
  printf("    the keys opened in %.1f us and %zu timed out with deadlines over %.1f us\n", double(opened) / kUs,
         deadlines.size(), double(last - first) / kUs);

  // every frame a message, every message accepted, as in scenario full_rate
  if (messages + 8 < frames)
    bench.report().fail(bench.now(), Check::rate,
                        format("%llu of %llu frames carried a message", (unsigned long long)messages,
                               (unsigned long long)frames));
  if (accepted + 64 < messages)
    bench.report().fail(bench.now(), Check::rate,
                        format("%llu messages accepted of %llu sent", (unsigned long long)accepted,
                               (unsigned long long)messages));
  if (fifo)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu messages dropped at full ingress FIFOs", (unsigned long long)fifo));
  if (deadlines.size() != burst.size())
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("%zu of %zu burst vectors sealed by timeout", deadlines.size(), burst.size()));

  // both bounds on every vector of the run
  std::vector<Figure> counted, timed;
  for (const eva::VectorRecord& vector : board.model().vectors()) {
    if (vector.state != eva::VectorState::dispatched)
      continue;
    (vector.reason == eva::SealReason::timeout ? timed : counted).push_back(figure_of(bench, vector));
  }
  check_bound(bench, counted, 2 * kUs, "count seals");
  check_bound(bench, timed, 2 * kUs, "timeout seals");
  end_checks(bench);
}

static Registration corner_two_ticks_registration("corner_two_ticks", "ci", 300, true, corner_two_ticks);
static Registration corner_timeout_readout_registration("corner_timeout_readout", "ci", 300, true,
                                                        corner_timeout_readout);
static Registration corner_timeout_spacing_registration("corner_timeout_spacing", "ci", 300, true,
                                                        corner_timeout_spacing);
static Registration slice_case_21_registration("slice_case_21", "ci", 300, true, slice_case_21);
static Registration slice_case_22_registration("slice_case_22", "ci", 300, true, slice_case_22);
static Registration slice_case_23_registration("slice_case_23", "ci", 300, true, slice_case_23);
static Registration slice_case_24_registration("slice_case_24", "ci", 300, true, slice_case_24);
static Registration slice_case_25_registration("slice_case_25", "ci", 300, true, slice_case_25);
static Registration corner_lock_set_registration("corner_lock_set", "ci", 300, true, corner_lock_set);
static Registration corner_atomic_requests_registration("corner_atomic_requests", "ci", 300, true,
                                                        corner_atomic_requests);
static Registration corner_atomic_storm_registration("corner_atomic_storm", "ci", 300, true, corner_atomic_storm);
static Registration corner_count_share_registration("corner_count_share", "ci", 300, true, corner_count_share);
static Registration full_rate_timeouts_registration("full_rate_timeouts", "full", 7200, true, full_rate_timeouts);

}  // namespace tb
