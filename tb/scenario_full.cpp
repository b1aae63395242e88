// Full-rate scenarios

#include <algorithm>
#include <cstdlib>
#include <map>
#include <memory>
#include <unordered_map>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

// the requirements' full-length run, 10 ms at 62.5 M messages/s
constexpr Time kFullLength = 10000 * kUs;
constexpr Time kWarmUp = 20 * kUs;
constexpr double kFullRate = 62.5e6;

// Measures the messages the design accepted over a window of full-rate traffic
static void measure(Bench& bench, Time duration, const char* title) {
  Scoreboard& board = bench.scoreboard();
  uint64_t events_before = occurrences(bench, 0, 6, 8);
  uint64_t releases_before = occurrences(bench, 1, 6, 8);
  uint64_t fifo_drops_before = occurrences(bench, 4, 6, 8);
  uint64_t frames_before = 0;
  uint64_t messages_before = 0;
  for (unsigned link = 0; link < 8; ++link) {
    frames_before += bench.ingress(link).frames_sent();
    messages_before += bench.ingress(link).messages_sent();
  }
  size_t vectors_before = board.vectors().size();
  Time start = bench.now();
  bench.run_until(start + duration);
  Time elapsed = bench.now() - start;
  uint64_t frames = 0;
  uint64_t messages = 0;
  for (unsigned link = 0; link < 8; ++link) {
    frames += bench.ingress(link).frames_sent();
    messages += bench.ingress(link).messages_sent();
  }
  frames -= frames_before;
  messages -= messages_before;
  if (bench.options().verbose)
    printf("      window %.3f us, %llu frames, %llu messages, before %llu and %llu\n", double(elapsed) / kUs,
           (unsigned long long)frames, (unsigned long long)messages, (unsigned long long)frames_before,
           (unsigned long long)messages_before);
  if (bench.options().verbose)
    for (unsigned link = 0; link < 8; ++link)
      printf("      link %u: %.1f ppm, %llu frames, %llu messages in all\n", link, bench.ingress(link).config().ppm,
             (unsigned long long)bench.ingress(link).frames_sent(),
             (unsigned long long)bench.ingress(link).messages_sent());

  uint64_t events = occurrences(bench, 0, 6, 8) - events_before;
  uint64_t releases = occurrences(bench, 1, 6, 8) - releases_before;
  uint64_t fifo_drops = occurrences(bench, 4, 6, 8) - fifo_drops_before;
  double seconds = double(elapsed) * 1e-15;
  printf("    %s over %.1f us:\n", title, double(elapsed) / kUs);
  printf("      frames at the ingress pins %.2f M/s, messages among them %.2f M/s (%.1f%%)\n",
         double(frames) / seconds / 1e6, double(messages) / seconds / 1e6, 100.0 * double(messages) / double(frames));
  printf("      accepted by the design %.3f M events/s and %.3f M releases/s, together %.3f M/s, FIFO drops %llu\n",
         double(events) / seconds / 1e6, double(releases) / seconds / 1e6, double(events + releases) / seconds / 1e6,
         (unsigned long long)fifo_drops);
  printf("      vectors at the egress pins %.2f M/s\n",
         double(board.vectors().size() - vectors_before) / seconds / 1e6);
  printf("      %llu messages in the window\n", (unsigned long long)messages);

  // every frame a message, from partners at or above the nominal rate
  if (double(messages) + 8 < kFullRate * seconds)
    bench.report().fail(bench.now(), Check::rate,
                        format("%s: %llu messages, below the full rate", title,
                               (unsigned long long)messages));
  if (messages + 8 < frames)
    bench.report().fail(bench.now(), Check::rate,
                        format("%s: %llu of %llu frames carried a message", title,
                               (unsigned long long)messages, (unsigned long long)frames));
  for (unsigned link = 0; link < 8; ++link)
    if (bench.ingress(link).config().ppm < 0 || bench.ingress(link).config().drift_ppm != 0)
      bench.report().fail(bench.now(), Check::rate, format("%s: partner %u below the nominal rate", title, link));
  if (std::llabs(int64_t(events + releases) - int64_t(messages)) > 64)
    bench.report().fail(bench.now(), Check::rate,
                        format("%s: %llu messages accepted of %llu sent", title,
                               (unsigned long long)(events + releases), (unsigned long long)messages));
  if (fifo_drops)
    bench.report().fail(bench.now(), Check::drop,
                        format("%s: %llu messages dropped at full ingress FIFOs", title,
                               (unsigned long long)fifo_drops));
}

// partners at +50 ppm, so the offered rate is at least the nominal 62.5 M/s
static void fast_partners(Bench& bench) {
  for (unsigned link = 0; link < 8; ++link) {
    IngressPartner::Config config = bench.ingress(link).config();
    config.ppm = 50;
    config.drift_ppm = 0;
    bench.ingress(link).configure(config);
  }
}

// Egress bits per link, to show the destination spread
static void egress_share(Bench& bench) {
  uint64_t bits[4] = {};
  uint64_t total = 0;
  for (const SeenVector& vector : bench.scoreboard().vectors()) {
    uint64_t frame_bits = 128 + 32 * uint64_t(vector.frame.handles.size());
    bits[vector.link] += frame_bits;
    total += frame_bits;
  }
  for (unsigned link = 0; link < 4; ++link) {
    double share = total ? double(bits[link]) / double(total) : 0;
    printf("      egress link %u carried %.1f%% of the egress bits\n", link, 100 * share);
    if (share > 1.0 / 3.0)
      bench.report().fail(bench.now(), Check::rate,
                          format("egress link %u carried %.1f%%, above a third", link, 100 * share));
  }
}

// Share of the count-sealed and timed-out vectors with credit and no lock that met 2 us, contended ones included
static void bound_share(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  board.finish();
  uint64_t bound = board.model().config().latency_bound_ps;
  uint64_t vectors = 0;
  uint64_t within = 0;
  uint64_t contended = 0;
  uint64_t contended_within = 0;
  uint64_t worst = 0;
  for (const eva::VectorRecord& vector : board.model().vectors()) {
    if (vector.state != eva::VectorState::dispatched || vector.truncated || vector.across_reset)
      continue;
    if (vector.reason == eva::SealReason::bytes || vector.credit_wait || vector.lock_wait)
      continue;
    bool met = vector.latency_ps <= bound;
    ++vectors;
    within += met;
    worst = std::max(worst, vector.latency_ps);
    if (vector.latency_category == eva::LatencyCategory::contended) {
      ++contended;
      contended_within += met;
    }
  }
  if (vectors == 0) {
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "2 us share: no count-sealed or timed-out vector with credit and no lock");
    return;
  }
  printf("    2 us bound: %llu of %llu count-sealed and timed-out vectors with credit and no lock left within 2 us "
         "(%.2f%%), %llu of the %llu behind two or more older frames (%.2f%%), worst %.3f us\n",
         (unsigned long long)within, (unsigned long long)vectors, 100.0 * double(within) / double(vectors),
         (unsigned long long)contended_within, (unsigned long long)contended,
         contended ? 100.0 * double(contended_within) / double(contended) : 0.0, double(worst) / 1e6);
}

// Sealed vectors of one egress link whose header has not reached the pins, from the reference model's records
class LinkBacklog {
 public:
  LinkBacklog(const eva::Model& model, unsigned link) {
    std::vector<std::pair<uint64_t, int>> changes;
    for (const eva::VectorRecord& vector : model.vectors()) {
      if (eva::link_of(vector.dest) != link)
        continue;
      if (vector.state == eva::VectorState::sealed || vector.state == eva::VectorState::dispatched)
        changes.push_back({vector.seal_ps, +1});
      if (vector.state == eva::VectorState::dispatched)
        changes.push_back({vector.header_ps, -1});
    }
    std::sort(changes.begin(), changes.end());
    int64_t count = 0;
    for (const auto& change : changes) {
      count += change.second;
      if (!times_.empty() && times_.back() == change.first) {
        counts_.back() = count;
      } else {
        times_.push_back(change.first);
        counts_.push_back(count);
      }
    }
  }

  int64_t at(uint64_t ps) const {
    size_t after = size_t(std::upper_bound(times_.begin(), times_.end(), ps) - times_.begin());
    return after ? counts_[after - 1] : 0;
  }

  // time average and peak over [from, until)
  void window(uint64_t from, uint64_t until, double& mean, int64_t& peak) const {
    size_t index = size_t(std::upper_bound(times_.begin(), times_.end(), from) - times_.begin());
    int64_t count = at(from);
    uint64_t time = from;
    double area = 0;
    peak = count;
    for (; index < times_.size() && times_[index] < until; ++index) {
      area += double(count) * double(times_[index] - time);
      time = times_[index];
      count = counts_[index];
      peak = std::max(peak, count);
    }
    area += double(count) * double(until - time);
    mean = area / double(until - from);
  }

 private:
  std::vector<uint64_t> times_;
  std::vector<int64_t> counts_;
};

// Backlog of each egress link per window, which must not grow over the run
static void check_backlog(Bench& bench, Time from, Time window, unsigned windows) {
  Scoreboard& board = bench.scoreboard();
  if (windows < 2) {
    bench.report().fail(bench.now(), Check::case_not_reached, "backlog: a trend needs two windows or more");
    return;
  }
  printf("    sealed vectors waiting for the pins per %.0f us window, mean / peak / at its end, egress links 0 "
         "to 3:\n", double(window) / kUs);
  std::vector<LinkBacklog> links;
  for (unsigned link = 0; link < 4; ++link)
    links.emplace_back(board.model(), link);
  std::vector<std::vector<double>> means(4);
  for (unsigned index = 0; index < windows; ++index) {
    uint64_t begin = to_ps(from + Time(index) * window);
    uint64_t end = to_ps(from + Time(index + 1) * window);
    printf("      window %2u from %6.3f ms:", index + 1, double(begin) / 1e9);
    for (unsigned link = 0; link < 4; ++link) {
      double mean = 0;
      int64_t peak = 0;
      links[link].window(begin, end, mean, peak);
      means[link].push_back(mean);
      printf("  %5.2f / %3lld / %3lld", mean, (long long)peak, (long long)links[link].at(end));
    }
    printf("\n");
  }

  // fit a line to each link's window means, whose rise over the run must stay below one vector
  for (unsigned link = 0; link < 4; ++link) {
    double count = double(windows);
    double sum_x = 0, sum_y = 0, sum_xx = 0, sum_xy = 0;
    for (unsigned index = 0; index < windows; ++index) {
      double y = means[link][index];
      sum_x += index;
      sum_y += y;
      sum_xx += double(index) * index;
      sum_xy += index * y;
    }
    double slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
    double rise = slope * (count - 1);
    printf("      egress link %u: backlog mean %.2f vectors, fitted rise over the run %+.3f vectors\n", link,
           sum_y / count, rise);
    if (rise >= 1.0)
      bench.report().fail(bench.now(), Check::counter,
                          format("egress link %u: backlog rose by %.2f vectors over the run", link, rise));
  }
}

// Flows over the 16 destinations in turn and both banks, one in eight atomic, the others parallel and ordered,
// or with mostly_atomic one in eight parallel or ordered and the others atomic
static std::vector<FlowSpec> spread_flows(Bench& bench, const std::vector<unsigned>& limits, unsigned timeout_class,
                                          uint16_t bytes, bool mostly_atomic = false) {
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < limits.size(); ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = index % 16;
    spec.bytes = bytes;
    unsigned other = mostly_atomic ? index / 8 : index;
    eva::FlowClass flow_class = (index % 8 == 7) != mostly_atomic ? eva::FlowClass::atomic
                                : other % 2                     ? eva::FlowClass::ordered
                                                                : eva::FlowClass::parallel;
    bench.scoreboard().define_flow(spec.flow, make_context(flow_class, limits[index], 0, timeout_class));
    flows.push_back(spec);
  }
  return flows;
}

// Full-rate traffic through the warm-up and the full-length window, which starts at the returned time
static Time run_full_length(Bench& bench, const std::vector<Traffic*>& sources, const char* title,
                            Time warm_up = kWarmUp) {
  fast_partners(bench);
  bench.scoreboard().worker().delay = 300 * kNs;
  Time start = bench.now();
  for (Traffic* source : sources)
    source->start(start, start + warm_up + kFullLength + 10 * kUs);
  bench.run_until(start + warm_up);
  Time window_start = bench.now();
  measure(bench, kFullLength, title);
  for (Traffic* source : sources)
    source->stop();
  return window_start;
}

// 8 links at 7.8125 M frames/s each, 96 flows spread evenly over the 16 destinations
void full_rate(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> flows = spread_flows(bench, std::vector<unsigned>(96, 6), 1, 512);
  printf("    spread: 96 flows, 6 per destination, 24 per egress link, 48 per context bank\n");
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  run_full_length(bench, {&traffic}, "full rate, 96 flows");
  drain(bench, 5 * kUs, bench.now() + 100 * kUs);
  egress_share(bench);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
  bound_share(bench);
}

// One link's rate on a single flow, with the other links at full rate beside it
void single_flow(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  FlowSpec hot;
  hot.flow = flow_in_bank(bench, 0);
  hot.dest = 6;
  board.define_flow(hot.flow, make_context(eva::FlowClass::ordered, 16));
  std::vector<FlowSpec> others;
  static const unsigned dests[12] = {0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15};
  for (unsigned index = 0; index < 72; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = dests[index % 12];
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 8, 0, 1));
    others.push_back(spec);
  }
  printf("    spread: one flow to destination 6 (egress link 1) from ingress link 0, and 72 flows on links 1 to 7,\n"
         "    6 to each destination of egress links 0, 2 and 3\n");
  board.worker().avoid_link = 0;
  Traffic single(bench, {hot}, {0}, 1.0);
  Traffic rest(bench, others, {1, 2, 3, 4, 5, 6, 7}, 1.0);
  run_full_length(bench, {&single, &rest}, "one flow at a link's rate beside full-rate links");
  drain(bench, 5 * kUs, bench.now() + 100 * kUs);
  unsigned hot_vectors = 0;
  for (const SeenVector& vector : board.vectors())
    hot_vectors += vector.frame.header.flow == hot.flow;
  printf("      %u vectors of the single flow\n", hot_vectors);
  printf("      link 0 sent %llu events of the single flow and no release\n",
         (unsigned long long)bench.ingress(0).messages_sent());
  egress_share(bench);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
  bound_share(bench);
}

// Full rate at an average of five members per vector, the egress budget of the specification
static void run_five_members(Bench& bench, const std::vector<unsigned>& limits, const char* title) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> flows = spread_flows(bench, limits, 2, 256);
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  Time window_start = run_full_length(bench, {&traffic}, title);

  // seal what is left open at once, since the 100 us timeout would outlast the drain
  bench.run_until(bench.now() + 5 * kUs);
  set_timeout_register(bench, 2, 1);
  drain(bench, 5 * kUs, bench.now() + 200 * kUs);
  check_backlog(bench, window_start, 1000 * kUs, 10);

  // members per vector among the headers of the window
  uint64_t members = 0;
  uint64_t vectors = 0;
  for (const SeenVector& vector : board.vectors()) {
    Time header = Time(vector.frame.header_ps) * kPs;
    if (header >= window_start && header < window_start + kFullLength) {
      members += vector.frame.handles.size();
      ++vectors;
    }
  }
  double average = vectors ? double(members) / double(vectors) : 0;
  printf("      %llu vectors of %llu members in the window, %.3f members per vector\n", (unsigned long long)vectors,
         (unsigned long long)members, average);
  if (average < 4.95 || average > 5.05)
    bench.report().fail(bench.now(), Check::rate,
                        format("%.3f members per vector, not the five of the egress budget", average));
  egress_share(bench);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
  bound_share(bench);
}

// 64 flows of count limit 5, four to each destination
static void five_members(Bench& bench) {
  printf("    spread: 64 flows of count limit 5, 4 per destination, 16 per egress link, 32 per context bank\n");
  run_five_members(bench, std::vector<unsigned>(64, 5), "full rate, 64 flows of five members");
}

// 16 flows of count limit 2 and 64 of count limit 8, which take a fifth and four fifths of the events
static void five_members_mixed(Bench& bench) {
  printf("    spread: 16 flows of count limit 2 and 64 of count limit 8, 5 per destination, 20 per egress link\n");
  std::vector<unsigned> limits(80, 8);
  for (unsigned index = 0; index < 16; ++index)
    limits[index] = 2;
  run_five_members(bench, limits, "full rate, 80 flows of two and eight members");
}

// Atomic flows that hold or wait for a lock, counted from the seals, decisions and lock releases at the lock
// table's ports. A flow is active from a seal while any of its sealed vectors has not been released, and holds
// a lock from a decision that gives one (taken or handed over) to its release.
class LockActivity {
 public:
  explicit LockActivity(Bench& bench) : state_(std::make_shared<State>()) {
    State& state = *state_;
    auto port = [&bench](const char* name) {
      std::vector<Probe> found = bench.design_all(name, "seal_slot");
      return found.size() == 1 ? found.front() : Probe();
    };
    state.seal_valid = port("seal_valid");
    state.seal_retry = port("seal_retry");
    state.seal_flow = port("seal_flow");
    state.seal_slot = port("seal_slot");
    state.done_valid = port("done_valid");
    state.done_retry = port("done_retry");
    state.done_slot = port("done_slot");
    state.release_valid = port("release_valid");
    state.release_flow = port("release_flow");
    std::vector<Probe> outstanding = bench.design_all("outstanding", "link_grant");
    if (outstanding.size() == 1)
      state.outstanding = outstanding.front();
    if (!state.complete())
      bench.report().fail(bench.now(), Check::cannot_run,
                          "lock table ports or the arbiter's outstanding records not found, lock "
                          "activity cannot be measured");
    std::shared_ptr<State> shared = state_;
    bench.add_core_hook([shared](uint64_t, Time time) { shared->sample(time); });
  }

  // time-weighted figures over [from, until)
  void set_window(Time from, Time until) {
    state_->from = from;
    state_->until = until;
  }

  struct Figures {
    double active_mean = 0;
    uint64_t active_least = 0;
    double share_at_threshold = 0;
    double holding_mean = 0;
    uint64_t holding_least = 0;
    double holding_share_at_threshold = 0;
    uint64_t records_peak = 0;
  };

  Figures figures(uint64_t threshold) const {
    const State& state = *state_;
    Figures result;
    if (state.cycles == 0)
      return result;
    double cycles = double(state.cycles);
    result.active_mean = double(state.active_sum) / cycles;
    result.active_least = state.active_least;
    result.holding_mean = double(state.holding_sum) / cycles;
    result.holding_least = state.holding_least;
    result.records_peak = state.records_peak;
    uint64_t above = 0;
    for (const auto& entry : state.active_cycles)
      if (entry.first >= threshold)
        above += entry.second;
    result.share_at_threshold = double(above) / cycles;
    uint64_t holding_above = 0;
    for (const auto& entry : state.holding_cycles)
      if (entry.first >= threshold)
        holding_above += entry.second;
    result.holding_share_at_threshold = double(holding_above) / cycles;
    return result;
  }

  uint64_t window_cycles() const { return state_->cycles; }
  uint64_t seals() const { return state_->seals; }
  uint64_t seals_finding_lock_held() const { return state_->found_held; }
  uint64_t releases() const { return state_->releases; }
  uint64_t releases_without_seal() const { return state_->stray_releases; }

 private:
  struct State {
    Probe seal_valid, seal_retry, seal_flow, seal_slot;
    Probe done_valid, done_retry, done_slot;
    Probe release_valid, release_flow;
    Probe outstanding;
    std::unordered_map<uint32_t, unsigned> pending;
    std::unordered_map<uint32_t, unsigned> holding;
    std::vector<int64_t> flow_of_vector = std::vector<int64_t>(4 << 11, -1);
    uint64_t active = 0;
    uint64_t held = 0;
    uint64_t seals = 0;
    uint64_t found_held = 0;
    uint64_t releases = 0;
    uint64_t stray_releases = 0;
    Time from = -1;
    Time until = -1;
    uint64_t cycles = 0;
    uint64_t active_sum = 0;
    uint64_t holding_sum = 0;
    uint64_t active_least = UINT64_MAX;
    uint64_t holding_least = UINT64_MAX;
    uint64_t records_peak = 0;
    std::map<uint64_t, uint64_t> active_cycles;
    std::map<uint64_t, uint64_t> holding_cycles;

    bool complete() const {
      return seal_valid.valid() && seal_retry.valid() && seal_flow.valid() && seal_slot.valid() &&
             done_valid.valid() && done_retry.valid() && done_slot.valid() && release_valid.valid() &&
             release_flow.valid() && outstanding.valid();
    }

    void sample(Time time) {
      if (!complete())
        return;

      // releases enter the lock table ahead of seals
      if (release_valid.read() & 1) {
        uint32_t flow = uint32_t(release_flow.read() & 0xFFFFF);
        ++releases;
        auto found = pending.find(flow);
        if (found == pending.end() || found->second == 0) {
          ++stray_releases;
        } else if (--found->second == 0) {
          --active;
        }
        auto hold = holding.find(flow);
        if (hold != holding.end() && hold->second > 0 && --hold->second == 0)
          --held;
      }

      // a decision that gives the lock, skipping the retries of waiting seals
      unsigned done = unsigned(done_valid.read()) & ~unsigned(done_retry.read()) & 0xF;
      for (unsigned slice = 0; slice < 4; ++slice)
        if ((done >> slice) & 1) {
          unsigned vector = slice << 11 | done_slot.field(11 * slice, 11);
          if (flow_of_vector[vector] < 0)
            continue;
          if (holding[uint32_t(flow_of_vector[vector])]++ == 0)
            ++held;
          flow_of_vector[vector] = -1;
        }

      // new seals, a seal sent again after a retry belongs to a vector already counted
      unsigned taken = unsigned(seal_valid.read()) & ~unsigned(seal_retry.read()) & 0xF;
      for (unsigned slice = 0; slice < 4; ++slice)
        if ((taken >> slice) & 1) {
          uint32_t flow = seal_flow.field(20 * slice, 20);
          ++seals;
          unsigned& count = pending[flow];
          if (count++ > 0)
            ++found_held;
          else
            ++active;
          flow_of_vector[slice << 11 | seal_slot.field(11 * slice, 11)] = flow;
        }

      if (time < from || time >= until)
        return;
      ++cycles;
      active_sum += active;
      holding_sum += held;
      active_least = std::min(active_least, active);
      holding_least = std::min(holding_least, held);
      ++active_cycles[active];
      ++holding_cycles[held];
      uint64_t records = 0;
      for (unsigned dest = 0; dest < 16; ++dest)
        records += outstanding.field(12 * dest, 12);
      records_peak = std::max(records_peak, records);
    }
  };
  std::shared_ptr<State> state_;
};

// drop counters of the ingress FIFOs, the banks and the slices, by their occurrences
static uint64_t check_no_drops(Bench& bench) {
  std::vector<std::pair<unsigned, const char*>> counters;
  for (unsigned link = 0; link < 8; ++link)
    counters.push_back({6 * link + 4, "ingress FIFO full"});
  static const char* const bank_kinds[4] = {"bank not ready", "reserved flow", "disabled flow", "context check"};
  for (unsigned bank = 0; bank < 2; ++bank)
    for (unsigned kind = 0; kind < 4; ++kind)
      counters.push_back({60 + 5 * bank + kind, bank_kinds[kind]});
  static const char* const slice_kinds[5] = {"slot full", "chunk full", "lookup full", "slot cap", "handle cap"};
  for (unsigned slice = 0; slice < 4; ++slice)
    for (unsigned kind = 0; kind < 5; ++kind)
      counters.push_back({70 + 8 * slice + kind, slice_kinds[kind]});
  uint64_t total = 0;
  for (const auto& counter : counters) {
    uint64_t count = occurrences(bench, counter.first);
    total += count;
    if (count)
      bench.report().fail(bench.now(), Check::drop,
                          format("COUNTER[%u] (%s): %llu events dropped", counter.first, counter.second,
                                 (unsigned long long)count));
  }
  printf("    %zu drop counters, %llu drops in all\n", counters.size(), (unsigned long long)total);
  return total;
}

// the specification's figure for seals that join a lock table wait list, per 10^7 seals
constexpr uint64_t kSpecificationWaitsPer10MSeals = 10;
constexpr uint64_t kActiveFlowTarget = 1800;
// Atomic releases return after 205 us, so that about 9.1 M atomic vectors/s keep some 1,880 flows
// holding locks, while the 2,048 outstanding records keep a margin over their peak.
constexpr Time kAtomicRelease = 205 * kUs;
constexpr Time kAtomicWarmUp = 1000 * kUs;

// Full rate with 4,096 flows, seven in eight atomic, whose locks keep most of the lock table in use
static void full_rate_atomic(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  LockActivity activity(bench);
  std::vector<FlowSpec> flows = spread_flows(bench, std::vector<unsigned>(4096, 5), 3, 512, true);
  printf("    spread: 4096 flows of count limit 5 and timeout class 3 (1 ms), 3584 atomic, 256 per destination, "
         "1024 per egress link, 2048 per context bank\n");

  // credit above what a destination holds, so that the record pool bounds the outstanding vectors
  for (unsigned dest = 0; dest < 16; ++dest)
    set_credit_register(bench, dest, 255);
  board.worker().rule = [](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.flow_class == eva::FlowClass::atomic)
      answer.delay = kAtomicRelease;
  };
  printf("    atomic releases after %.0f us, the others after 300 ns, credit limit 255 on every destination\n",
         double(kAtomicRelease) / kUs);
  uint32_t waits_before = 0;
  read_counter(bench, 102, waits_before);
  uint64_t signalled_before = occurrences(bench, 102);

  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  activity.set_window(bench.now() + kAtomicWarmUp, bench.now() + kAtomicWarmUp + kFullLength);
  run_full_length(bench, {&traffic}, "full rate, 4096 flows, 3584 of them atomic", kAtomicWarmUp);

  // the vectors left open time out within 1 ms, and the last atomic ones are released after that
  printf("    draining: open vectors time out, atomic releases follow\n");
  drain(bench, kAtomicRelease + 50 * kUs, bench.now() + 20000 * kUs);

  // lock activity over the window
  LockActivity::Figures figures = activity.figures(kActiveFlowTarget);
  printf("    atomic flows holding or waiting for a lock over the %.0f us window (%llu cycles): time average %.1f, "
         "least %llu, at least %llu for %.1f%% of the time\n", double(kFullLength) / kUs,
         (unsigned long long)activity.window_cycles(), figures.active_mean, (unsigned long long)figures.active_least,
         (unsigned long long)kActiveFlowTarget, 100 * figures.share_at_threshold);
  printf("    atomic flows holding a lock (a decision given): time average %.1f, least %llu, at least %llu for %.1f%% "
         "of the time\n", figures.holding_mean, (unsigned long long)figures.holding_least,
         (unsigned long long)kActiveFlowTarget, 100 * figures.holding_share_at_threshold);
  printf("    outstanding records at most %llu of 2048 in the window\n", (unsigned long long)figures.records_peak);
  if (activity.window_cycles() == 0 || figures.holding_share_at_threshold <= 0.5)
    bench.report().fail(bench.now(), Check::lock,
                        format("at least %llu atomic flows held a lock for only %.1f%% of the window",
                               (unsigned long long)kActiveFlowTarget,
                               100 * figures.holding_share_at_threshold));

  // a grant that waits for a free record is a credit wait that the latency classes do not see
  if (figures.records_peak >= 2048)
    bench.report().fail(bench.now(), Check::dispatch,
                        "every outstanding record was in use, so grants waited for a record");

  uint64_t seals = activity.seals();
  uint64_t held = activity.seals_finding_lock_held();
  printf("    %llu seals at the lock table, %llu found their flow's lock held or awaited, %llu found it free; %llu lock "
         "releases, %llu of them for a flow without a seal\n", (unsigned long long)seals, (unsigned long long)held,
         (unsigned long long)(seals - held), (unsigned long long)activity.releases(),
         (unsigned long long)activity.releases_without_seal());
  if (activity.releases_without_seal())
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu lock releases for a flow without a sealed vector",
                               (unsigned long long)activity.releases_without_seal()));

  // seals that joined a wait list, on the host port, against the specification's figure
  uint32_t waits_after = 0;
  read_counter(bench, 102, waits_after);
  uint64_t waits = uint32_t(waits_after - waits_before);
  uint64_t signalled = occurrences(bench, 102) - signalled_before;
  uint64_t limit = (kSpecificationWaitsPer10MSeals * seals + 9999999) / 10000000;
  printf("    COUNTER[102] seals that joined a wait list: %llu (stat_increment %llu), at most %llu for %llu seals "
         "(%llu per 10^7)\n", (unsigned long long)waits, (unsigned long long)signalled, (unsigned long long)limit,
         (unsigned long long)seals, (unsigned long long)kSpecificationWaitsPer10MSeals);
  if (waits != signalled)
    bench.report().fail(bench.now(), Check::counter,
                        format("COUNTER[102] advanced by %llu, stat_increment signalled %llu",
                               (unsigned long long)waits, (unsigned long long)signalled));
  if (seals == 0 || waits > limit)
    bench.report().fail(bench.now(), Check::lock,
                        format("%llu seals joined a lock table wait list, above the %llu of the "
                               "specification's %llu per 10^7 seals", (unsigned long long)waits,
                               (unsigned long long)limit,
                               (unsigned long long)kSpecificationWaitsPer10MSeals));

  check_no_drops(bench);
  egress_share(bench);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
  bound_share(bench);
}

// Single-member vectors offered above the wire rate of every egress link, to measure their spacing
static void single_member_spacing(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 64; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = index % 16;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 1));
    flows.push_back(spec);
  }
  // 0.45 of every ingress link offers 7.0 M vectors/s to each egress link, whose wire takes 6.25 M
  constexpr double kLoad = 0.45;
  constexpr Time kMeasured = 100 * kUs;
  printf("    spread: 64 flows of count limit 1, 4 per destination, events at %.2f of every ingress link\n", kLoad);
  board.worker().delay = 300 * kNs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, kLoad);
  Time start = bench.now();
  traffic.start(start, start + 10 * kUs + kMeasured);
  bench.run_until(start + 10 * kUs + kMeasured);
  traffic.stop();
  drain(bench, 5 * kUs, bench.now() + 600 * kUs);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
  board.finish();

  // headers of each link in the window, which must never find its link without a sealed vector waiting
  Time from = start + 10 * kUs;
  Time until = from + kMeasured;
  printf("    spacing of single-member vectors over %.0f us, wire time 160 ns:\n", double(kMeasured) / kUs);
  double spacing_sum = 0;
  for (unsigned link = 0; link < 4; ++link) {
    LinkBacklog backlog(board.model(), link);
    std::vector<uint64_t> headers;
    int64_t least_waiting = INT64_MAX;
    for (const SeenVector& vector : board.vectors()) {
      Time header = Time(vector.frame.header_ps) * kPs;
      if (vector.link != link || header < from || header >= until)
        continue;
      if (vector.frame.handles.size() != 1)
        bench.report().fail(bench.now(), Check::rate,
                            format("egress link %u: a vector of %zu members", link,
                                   vector.frame.handles.size()));
      headers.push_back(vector.frame.header_ps);
      least_waiting = std::min(least_waiting, backlog.at(vector.frame.header_ps));
    }
    if (headers.size() < 2) {
      bench.report().fail(bench.now(), Check::rate,
                          format("egress link %u: %zu headers in the window", link, headers.size()));
      continue;
    }
    std::sort(headers.begin(), headers.end());
    uint64_t closest = UINT64_MAX;
    uint64_t widest = 0;
    for (size_t index = 1; index < headers.size(); ++index) {
      closest = std::min(closest, headers[index] - headers[index - 1]);
      widest = std::max(widest, headers[index] - headers[index - 1]);
    }
    double mean = double(headers.back() - headers.front()) / double(headers.size() - 1) / 1e3;
    spacing_sum += mean;
    printf("      egress link %u: %zu vectors, mean spacing %.1f ns (%.2f core cycles), closest %.1f ns, widest "
           "%.1f ns, at least %lld sealed vectors waiting at each header\n",
           link, headers.size(), mean, mean * 93.75e-3, double(closest) / 1e3, double(widest) / 1e3,
           (long long)least_waiting);
    if (least_waiting < 1)
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("egress link %u ran short of sealed vectors, so its spacing is not the "
                                 "design's", link));
  }
  printf("    single-member spacing: %.1f ns per vector per link on average, against 160 ns of wire time\n",
         spacing_sum / 4);
}

static Registration full_rate_registration("full_rate", "full", 7200, true, full_rate);
static Registration single_flow_registration("single_flow", "full", 7200, true, single_flow);
static Registration five_members_registration("five_members", "full", 7200, true, five_members);
static Registration five_members_mixed_registration("five_members_mixed", "full", 7200, true, five_members_mixed);
static Registration full_rate_atomic_registration("full_rate_atomic", "full", 7200, true, full_rate_atomic);
static Registration single_member_spacing_registration("single_member_spacing", "full", 1800, true,
                                                        single_member_spacing);

}  // namespace tb
