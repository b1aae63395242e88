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

// Four atomic flows hold the four ways of one lock table set, each with one
// vector parked behind it, when a fifth flow's seal finds the set full. The
// holders then seal a vector every 2 us while each vector keeps its lock for
// more than the 4 us of the worker's answer, so a holder always has a newer
// vector sealed when it releases. The waiting vector may be passed only by
// the vectors that held or were parked when it joined the wait list.
static void lock_starve(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  Occurrences counters(bench, {102});

  std::vector<FlowSpec> flows = atomic_flows_in_one_set(bench, kHolders + 1);
  unsigned set = lock_set_of(flows[0].flow);
  const FlowSpec waiter = flows.back();
  std::set<uint32_t> holders;
  for (unsigned index = 0; index < kHolders; ++index)
    holders.insert(flows[index].flow);
  printf("    holders and waiter in lock table set %u, waiter flow %05x\n", set, waiter.flow);

  // fill the set and park one vector behind each holder
  board.worker().rule = [&holders](const eva::VectorHeader& header, WorkerAnswer& answer) {
    answer.hold = holders.count(header.flow) != 0;
  };
  for (unsigned index = 0; index < kHolders; ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 5 * kUs);
  size_t holding = board.held_releases();
  for (unsigned index = 0; index < kHolders; ++index)
    board.send_event(index, flows[index].flow, flows[index].dest, 64);
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t joins_before = counters.since(102);

  // the waiter joins the wait list with nothing ahead of it
  Time waiter_sent = bench.now();
  board.send_event(kHolders, waiter.flow, waiter.dest, 64);
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t waiter_joins = counters.since(102) - joins_before;
  printf("    %zu of %u holders hold their locks, %llu seals joined the wait list before the waiter and %llu with it\n",
         holding, kHolders, (unsigned long long)joins_before, (unsigned long long)waiter_joins);
  if (holding != kHolders || joins_before != 0 || waiter_joins != 1)
    bench.report().fail(bench.now(), "the waiter did not find the set full with one vector parked behind each holder");

  // release the holders and keep every holder sealing
  board.worker().rule = nullptr;
  board.worker().delay = kWorkerDelay;
  board.release_held();
  Time holders_start = bench.now();
  for (unsigned round = 0; round < kHolderEvents; ++round)
    for (unsigned index = 0; index < kHolders; ++index) {
      FlowSpec holder = flows[index];
      bench.at(holders_start + Time(round) * kHolderSpacing,
               [&board, holder, index]() { board.send_event(index, holder.flow, holder.dest, 64); });
    }
  Time holders_end = holders_start + Time(kHolderEvents - 1) * kHolderSpacing;
  bench.run_until(holders_end + kUs);
  drain(bench, 10 * kUs, bench.now() + 200 * kUs);

  // The bound counts the four holders, the four parked vectors and the empty
  // wait list ahead of the waiter (lock table chapter, Wait bound).
  const unsigned bound = kHolders + kHolders + 0;
  std::vector<const SeenVector*> waited = board.vectors_of(waiter.flow);
  if (waited.size() != 1) {
    bench.report().fail(bench.now(), format("the waiter sent %zu of 1 vector", waited.size()));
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
      bench.report().fail(bench.now(), format("the waiting vector was passed by %u holder vectors, more than the "
                                              "bound of %u", passed, bound));
    if (left > holders_end)
      bench.report().fail(bench.now(), "the waiting vector left only after the holders stopped sealing");
  }
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration lock_starve_registration("lock_starve", "ci", 300, true, lock_starve);

}  // namespace tb
