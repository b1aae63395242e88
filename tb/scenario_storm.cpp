// Release storm and lock reset scenarios

#include <algorithm>
#include <map>
#include <memory>
#include <set>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

constexpr unsigned kRecords = 2048;
constexpr unsigned kPerDest = 128;
constexpr Time kStormBound = 35 * kUs;
constexpr Time kBound = 2 * kUs;
constexpr uint64_t kLockDecisionCycles = 16;

// set of a flow in the lock table
static unsigned lock_set(uint32_t flow) {
  flow &= 0xFFFFF;
  return (flow ^ (flow >> 9) ^ (flow >> 18)) & 0x1FF;
}

// Seals that the lock table takes, the decisions it hands back and the lock
// releases it takes, seen at its ports
class LockWatch {
 public:
  struct Decision {
    uint64_t seal_cycle = 0;
    uint64_t cycle = 0;
  };

  explicit LockWatch(Bench& bench) : state_(std::make_shared<State>()) {
    state_->seal_valid = bench.design("seal_valid");
    state_->seal_slot = bench.design("seal_slot");
    state_->done_valid = bench.design("done_valid");
    state_->done_slot = bench.design("done_slot");
    state_->release_valid = bench.design("release_valid");
    state_->release_flow = bench.design("release_flow");
    std::shared_ptr<State> state = state_;
    bench.add_core_hook([state](uint64_t cycle, Time) { state->sample(cycle); });
    if (!state_->complete())
      bench.report().fail(bench.now(), Check::cannot_run, "lock table seal, decision or release signals not found");
  }

  uint64_t seals() const { return state_->seals; }
  // slot of the first seal of each slice, -1 before it
  int first_slot(unsigned slice) const { return state_->first_slot[slice & 3]; }
  uint64_t releases() const { return state_->releases; }
  const std::vector<Decision>& decisions() const { return state_->decisions; }
  // lock releases taken for each flow
  const std::map<uint32_t, unsigned>& releases_by_flow() const { return state_->by_flow; }

  // latest decision for a seal taken from the given cycle on
  uint64_t worst_decision(uint64_t from, uint64_t to) const {
    uint64_t worst = 0;
    for (const Decision& decision : state_->decisions)
      if (decision.seal_cycle >= from && decision.seal_cycle < to)
        worst = std::max(worst, decision.cycle - decision.seal_cycle);
    return worst;
  }

 private:
  struct State {
    Probe seal_valid, seal_slot;
    Probe done_valid, done_slot;
    Probe release_valid, release_flow;
    std::map<unsigned, uint64_t> waiting;
    std::vector<Decision> decisions;
    std::map<uint32_t, unsigned> by_flow;
    uint64_t seals = 0;
    uint64_t releases = 0;
    int first_slot[4] = {-1, -1, -1, -1};

    bool complete() const {
      return seal_valid.valid() && seal_slot.valid() && done_valid.valid() && done_slot.valid() &&
             release_valid.valid() && release_flow.valid();
    }

    void sample(uint64_t cycle) {
      if (!complete())
        return;

      // match each decision with its seal by slice and slot
      // Every port of the lock table moves one item per valid cycle against credits, so a valid is a transfer.
      uint64_t taken = seal_valid.read();
      uint64_t done = done_valid.read();
      for (unsigned slice = 0; slice < 4; ++slice) {
        if ((done >> slice) & 1) {
          unsigned vector = slice << 11 | unsigned((done_slot.read() >> (11 * slice)) & 0x7FF);
          auto seal = waiting.find(vector);
          if (seal != waiting.end()) {
            decisions.push_back({seal->second, cycle});
            waiting.erase(seal);
          }
        }
        if ((taken >> slice) & 1) {
          unsigned slot = unsigned((seal_slot.read() >> (11 * slice)) & 0x7FF);
          ++seals;
          waiting[slice << 11 | slot] = cycle;
          if (first_slot[slice] < 0)
            first_slot[slice] = int(slot);
        }
      }
      if (release_valid.read() & 1) {
        ++releases;
        ++by_flow[uint32_t(release_flow.read() & 0xFFFFF)];
      }
    }
  };
  std::shared_ptr<State> state_;
};

// sum of the OUTSTANDING registers
static uint32_t outstanding_sum(Bench& bench, unsigned* per_dest = nullptr) {
  uint32_t sum = 0;
  for (unsigned dest = 0; dest < 16; ++dest) {
    uint32_t live = outstanding(bench, dest);
    if (per_dest)
      per_dest[dest] = live;
    sum += live;
  }
  return sum;
}

// Sends one event of each flow, paced so that every egress link stays below its rate
static void send_paced(Bench& bench, const std::vector<FlowSpec>& order, Time spacing) {
  Scoreboard& board = bench.scoreboard();
  Time start = bench.now();
  for (size_t index = 0; index < order.size(); ++index) {
    FlowSpec spec = order[index];
    unsigned link = unsigned(index % 8);
    bench.at(start + Time(index) * spacing,
             [&board, spec, link]() { board.send_event(link, spec.flow, spec.dest, spec.bytes); });
  }
}

// Every record outstanding with its release held, then all 2,048 releases at the
// full rate of the eight ingress links
static void release_storm(Bench& bench, eva::FlowClass flow_class) {
  Scoreboard& board = bench.scoreboard();
  LockWatch locks(bench);
  set_watchdog_register(bench, 0);
  for (unsigned dest = 0; dest < 16; ++dest)
    set_credit_register(bench, dest, kPerDest);
  uint64_t fifo_before = occurrences(bench, 4, 6, 8);
  Occurrences counters(bench, {102, 103, 104, 105, 106});
  uint32_t host_matched = 0;
  uint32_t host_unmatched = 0;
  read_counter(bench, 104, host_matched);
  read_counter(bench, 105, host_unmatched);

  // choose distinct flows, 128 per destination, at most four per lock table set
  std::vector<FlowSpec> order;
  unsigned per_set[512] = {};
  for (unsigned index = 0; index < kRecords; ++index) {
    uint32_t flow = 0;
    do
      flow = flow_in_bank(bench, index & 1);
    while (per_set[lock_set(flow)] >= 4);
    ++per_set[lock_set(flow)];
    board.define_flow(flow, make_context(flow_class, 1));
    unsigned dest = (index % 4) * 4 + (index / 4) % 4;
    order.push_back(FlowSpec{flow, dest, 64, 1.0});
  }

  // hold every release
  std::vector<eva::ReleaseFields> held;
  bool holding = true;
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (!holding)
      return;
    eva::ReleaseFields release;
    release.flow = header.flow;
    release.dest = header.dest;
    release.tag = header.tag;
    held.push_back(release);
    answer.send = false;
  };

  // Spread the events evenly over the egress links. Single-member vectors leave at about
  // one per 340 ns per link, so the egress links set the fill time, not the spacing.
  const Time spacing = 57 * kNs;
  Time start = bench.now();
  send_paced(bench, order, spacing);
  Time fill_end = start + Time(order.size()) * spacing;
  bench.run_while_not([&]() { return held.size() >= kRecords; }, fill_end + 30 * kUs, 1 * kUs);
  bench.run_until(bench.now() + 2 * kUs);
  unsigned per_dest[16] = {};
  uint32_t live = outstanding_sum(bench, per_dest);
  printf("    %zu vectors left with their releases held, %u records outstanding at %.3f us (%.1f us of fill)\n",
         held.size(), live, double(bench.now()) / kUs, double(bench.now() - start) / kUs);
  printf("    outstanding per destination:");
  for (unsigned dest = 0; dest < 16; ++dest)
    printf(" %u", per_dest[dest]);
  printf("\n");
  if (live != kRecords)
    bench.report().fail(bench.now(), Check::drop,
                        format("%u of %u records outstanding after the fill, %llu atomic vectors "
                               "waited for a lock table way, %llu events dropped in the slices",
                               live, kRecords, (unsigned long long)counters.since(102),
                               (unsigned long long)(slice_drops(bench, 0) + slice_drops(bench, 1) +
                                                    slice_drops(bench, 2) + slice_drops(bench, 3) +
                                                    slice_drops(bench, 4))));

  // queue every release at once, each on ingress link dest mod 8
  holding = false;
  Occurrences storm_counters(bench, {104});
  Time storm = bench.now();
  size_t released = held.size();
  unsigned per_link[8] = {};
  for (const eva::ReleaseFields& release : held) {
    bench.ingress(release.dest % 8).send_release(release);
    ++per_link[release.dest % 8];
  }
  printf("    %zu releases queued at %.3f us, %u to %u per ingress link\n", released, double(storm) / kUs,
         *std::min_element(per_link, per_link + 8), *std::max_element(per_link, per_link + 8));
  Time partners_done = -1;
  bool matched = bench.run_while_not(
      [&]() {
        if (partners_done < 0) {
          bool empty = true;
          for (unsigned link = 0; link < 8; ++link)
            empty = empty && bench.ingress(link).queued() == 0;
          if (empty)
            partners_done = bench.now();
        }
        return storm_counters.since(104) >= released;
      },
      storm + 100 * kUs, 100 * kNs);
  Time took = bench.now() - storm;
  double cycles = double(took) / double(bench.core_period());
  printf("    the partners sent the last release after %.3f us, %llu releases matched after %.3f us, "
         "%.3f per core cycle\n", partners_done < 0 ? -1.0 : double(partners_done - storm) / kUs,
         (unsigned long long)storm_counters.since(104), double(took) / kUs, double(released) / cycles);
  if (!matched)
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu of %zu releases matched within 100 us of the storm",
                               (unsigned long long)storm_counters.since(104), released));
  else if (took > kStormBound)
    bench.report().fail(bench.now(), Check::latency,
                        format("the storm of %zu releases took %.3f us to match, bound %.1f us",
                               released, double(took) / kUs, double(kStormBound) / kUs));

  // every outstanding count back at zero
  bench.run_until(bench.now() + 2 * kUs);
  live = outstanding_sum(bench, per_dest);
  if (live != 0) {
    std::string left;
    for (unsigned dest = 0; dest < 16; ++dest)
      if (per_dest[dest])
        left += format(" %u of destination %u", per_dest[dest], dest);
    bench.report().fail(bench.now(), Check::records, "records left after the storm:" + left);
  }

  // the host counters saw exactly the storm's matches
  uint32_t value = 0;
  read_counter(bench, 104, value);
  uint32_t host_matched_rise = value - host_matched;
  read_counter(bench, 105, value);
  uint32_t host_unmatched_rise = value - host_unmatched;
  uint64_t fifo = occurrences(bench, 4, 6, 8) - fifo_before;
  printf("    COUNTER[104] rose by %u and COUNTER[105] by %u, %llu ingress FIFO drops, %llu watchdog retirements, "
         "%llu lock table waits, %llu releases for a flow without a lock\n", host_matched_rise,
         host_unmatched_rise, (unsigned long long)fifo, (unsigned long long)counters.since(106),
         (unsigned long long)counters.since(102), (unsigned long long)counters.since(103));
  if (host_matched_rise != kRecords || counters.since(104) != kRecords)
    bench.report().fail(bench.now(), Check::counter,
                        format("release matched rose by %u on the host port and %llu on "
                               "stat_increment, %u expected", host_matched_rise,
                               (unsigned long long)counters.since(104), kRecords));
  if (host_unmatched_rise != 0 || counters.since(105) != 0)
    bench.report().fail(bench.now(), Check::counter,
                        format("release unmatched rose by %u on the host port and %llu on "
                               "stat_increment", host_unmatched_rise,
                               (unsigned long long)counters.since(105)));
  if (fifo)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu messages dropped at full ingress FIFOs", (unsigned long long)fifo));
  if (counters.since(106) || board.watchdog_retirements())
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu watchdog retirements with the watchdog off",
                               (unsigned long long)counters.since(106)));
  if (counters.since(103))
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu releases for a flow without a lock",
                               (unsigned long long)counters.since(103)));

  // every lock taken was released once
  unsigned left_out = 0;
  for (const FlowSpec& spec : order)
    left_out += !board.vectors_of(spec.flow).empty();
  if (flow_class == eva::FlowClass::atomic) {
    unsigned unreleased = 0, twice = 0;
    for (const FlowSpec& spec : order) {
      if (board.vectors_of(spec.flow).empty())
        continue;
      auto found = locks.releases_by_flow().find(spec.flow);
      unsigned count = found == locks.releases_by_flow().end() ? 0 : found->second;
      unreleased += count == 0;
      twice += count > 1;
    }
    printf("    lock table took %llu seals and %llu lock releases for %u atomic vectors that left\n",
           (unsigned long long)locks.seals(), (unsigned long long)locks.releases(), left_out);
    if (unreleased || twice || locks.releases() != left_out)
      bench.report().fail(bench.now(), Check::counter,
                          format("%u locks still held and %u released twice, %llu lock releases for "
                                 "%u vectors", unreleased, twice,
                                 (unsigned long long)locks.releases(), left_out));
  } else if (locks.seals() || locks.releases()) {
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu seals and %llu lock releases at the lock table for ordered flows",
                               (unsigned long long)locks.seals(), (unsigned long long)locks.releases()));
  }

  // one more vector of every flow leaves and is released
  board.worker().rule = nullptr;
  size_t before = board.vectors().size();
  send_paced(bench, order, spacing);
  bench.run_until(bench.now() + Time(order.size()) * spacing);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  printf("    %zu vectors of the second round left\n", board.vectors().size() - before);
  if (outstanding_sum(bench) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after the second round");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static void release_storm_ordered(Bench& bench) { release_storm(bench, eva::FlowClass::ordered); }

static void release_storm_atomic(Bench& bench) { release_storm(bench, eva::FlowClass::atomic); }

// Atomic flows whose lock table set and upper flow bits are zero take their locks at
// once after a core reset, and pass them on as any other flow
static void lock_flow_zero_after_reset(Bench& bench) {
  Scoreboard& board = bench.scoreboard();

  // sets 0 and 1, two flows each, the first vector of every slice among them
  std::vector<FlowSpec> flows;
  std::set<unsigned> used;
  const uint32_t zero_flows[4] = {0x00000, 0x00001, 0x00200, 0x00201};
  for (unsigned index = 0; index < 4; ++index) {
    unsigned dest = 0;
    while (dest < 15 && (used.count(dest) || eva::slice_of(zero_flows[index], dest) != index))
      ++dest;
    used.insert(dest);
    flows.push_back(FlowSpec{zero_flows[index], dest, 64, 1.0});
  }
  std::set<unsigned> sets = {0, 1};
  while (flows.size() < 8) {
    uint32_t flow = flow_in_bank(bench, flows.size() & 1);
    if (sets.count(lock_set(flow)))
      continue;
    sets.insert(lock_set(flow));
    flows.push_back(FlowSpec{flow, unsigned(bench.random()() % 16), 64, 1.0});
  }
  for (const FlowSpec& spec : flows) {
    board.define_flow(spec.flow, make_context(eva::FlowClass::atomic, 1));
    printf("    flow %05x dest %u, lock set %u, slice %u\n", spec.flow, spec.dest, lock_set(spec.flow),
           eva::slice_of(spec.flow, spec.dest));
  }

  // core reset through the host port
  Probe rst_core = bench.design("rst_core");
  if (!rst_core.valid()) {
    bench.report().fail(bench.now(), Check::cannot_run, "no rst_core signal in the design");
    return;
  }
  host_write(bench, 0x0010, 1u << 16);
  if (!bench.run_while_not([&]() { return rst_core.read() & 1; }, bench.now() + 5 * kUs, 1 * kNs)) {
    bench.report().fail(bench.now(), Check::reset, "rst_core never asserted");
    return;
  }
  bench.run_while_not([&]() { return !(rst_core.read() & 1); }, bench.now() + 5 * kUs, 1 * kNs);
  Time reset_end = bench.now();
  if (!wait_ready(bench, bench.now() + 1400 * kUs))
    return;
  printf("    core reset ended at %.3f us, design ready %.1f us later\n", double(reset_end) / kUs,
         double(bench.now() - reset_end) / kUs);
  LockWatch locks(bench);
  Occurrences counters(bench, {102, 103, 104, 105, 106});

  // round 1: the set 0 and set 1 flows first, one per slice, then the others
  uint64_t round_start = bench.core_cycle();
  for (unsigned index = 0; index < 4; ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 1 * kUs);
  for (unsigned index = 4; index < flows.size(); ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 4 * kUs);

  // each vector took its lock at once and left within the bound
  auto check_round = [&](const char* name, size_t expected, uint64_t from) {
    uint64_t worst = locks.worst_decision(from, bench.core_cycle());
    unsigned late = 0;
    Time latest = 0;
    for (const FlowSpec& spec : flows) {
      std::vector<const SeenVector*> vectors = board.vectors_of(spec.flow);
      if (vectors.size() != expected) {
        bench.report().fail(bench.now(), Check::vector_missing,
                            format("%s: flow %05x sent %zu of %zu vectors", name, spec.flow,
                                   vectors.size(), expected));
        continue;
      }
      Time latency = latency_of(*vectors.back());
      latest = std::max(latest, latency);
      late += latency > kBound;
    }
    printf("    %s: lock decisions at most %llu cycles after the seal, latency at most %.3f us\n", name,
           (unsigned long long)worst, double(latest) / kUs);
    if (worst > kLockDecisionCycles)
      bench.report().fail(bench.now(), Check::latency,
                          format("%s: a seal waited %llu cycles for its lock decision, bound %llu",
                                 name, (unsigned long long)worst,
                                 (unsigned long long)kLockDecisionCycles));
    if (late)
      bench.report().fail(bench.now(), Check::latency,
                          format("%s: %u vectors left more than 2 us after their member", name, late));
  };
  check_round("first vectors", 1, round_start);
  printf("    first seals after the reset took slots %d, %d, %d and %d of slices 0 to 3\n", locks.first_slot(0),
         locks.first_slot(1), locks.first_slot(2), locks.first_slot(3));

  // round 2 after every release matched: the locks were freed
  bench.run_while_not([&]() { return counters.since(104) >= flows.size(); }, bench.now() + 10 * kUs, 200 * kNs);
  round_start = bench.core_cycle();
  for (unsigned index = 0; index < flows.size(); ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 4 * kUs);
  check_round("second vectors", 2, round_start);

  // round 3: two vectors of each flow, so the second parks and gets the lock from the release
  bench.run_while_not([&]() { return counters.since(104) >= 2 * flows.size(); }, bench.now() + 10 * kUs, 200 * kNs);
  for (unsigned member = 0; member < 2; ++member)
    for (unsigned index = 0; index < flows.size(); ++index)
      board.send_event(index, flows[index].flow, flows[index].dest, 64);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  for (const FlowSpec& spec : flows) {
    std::vector<const SeenVector*> vectors = board.vectors_of(spec.flow);
    if (vectors.size() != 4)
      bench.report().fail(bench.now(), Check::vector_missing,
                          format("flow %05x sent %zu of 4 vectors", spec.flow, vectors.size()));
  }

  // counters and locks
  size_t atomic_vectors = board.vectors().size();
  printf("    %zu vectors, %llu releases matched, %llu unmatched, %llu for a flow without a lock, %llu lock table "
         "waits, %llu watchdog retirements, %llu seals and %llu lock releases at the lock table\n",
         atomic_vectors, (unsigned long long)counters.since(104), (unsigned long long)counters.since(105),
         (unsigned long long)counters.since(103), (unsigned long long)counters.since(102),
         (unsigned long long)counters.since(106), (unsigned long long)locks.seals(),
         (unsigned long long)locks.releases());
  if (counters.since(104) != 4 * flows.size() || counters.since(105) || counters.since(103) ||
      counters.since(102) || counters.since(106))
    bench.report().fail(bench.now(), Check::counter,
                        "release or lock counters differ from one matched release per vector");
  if (locks.seals() != 4 * flows.size() || locks.releases() != 4 * flows.size() ||
      locks.decisions().size() != 4 * flows.size())
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu seals, %zu decisions and %llu lock releases at the lock table, "
                               "%zu each expected", (unsigned long long)locks.seals(),
                               locks.decisions().size(), (unsigned long long)locks.releases(),
                               4 * flows.size()));
  if (outstanding_sum(bench) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after every release");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Eight atomic flows of one A set, so that four seals wait for a way and are
// sent again by their slices on retry decisions. Fill flows of four other A
// sets and of the B sets of the eight flows, whose releases the workers keep
// until the end, first hold every way of those sets and the 16 stash entries,
// so that only the four ways of the A set in table A are left to the eight.
static void lock_set_eight(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  LockWatch locks(bench);
  Occurrences counters(bench, {102, 103, 104, 105, 106});
  Probe done_valid = bench.design("done_valid");
  Probe done_retry = bench.design("done_retry");
  if (!done_valid.valid() || !done_retry.valid()) {
    bench.report().fail(bench.now(), Check::cannot_run, "lock table retry signals not found");
    return;
  }
  // count the retry decisions at the lock table's outputs
  std::shared_ptr<uint64_t> retry_count = std::make_shared<uint64_t>(0);
  bench.add_core_hook([retry_count, done_valid, done_retry](uint64_t, Time) {
    *retry_count += __builtin_popcountll(done_valid.read() & done_retry.read() & 0xF);
  });
  const uint64_t& retries = *retry_count;

  // four A sets other than 77 and four B sets
  const unsigned target = 77;
  std::vector<unsigned> a_sets = random_lock_sets(bench, 4, target);
  std::vector<unsigned> b_sets = random_lock_sets(bench, 4);
  std::vector<uint32_t> fill = lock_fill_flows(bench, a_sets, b_sets);
  if (fill.empty())
    return;
  std::set<uint32_t> fillers(fill.begin(), fill.end());

  // Two flows of A set 77 in each slice, their B sets among the filled ones.
  // The parity of a flow's A set is that of the flow, so every flow of one A
  // set is in one context bank.
  std::vector<uint32_t> candidates;
  for (unsigned b : b_sets)
    for (uint32_t flow : flows_of_lock_sets(bench, target, b))
      if (!fillers.count(flow))
        candidates.push_back(flow);
  std::shuffle(candidates.begin(), candidates.end(), bench.random());
  std::vector<FlowSpec> flows;
  std::set<unsigned> used;
  for (unsigned slice = 0; slice < 4; ++slice)
    for (uint32_t flow : candidates) {
      if (flows.size() == 2 * slice + 2 || board.flow(flow))
        continue;
      unsigned dest = 0;
      while (dest < 16 && (used.count(dest) || eva::slice_of(flow, dest) != slice))
        ++dest;
      if (dest == 16)
        continue;
      used.insert(dest);
      board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
      flows.push_back(FlowSpec{flow, dest, 64, 1.0});
      printf("    flow %05x dest %u, A set %u, B set %u, slice %u\n", flow, dest, lock_set(flow), lock_b_set_of(flow),
             slice);
    }
  if (flows.size() != 8) {
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("%zu of 8 flows of A set %u found", flows.size(), target));
    return;
  }

  // fill the other sets and the stash, their releases held
  board.worker().rule = [&fillers](const eva::VectorHeader& header, WorkerAnswer& answer) {
    answer.hold = fillers.count(header.flow) != 0;
  };
  seal_lock_fill(bench, fill, 400 * kNs);
  size_t holding = board.held_releases();
  int stash = stash_entries(bench);
  uint64_t fill_waits = counters.since(102);
  printf("    %zu fill flows of A sets %u, %u, %u, %u and B sets %u, %u, %u, %u: %zu hold their locks, %d of 16 stash "
         "entries in use, %llu seals joined a wait list\n",
         fill.size(), a_sets[0], a_sets[1], a_sets[2], a_sets[3], b_sets[0], b_sets[1], b_sets[2], b_sets[3], holding,
         stash, (unsigned long long)fill_waits);
  if (holding != fill.size() || stash != int(LockOccupancy::kStash) || fill_waits != 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the fill flows did not hold every way of their sets and the whole stash");
  board.worker().delay = 2 * kUs;

  // round 1: one vector of each flow, so four wait
  for (unsigned index = 0; index < flows.size(); ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  uint64_t first_waits = counters.since(102);
  printf("    round 1: %llu seals joined the wait list, %llu retry decisions\n", (unsigned long long)first_waits,
         (unsigned long long)retries);

  // round 2: two vectors of each flow back to back, while the set fills again
  for (unsigned member = 0; member < 2; ++member)
    for (unsigned index = 0; index < flows.size(); ++index)
      board.send_event(index, flows[index].flow, flows[index].dest, 64);
  drain(bench, 5 * kUs, bench.now() + 80 * kUs);
  printf("    round 2: %llu seals joined a wait list in all, %llu retry decisions, %llu seals at the lock table\n",
         (unsigned long long)counters.since(102), (unsigned long long)retries, (unsigned long long)locks.seals());

  // release the fill flows, one matched release and one lock release each
  board.worker().rule = nullptr;
  board.release_held();
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  const size_t releases = 3 * flows.size() + fill.size();

  for (const FlowSpec& spec : flows)
    if (board.vectors_of(spec.flow).size() != 3)
      bench.report().fail(bench.now(), Check::vector_missing,
                          format("flow %05x sent %zu of 3 vectors", spec.flow,
                                 board.vectors_of(spec.flow).size()));
  if (first_waits < 4 || retries < 4)
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu seals waited and %llu retries, at least 4 each expected",
                               (unsigned long long)first_waits, (unsigned long long)retries));
  if (counters.since(104) != releases || counters.since(105) || counters.since(103) || counters.since(106))
    bench.report().fail(bench.now(), Check::counter,
                        "release or lock counters differ from one matched release per vector");
  if (locks.releases() != releases)
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu lock releases for %zu vectors", (unsigned long long)locks.releases(),
                               releases));
  if (outstanding_sum(bench) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after every release");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration release_storm_registration("release_storm", "ci", 300, true, release_storm_ordered);
static Registration lock_set_eight_registration("lock_set_eight", "ci", 300, true, lock_set_eight);
static Registration release_storm_atomic_registration("release_storm_atomic", "ci", 300, true,
                                                      release_storm_atomic);
static Registration lock_flow_zero_registration("lock_flow_zero_after_reset", "ci", 600, true,
                                                lock_flow_zero_after_reset);

}  // namespace tb
