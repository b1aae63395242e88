// Weighted dispatch scenarios

#include <algorithm>
#include <map>
#include <memory>
#include <set>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

// figures of the specification, section Weighted dispatch
constexpr Time kWord = 32 * kNs;
constexpr unsigned kQuantum = 36;
constexpr unsigned kLongestWords = 36;
constexpr Time kLongestFrame = kLongestWords * kWord;
constexpr Time kPathBefore = 740 * kNs;
constexpr Time kPathBeforeAtomic = 830 * kNs;
constexpr Time kCountBound = 2 * kUs;
constexpr uint64_t kSnapshotCycles = 5;
constexpr unsigned kResetGuard = 16;
constexpr unsigned kMaxWeight = 255;

// Grant loop behind a frame of one or two members. The link's first turn that can grant comes 20 cycles after the
// grant, and the charge has landed by then. A read-out that waits for three vectors of 18 beats in its slice moves
// every step 54 cycles later, to the link's first turn from there.
constexpr unsigned kTurnCycles = 4;
constexpr unsigned kShortLoopCycles = 20;
constexpr unsigned kReadoutWaitCycles = 3 * 18;
constexpr unsigned kLongLoopCycles =
    (kShortLoopCycles + kReadoutWaitCycles + kTurnCycles - 1) / kTurnCycles * kTurnCycles;

constexpr uint16_t kClassRegister = 0x0300;
constexpr uint16_t kModeRegister = 0x0340;
constexpr unsigned kClassCounter = 110;

static double us(Time time) { return double(time) / kUs; }

// a field of a flattened bus
static uint32_t bus_field(const Probe& probe, unsigned lsb, unsigned width) {
  uint64_t low = probe.read_word(int(lsb / 32));
  uint64_t high = lsb % 32 + width > 32 ? probe.read_word(int(lsb / 32) + 1) : 0;
  return uint32_t(((low | high << 32) >> (lsb % 32)) & ((uint64_t(1) << width) - 1));
}

// head a is older than or as old as head b
static bool as_old(uint16_t tick_a, uint16_t tick_b) { return uint16_t(tick_b - tick_a) < 0x8000; }

// Register settings of one link, as a scenario writes them
struct LinkClasses {
  bool weighted = false;
  unsigned guard = kResetGuard;
  bool strict[4] = {};
  unsigned weight[4] = {1, 1, 1, 1};
};

static bool write_class(Bench& bench, unsigned dest, unsigned weight, bool strict) {
  return host_write(bench, uint16_t(kClassRegister + 4 * dest), (weight & 0xFF) | (strict ? 0x100u : 0u));
}

static bool write_mode(Bench& bench, unsigned link, bool weighted, unsigned guard) {
  return host_write(bench, uint16_t(kModeRegister + 4 * link), (weighted ? 1u : 0u) | (guard & 0x3F) << 8);
}

// the link's first destination strict-priority and the others at weights 1, 2 and 4
static LinkClasses strict_first() {
  LinkClasses classes;
  classes.weighted = true;
  classes.strict[0] = true;
  classes.weight[1] = 1;
  classes.weight[2] = 2;
  classes.weight[3] = 4;
  return classes;
}

static bool apply_classes(Bench& bench, unsigned link, const LinkClasses& classes) {
  bool good = true;
  for (unsigned position = 0; position < 4; ++position)
    good = write_class(bench, 4 * link + position, classes.weight[position], classes.strict[position]) && good;
  good = write_mode(bench, link, classes.weighted, classes.guard) && good;
  printf("    link %u %s, guard %u:", link, classes.weighted ? "weighted" : "oldest-first", classes.guard);
  for (unsigned position = 0; position < 4; ++position)
    printf(" dest %u %s", 4 * link + position,
           classes.strict[position] ? "strict" : format("w %u", classes.weight[position]).c_str());
  printf("\n");
  return good;
}

// time a frame of this many words keeps its link, with the grant loop of short frames
static Time frame_hold(unsigned words, Time loop) { return std::max(Time(words) * kWord, loop); }

// The specification's Tw for a weighted vector at this position of its link
static Time weighted_bound(const LinkClasses& classes, unsigned position, unsigned shortest_words, bool strict_traffic,
                           bool atomic, Time loop, bool print) {
  Time visits = 0;
  uint64_t others = 0;
  for (unsigned other = 0; other < 4; ++other) {
    if (other == position || classes.strict[other])
      continue;
    unsigned share = kQuantum * classes.weight[other];
    visits += Time((share - 1) / shortest_words) * frame_hold(shortest_words, loop) + kLongestFrame;
    others += (share + shortest_words - 1) / shortest_words;
  }
  Time strict_frames = strict_traffic ? Time(classes.guard) * Time(others + 1) * kLongestFrame : 0;
  Time bound = (atomic ? kPathBeforeAtomic : kPathBefore) + 2 * kLongestFrame + visits + strict_frames;
  if (print)
    printf("    Tw of position %u: T0 %.2f + 2F %.3f + visits %.3f (m %u words, frame held %.3f us) + N %u x (R %llu + 1) "
           "x F = %.3f us\n", position, us(atomic ? kPathBeforeAtomic : kPathBefore), us(2 * kLongestFrame), us(visits),
           shortest_words, us(frame_hold(shortest_words, loop)), strict_traffic ? classes.guard : 0,
           (unsigned long long)others, us(bound));
  return bound;
}

// A strict-priority vector with no older strict head behind one frame: 2 us, or T0 + 2F when a guard turn was due.
// Behind two frames, one on the wire and one granted, it gets T0 + F for each frame ahead and the guard turn.
static Time strict_bound(unsigned frames_ahead, bool guard_turn, bool atomic) {
  if (frames_ahead <= 1 && !guard_turn)
    return kCountBound;
  return (atomic ? kPathBeforeAtomic : kPathBefore) + Time(std::max(frames_ahead, 1u) + guard_turn) * kLongestFrame;
}

// Behind k older strict-priority heads: T0 + F for each of them, the frame on the wire, one granted and the
// 1 + floor(k / N) guard turns.
static Time strict_bound_behind(unsigned older, unsigned guard, bool atomic) {
  return (atomic ? kPathBeforeAtomic : kPathBefore) + Time(older + 3 + older / guard) * kLongestFrame;
}

// One grant as the arbiter's ports showed it
struct Grant {
  uint64_t cycle = 0;
  Time time = 0;
  unsigned link = 0;
  unsigned dest = 0;
  unsigned slice = 0;
  bool flush = false;
  bool weighted_mode = false;
  bool strict = false;
  bool weighted = false;
  int members = -1;
  uint32_t tag = 0;
  size_t vector = SIZE_MAX;
  uint64_t head_cycle = 0;
  uint64_t oldest_cycle = 0;
  Time oldest_time = 0;
  // last cycle before the grant in which its link had no eligible head
  uint64_t link_idle = 0;
  // cycle of its pop at the arbiter, 0 before it
  uint64_t pop_cycle = 0;
  bool pop_flush = false;
  unsigned words() const { return members < 0 ? 0 : unsigned(members) + 4; }
};

// Watches the arbiter's ports every core cycle: heads, grants, pops and register copies
class DispatchWatch {
 public:
  explicit DispatchWatch(Bench& bench) : bench_(bench) {
    // the arbiter's heads are the slices' outputs and its link_up is egress_up, wired straight to its ports
    slice_head_valid_ = bench.design_all("head_valid", "trace_event_valid");
    slice_head_tick_ = bench.design_all("head_tick", "trace_event_valid");
    if (slice_head_valid_.size() != 4 || slice_head_tick_.size() != 4)
      missing_ += std::string(missing_.empty() ? "" : ", ") + "head_valid and head_tick of 4 slices";
    link_up_ = bench.design("egress_up");
    if (!link_up_.valid())
      missing_ += std::string(missing_.empty() ? "" : ", ") + "egress_up";
    outstanding_ = port("outstanding");
    credit_limit_ = port("credit_limit");
    grant_valid_ = port("grant_valid");
    grant_dest_ = port("grant_dest");
    grant_link_ = port("grant_link");
    grant_flush_ = port("grant_flush");
    pop_valid_ = port("pop_valid");
    pop_dest_ = port("pop_dest");
    pop_count_ = port("pop_count");
    pop_tag_ = port("pop_tag");
    pop_flush_ = port("pop_flush");
    weighted_ = port("dispatch_weighted");
    strict_ = port("dispatch_strict");
    weight_ = port("dispatch_weight");
    guard_ = port("dispatch_guard");
    lock_release_ = bench.design("release_valid");
    lock_release_flow_ = bench.design("release_flow");
    if (!lock_release_.valid() || !lock_release_flow_.valid())
      missing_ += std::string(missing_.empty() ? "" : ", ") + "lock table release";
    if (!bench.scoreboard().has_class_increments())
      missing_ += std::string(missing_.empty() ? "" : ", ") + "class_increment";
  }

  // a check that cannot see the arbiter fails
  bool ready() {
    if (missing_.empty())
      return true;
    bench_.report().fail(bench_.now(), Check::cannot_run,
                         "weighted dispatch checks cannot run, not visible: " + missing_);
    return false;
  }

  void attach(std::shared_ptr<DispatchWatch> self) {
    bench_.add_core_hook([self](uint64_t cycle, Time time) { self->cycle(cycle, time); });
  }

  std::vector<Grant> grants;
  uint64_t delivered[16] = {};
  std::map<uint32_t, uint64_t> lock_releases;
  // cycles in which a register copy at the arbiter's ports changed
  std::vector<uint64_t> register_changes;

  bool link_up(unsigned link) const { return link_up_.read() >> link & 1; }

  const SeenVector* vector_of(const Grant& grant) const {
    return grant.vector == SIZE_MAX ? nullptr : &bench_.scoreboard().vectors()[grant.vector];
  }

 private:
  struct Snapshot {
    uint64_t heads = 0;
    uint64_t busy = 0;
    uint16_t credit = 0;
    uint8_t up = 0;
    uint8_t weighted = 0;
    uint16_t strict = 0;
    uint8_t weight[16] = {};
    uint8_t guard[4] = {};
    uint16_t tick[64] = {};
    bool same_registers(const Snapshot& other) const {
      return weighted == other.weighted && strict == other.strict && std::equal(weight, weight + 16, other.weight) &&
             std::equal(guard, guard + 4, other.guard);
    }
  };

  struct Head {
    bool valid = false;
    uint16_t tick = 0;
    uint64_t since = 0;
    uint64_t oldest = 0;
    Time oldest_time = 0;
  };

  static constexpr unsigned kRing = 8;

  // the arbiter's port of this name, told from the slices' ports of the same name
  Probe port(const char* name) {
    std::vector<Probe> found = bench_.design_all(name, "link_grant");
    if (found.size() == 1)
      return found.front();
    missing_ += std::string(missing_.empty() ? "" : ", ") + name;
    return Probe();
  }

  const Snapshot& at(uint64_t cycle) const { return ring_[cycle % kRing]; }

  bool eligible(const Snapshot& snap, unsigned queue) const {
    unsigned dest = queue % 16;
    return (snap.heads >> queue & 1) && !(snap.busy >> queue & 1) &&
           (!(snap.up >> (dest / 4) & 1) || (snap.credit >> dest & 1));
  }

  // head a goes before head b in oldest-first order
  static bool before(const Snapshot& snap, unsigned a, unsigned b) {
    if (snap.tick[a] != snap.tick[b])
      return as_old(snap.tick[a], snap.tick[b]);
    if (a % 16 != b % 16)
      return a % 16 < b % 16;
    return a / 16 < b / 16;
  }

  void sample(uint64_t cycle) {
    Snapshot& snap = ring_[cycle % kRing];
    Snapshot previous = at(cycle - 1);
    snap.heads = 0;
    for (unsigned slice = 0; slice < 4; ++slice) {
      snap.heads |= (slice_head_valid_[slice].read() & 0xFFFF) << (16 * slice);
      for (unsigned dest = 0; dest < 16; ++dest)
        snap.tick[16 * slice + dest] = uint16_t(bus_field(slice_head_tick_[slice], 16 * dest, 16));
    }
    snap.busy = busy_;
    snap.credit = 0;
    for (unsigned dest = 0; dest < 16; ++dest)
      if (bus_field(outstanding_, 12 * dest, 12) < bus_field(credit_limit_, 8 * dest, 8))
        snap.credit |= uint16_t(1u << dest);
    snap.up = uint8_t(link_up_.read() & 15);
    snap.weighted = uint8_t(weighted_.read() & 15);
    snap.strict = uint16_t(strict_.read());
    for (unsigned dest = 0; dest < 16; ++dest)
      snap.weight[dest] = uint8_t(bus_field(weight_, 8 * dest, 8));
    for (unsigned link = 0; link < 4; ++link)
      snap.guard[link] = uint8_t(bus_field(guard_, 6 * link, 6));
    if (sampled_ && !snap.same_registers(previous))
      register_changes.push_back(cycle);
    sampled_ = true;
  }

  // heads shown, and the cycle each became the oldest eligible head of its destination
  void follow_heads(uint64_t cycle, Time time) {
    const Snapshot& snap = at(cycle);
    for (unsigned queue = 0; queue < 64; ++queue) {
      Head& head = head_[queue];
      bool valid = snap.heads >> queue & 1;
      if (valid && (!head.valid || head.tick != snap.tick[queue])) {
        head.since = cycle;
        head.oldest = 0;
      }
      head.valid = valid;
      head.tick = snap.tick[queue];
    }
    for (unsigned link = 0; link < 4; ++link) {
      bool any = false;
      for (unsigned dest = 4 * link; dest < 4 * link + 4; ++dest)
        for (unsigned slice = 0; slice < 4; ++slice)
          any = any || eligible(snap, 16 * slice + dest);
      if (!any)
        idle_[link] = cycle;
    }
    for (unsigned dest = 0; dest < 16; ++dest) {
      int oldest = -1;
      for (unsigned slice = 0; slice < 4; ++slice) {
        unsigned queue = 16 * slice + dest;
        if (eligible(snap, queue) && (oldest < 0 || before(snap, queue, unsigned(oldest))))
          oldest = int(queue);
      }
      for (unsigned slice = 0; slice < 4; ++slice) {
        Head& head = head_[16 * slice + dest];
        if (int(16 * slice + dest) != oldest) {
          head.oldest = 0;
        } else if (head.oldest == 0) {
          head.oldest = cycle;
          head.oldest_time = time;
        }
      }
    }
  }

  void cycle(uint64_t cycle, Time time) {
    if (!missing_.empty())
      return;

    // grants, classed by the registers of their snapshot
    unsigned granted = unsigned(grant_valid_.read() & 15);
    if (granted) {
      Grant grant;
      grant.cycle = cycle;
      grant.time = time;
      grant.slice = unsigned(__builtin_ctz(granted));
      grant.dest = unsigned(grant_dest_.read() & 15);
      grant.link = unsigned(grant_link_.read() & 3);
      grant.flush = grant_flush_.read() & 1;
      unsigned queue = 16 * grant.slice + grant.dest;
      const Snapshot& snap = at(cycle - 5);
      grant.weighted_mode = snap.weighted >> grant.link & 1;
      grant.strict = grant.weighted_mode && !grant.flush && (snap.strict >> grant.dest & 1);
      grant.weighted = grant.weighted_mode && !grant.flush && !grant.strict;
      const Head& head = head_[queue];
      grant.head_cycle = head.since;
      grant.oldest_cycle = head.oldest ? head.oldest : head.since;
      grant.oldest_time = head.oldest ? head.oldest_time : time - Time(cycle - head.since) * bench_.core_period();
      grant.link_idle = idle_[grant.link];
      busy_ |= uint64_t(1) << queue;
      pending_[queue] = grants.size();
      grants.push_back(grant);
    }

    // pops
    unsigned pops = unsigned(pop_valid_.read() & 15);
    for (unsigned slice = 0; slice < 4; ++slice) {
      if (!(pops >> slice & 1))
        continue;
      unsigned queue = 16 * slice + bus_field(pop_dest_, 4 * slice, 4);
      auto found = pending_.find(queue);
      if (found == pending_.end())
        continue;
      Grant& grant = grants[found->second];
      grant.members = int(bus_field(pop_count_, 6 * slice, 6));
      grant.tag = bus_field(pop_tag_, 32 * slice, 32);
      grant.pop_cycle = cycle;
      grant.pop_flush = pop_flush_.read() >> slice & 1;
      if (!(pop_flush_.read() >> slice & 1))
        by_tag_[grant.tag] = found->second;
      busy_ &= ~(uint64_t(1) << queue);
      pending_.erase(found);
    }

    // a snapshot shows every grant seen up to its cycle as busy
    sample(cycle);
    follow_heads(cycle, time);

    // vectors at the pins
    const std::vector<SeenVector>& vectors = bench_.scoreboard().vectors();
    for (; seen_ < vectors.size(); ++seen_) {
      const eva::VectorHeader& header = vectors[seen_].frame.header;
      ++delivered[header.dest & 15];
      auto found = by_tag_.find(header.tag);
      if (found != by_tag_.end()) {
        grants[found->second].vector = seen_;
        by_tag_.erase(found);
      }
    }
    if (lock_release_.read() & 1)
      ++lock_releases[uint32_t(lock_release_flow_.read())];
  }

  Bench& bench_;
  std::string missing_;
  std::vector<Probe> slice_head_valid_, slice_head_tick_;
  Probe link_up_, outstanding_, credit_limit_;
  Probe grant_valid_, grant_dest_, grant_link_, grant_flush_;
  Probe pop_valid_, pop_dest_, pop_count_, pop_tag_, pop_flush_;
  Probe weighted_, strict_, weight_, guard_;
  Probe lock_release_, lock_release_flow_;
  Snapshot ring_[kRing];
  bool sampled_ = false;
  Head head_[64];
  uint64_t busy_ = 0;
  uint64_t idle_[4] = {};
  std::map<unsigned, size_t> pending_;
  std::map<uint32_t, size_t> by_tag_;
  size_t seen_ = 0;
};

static std::shared_ptr<DispatchWatch> watch_dispatch(Bench& bench) {
  auto watch = std::make_shared<DispatchWatch>(bench);
  watch->attach(watch);
  return watch;
}

// Flows of one destination whose vectors a feeder starts one at a time, each of exactly its flow's count limit
struct Lane {
  unsigned dest = 0;
  std::vector<uint32_t> flows;
  unsigned backlog = 0;
  Time interval = 0;
  Time next = 0;
  bool enabled = true;
  uint64_t started = 0;
  // vectors of the destination that other lanes started, or that left before this lane began
  int64_t base = 0;
};

static Lane make_lane(Bench& bench, unsigned dest, eva::FlowClass flow_class, unsigned smallest, unsigned largest,
                      unsigned per_size = 1) {
  Lane lane;
  lane.dest = dest;
  for (unsigned members = smallest; members <= largest; ++members)
    for (unsigned copy = 0; copy < per_size; ++copy) {
      uint32_t flow = flow_in_bank(bench, lane.flows.size() & 1);
      bench.scoreboard().define_flow(flow, make_context(flow_class, members, 0, 3));
      lane.flows.push_back(flow);
    }
  return lane;
}

// Sends whole vectors of its lanes on the ingress links, keeping each lane's backlog or pace
class Feeder : public Source {
 public:
  Feeder(Bench& bench, DispatchWatch& watch, std::vector<unsigned> links = {0, 1, 2, 3, 4, 5, 6, 7})
      : bench_(bench), watch_(watch), links_(std::move(links)), jobs_(8) {}

  size_t add(Lane lane) {
    lanes_.push_back(std::move(lane));
    return lanes_.size() - 1;
  }
  Lane& lane(size_t index) { return lanes_[index]; }
  void start(Time from) {
    running_ = true;
    for (Lane& lane : lanes_)
      lane.next = from;
    bench_.schedule(from, this);
  }
  // no new vector starts, and those begun are finished
  void stop() { running_ = false; }
  bool idle() const {
    for (const Job& job : jobs_)
      if (job.left)
        return false;
    return true;
  }

  bool fire(Time time, int argument) override {
    (void)argument;
    for (unsigned link : links_) {
      if (!bench_.scoreboard().ingress_up(link) || !bench_.ingress(link).clock_running(time))
        continue;
      Job& job = jobs_[link];
      if (!job.left && running_)
        pick(job, time);
      if (job.left && bench_.ingress(link).queued_events() < 2) {
        bench_.scoreboard().send_event(link, job.flow, job.dest, 64);
        --job.left;
      }
    }
    if (running_ || !idle())
      bench_.schedule(time + 128 * kNs, this);
    return false;
  }

 private:
  struct Job {
    uint32_t flow = 0;
    unsigned dest = 0;
    unsigned left = 0;
  };

  void pick(Job& job, Time time) {
    for (size_t step = 0; step < lanes_.size(); ++step) {
      Lane& lane = lanes_[(turn_ + step) % lanes_.size()];
      if (!lane.enabled || lane.flows.empty())
        continue;
      bool due = lane.interval > 0 ? time >= lane.next
                                   : int64_t(lane.started) + lane.base <
                                         int64_t(watch_.delivered[lane.dest]) + int64_t(lane.backlog);
      if (!due)
        continue;
      turn_ = (turn_ + step + 1) % lanes_.size();
      uint32_t flow = lane.flows[bench_.random()() % lane.flows.size()];
      job.flow = flow;
      job.dest = lane.dest;
      job.left = bench_.scoreboard().flow(flow)->count_limit;
      ++lane.started;
      lane.next += lane.interval;
      return;
    }
  }

  Bench& bench_;
  DispatchWatch& watch_;
  std::vector<unsigned> links_;
  std::vector<Job> jobs_;
  std::vector<Lane> lanes_;
  size_t turn_ = 0;
  bool running_ = false;
};

// Counters 110 to 125 of the links, read before and after
struct ClassCounters {
  uint32_t host[16] = {};
  uint64_t steps[16] = {};
  uint64_t model[16] = {};
};

static ClassCounters read_class_counters(Bench& bench, unsigned link_mask) {
  Scoreboard& board = bench.scoreboard();
  ClassCounters counters;
  for (unsigned index = 0; index < 16; ++index) {
    if (link_mask >> (index / 4) & 1)
      read_counter(bench, kClassCounter + index, counters.host[index]);
    counters.steps[index] = board.class_increments(kClassCounter + index);
    counters.model[index] = board.grants().counter(kClassCounter + index);
  }
  return counters;
}

// Grants with a record and their words at the pins, by class, must match the counters, class_increment and the
// reference model's count
static void check_class_counters(Bench& bench, const DispatchWatch& watch, const ClassCounters& before,
                                 unsigned link_mask, size_t first_grant) {
  bench.run_until(bench.now() + 3 * kUs);
  ClassCounters after = read_class_counters(bench, link_mask);
  uint64_t expected[16] = {};
  for (size_t index = first_grant; index < watch.grants.size(); ++index) {
    const Grant& grant = watch.grants[index];
    if (grant.flush)
      continue;
    const SeenVector* vector = watch.vector_of(grant);
    unsigned words = vector ? unsigned(vector->frame.handles.size()) + 4 : 0;
    if (!vector)
      bench.report().fail(bench.now(), Check::dispatch,
                          format("link %u grant to dest %u at %.3f us reached no pin", grant.link,
                                 grant.dest, us(grant.time)));
    unsigned base = 4 * grant.link + (grant.strict ? 0 : 1);
    ++expected[base];
    expected[base + 2] += words;
  }
  for (unsigned index = 0; index < 16; ++index) {
    if (!(link_mask >> (index / 4) & 1))
      continue;
    uint32_t read = after.host[index] - before.host[index];
    uint64_t stepped = after.steps[index] - before.steps[index];
    uint64_t modelled = after.model[index] - before.model[index];
    printf("    COUNTER[%u] link %u %s: host %u, class_increment %llu, model %llu, pins %llu\n", kClassCounter + index,
           index / 4, index % 4 == 0 ? "strict grants" : index % 4 == 1 ? "other grants"
                                                     : index % 4 == 2 ? "strict words"
                                                                      : "other words",
           read, (unsigned long long)stepped, (unsigned long long)modelled, (unsigned long long)expected[index]);
    if (read != uint32_t(expected[index]) || stepped != expected[index] || modelled != expected[index])
      bench.report().fail(bench.now(), Check::counter,
                          format("COUNTER[%u] advanced by %u, class_increment by %llu and the model by "
                                 "%llu, the pins show %llu", kClassCounter + index, read,
                                 (unsigned long long)stepped, (unsigned long long)modelled,
                                 (unsigned long long)expected[index]));
  }
}

// strict grants in a row of one link between weighted grants
static unsigned longest_strict_run(const DispatchWatch& watch, unsigned link, size_t first, unsigned& runs_at_guard,
                                   unsigned guard) {
  unsigned longest = 0;
  unsigned run = 0;
  runs_at_guard = 0;
  for (size_t index = first; index < watch.grants.size(); ++index) {
    const Grant& grant = watch.grants[index];
    if (grant.link != link || grant.flush)
      continue;
    if (grant.strict) {
      ++run;
    } else {
      runs_at_guard += run == guard;
      run = 0;
    }
    longest = std::max(longest, run);
  }
  return longest;
}

// Waits of the weighted vectors of a link from the cycle each became its destination's oldest eligible head
static void check_weighted_waits(Bench& bench, const DispatchWatch& watch, const LinkClasses& classes, unsigned link,
                                 size_t first, size_t last, unsigned shortest_words, bool strict_traffic, Time loop) {
  Time bounds[4][2] = {};
  for (unsigned position = 0; position < 4; ++position)
    if (!classes.strict[position])
      for (int atomic = 0; atomic < 2; ++atomic)
        bounds[position][atomic] =
            weighted_bound(classes, position, shortest_words, strict_traffic, atomic != 0, loop, atomic == 0);
  Time worst[4] = {};
  unsigned checked = 0;
  unsigned missed = 0;
  for (size_t index = first; index < last && index < watch.grants.size(); ++index) {
    const Grant& grant = watch.grants[index];
    if (grant.link != link || !grant.weighted)
      continue;
    const SeenVector* vector = watch.vector_of(grant);
    if (!vector)
      continue;
    bool atomic = vector->frame.header.flow_class == eva::FlowClass::atomic;
    Time wait = Time(vector->frame.header_ps) * kPs - grant.oldest_time;
    unsigned position = grant.dest % 4;
    worst[position] = std::max(worst[position], wait);
    ++checked;
    if (wait > bounds[position][atomic] && missed++ < 5)
      bench.report().fail(bench.now(), Check::latency,
                          format("dest %u vector of %d members waited %.3f us from %.3f us, above Tw of "
                                 "%.3f us; its own grant came %.3f us before its header",
                                 grant.dest, grant.members, us(wait), us(grant.oldest_time),
                                 us(bounds[position][atomic]),
                                 double(vector->frame.header_ps) / 1e6 - us(grant.time)));
  }
  printf("    %u weighted vectors of link %u checked against Tw, %u above it, longest waits:", checked, link, missed);
  for (unsigned position = 0; position < 4; ++position)
    if (!classes.strict[position])
      printf(" dest %u %.3f us (Tw %.3f)", 4 * link + position, us(worst[position]), us(bounds[position][0]));
  printf("\n");
  if (checked == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("no weighted vector of link %u reached the pins", link));
}

// words of each destination of a link among the frames of a window at the pins
static void check_word_shares(Bench& bench, const DispatchWatch& watch, const LinkClasses& classes, unsigned link,
                              size_t first, size_t last, const char* phase) {
  uint64_t words[4] = {};
  uint64_t frames = 0;
  uint64_t total = 0;
  for (size_t index = first; index < last; ++index) {
    const Grant& grant = watch.grants[index];
    if (grant.link != link || grant.flush || !watch.vector_of(grant))
      continue;
    unsigned frame_words = unsigned(watch.vector_of(grant)->frame.handles.size()) + 4;
    words[grant.dest % 4] += frame_words;
    total += frame_words;
    ++frames;
  }
  unsigned weights = 0;
  for (unsigned position = 0; position < 4; ++position)
    weights += classes.strict[position] ? 0 : classes.weight[position];
  printf("    %s: %llu frames, %llu words on link %u\n", phase, (unsigned long long)frames, (unsigned long long)total,
         link);
  for (unsigned position = 0; position < 4; ++position) {
    if (classes.strict[position])
      continue;
    double share = total ? double(words[position]) / double(total) : 0;
    double target = double(classes.weight[position]) / weights;
    double error = (share - target) / target;
    printf("      dest %u weight %u: %llu words, share %.4f against %.4f, %+.2f%%\n", 4 * link + position,
           classes.weight[position], (unsigned long long)words[position], share, target, 100 * error);
    if (std::abs(error) > 0.05)
      bench.report().fail(bench.now(), Check::rate,
                          format("%s: dest %u share %.4f is %.2f%% from %.4f", phase, 4 * link + position,
                                 share, 100 * error, target));
  }
}

static void finish_run(Bench& bench, Feeder& feeder, Time limit, bool all_delivered = true) {
  feeder.stop();
  bench.run_while_not([&]() { return feeder.idle(); }, bench.now() + limit);
  drain(bench, 5 * kUs, bench.now() + limit);
  if (all_delivered)
    check_all_delivered(bench, bench.now());
  bench.scoreboard().print_summary(stdout);
  check_clean_links(bench);
}

// the reference model's pointer, deficits and guard count of a link
static void print_link_state(Bench& bench, unsigned link, const char* when) {
  const eva::LinkDispatchState& state = bench.scoreboard().grants().state(link);
  printf("    link %u %s: pointer at dest %u, deficits %d %d %d %d words, guard count %u\n", link, when,
         4 * link + state.pointer, state.deficit[0], state.deficit[1], state.deficit[2], state.deficit[3],
         state.guard_count);
}

// Link 0 at weights 1, 2, 4 and 8, every destination saturating, first with frames of 1 to 32 members, then of 32
static void weighted_share(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  LinkClasses classes;
  classes.weighted = true;
  for (unsigned position = 0; position < 4; ++position)
    classes.weight[position] = 1u << position;
  apply_classes(bench, 0, classes);
  ClassCounters before = read_class_counters(bench, 1);
  size_t first_grant = watch->grants.size();

  // phase 1, frames drawn per vector
  constexpr uint64_t kDrawnFrames = 10000;
  constexpr uint64_t kLongFrames = 2000;
  constexpr uint64_t kSettle = 100;
  Feeder feeder(bench, *watch);
  std::vector<size_t> drawn;
  std::vector<size_t> long_lanes;
  for (unsigned dest = 0; dest < 4; ++dest) {
    Lane lane = make_lane(bench, dest, dest == 3 ? eva::FlowClass::ordered : eva::FlowClass::parallel, 1, 32);
    lane.backlog = 12;
    drawn.push_back(feeder.add(lane));
  }
  feeder.start(bench.now());
  auto link_frames = [&]() {
    uint64_t frames = 0;
    for (size_t index = first_grant; index < watch->grants.size(); ++index)
      frames += watch->grants[index].link == 0 && watch->vector_of(watch->grants[index]) != nullptr;
    return frames;
  };
  size_t phase_one_first = 0;
  Time start = bench.now();
  bench.run_while_not([&]() { return link_frames() >= kSettle; }, start + 2000 * kUs, 20 * kUs);
  phase_one_first = watch->grants.size();
  bench.run_while_not([&]() { return link_frames() >= kSettle + kDrawnFrames; }, start + 20000 * kUs, 50 * kUs);
  size_t phase_one_last = watch->grants.size();

  // phase 2, frames of 32 members once every drawn vector has left
  for (size_t index : drawn)
    feeder.lane(index).enabled = false;
  for (unsigned dest = 0; dest < 4; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, 32, 32, 4);
    lane.backlog = 6;
    lane.base = int64_t(feeder.lane(drawn[dest]).started);
    long_lanes.push_back(feeder.add(lane));
  }
  uint64_t drawn_started = 0;
  for (size_t index : drawn)
    drawn_started += feeder.lane(index).started;
  bench.run_while_not(
      [&]() {
        uint64_t delivered = 0;
        for (unsigned dest = 0; dest < 4; ++dest)
          delivered += watch->delivered[dest];
        return delivered >= drawn_started;
      },
      bench.now() + 2000 * kUs, 10 * kUs);
  uint64_t frames_at_switch = link_frames();
  bench.run_while_not([&]() { return link_frames() >= frames_at_switch + kLongFrames + 2 * kSettle; },
                      bench.now() + 5000 * kUs, 50 * kUs);
  finish_run(bench, feeder, 500 * kUs);

  // the 32-member window starts behind the last drawn frame
  size_t phase_two_first = phase_one_last;
  for (size_t index = phase_one_last; index < watch->grants.size(); ++index) {
    const Grant& grant = watch->grants[index];
    if (grant.link == 0 && grant.members >= 0 && grant.members != 32)
      phase_two_first = index + 1;
  }
  size_t phase_two_last = phase_two_first;
  uint64_t long_frames = 0;
  for (; phase_two_last < watch->grants.size() && long_frames < kLongFrames; ++phase_two_last)
    long_frames += watch->grants[phase_two_last].link == 0 && !watch->grants[phase_two_last].flush;
  if (long_frames < kLongFrames)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("only %llu frames of 32 members followed the drawn ones",
                               (unsigned long long)long_frames));

  check_word_shares(bench, *watch, classes, 0, phase_one_first, phase_one_last, "frames of 1 to 32 members");
  check_word_shares(bench, *watch, classes, 0, phase_two_first, phase_two_last, "frames of 32 members");
  print_link_state(bench, 0, "at the end");
  check_class_counters(bench, *watch, before, 1, first_grant);
}

// Link 1 with destination 4 strict-priority beside three weighted destinations that saturate
static void strict_beside_weighted(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  LinkClasses classes = strict_first();
  apply_classes(bench, 1, classes);
  ClassCounters before = read_class_counters(bench, 2);
  size_t first_grant = watch->grants.size();
  Time loop = Time(kLongLoopCycles) * bench.core_period();

  // part 1, destination 4 at a third of the link
  Feeder feeder(bench, *watch);
  Lane strict_lane = make_lane(bench, 4, eva::FlowClass::ordered, 32, 32, 4);
  // step each arrival a quarter frame against the link's frames, so that some find no frame granted
  strict_lane.interval = 3 * kLongestFrame + kLongestFrame / 4;
  size_t strict_index = feeder.add(strict_lane);
  for (unsigned dest = 5; dest < 8; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, 32, 32, 4);
    lane.backlog = 6;
    feeder.add(lane);
  }
  feeder.start(bench.now());
  bench.run_until(bench.now() + 200 * kUs);
  size_t part_two_first = watch->grants.size();

  // part 2, destination 4 saturating too
  feeder.lane(strict_index).interval = 0;
  feeder.lane(strict_index).backlog = 12;
  bench.run_until(bench.now() + 420 * kUs);
  size_t part_two_last = watch->grants.size();
  finish_run(bench, feeder, 200 * kUs);

  // every strict vector from its last member, with no older strict head or behind older ones
  unsigned checked = 0;
  unsigned with_guard = 0;
  unsigned behind_two = 0;
  Time worst = 0;
  Time worst_behind_two = 0;
  std::map<unsigned, std::pair<unsigned, Time>> behind_older;
  unsigned behind_checked = 0;
  unsigned missed = 0;
  for (size_t index = first_grant; index < watch->grants.size(); ++index) {
    const Grant& grant = watch->grants[index];
    const SeenVector* vector = watch->vector_of(grant);
    if (grant.link != 1 || !grant.strict || !vector || vector->frame.header.reason != eva::SealReason::count)
      continue;
    bool atomic = vector->frame.header.flow_class == eva::FlowClass::atomic;
    Time latency = latency_of(*vector);

    // A strict grant of the link between its last member and its own grant went to an older strict head, and a
    // weighted grant chosen after its head was shown was a guard turn.
    unsigned older = 0;
    unsigned weighted_after = 0;
    bool guard_turn = false;
    for (size_t other = first_grant; other < index; ++other) {
      const Grant& before = watch->grants[other];
      if (before.link != 1 || before.flush)
        continue;
      older += before.strict && before.time > vector->last_member;
      weighted_after += before.weighted && before.time > vector->last_member;
      guard_turn = guard_turn || (before.weighted && before.cycle >= grant.head_cycle + kSnapshotCycles);
    }
    if (older) {
      Time bound = strict_bound_behind(older, classes.guard, atomic);
      auto& entry = behind_older[older];
      ++entry.first;
      entry.second = std::max(entry.second, latency);
      ++behind_checked;
      if (latency > bound && missed++ < 10)
        bench.report().fail(Time(vector->frame.header_ps) * kPs, Check::latency,
                            format("strict vector of dest 4 left %.3f us after its last member behind %u older "
                                   "strict heads and %u weighted frames granted after it, bound %.3f us",
                                   us(latency), older, weighted_after, us(bound)));
      continue;
    }

    // count the frames of the link started, or granted from a snapshot before its head was shown, that had not
    // ended on the wire when it was shown
    Time shown = grant.time - Time(grant.cycle - grant.head_cycle) * bench.core_period();
    unsigned frames_ahead = 0;
    for (size_t other = first_grant; other < index; ++other) {
      const Grant& before = watch->grants[other];
      const SeenVector* ahead = before.link == 1 ? watch->vector_of(before) : nullptr;
      if (!ahead || before.cycle >= grant.head_cycle + kSnapshotCycles)
        continue;
      Time frame_end = Time(ahead->frame.header_ps) * kPs + Time(ahead->frame.handles.size() + 4) * kWord;
      frames_ahead += frame_end > shown;
    }
    Time bound = strict_bound(frames_ahead, guard_turn, atomic);
    ++checked;
    with_guard += guard_turn;
    if (frames_ahead <= 1)
      worst = std::max(worst, latency);
    else {
      ++behind_two;
      worst_behind_two = std::max(worst_behind_two, latency);
    }
    if (latency > bound && missed++ < 10)
      bench.report().fail(Time(vector->frame.header_ps) * kPs, Check::latency,
                          format("strict vector of dest 4 left %.3f us after its last member, bound %.3f us%s; its "
                                 "head was shown %.3f us after the last member, behind %u frames of the link",
                                 us(latency), us(bound), guard_turn ? " with a guard turn" : "",
                                 us(shown - vector->last_member), frames_ahead));
  }
  printf("    %u strict vectors with no older strict head, %u of them behind a guard turn; behind at most one "
         "frame longest %.3f us (bounds %.3f and %.3f us), %u behind two frames, longest %.3f us (bound %.3f us)\n",
         checked, with_guard, us(worst), us(strict_bound(1, false, false)), us(strict_bound(1, true, false)),
         behind_two, us(worst_behind_two), us(strict_bound(2, false, false)));
  printf("    %u strict vectors behind older strict heads, %u strict vectors above their bound:\n", behind_checked,
         missed);
  for (const auto& entry : behind_older)
    printf("      behind %2u older: %4u vectors, longest %.3f us, bound %.3f us\n", entry.first, entry.second.first,
           us(entry.second.second), us(strict_bound_behind(entry.first, classes.guard, false)));
  if (checked == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no strict vector without an older strict head was checked");
  if (behind_checked == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no strict vector behind older strict heads was checked");

  // part 2, the guard and the weighted waits
  unsigned at_guard = 0;
  unsigned longest = longest_strict_run(*watch, 1, part_two_first, at_guard, classes.guard);
  printf("    part 2: longest run of strict grants %u, %u runs of exactly N = %u\n", longest, at_guard, classes.guard);
  if (longest > classes.guard)
    bench.report().fail(bench.now(), Check::dispatch,
                        format("%u strict grants in a row, guard N is %u", longest, classes.guard));
  if (at_guard == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the guard was never reached, so part 2 did not saturate");
  check_weighted_waits(bench, *watch, classes, 1, part_two_first, part_two_last, kLongestWords, true, loop);
  print_link_state(bench, 1, "at the end");
  check_class_counters(bench, *watch, before, 2, first_grant);
}

// An atomic vector waits behind strict traffic for weighted destination 1 while its next vector waits for link 2
static void atomic_behind_strict(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  LinkClasses classes;
  classes.weighted = true;
  classes.strict[0] = true;
  apply_classes(bench, 0, classes);
  Time loop = Time(kLongLoopCycles) * bench.core_period();
  Time bound = weighted_bound(classes, 1, kLongestWords, true, true, loop, true);

  Feeder feeder(bench, *watch);
  // a 32-member vector takes 4.1 us to send on one ingress link, so 12 keep heads waiting
  Lane strict_lane = make_lane(bench, 0, eva::FlowClass::parallel, 32, 32, 4);
  strict_lane.backlog = 12;
  feeder.add(strict_lane);
  feeder.start(bench.now());
  bench.run_until(bench.now() + 15 * kUs);

  constexpr unsigned kRounds = 3;
  std::vector<uint32_t> flows;
  for (unsigned round = 0; round < kRounds; ++round) {
    uint32_t flow = flow_in_bank(bench, round & 1);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 32, 0, 3));
    flows.push_back(flow);

    // vector 1 for destination 1, then vector 2 for destination 8 once vector 1 holds the lock
    for (unsigned member = 0; member < 32; ++member)
      board.send_event(member % 8, flow, 1, 64);
    bench.run_until(bench.now() + 3 * kUs);
    for (unsigned member = 0; member < 32; ++member)
      board.send_event(member % 8, flow, 8, 64);
    bench.run_while_not([&]() { return board.vectors_of(flow).size() >= 2; }, bench.now() + 200 * kUs, 1 * kUs);
    bench.run_until(bench.now() + 5 * kUs);
  }
  finish_run(bench, feeder, 200 * kUs);

  for (uint32_t flow : flows) {
    const Grant* first = nullptr;
    unsigned strict_before = 0;
    for (const Grant& grant : watch->grants) {
      const SeenVector* vector = watch->vector_of(grant);
      if (vector && vector->frame.header.flow == flow && grant.dest == 1)
        first = &grant;
    }
    std::vector<const SeenVector*> vectors = board.vectors_of(flow);
    if (!first || vectors.size() != 2) {
      bench.report().fail(bench.now(), Check::dispatch,
                          format("flow %05x: %zu vectors at the pins, vector 1 %s", flow, vectors.size(),
                                 first ? "granted" : "not granted"));
      continue;
    }
    for (const Grant& grant : watch->grants)
      strict_before +=
          grant.strict && grant.link == 0 && grant.cycle > first->oldest_cycle && grant.cycle < first->cycle;
    const SeenVector* one = watch->vector_of(*first);
    const SeenVector* two = vectors[0] == one ? vectors[1] : vectors[0];
    Time wait = Time(one->frame.header_ps) * kPs - first->oldest_time;
    printf("    flow %05x: vector 1 waited %.3f us behind %u strict grants (Tw %.3f us), released at %.3f us, vector 2 "
           "for dest %u left at %.3f us\n", flow, us(wait), strict_before, us(bound), us(one->release_sent),
           two->frame.header.dest, double(two->frame.header_ps) / 1e6);
    if (wait > bound)
      bench.report().fail(bench.now(), Check::latency,
                          format("flow %05x vector 1 waited %.3f us, above Tw of %.3f us", flow, us(wait),
                                 us(bound)));

    // the guard lets vector 1 go after N strict grants, and one more may have been chosen before it was eligible
    if (strict_before == 0)
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("flow %05x vector 1 waited behind no strict grant, so the case was not "
                                 "reached", flow));
    if (strict_before > classes.guard + 1)
      bench.report().fail(bench.now(), Check::dispatch,
                          format("flow %05x vector 1 waited behind %u strict grants, guard N is %u", flow,
                                 strict_before, classes.guard));
    if (two->frame.header.dest != 8 || one->release_sent < 0 || Time(two->frame.header_ps) * kPs < one->release_sent)
      bench.report().fail(bench.now(), Check::atomic_order,
                          format("flow %05x vector 2 left before the release of vector 1", flow));
  }
}

// Link 3 with one-member weighted frames, beside full vectors of the same slices, then between strict frames
static void weighted_short_frames(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  LinkClasses classes = strict_first();
  apply_classes(bench, 3, classes);
  Time loop = Time(kLongLoopCycles) * bench.core_period();

  // the one-member vectors have ingress links 6 and 7 to themselves
  Feeder feeder(bench, *watch, {6, 7});
  for (unsigned dest = 13; dest < 16; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, 1, 1, 8);
    lane.backlog = 16;
    feeder.add(lane);
  }
  feeder.start(bench.now());
  bench.run_until(bench.now() + 10 * kUs);
  size_t alone_first = watch->grants.size();
  bench.run_until(bench.now() + 60 * kUs);
  size_t alone_last = watch->grants.size();

  // full vectors of links 0 to 2 from the same slices
  Feeder full(bench, *watch, {0, 1, 2, 3, 4, 5});
  for (unsigned dest = 0; dest < 12; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, 32, 32, 2);
    lane.backlog = 3;
    lane.base = int64_t(watch->delivered[dest]);
    full.add(lane);
  }
  full.start(bench.now());
  bench.run_until(bench.now() + 10 * kUs);
  size_t beside_first = watch->grants.size();
  bench.run_until(bench.now() + 80 * kUs);
  size_t beside_last = watch->grants.size();
  full.stop();

  // strict frames of 32 members between the one-member weighted frames
  Feeder strict(bench, *watch, {0, 1, 2, 3, 4, 5});
  Lane strict_lane = make_lane(bench, 12, eva::FlowClass::parallel, 32, 32, 4);
  strict_lane.backlog = 2;
  strict.add(strict_lane);
  strict.start(bench.now());
  bench.run_until(bench.now() + 10 * kUs);
  size_t mixed_first = watch->grants.size();
  bench.run_until(bench.now() + 80 * kUs);
  size_t mixed_last = watch->grants.size();
  strict.stop();
  finish_run(bench, feeder, 200 * kUs);

  // spacing of link 3's grants behind one-member frames
  auto spacing = [&](size_t first, size_t last, unsigned limit, const char* phase) {
    const Grant* previous = nullptr;
    uint64_t widest = 0;
    unsigned pairs = 0;
    unsigned over = 0;
    for (size_t index = first; index < last; ++index) {
      const Grant& grant = watch->grants[index];
      if (grant.link != 3 || grant.flush)
        continue;
      if (previous && previous->members == 1 && grant.link_idle <= previous->cycle) {
        uint64_t gap = grant.cycle - previous->cycle;
        widest = std::max(widest, gap);
        ++pairs;
        if (gap > limit && over++ < 5)
          bench.report().fail(grant.time, Check::latency,
                              format("%s: grant of link 3 %llu cycles after a one-member frame, limit %u",
                                     phase, (unsigned long long)gap, limit));
      }
      previous = &grant;
    }
    printf("    %s: %u grants behind one-member frames with a head of link 3 eligible throughout, widest gap %llu "
           "cycles (limit %u)\n", phase, pairs, (unsigned long long)widest, limit);
    if (pairs == 0)
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("%s: no grant behind a one-member frame", phase));
  };
  spacing(alone_first, alone_last, kShortLoopCycles, "link 3 alone");
  spacing(beside_first, beside_last, kLongLoopCycles, "beside full vectors of the same slices");
  check_weighted_waits(bench, *watch, classes, 3, alone_first, beside_last, 5, false, loop);

  // count weighted grants right behind strict ones, whose winners the grant rule names from its charges
  unsigned strict_grants = 0;
  unsigned weighted_grants = 0;
  unsigned after_strict = 0;
  const Grant* previous = nullptr;
  for (size_t index = mixed_first; index < mixed_last; ++index) {
    const Grant& grant = watch->grants[index];
    if (grant.link != 3)
      continue;
    strict_grants += grant.strict;
    weighted_grants += grant.weighted;
    after_strict += grant.weighted && previous && previous->strict && previous->members == 32;
    previous = &grant;
  }
  printf("    strict frames between weighted ones: %u strict and %u weighted grants of link 3, %u weighted grants "
         "right behind a 32-member strict grant\n", strict_grants, weighted_grants, after_strict);
  if (strict_grants < 10 || weighted_grants < 10 || after_strict < 5)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "too few strict grants, weighted grants or weighted grants behind a strict one in "
                        "the mixed phase");
  print_link_state(bench, 3, "at the end");
}

// Link 2 fails in weighted mode with atomic vectors queued and parked behind them
static void weighted_link_down_atomic(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  set_watchdog_register(bench, 600);
  LinkClasses classes = strict_first();
  apply_classes(bench, 2, classes);

  // atomic flows shared by link 2 and link 0, so each lock moves between the links
  Feeder feeder(bench, *watch);
  std::vector<uint32_t> flows;
  for (unsigned index = 0; index < 16; ++index) {
    uint32_t flow = flow_in_bank(bench, index & 1);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 8 + index % 8, 0, 3));
    flows.push_back(flow);
  }
  for (unsigned dest = 8; dest < 12; ++dest) {
    Lane lane;
    lane.dest = dest;
    lane.flows = flows;
    lane.backlog = 6;
    feeder.add(lane);
  }
  for (unsigned dest = 0; dest < 2; ++dest) {
    Lane lane;
    lane.dest = dest;
    lane.flows = flows;
    lane.interval = 3 * kUs;
    feeder.add(lane);
  }
  board.worker().delay = 1 * kUs;
  feeder.start(bench.now());
  bench.run_until(bench.now() + 40 * kUs);

  // fail link 2 with a weighted grant on its way
  bench.run_while_not(
      [&]() { return !watch->grants.empty() && watch->grants.back().link == 2 && watch->grants.back().weighted; },
      bench.now() + 20 * kUs, 10 * kNs);
  size_t failure_grant = watch->grants.size();
  bench.egress(2).set_ready(false);
  Time failed = bench.now();

  // the model's state of link 2 from the fall of the arbiter's link_up to its rise
  bench.run_while_not([&]() { return !watch->link_up(2); }, failed + 10 * kUs, 10 * kNs);
  eva::LinkDispatchState at_failure = board.grants().state(2);
  size_t down_grant = watch->grants.size();
  Time down = bench.now();
  bench.run_until(failed + 15 * kUs);
  bench.egress(2).set_ready(true);
  bench.run_while_not([&]() { return watch->link_up(2); }, bench.now() + 100 * kUs, 10 * kNs);
  eva::LinkDispatchState at_recovery = board.grants().state(2);
  size_t outage_last = watch->grants.size();
  printf("    link_up of link 2 low at the arbiter from %.3f to %.3f us\n", us(down), us(bench.now()));
  bench.run_until(bench.now() + 60 * kUs);
  finish_run(bench, feeder, 300 * kUs, false);

  unsigned flushes = 0;
  unsigned with_record = 0;
  int last_charge = -1;
  for (size_t index = failure_grant; index < outage_last; ++index) {
    const Grant& grant = watch->grants[index];
    flushes += grant.link == 2 && grant.flush;
    with_record += index >= down_grant && grant.link == 2 && !grant.flush;
  }
  for (size_t index = 0; index < down_grant; ++index)
    if (watch->grants[index].link == 2 && watch->grants[index].weighted)
      last_charge = int(watch->grants[index].words());
  printf("    link 2 failed at %.3f us for 15 us: %u flush grants, %u grants with a record while link_up was low\n",
         us(failed), flushes, with_record);
  printf("    pointer at dest %u, deficits %d %d %d %d, guard count %u when link_up fell, dest %u, %d %d %d %d, %u when it "
         "rose, last weighted frame %d words\n", 8 + at_failure.pointer, at_failure.deficit[0], at_failure.deficit[1],
         at_failure.deficit[2], at_failure.deficit[3], at_failure.guard_count, 8 + at_recovery.pointer,
         at_recovery.deficit[0], at_recovery.deficit[1], at_recovery.deficit[2], at_recovery.deficit[3],
         at_recovery.guard_count, last_charge);
  if (flushes == 0)
    bench.report().fail(bench.now(), Check::dispatch, "no flush grant during the outage");
  if (with_record)
    bench.report().fail(bench.now(), Check::dispatch,
                        format("%u grants with a record to link 2 while it was down", with_record));

  // only the charge of the last weighted grant may land during the outage
  unsigned changed = 0;
  bool charge_only = true;
  for (unsigned position = 0; position < 4; ++position)
    if (at_failure.deficit[position] != at_recovery.deficit[position]) {
      ++changed;
      charge_only = charge_only && at_failure.deficit[position] - at_recovery.deficit[position] == last_charge;
    }
  if (at_failure.pointer != at_recovery.pointer || at_failure.guard_count != at_recovery.guard_count || changed > 1 ||
      !charge_only)
    bench.report().fail(bench.now(), Check::dispatch,
                        "the pointer, guard count or deficits of link 2 changed during the outage by more "
                        "than the charge of its last weighted grant");

  // every event is delivered unless its vector was flushed or cut at link 2
  board.finish();
  std::set<uint32_t> discarded;
  for (const eva::VectorRecord& vector : board.model().vectors())
    if (vector.state == eva::VectorState::flushed || vector.truncated)
      discarded.insert(vector.handles.begin(), vector.handles.end());
  unsigned missing = 0;
  for (const SentEvent& event : board.undelivered(bench.now()))
    missing += !discarded.count(event.event.handle);
  printf("    %zu events of flushed or cut vectors, %u other events not delivered\n", discarded.size(), missing);
  if (missing)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events not delivered outside the flushed and cut vectors", missing));

  // every lock was passed on exactly once
  unsigned flows_checked = 0;
  for (uint32_t flow : flows) {
    uint64_t locked = 0;
    for (const eva::VectorRecord& vector : board.model().vectors())
      locked += vector.flow == flow &&
                (vector.state == eva::VectorState::dispatched || vector.state == eva::VectorState::flushed);
    uint64_t released = watch->lock_releases.count(flow) ? watch->lock_releases.at(flow) : 0;
    ++flows_checked;
    if (released != locked)
      bench.report().fail(bench.now(), Check::counter,
                          format("flow %05x: %llu lock releases for %llu vectors that held the lock", flow,
                                 (unsigned long long)released, (unsigned long long)locked));
  }
  printf("    %u atomic flows: each lock released once per vector that held it\n", flows_checked);
  print_link_state(bench, 2, "at the end");
}

// Mode, strict bits, weights and guards written at random times under weighted traffic on every link
static void dispatch_register_churn(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  for (unsigned link = 0; link < 4; ++link) {
    LinkClasses classes;
    classes.weighted = true;
    classes.strict[link % 4] = true;
    classes.weight[(link + 1) % 4] = 3;
    classes.weight[(link + 2) % 4] = 1;
    classes.weight[(link + 3) % 4] = 5;
    apply_classes(bench, link, classes);
  }
  Feeder feeder(bench, *watch);
  for (unsigned dest = 0; dest < 16; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::ordered, 1, 2, 2);
    lane.backlog = 6;
    feeder.add(lane);
  }
  feeder.start(bench.now());
  bench.run_until(bench.now() + 10 * kUs);

  // write at random times until the port changes have met every offset from a grant
  constexpr int kEarliest = -10;
  constexpr int kLatest = 6;
  constexpr unsigned kLeastWrites = 100;
  constexpr unsigned kMostWrites = 600;
  std::set<int> offsets;
  std::uniform_int_distribution<unsigned> pick(0, 99);
  unsigned zero_reads = 0;
  unsigned writes = 0;
  auto more = [&]() {
    return writes < kLeastWrites || offsets.size() < unsigned(kLatest - kEarliest + 1) || zero_reads < 4;
  };
  for (; writes < kMostWrites && more(); ++writes) {
    unsigned link = pick(bench.random()) % 4;
    unsigned kind = pick(bench.random());
    size_t changes = watch->register_changes.size();
    if (kind < 45) {
      unsigned dest = 4 * link + pick(bench.random()) % 4;
      unsigned weight = kind < 5 ? 0 : 1 + pick(bench.random()) % 8;
      bool strict = pick(bench.random()) < 20;
      write_class(bench, dest, weight, strict);
      if (weight == 0) {
        uint32_t value = 0;
        host_read(bench, uint16_t(kClassRegister + 4 * dest), value);
        ++zero_reads;
        if ((value & 0xFF) != 1)
          bench.report().fail(bench.now(), Check::register_value,
                              format("DISPATCH_CLASS[%u] written with weight 0 reads %08x", dest, value));
      }
    } else {
      bool weighted = pick(bench.random()) < 85;
      unsigned guard = kind < 55 ? 0 : 1 + pick(bench.random()) % 20;
      write_mode(bench, link, weighted, guard);
      if (guard == 0) {
        uint32_t value = 0;
        host_read(bench, uint16_t(kModeRegister + 4 * link), value);
        ++zero_reads;
        if ((value >> 8 & 0x3F) != 1)
          bench.report().fail(bench.now(), Check::register_value,
                              format("DISPATCH_MODE[%u] written with guard 0 reads %08x", link, value));
      }
    }
    bench.run_until(bench.now() + 200 * kNs + Time(pick(bench.random())) * 5 * kNs);

    // record the offsets of the port's change from the grants of the written link
    if (watch->register_changes.size() == changes)
      continue;
    uint64_t change = watch->register_changes[changes];
    for (const Grant& grant : watch->grants) {
      int offset = int(int64_t(change) - int64_t(grant.cycle));
      if (grant.link == link && offset >= kEarliest && offset <= kLatest)
        offsets.insert(offset);
    }
  }
  finish_run(bench, feeder, 300 * kUs);

  printf("    %u writes, %zu changes at the arbiter's ports, %u writes of 0 read back, offsets from a grant reached:",
         writes, watch->register_changes.size(), zero_reads);
  for (int offset : offsets)
    printf(" %+d", offset);
  printf("\n");
  for (int offset = kEarliest; offset <= kLatest; ++offset)
    if (!offsets.count(offset))
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("no register change reached the port %+d cycles from a grant of its "
                                 "link", offset));
  if (zero_reads == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no register was written with 0");
}

// Destination 8 loses its credit while it holds the pointer of link 2 with a large deficit
static void deficit_credit_loss(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  LinkClasses classes;
  classes.weighted = true;
  classes.weight[0] = kMaxWeight;
  apply_classes(bench, 2, classes);
  constexpr int kLarge = 8000;
  const unsigned most = kQuantum * kMaxWeight + kLongestWords - 1;

  // destination 8 takes nearly the whole link, so it is kept 16 vectors deep to hold the pointer
  Feeder feeder(bench, *watch);
  for (unsigned dest = 8; dest < 11; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, 32, 32, 4);
    lane.backlog = dest == 8 ? 16 : 6;
    feeder.add(lane);
  }
  feeder.start(bench.now());

  // the limit goes to 0 eight frames into the visit, while the deficit is well above 8,000 words
  const eva::LinkDispatchState& state = bench.scoreboard().grants().state(2);
  bench.run_while_not([&]() { return state.pointer == 0 && state.deficit[0] > kLarge + 8 * int(kLongestWords) &&
                                     state.deficit[0] <= int(kQuantum * kMaxWeight) - 8 * int(kLongestWords); },
                      bench.now() + 300 * kUs, 200 * kNs);
  set_credit_register(bench, 8, 0);
  int deficit = state.deficit[0];
  size_t lost = watch->grants.size();
  printf("    credit limit of dest 8 written 0 at %.3f us, deficit %d words\n", us(bench.now()), deficit);
  if (deficit <= kLarge)
    bench.report().fail(bench.now(), Check::credit,
                        format("deficit of dest 8 was %d words at the credit loss, not above %d", deficit,
                               kLarge));
  bench.run_until(bench.now() + 30 * kUs);
  unsigned others = 0;
  for (size_t index = lost; index < watch->grants.size(); ++index)
    others += watch->grants[index].link == 2 && watch->grants[index].dest != 8;
  printf("    %u grants to dests 9 and 10 while dest 8 had no credit\n", others);
  if (others == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no other destination was granted while dest 8 had no credit");

  // restored, it sends at most one quantum and one frame less a word before the round moves on
  set_credit_register(bench, 8, 16);
  size_t restored = watch->grants.size();
  bench.run_while_not(
      [&]() {
        bool dest8 = false;
        for (size_t index = restored; index < watch->grants.size(); ++index) {
          const Grant& grant = watch->grants[index];
          if (grant.link == 2 && grant.dest == 8)
            dest8 = true;
          else if (grant.link == 2 && dest8)
            return true;
        }
        return false;
      },
      bench.now() + 600 * kUs, 5 * kUs);
  finish_run(bench, feeder, 300 * kUs);

  unsigned words = 0;
  unsigned frames = 0;
  bool visiting = false;
  for (size_t index = restored; index < watch->grants.size(); ++index) {
    const Grant& grant = watch->grants[index];
    if (grant.link != 2)
      continue;
    if (grant.dest == 8) {
      visiting = true;
      words += grant.words();
      ++frames;
    } else if (visiting) {
      break;
    }
  }
  printf("    after the credit came back dest 8 sent %u frames, %u words, before the round moved on (at most %u)\n",
         frames, words, most);
  if (frames == 0)
    bench.report().fail(bench.now(), Check::vector_missing, "dest 8 sent nothing after its credit came back");
  if (words > most)
    bench.report().fail(bench.now(), Check::credit,
                        format("dest 8 sent %u words in one visit, more than %u", words, most));
  print_link_state(bench, 2, "at the end");
}

// In oldest-first mode every grant with a record counts on +1 and +3, none on +0 and +2
static void class_counters(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  ClassCounters before = read_class_counters(bench, 15);
  size_t first_grant = watch->grants.size();
  Feeder feeder(bench, *watch);
  for (unsigned dest = 0; dest < 16; ++dest) {
    Lane lane = make_lane(bench, dest, dest % 4 == 3 ? eva::FlowClass::atomic : eva::FlowClass::parallel, 1, 12);
    lane.interval = 4 * kUs;
    feeder.add(lane);
  }
  feeder.start(bench.now());
  bench.run_until(bench.now() + 40 * kUs);
  finish_run(bench, feeder, 100 * kUs);
  unsigned grants = 0;
  for (size_t index = first_grant; index < watch->grants.size(); ++index)
    grants += !watch->grants[index].flush;
  printf("    %u grants with a record in oldest-first mode\n", grants);
  check_class_counters(bench, *watch, before, 15, first_grant);
}

// Full-rate runs with every link weighted, destination 4j strict-priority and the others at weights 1, 2 and 4
static void weighted_everywhere(Bench& bench) {
  for (unsigned link = 0; link < 4; ++link) {
    apply_classes(bench, link, strict_first());
  }
}

static void class_latencies(Bench& bench, const DispatchWatch& watch) {
  Histogram strict;
  Histogram weighted;
  for (const Grant& grant : watch.grants) {
    const SeenVector* vector = watch.vector_of(grant);
    if (!vector || vector->last_member <= 0 || vector->frame.header.reason != eva::SealReason::count)
      continue;
    (grant.strict ? strict : weighted).add(latency_of(*vector));
  }
  strict.print(stdout, "strict-priority count-sealed vectors, last member to header");
  weighted.print(stdout, "weighted count-sealed vectors, last member to header");
  if (strict.samples == 0 || weighted.samples == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no strict-priority or no weighted vector was measured");
}

static void full_rate_weighted(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  weighted_everywhere(bench);
  full_rate(bench);
  class_latencies(bench, *watch);
  for (unsigned link = 0; link < 4; ++link)
    print_link_state(bench, link, "at the end");
}

static void single_flow_weighted(Bench& bench) {
  auto watch = watch_dispatch(bench);
  if (!watch->ready())
    return;
  weighted_everywhere(bench);
  single_flow(bench);
  class_latencies(bench, *watch);
}

// Host port counter read requests and the arbiter's word pulses of every core cycle
class WordWatch {
 public:
  explicit WordWatch(Bench& bench) : bench_(bench) {
    std::vector<Probe> requests = bench.design_all("read_request");
    std::vector<Probe> addresses = bench.design_all("read_address", "read_request");
    std::vector<Probe> increments = bench.design_all("class_increment", "link_grant");
    if (requests.size() == 1 && addresses.size() == 1) {
      request_ = requests.front();
      address_ = addresses.front();
    } else {
      missing_ += "host port read request";
    }
    if (increments.size() == 1)
      increment_ = increments.front();
    else
      missing_ += std::string(missing_.empty() ? "" : ", ") + "class_increment";
  }

  bool ready() {
    if (missing_.empty())
      return true;
    bench_.report().fail(bench_.now(), Check::cannot_run, "word counter checks cannot run, not visible: " + missing_);
    return false;
  }

  void attach(std::shared_ptr<WordWatch> self) {
    bench_.add_core_hook([self](uint64_t cycle, Time time) { self->cycle(cycle, time); });
  }

  struct Request {
    uint64_t cycle;
    uint16_t address;
  };
  std::vector<Request> requests;
  // cycles of the word pulses of each counter 110 + n
  std::vector<uint64_t> pulses[16];

 private:
  void cycle(uint64_t cycle, Time time) {
    (void)time;
    if (!missing_.empty())
      return;
    if (request_.read() & 1)
      requests.push_back({cycle, uint16_t(address_.read())});
    uint64_t bits = increment_.read() & 0xFFFF;
    for (unsigned bit = 0; bit < 16; ++bit)
      if (bits >> bit & 1)
        pulses[bit].push_back(cycle);
  }

  Bench& bench_;
  std::string missing_;
  Probe request_, address_, increment_;
};

// A word counter read in mid-traffic lacks at most 72 words of the vectors popped up to the last cycle whose
// occurrences it includes, and every word of a link is counted within 78 cycles of the link's last pop
// (interface chapter, section Weighted dispatch, Counters).
constexpr int64_t kWordLagBound = 72;
constexpr uint64_t kWordsCountedCycles = 78;
constexpr uint64_t kReadCut = 2;
constexpr Time kWordLagTraffic = 400 * kUs;
constexpr Time kWordLagRound = 100 * kUs;
constexpr unsigned kWordLagRounds = 8;

struct WordRead {
  unsigned index = 0;
  uint64_t queued = 0;
  uint32_t value = 0;
  uint64_t request = 0;
  int64_t lag = 0;
};

// running sum of a counter's words by cycle
struct WordSteps {
  std::vector<std::pair<uint64_t, uint64_t>> sums;
  void add(uint64_t cycle, uint64_t words) { sums.push_back({cycle, (sums.empty() ? 0 : sums.back().second) + words}); }
  uint64_t through(uint64_t cycle) const {
    auto found = std::upper_bound(sums.begin(), sums.end(), std::make_pair(cycle, UINT64_MAX));
    return found == sums.begin() ? 0 : std::prev(found)->second;
  }
};

static void word_counter_lag(Bench& bench) {
  auto watch = watch_dispatch(bench);
  auto pulses = std::make_shared<WordWatch>(bench);
  if (!watch->ready() || !pulses->ready())
    return;
  pulses->attach(pulses);

  // every link weighted with a strict-priority destination, so both word counters of each link move
  for (unsigned link = 0; link < 4; ++link)
    apply_classes(bench, link, strict_first());
  const std::vector<unsigned> indices = {2, 3, 6, 7, 10, 11, 14, 15};

  // frames of 20 to 32 members on even destinations and of 1 to 32 on odd ones, three vectors queued each
  Feeder feeder(bench, *watch);
  for (unsigned dest = 0; dest < 16; ++dest) {
    Lane lane = make_lane(bench, dest, eva::FlowClass::parallel, dest % 2 ? 1 : 20, 32);
    lane.backlog = 3;
    feeder.add(lane);
  }

  std::vector<WordRead> reads;
  auto read_one = [&](unsigned index) {
    WordRead read;
    read.index = index;
    read.queued = bench.core_cycle();
    if (read_counter(bench, kClassCounter + index, read.value))
      reads.push_back(read);
  };

  // read each counter at rest, then in turn during the traffic, then at rest again
  bench.run_until(bench.now() + 2 * kUs);
  uint64_t rest_cycle = bench.core_cycle();
  for (unsigned index : indices)
    read_one(index);
  size_t first_busy = reads.size();
  printf("    %zu word counters read at rest, now in turn during %.0f us of traffic\n", first_busy,
         us(kWordLagTraffic));
  uint32_t rest_read[16] = {};
  for (const WordRead& read : reads)
    rest_read[read.index] = read.value;
  feeder.start(bench.now());
  std::uniform_int_distribution<Time> gap(0, 400 * kNs);
  auto read_in_turn = [&](const std::vector<unsigned>& counters, Time length) {
    Time end = bench.now() + length;
    for (size_t turn = 0; bench.now() < end; ++turn) {
      bench.run_until(bench.now() + gap(bench.random()));
      read_one(counters[turn % counters.size()]);
    }
  };
  read_in_turn(indices, kWordLagTraffic);

  // whether a read in traffic lacked words of its counter popped up to its cut
  auto lacked = [&](const WordRead& read) {
    uint16_t address = uint16_t(0x1000 + 4 * (kClassCounter + read.index));
    for (const WordWatch::Request& request : pulses->requests) {
      if (request.cycle < read.queued || request.address != address)
        continue;
      uint64_t words = 0;
      for (const Grant& grant : watch->grants)
        if (!grant.flush && !grant.pop_flush && grant.pop_cycle > rest_cycle &&
            grant.pop_cycle <= request.cycle - kReadCut && 4 * grant.link + (grant.strict ? 2 : 3) == read.index)
          words += grant.words();
      return words > uint32_t(read.value - rest_read[read.index]);
    }
    return false;
  };

  // A strict destination has one vector in four of its link, so its counter has words pending in about one
  // cycle in fifteen, and its 28 reads can all miss them on a seed. More traffic then follows in rounds of
  // 100 us that read only the counters that no read has yet found lacking a word.
  for (unsigned round = 0; round < kWordLagRounds; ++round) {
    std::vector<unsigned> missing;
    for (unsigned index : indices) {
      bool found = false;
      for (size_t number = first_busy; number < reads.size() && !found; ++number)
        found = reads[number].index == index && lacked(reads[number]);
      if (!found)
        missing.push_back(index);
    }
    if (missing.empty())
      break;
    printf("    round %u of %.0f us more traffic, reading only", round + 1, us(kWordLagRound));
    for (unsigned index : missing)
      printf(" COUNTER[%u]", kClassCounter + index);
    printf("\n");
    read_in_turn(missing, kWordLagRound);
  }
  size_t last_busy = reads.size();
  printf("    %zu reads in traffic, draining\n", last_busy - first_busy);
  finish_run(bench, feeder, 200 * kUs);
  for (unsigned index : indices)
    read_one(index);

  // words of every pop by counter, on the class of its own grant
  WordSteps popped[16];
  WordSteps counted[16];
  std::vector<std::pair<uint64_t, int64_t>> steps[4];
  std::vector<const Grant*> popped_grants;
  for (const Grant& grant : watch->grants)
    if (!grant.flush && grant.pop_cycle > rest_cycle && !grant.pop_flush)
      popped_grants.push_back(&grant);
  std::sort(popped_grants.begin(), popped_grants.end(),
            [](const Grant* a, const Grant* b) { return a->pop_cycle < b->pop_cycle; });
  for (const Grant* grant : popped_grants) {
    unsigned index = 4 * grant->link + (grant->strict ? 2 : 3);
    popped[index].add(grant->pop_cycle, grant->words());
    steps[grant->link].push_back({grant->pop_cycle, int64_t(grant->words())});
  }
  for (unsigned index = 0; index < 16; ++index) {
    if (index % 4 < 2)
      continue;
    for (uint64_t cycle : pulses->pulses[index])
      if (cycle > rest_cycle) {
        counted[index].add(cycle, 1);
        steps[index / 4].push_back({cycle, -1});
      }
  }

  // each read against the pulses and the pops up to its cut
  uint32_t rest_value[16] = {};
  unsigned failures = 0;
  int64_t worst[16] = {};
  unsigned above_frame = 0;
  for (size_t number = 0; number < reads.size(); ++number) {
    WordRead& read = reads[number];
    uint16_t address = uint16_t(0x1000 + 4 * (kClassCounter + read.index));
    auto found = std::find_if(pulses->requests.begin(), pulses->requests.end(),
                              [&](const WordWatch::Request& request) {
                                return request.cycle >= read.queued && request.address == address;
                              });
    if (found == pulses->requests.end()) {
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("no read request of COUNTER[%u] seen", kClassCounter + read.index));
      return;
    }
    read.request = found->cycle;
    if (number < first_busy) {
      rest_value[read.index] = read.value;
      continue;
    }
    uint64_t cut = read.request - kReadCut;
    uint64_t value = uint32_t(read.value - rest_value[read.index]);
    uint64_t pulsed = counted[read.index].through(cut);
    read.lag = int64_t(popped[read.index].through(cut)) - int64_t(value);
    worst[read.index] = std::max(worst[read.index], read.lag);
    above_frame += read.lag > int64_t(kLongestWords);
    bool at_rest = number >= last_busy;
    if ((value != pulsed || read.lag < 0 || read.lag > kWordLagBound || (at_rest && read.lag != 0)) &&
        failures++ < 5)
      bench.report().fail(bench.now(), Check::counter,
                          format("COUNTER[%u] read %u at cycle %llu: %llu words popped up to cycle %llu, "
                                 "%llu pulsed, the read lacks %lld (bound %lld%s)",
                                 kClassCounter + read.index, read.value, (unsigned long long)read.request,
                                 (unsigned long long)popped[read.index].through(cut),
                                 (unsigned long long)pulsed, (long long)read.lag,
                                 (long long)(at_rest ? 0 : kWordLagBound), at_rest ? ", at rest" : ""));
  }

  // words of each link not yet pulsed, and the cycles from the link's last pop until all were
  int64_t most_waiting[4] = {};
  uint64_t longest_count[4] = {};
  for (unsigned link = 0; link < 4; ++link) {
    std::stable_sort(steps[link].begin(), steps[link].end(),
                     [](const std::pair<uint64_t, int64_t>& a, const std::pair<uint64_t, int64_t>& b) {
                       return a.first < b.first;
                     });
    int64_t waiting = 0;
    uint64_t last_pop = 0;
    for (size_t step = 0; step < steps[link].size(); ++step) {
      uint64_t cycle = steps[link][step].first;
      if (steps[link][step].second > 0)
        last_pop = cycle;
      waiting += steps[link][step].second;
      if (step + 1 < steps[link].size() && steps[link][step + 1].first == cycle)
        continue;
      most_waiting[link] = std::max(most_waiting[link], waiting);
      if (waiting == 0 && last_pop)
        longest_count[link] = std::max(longest_count[link], cycle - last_pop);
      if (waiting < 0 && failures++ < 5)
        bench.report().fail(bench.now(), Check::dispatch,
                            format("link %u at cycle %llu: %lld words more pulsed than popped", link,
                                   (unsigned long long)cycle, (long long)-waiting));
      if (waiting == 0 && last_pop && cycle - last_pop > kWordsCountedCycles && failures++ < 5)
        bench.report().fail(bench.now(), Check::dispatch,
                            format("link %u: last word pulsed at cycle %llu, %llu cycles after the last "
                                   "pop (bound %llu)", link, (unsigned long long)cycle,
                                   (unsigned long long)(cycle - last_pop),
                                   (unsigned long long)kWordsCountedCycles));
    }
    if (most_waiting[link] > kWordLagBound)
      bench.report().fail(bench.now(), Check::dispatch,
                          format("link %u had %lld words popped and not pulsed, more than %lld", link,
                                 (long long)most_waiting[link], (long long)kWordLagBound));
    if (waiting != 0)
      bench.report().fail(bench.now(), Check::dispatch,
                          format("link %u ends with %lld words popped and not pulsed", link,
                                 (long long)waiting));
  }

  int64_t largest = 0;
  printf("    largest lag by counter:");
  for (unsigned index : indices) {
    printf(" %u: %lld", kClassCounter + index, (long long)worst[index]);
    largest = std::max(largest, worst[index]);
  }
  printf("\n    largest lag %lld words against %lld, %u reads lacked more than one frame (%u words)\n",
         (long long)largest, (long long)kWordLagBound, above_frame, kLongestWords);
  for (unsigned index : indices)
    if (worst[index] == 0)
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("no read of COUNTER[%u] in traffic lacked a word",
                                 kClassCounter + index));
  for (unsigned link = 0; link < 4; ++link)
    printf("    link %u: at most %lld words popped and not pulsed, all pulsed at most %llu cycles after the last pop "
           "(bound %llu)\n", link, (long long)most_waiting[link], (unsigned long long)longest_count[link],
           (unsigned long long)kWordsCountedCycles);
}

static Registration weighted_share_registration("weighted_share", "full", 7200, true, weighted_share);
static Registration strict_beside_weighted_registration("strict_beside_weighted", "ci", 300, true,
                                                        strict_beside_weighted);
static Registration atomic_behind_strict_registration("atomic_behind_strict", "ci", 300, true, atomic_behind_strict);
static Registration weighted_short_frames_registration("weighted_short_frames", "ci", 300, true,
                                                       weighted_short_frames);
static Registration weighted_link_down_atomic_registration("weighted_link_down_atomic", "ci", 300, true,
                                                           weighted_link_down_atomic);
static Registration dispatch_register_churn_registration("dispatch_register_churn", "ci", 300, true,
                                                         dispatch_register_churn);
static Registration deficit_credit_loss_registration("deficit_credit_loss", "ci", 300, true, deficit_credit_loss);
static Registration class_counters_registration("class_counters", "ci", 300, true, class_counters);
static Registration word_counter_lag_registration("word_counter_lag", "ci", 300, true, word_counter_lag);
static Registration full_rate_weighted_registration("full_rate_weighted", "full", 7200, true, full_rate_weighted);
static Registration single_flow_weighted_registration("single_flow_weighted", "full", 7200, true,
                                                      single_flow_weighted);

}  // namespace tb
