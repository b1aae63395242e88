// Lock table wait bound scenario

#include <set>
#include <vector>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

namespace {

constexpr unsigned kHolders = 4;
constexpr unsigned kHolderEvents = 15;
constexpr Time kHolderSpacing = 2 * kUs;
constexpr Time kWorkerDelay = 4 * kUs;

}  // namespace

// Four atomic flows hold the four ways of one A set in table A, each with one
// vector parked behind it, when a fifth flow's seal of that A set finds its B
// set and the stash full too. Fill flows of four A sets and four B sets, whose
// releases the workers keep until the end, hold every other way of those sets
// and the 16 stash entries. The holders then seal a vector every 2 us while
// each vector keeps its lock for more than the 4 us of the worker's answer, so
// a holder always has a newer vector sealed when it releases. The waiting
// vector may be passed only by the vectors that held or were parked when it
// joined the wait list.
static void lock_starve(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  Occurrences counters(bench, {102});

  // four A sets, the first the waiter's, and four B sets
  std::vector<unsigned> a_sets = random_lock_sets(bench, 4);
  std::vector<unsigned> b_sets = random_lock_sets(bench, 4);
  unsigned set = a_sets[0];
  std::vector<uint32_t> fill = lock_fill_flows(bench, a_sets, b_sets);
  if (fill.empty())
    return;

  // the holders are the fill flows whose locks take table A ways of the waiter's A set
  std::set<uint32_t> fillers(fill.begin(), fill.end());
  std::set<uint32_t> holders;
  LockOccupancy replay;
  for (uint32_t flow : fill)
    if (replay.take(flow) == LockOccupancy::Place::table_a && lock_set_of(flow) == set)
      holders.insert(flow);
  uint32_t waiter_flow = 0;
  for (unsigned b : b_sets)
    for (uint32_t flow : flows_of_lock_sets(bench, set, b))
      if (!waiter_flow && !fillers.count(flow))
        waiter_flow = flow;
  if (holders.size() != kHolders || !waiter_flow) {
    bench.report().fail(bench.now(), Check::lock,
                        format("%zu holders and %s waiter in A set %u", holders.size(),
                               waiter_flow ? "a" : "no", set));
    return;
  }
  board.define_flow(waiter_flow, make_context(eva::FlowClass::atomic, 1));
  const FlowSpec waiter{waiter_flow, 4 + unsigned(fill.size() % 12), 64, 1.0};
  printf("    holders and waiter in A set %u, waiter flow %05x in B set %u, %zu fill flows\n", set, waiter.flow,
         lock_b_set_of(waiter.flow), fill.size());

  // fill the sets and the stash, then park one vector behind each holder
  bool holders_held = true;
  board.worker().rule = [&fillers, &holders, &holders_held](const eva::VectorHeader& header, WorkerAnswer& answer) {
    answer.hold = fillers.count(header.flow) != 0 && (holders_held || holders.count(header.flow) == 0);
  };
  std::vector<FlowSpec> fill_specs = seal_lock_fill(bench, fill, 400 * kNs);
  std::vector<FlowSpec> flows;
  for (const FlowSpec& spec : fill_specs)
    if (holders.count(spec.flow))
      flows.push_back(spec);
  size_t holding = board.held_releases();
  int stash_before = stash_entries(bench);
  for (unsigned index = 0; index < kHolders; ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t joins_before = counters.since(102);

  // the waiter joins the wait list with nothing ahead of it
  Time waiter_sent = bench.now();
  board.send_event(kHolders, waiter.flow, waiter.dest, 64);
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t waiter_joins = counters.since(102) - joins_before;
  printf("    %zu of %zu fill flows hold their locks, %d of 16 stash entries in use, %llu seals joined the wait list "
         "before the waiter and %llu with it\n",
         holding, fill.size(), stash_before, (unsigned long long)joins_before, (unsigned long long)waiter_joins);
  if (holding != fill.size() || stash_before != int(LockOccupancy::kStash) || joins_before != 0 || waiter_joins != 1)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the waiter did not find its A set full with one vector parked behind each "
                        "holder, its B set full and the stash full");

  // release the holders and keep every holder sealing
  holders_held = false;
  board.worker().delay = kWorkerDelay;
  board.release_held([&holders](uint32_t flow) { return holders.count(flow) != 0; });
  Time holders_start = bench.now();
  for (unsigned round = 0; round < kHolderEvents; ++round)
    for (unsigned index = 0; index < kHolders; ++index) {
      FlowSpec holder = flows[index];
      bench.at(holders_start + Time(round) * kHolderSpacing,
               [&board, holder, index]() { board.send_event(index, holder.flow, holder.dest, 64); });
    }
  Time holders_end = holders_start + Time(kHolderEvents - 1) * kHolderSpacing;
  bench.run_until(holders_end + kUs);

  // release the fill flows once the holders have stopped
  board.worker().rule = nullptr;
  board.release_held();
  drain(bench, 10 * kUs, bench.now() + 200 * kUs);

  // The bound counts the four holders of table A ways of the A set, the four
  // parked vectors and the empty wait list ahead of the waiter (lock table
  // chapter, Wait bound). Table B and the stash do not enter it.
  const unsigned bound = kHolders + kHolders + 0;
  std::vector<const SeenVector*> waited = board.vectors_of(waiter.flow);
  if (waited.size() != 1) {
    bench.report().fail(bench.now(), Check::vector_missing, format("the waiter sent %zu of 1 vector", waited.size()));
  } else {
    Time left = Time(waited[0]->frame.header_ps) * kPs;
    unsigned passed = 0;
    for (uint32_t flow : holders)
      for (const SeenVector* vector : board.vectors_of(flow)) {
        Time header = Time(vector->frame.header_ps) * kPs;
        if (header > waiter_sent && header < left)
          ++passed;
      }
    printf("    the waiter left %.3f us after its event, passed by %u holder vectors against a bound of %u; the "
           "holders sealed until %.3f us\n",
           double(left - waiter_sent) / double(kUs), passed, bound, double(holders_end - waiter_sent) / double(kUs));
    if (passed > bound)
      bench.report().fail(bench.now(), Check::lock,
                          format("the waiting vector was passed by %u holder vectors, more than the "
                                 "bound of %u", passed, bound));
    if (left > holders_end)
      bench.report().fail(bench.now(), Check::lock, "the waiting vector left only after the holders stopped sealing");
  }
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration lock_starve_registration("lock_starve", "ci", 300, true, lock_starve);

}  // namespace tb
