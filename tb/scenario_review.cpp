// Design review scenarios

#include <algorithm>
#include <cmath>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

constexpr Time kFullFrame = 1150 * kNs;
constexpr Time kInternal = 850 * kNs;
constexpr Time kBound = 2 * kUs;
constexpr Time kFrameTime = 128 * kNs;

// the latest a watchdog retirement may come after the watchdog time, as the reference model checks it
static Time watchdog_sweep(Bench& bench) {
  return Time(double(bench.scoreboard().model().config().watchdog_sweep_cycles) * double(bench.core_period()));
}

// Eight full vectors of destination 0 get their credit at once, and a vector of
// destination 1 on the same link seals during the burst
static void credit_burst(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<uint32_t> burst;
  for (unsigned index = 0; index < 8; ++index) {
    burst.push_back(flow_in_bank(bench, index & 1));
    board.define_flow(burst.back(), make_context(eva::FlowClass::parallel, 32, 0, 3));
  }
  uint32_t other = flow_in_bank(bench, 0);
  board.define_flow(other, make_context(eva::FlowClass::ordered, 8, 0, 3));

  // fill eight full vectors while destination 0 has no credit
  set_credit_register(bench, 0, 0);
  for (unsigned index = 0; index < 8 * 32; ++index)
    board.send_event(index % 8, burst[index % 8], 0, 64);
  bench.run_until(bench.now() + 8 * kUs);
  for (const SeenVector& vector : board.vectors())
    if (vector.frame.header.dest == 0)
      bench.report().fail(bench.now(), Check::credit, "destination 0 sent a vector without credit");

  // the burst, then a count seal of destination 1 while it goes out
  set_credit_register(bench, 0, 8);
  Time burst_start = bench.now();
  printf("    credit of destination 0 raised to 8 at %.3f us\n", double(burst_start) / kUs);
  bench.run_until(burst_start + 1 * kUs);
  for (unsigned index = 0; index < 8; ++index)
    board.send_event(index, other, 1, 64);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // a link takes a vector only when at most one frame is ahead of it
  unsigned dest0 = 0;
  const SeenVector* single = nullptr;
  for (const SeenVector& vector : board.vectors()) {
    if (vector.link != 0)
      continue;
    dest0 += vector.frame.header.dest == 0;
    if (vector.frame.header.flow == other)
      single = &vector;
    if (vector.stages.grant < 0) {
      bench.report().fail(bench.now(), Check::dispatch, format("no grant seen for tag %08x", vector.frame.header.tag));
      continue;
    }
    Time lead = Time(vector.frame.header_ps) * kPs - vector.stages.grant;
    if (lead > kFullFrame)
      bench.report().fail(Time(vector.frame.header_ps) * kPs, Check::latency,
                          format("dest %u vector left %.3f us after its grant, more than one full frame",
                                 vector.frame.header.dest, double(lead) / kUs));
  }
  if (dest0 != 8)
    bench.report().fail(bench.now(), Check::vector_missing, format("destination 0 sent %u of 8 vectors", dest0));
  if (!single) {
    bench.report().fail(bench.now(), Check::vector_missing, "the vector of destination 1 did not leave");
  } else {
    // older eligible vectors of destination 0 may go first, one full frame each
    unsigned older = 0;
    for (const SeenVector& vector : board.vectors())
      if (vector.link == 0 && vector.frame.header.dest == 0 &&
          Time(vector.frame.header_ps) * kPs > single->last_member &&
          vector.frame.header_ps < single->frame.header_ps)
        ++older;
    Time latency = latency_of(*single);
    Time bound = kInternal + Time(older + 1) * kFullFrame;
    printf("    destination 1 vector: latency %.3f us behind %u older vectors of destination 0, bound %.3f us\n",
           double(latency) / kUs, older, double(bound) / kUs);
    if (latency > bound)
      bench.report().fail(bench.now(), Check::latency,
                          format("destination 1 vector latency %.3f us above %.3f us",
                                 double(latency) / kUs, double(bound) / kUs));
  }
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Full vectors of one slice for all four links at once share its read-out engine
static void readout_contention(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<uint32_t> flows;
  std::vector<unsigned> dests = {0, 4, 8, 12};
  for (unsigned index = 0; index < 4; ++index) {
    flows.push_back(flow_for_slice(bench, index & 1, dests[index], 0));
    board.define_flow(flows.back(), make_context(eva::FlowClass::parallel, 32, 0, 3));
  }

  // Send the first 31 members of each vector and let slice 0 commit them before the last members go out
  // together. The eight links offer the slice 62.5 M events/s against its 46.9 M commands/s, so with all 32
  // members sent at once a last member found about 30 events ahead of it, where the count-seal bound allows 15.
  Time core = bench.core_period();
  unsigned contended = 0;
  for (unsigned round = 0; round < 5; ++round) {
    std::vector<uint32_t> early;
    for (unsigned member = 0; member < 31; ++member)
      for (unsigned index = 0; index < 4; ++index)
        early.push_back(board.send_event(2 * index + member % 2, flows[index], dests[index], 64));
    auto committed = [&]() {
      return std::all_of(early.begin(), early.end(), [&](uint32_t handle) { return board.traced(handle); });
    };
    if (!bench.run_while_not(committed, bench.now() + 10 * kUs))
      bench.report().fail(bench.now(), Check::progress,
                          format("round %u: the first 31 members were not all committed in 10 us", round));
    bench.run_until(bench.now() + Time(round) * 37 * kNs);

    // the last members seal the four vectors within a frame time
    std::vector<uint32_t> last;
    for (unsigned index = 0; index < 4; ++index)
      last.push_back(board.send_event(2 * index + 1, flows[index], dests[index], 64));
    bench.run_until(bench.now() + 10 * kUs);

    // slice wait of each last member and read-out wait of each vector after its pop
    Time first_commit = -1;
    Time last_commit = -1;
    Time slowest_commit = 0;
    Time longest_readout = 0;
    unsigned found = 0;
    for (const SeenVector& vector : board.vectors()) {
      if (vector.frame.handles.empty() ||
          std::find(last.begin(), last.end(), vector.frame.handles.back()) == last.end())
        continue;
      ++found;
      Time commit = board.commit_time(vector.frame.handles.back());
      first_commit = first_commit < 0 ? commit : std::min(first_commit, commit);
      last_commit = std::max(last_commit, commit);
      slowest_commit = std::max(slowest_commit, commit - vector.last_member);
      if (vector.stages.grant >= 0 && vector.stages.readout >= 0)
        longest_readout = std::max(longest_readout, vector.stages.readout - vector.stages.grant);
    }
    printf("    round %u: %u vectors, last members committed within %.0f cycles of each other, at most %.3f us "
           "after the pins, longest wait from a pop to its first read-out beat %.0f cycles\n", round, found,
           double(last_commit - first_commit) / double(core), double(slowest_commit) / kUs,
           double(longest_readout) / double(core));

    // a pop starts its read-out 3 cycles later when the read-out is free, and a full vector holds it for 19
    contended += found == 4 && longest_readout >= 19 * core;
  }
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  if (contended < 5)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("the read-out was shared in %u of 5 rounds", contended));

  unsigned seen = 0;
  for (const SeenVector& vector : board.vectors()) {
    ++seen;
    Time latency = latency_of(vector);
    if (vector.stages.slice != 0)
      bench.report().fail(bench.now(), Check::dispatch,
                          format("vector of dest %u granted from slice %u", vector.frame.header.dest,
                                 vector.stages.slice));
    if (latency > kBound)
      bench.report().fail(Time(vector.frame.header_ps) * kPs, Check::latency,
                          format("dest %u full vector latency %.3f us with the read-out shared",
                                 vector.frame.header.dest, double(latency) / kUs));
  }
  if (seen != 20)
    bench.report().fail(bench.now(), Check::vector_missing, format("%u of 20 vectors seen", seen));
  board.latency().print(stdout, "latency from last member to header");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// The release of an atomic vector is lost, and the watchdog frees its lock and credit
static void release_lost(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  Time watchdog = Time(120.0 * 16 * double(bench.core_period()));
  uint32_t atomic = flow_in_bank(bench, 0);
  uint32_t parallel = flow_in_bank(bench, 1);
  board.define_flow(atomic, make_context(eva::FlowClass::atomic, 2));
  board.define_flow(parallel, make_context(eva::FlowClass::parallel, 2));
  Occurrences counters(bench, {103, 104, 105, 106});

  // the first atomic vector's release never comes back
  bool dropped = false;
  uint32_t lost_tag = 0;
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.flow == atomic && !dropped) {
      dropped = true;
      lost_tag = header.tag;
      answer.send = false;
    }
  };
  board.send_event(0, atomic, 3, 64);
  board.send_event(1, atomic, 3, 64);
  bench.run_until(bench.now() + 2 * kUs);
  board.send_event(2, atomic, 3, 64);
  board.send_event(3, atomic, 3, 64);
  for (unsigned index = 0; index < 8; ++index)
    board.send_event(index, parallel, 3, 64);
  bench.run_until(bench.now() + 4 * kUs);
  uint32_t live = outstanding(bench, 3);
  if (live != 1)
    bench.report().fail(bench.now(), Check::records,
                        format("destination 3 has %u outstanding records with one release lost", live));
  // wait up to one sweep
  Time sweep = watchdog_sweep(bench);
  Time retire_limit = bench.now() + watchdog + sweep + 2 * kUs;
  if (!bench.run_while_not([&]() { return board.watchdog_retirements() > 0; }, retire_limit, 1 * kUs))
    bench.report().fail(bench.now(), Check::lock,
                        format("no watchdog retirement within %.1f us of the watchdog time",
                               double(sweep) / kUs));
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // the second atomic vector left only after the watchdog time
  std::vector<const SeenVector*> atomic_vectors = board.vectors_of(atomic);
  if (atomic_vectors.size() != 2) {
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("%zu of 2 atomic vectors left", atomic_vectors.size()));
  } else {
    Time gap = Time(atomic_vectors[1]->frame.header_ps - atomic_vectors[0]->frame.header_ps) * kPs;
    printf("    second atomic vector left %.3f us after the first, watchdog %.3f us, lost tag %08x\n",
           double(gap) / kUs, double(watchdog) / kUs, lost_tag);
    if (gap < watchdog - 1300 * kNs)
      bench.report().fail(bench.now(), Check::lock, "the second atomic vector left before the watchdog time");
    if (gap > watchdog + sweep + 1300 * kNs)
      bench.report().fail(bench.now(), Check::lock,
                          "the second atomic vector left more than one sweep after the watchdog time");
  }
  live = outstanding(bench, 3);
  if (live != 0)
    bench.report().fail(bench.now(), Check::records, format("destination 3 keeps %u outstanding records", live));
  if (counters.since(106) != 1 || counters.since(105) != 0 || counters.since(103) != 0)
    bench.report().fail(bench.now(), Check::counter,
                        format("watchdog retirements %llu (1 expected), unmatched releases %llu, "
                               "releases without a lock %llu",
                               (unsigned long long)counters.since(106),
                               (unsigned long long)counters.since(105),
                               (unsigned long long)counters.since(103)));
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// A duplicated release of an atomic vector frees neither the next vector's lock nor a credit
static void release_duplicate(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned dest = 9;
  uint32_t atomic = flow_in_bank(bench, 0);
  uint32_t parallel = flow_in_bank(bench, 1);
  board.define_flow(atomic, make_context(eva::FlowClass::atomic, 1));
  board.define_flow(parallel, make_context(eva::FlowClass::parallel, 1));
  set_credit_register(bench, dest, 2);
  Occurrences counters(bench, {103, 104, 105});

  // the first release comes twice, the second late
  unsigned answered = 0;
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.flow != atomic)
      return;
    if (answered == 0)
      answer.copies = 2;
    if (answered == 1)
      answer.delay = 5 * kUs;
    ++answered;
  };
  for (unsigned index = 0; index < 3; ++index)
    board.send_event(index, atomic, dest, 64);
  bench.run_until(bench.now() + 12 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);

  std::vector<const SeenVector*> vectors = board.vectors_of(atomic);
  if (vectors.size() != 3) {
    bench.report().fail(bench.now(), Check::vector_missing, format("%zu of 3 atomic vectors left", vectors.size()));
  } else if (vectors[1]->release_sent < 0 || Time(vectors[2]->frame.header_ps) * kPs < vectors[1]->release_sent) {
    bench.report().fail(bench.now(), Check::atomic_order,
                        "the third atomic vector left before the release of the second");
  }
  if (counters.since(105) != 1 || counters.since(104) != 3 || counters.since(103) != 0)
    bench.report().fail(bench.now(), Check::counter,
                        format("releases matched %llu (3 expected), unmatched %llu (1 expected), "
                               "without a lock %llu", (unsigned long long)counters.since(104),
                               (unsigned long long)counters.since(105),
                               (unsigned long long)counters.since(103)));

  // the credit is still exactly the limit of 2
  if (outstanding(bench, dest) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after every release");
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.dest == dest)
      answer.hold = true;
  };
  size_t before = board.vectors().size();
  for (unsigned index = 0; index < 4; ++index)
    board.send_event(index, parallel, dest, 64);
  bench.run_until(bench.now() + 6 * kUs);
  size_t sent = board.vectors().size() - before;
  uint32_t live = outstanding(bench, dest);
  printf("    with releases held, %zu vectors left against a credit limit of 2, %u outstanding\n", sent, live);
  if (sent != 2 || live != 2)
    bench.report().fail(bench.now(), Check::credit,
                        format("%zu vectors left and %u outstanding with a credit limit of 2", sent, live));
  board.worker().rule = nullptr;
  board.release_held();
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  if (outstanding(bench, dest) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after the held releases");
  set_credit_register(bench, dest, 16);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// A release held past the watchdog comes back when its record serves a newer vector
static void release_late(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned dest = 10;
  set_watchdog_register(bench, 60);
  uint32_t flow = flow_in_bank(bench, 0);
  board.define_flow(flow, make_context(eva::FlowClass::parallel, 1));
  Occurrences counters(bench, {104, 105, 106});

  // keep the first release, and send it when the first record is reused
  uint32_t first_tag = 0;
  bool have_first = false;
  bool reused = false;
  uint32_t reuse_tag = 0;
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (!have_first) {
      have_first = true;
      first_tag = header.tag;
      answer.hold = true;
    } else if (!reused && (header.tag & 0x7FF) == (first_tag & 0x7FF)) {
      reused = true;
      reuse_tag = header.tag;
      answer.delay = 8 * kUs;
      board.release_held();
    }
  };
  Traffic traffic(bench, {FlowSpec{flow, dest, 64, 1.0}}, {0, 1, 2, 3, 4, 5, 6, 7}, 0.04);
  Time start = bench.now();
  traffic.start(start, start + 1500 * kUs);
  bench.run_while_not([&]() { return reused; }, start + 1500 * kUs, 2 * kUs);
  traffic.stop();
  if (!reused) {
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("record %u was not reused within %zu vectors", first_tag & 0x7FF,
                               board.vectors().size()));
    return;
  }
  printf("    record %u reused after %zu vectors, tag %08x then %08x\n", first_tag & 0x7FF, board.vectors().size(),
         first_tag, reuse_tag);

  // the stale release matches nothing and the newer vector keeps its record
  bench.run_until(bench.now() + 5 * kUs);
  uint32_t live = outstanding(bench, dest);
  if (live != 1)
    bench.report().fail(bench.now(), Check::records,
                        format("destination %u has %u outstanding records after the stale release, "
                               "1 expected", dest, live));
  if (counters.since(105) != 1)
    bench.report().fail(bench.now(), Check::counter,
                        format("%llu unmatched releases, 1 expected",
                               (unsigned long long)counters.since(105)));
  bench.run_until(bench.now() + 5 * kUs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  if (outstanding(bench, dest) != 0)
    bench.report().fail(bench.now(), Check::records, "records left after every release");
  uint64_t vectors = board.vectors().size();
  if (counters.since(104) != vectors - 1 || counters.since(106) != 1)
    bench.report().fail(bench.now(), Check::counter,
                        format("releases matched %llu of %llu, watchdog retirements %llu (1 expected)",
                               (unsigned long long)counters.since(104),
                               (unsigned long long)(vectors - 1),
                               (unsigned long long)counters.since(106)));
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Egress link 2 fails under heavy atomic traffic, and the run goes on past the watchdog time
static void egress_down_atomic(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 60);
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 8; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = 8 + index % 4;
    board.define_flow(spec.flow, make_context(eva::FlowClass::atomic, 6, 0, 1));
    flows.push_back(spec);
    FlowSpec healthy = spec;
    healthy.dest = index % 4;
    healthy.weight = 0.5;
    flows.push_back(healthy);
  }
  Occurrences counters(bench, {106, 107, 108});
  board.worker().delay = 800 * kNs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.15);
  Time start = bench.now();
  traffic.start(start, start + 60 * kUs);
  bench.run_until(start + 10 * kUs);

  // fail the link while a granted vector is on its way to the pins
  if (!bench.run_while_not([&]() { return board.last_grant(2) >= bench.now() - 20 * kNs; }, bench.now() + 20 * kUs,
                           10 * kNs))
    bench.report().fail(bench.now(), Check::dispatch, "no grant to egress link 2 seen");
  bench.egress(2).set_ready(false);
  Time failed = bench.now();
  bench.run_until(failed + 15 * kUs);
  bench.egress(2).set_ready(true);
  bench.run_until(start + 60 * kUs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  Time watchdog = Time(60.0 * 16 * double(bench.core_period()));
  printf("    flushed %llu queued and %llu granted vectors, run %.1f us past the failure, watchdog %.1f us\n",
         (unsigned long long)counters.since(107), (unsigned long long)counters.since(108),
         double(bench.now() - failed) / kUs, double(watchdog) / kUs);
  if (counters.since(108) == 0)
    bench.report().fail(bench.now(), Check::dispatch, "no granted atomic vector was flushed");

  // a flushed granted vector's record was retired at the flush, so the watchdog never finds it
  if (counters.since(106) != 0)
    bench.report().fail(bench.now(), Check::dispatch,
                        format("%llu watchdog retirements after the flush",
                               (unsigned long long)counters.since(106)));

  // every flow delivers again after the link came back
  for (const FlowSpec& spec : flows) {
    bool late = false;
    for (const SeenVector* vector : board.vectors_of(spec.flow))
      late = late || (vector->frame.header.dest == spec.dest && vector->last_member > failed + 20 * kUs);
    if (!late)
      bench.report().fail(bench.now(), Check::vector_missing,
                          format("flow %05x dest %u sent nothing after the link came back", spec.flow,
                                 spec.dest));
  }
  unsigned healthy_missing = 0;
  const SentEvent* first_missing = nullptr;
  for (const SentEvent& event : board.undelivered(bench.now()))
    if (eva::link_of(event.event.dest) != 2 || event.sent > failed + 20 * kUs) {
      ++healthy_missing;
      if (!first_missing || event.sent < first_missing->sent)
        first_missing = board.sent_event(event.event.handle);
    }
  if (healthy_missing) {
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events for healthy links or after the recovery not delivered",
                               healthy_missing));

    // the vectors of the first flow that lost events, to show where its lock went
    uint32_t flow = first_missing->event.flow;
    printf("    link 2 failed at %.3f us and came back at %.3f us; flow %05x, first lost event sent at %.3f us:\n",
           double(failed) / kUs, double(failed + 15 * kUs) / kUs, flow, double(first_missing->sent) / kUs);
    for (const SeenVector* vector : board.vectors_of(flow))
      printf("      dest %u, %zu members%s, header %.3f us, granted %.3f us, release %.3f us\n",
             vector->frame.header.dest, vector->frame.handles.size(), vector->frame.truncated ? " (cut)" : "",
             double(vector->frame.header_ps) / 1e6, double(vector->stages.grant) / kUs,
             double(vector->release_sent) / kUs);
  }
  board.print_summary(stdout);
  check_clean_links(bench);
}

// A parked atomic vector of a failed link gets the lock after the flush and must pass it on
static void egress_down_parked(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 600);
  uint32_t flow = flow_in_bank(bench, 1);
  board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
  Occurrences counters(bench, {107, 108});
  bool first = true;
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.flow == flow && first) {
      first = false;
      answer.delay = 12 * kUs;
    }
  };

  // the first vector holds the lock, the next two park behind it
  board.send_event(0, flow, 0, 64);
  bench.run_until(bench.now() + 2 * kUs);
  board.send_event(1, flow, 8, 64);
  bench.run_until(bench.now() + 500 * kNs);
  board.send_event(2, flow, 0, 64);
  bench.run_until(bench.now() + 500 * kNs);
  bench.egress(2).set_ready(false);
  Time failed = bench.now();
  bench.run_until(failed + 30 * kUs);
  Time recovered = bench.now();
  bench.egress(2).set_ready(true);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  std::vector<const SeenVector*> vectors = board.vectors_of(flow);
  unsigned to_failed = 0;
  const SeenVector* third = nullptr;
  for (const SeenVector* vector : vectors) {
    to_failed += vector->frame.header.dest == 8;
    if (vector->frame.header.dest == 0 && vector != vectors.front())
      third = vector;
  }
  if (vectors.size() != 2 || to_failed)
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("%zu vectors left, %u of them for the failed link", vectors.size(),
                               to_failed));
  if (!third || Time(third->frame.header_ps) * kPs > recovered)
    bench.report().fail(bench.now(), Check::vector_missing,
                        "the vector parked behind the failed link's vector did not leave before the "
                        "link came back");
  else
    printf("    third vector left %.3f us after the failure, the link came back at %.3f us\n",
           double(Time(third->frame.header_ps) * kPs - failed) / kUs, double(recovered - failed) / kUs);
  if (counters.since(107) + counters.since(108) != 1)
    bench.report().fail(bench.now(), Check::dispatch,
                        format("%llu queued and %llu granted vectors flushed, 1 expected",
                               (unsigned long long)counters.since(107),
                               (unsigned long long)counters.since(108)));
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Releases and seals of one atomic flow enter the lock table at every offset up to 8 cycles.
// The table takes one command a cycle, releases first, so a seal that arrives with a
// release of its flow waits beside it and enters one cycle later.
static void seal_release_offsets(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<uint32_t> flows;
  for (unsigned index = 0; index < 2; ++index) {
    flows.push_back(flow_in_bank(bench, index));
    board.define_flow(flows.back(), make_context(eva::FlowClass::atomic, 1));
  }
  board.worker().delay = 300 * kNs;

  // the next event of a flow follows the release of its last vector by a varied time
  std::uniform_int_distribution<int> spread(-150, 100);
  std::uniform_int_distribution<int> link(0, 7);
  size_t handled[2] = {0, 0};
  Time start = bench.now();
  for (unsigned flow = 0; flow < 2; ++flow)
    board.send_event(unsigned(link(bench.random())), flows[flow], 3 + 8 * flow, 64);
  auto covered = [&]() {
    for (int offset = -8; offset <= 8; ++offset)
      if (offset != 0 && !board.lock_offsets().count(offset))
        return false;
    return board.lock_seal_waiting() > 0;
  };
  while (bench.now() < start + 1500 * kUs && !covered()) {
    bench.run_until(bench.now() + 200 * kNs);
    for (unsigned flow = 0; flow < 2; ++flow) {
      std::vector<const SeenVector*> vectors = board.vectors_of(flows[flow]);
      if (vectors.size() == handled[flow])
        continue;
      handled[flow] = vectors.size();
      Time offset = Time(spread(bench.random())) * 4 * kNs;
      unsigned target = unsigned(link(bench.random()));
      uint32_t chosen = flows[flow];
      unsigned dest = 3 + 8 * flow;
      bench.at(bench.now() + board.worker().delay + offset,
               [&board, target, chosen, dest]() { board.send_event(target, chosen, dest, 64); });
    }
  }
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  printf("    seal minus release offsets at the lock table:");
  for (const auto& entry : board.lock_offsets())
    printf(" %+d:%llu", entry.first, (unsigned long long)entry.second);
  printf("\n    %llu releases entered beside a waiting seal of their flow, %zu and %zu atomic vectors\n",
         (unsigned long long)board.lock_seal_waiting(), handled[0], handled[1]);
  for (int offset = -8; offset <= 8; ++offset)
    if (offset != 0 && !board.lock_offsets().count(offset))
      bench.report().fail(bench.now(), Check::case_not_reached,
                          format("no seal and release of one flow at offset %+d cycles", offset));
  if (!board.lock_offsets().count(1) || board.lock_seal_waiting() == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no seal waited beside a release of its flow");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Events of one key on every link in the same frame time commit back to back across seals
static void back_to_back_key(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> keys;
  unsigned per_slice[4] = {};
  for (unsigned index = 0; index < 4; ++index) {
    FlowSpec spec;
    spec.dest = (index * 5 + 2) & 15;

    // Keep three keys at most in one slice. Four frames of eight events then offer a slice no more than
    // its 24 command slots, where four keys in one slice mix their events in its FIFOs and seldom commit
    // back to back.
    do
      spec.flow = flow_in_bank(bench, index & 1);
    while (per_slice[eva::slice_of(spec.flow, spec.dest)] >= 3);
    ++per_slice[eva::slice_of(spec.flow, spec.dest)];
    board.define_flow(spec.flow, make_context(index & 2 ? eva::FlowClass::ordered : eva::FlowClass::parallel,
                                              index == 3 ? 5 : 3));
    keys.push_back(spec);
  }
  printf("    keys in slices %u, %u, %u and %u\n", eva::slice_of(keys[0].flow, keys[0].dest),
         eva::slice_of(keys[1].flow, keys[1].dest), eva::slice_of(keys[2].flow, keys[2].dest),
         eva::slice_of(keys[3].flow, keys[3].dest));
  Time start = bench.now();
  for (unsigned frame = 0; frame < 100; ++frame)
    bench.at(start + Time(frame) * kFrameTime, [&board, &keys, frame]() {
      const FlowSpec& key = keys[frame % keys.size()];
      for (unsigned link = 0; link < 8; ++link)
        board.send_event(link, key.flow, key.dest, 64);
    });
  bench.run_until(start + 100 * kFrameTime);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  printf("    %llu commits of one key in neighbouring slots, %llu of them right after a count seal\n",
         (unsigned long long)board.back_to_back_commits(), (unsigned long long)board.back_to_back_across_seal());
  if (board.back_to_back_commits() < 20 || board.back_to_back_across_seal() < 5)
    bench.report().fail(bench.now(), Check::case_not_reached, "too few back-to-back commits of one key");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// A slow flow beside hot flows of its timeout class, and the class register changed in mid-traffic
static void timeouts(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_timeout_register(bench, 2, 120);
  std::vector<uint32_t> slow;
  for (unsigned index = 0; index < 3; ++index) {
    slow.push_back(flow_in_bank(bench, index & 1));
    board.define_flow(slow.back(), make_context(eva::FlowClass::ordered, 32, 0, 2));
  }
  std::vector<FlowSpec> hot;
  for (unsigned index = 0; index < 6; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 3 + 1) & 15;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 4, 0, 2));
    hot.push_back(spec);
  }
  Traffic traffic(bench, hot, {0, 1, 2, 3, 4, 5, 6, 7}, 0.4);
  Time start = bench.now();
  traffic.start(start, start + 90 * kUs);

  // one event, then the timeout of 120 ticks (20.5 us)
  board.send_event(0, slow[0], 5, 64);
  bench.run_until(start + 25 * kUs);
  auto timed_out = [&](uint32_t flow) {
    unsigned count = 0;
    for (const SeenVector* vector : board.vectors_of(flow))
      count += vector->frame.header.reason == eva::SealReason::timeout;
    return count;
  };
  if (timed_out(slow[0]) != 1)
    bench.report().fail(bench.now(), Check::seal_reason, "the slow flow did not time out beside the hot flows");

  // a lowered register seals an older vector at once
  board.send_event(1, slow[1], 6, 64);
  bench.run_until(start + 36 * kUs);
  set_timeout_register(bench, 2, 30);
  bench.run_until(bench.now() + 2 * kUs);
  if (timed_out(slow[1]) != 1)
    bench.report().fail(bench.now(), Check::seal_reason, "the lowered timeout did not seal the open vector at once");

  // a raised register holds a vector open longer
  board.send_event(2, slow[2], 7, 64);
  bench.run_until(bench.now() + 4 * kUs);
  set_timeout_register(bench, 2, 300);
  bench.run_until(start + 75 * kUs);
  if (timed_out(slow[2]) != 0)
    bench.report().fail(bench.now(), Check::seal_reason, "the raised timeout sealed the vector early");
  set_timeout_register(bench, 2, 120);
  bench.run_until(bench.now() + 3 * kUs);
  if (timed_out(slow[2]) != 1)
    bench.report().fail(bench.now(), Check::seal_reason,
                        "the vector did not seal when the timeout came back to 120 ticks");
  bench.run_until(start + 115 * kUs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  uint64_t hot_timeouts = 0;
  for (const FlowSpec& spec : hot)
    hot_timeouts += timed_out(spec.flow);
  printf("    %llu vectors of the hot flows, %llu of them by timeout\n",
         (unsigned long long)board.vectors().size(), (unsigned long long)hot_timeouts);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Fills the slices with open vectors and checks that nothing was dropped. The vectors are
// then sealed by one more member each, or by a timeout of the given ticks that runs out
// after the fill, in the order in which they opened. Key k (destination k / flow_count, flow
// k % flow_count) gets sizes[k] members when sizes is given, else members.
static void fill_and_seal(Bench& bench, unsigned flow_count, eva::FlowClass flow_class, unsigned members,
                          uint16_t timeout_ticks, Time limit, const std::vector<unsigned>& sizes = {}) {
  Scoreboard& board = bench.scoreboard();
  set_timeout_register(bench, 3, timeout_ticks);
  std::vector<uint32_t> flows;
  unsigned per_set[512] = {};
  for (unsigned index = 0; index < flow_count; ++index) {
    // keep atomic flows at most two to an A set, so that no seal waits for its lock
    uint32_t flow = 0;
    do
      flow = flow_in_bank(bench, index & 1);
    while (flow_class == eva::FlowClass::atomic && per_set[lock_set_of(flow)] >= 2);
    ++per_set[lock_set_of(flow)];
    flows.push_back(flow);
    board.define_flow(flows.back(), make_context(flow_class, timeout_ticks ? 32 : members + 1, 0, 3));
  }
  std::vector<FlowSpec> order;
  for (unsigned member = 0; member < members; ++member)
    for (unsigned dest = 0; dest < 16; ++dest)
      for (unsigned index = 0; index < flow_count; ++index)
        if (sizes.empty() || member < sizes[dest * flow_count + index])
          order.push_back(FlowSpec{flows[index], dest, 64, 1.0});
  uint64_t drops_before[5];
  for (unsigned kind = 0; kind < 5; ++kind)
    drops_before[kind] = slice_drops(bench, kind);
  Sequence fill(bench, order);
  Time start = bench.now();
  fill.start(start);
  bench.run_while_not([&]() { return fill.done(); }, start + limit, 5 * kUs);
  bench.run_until(bench.now() + 5 * kUs);
  printf("    %zu events sent in %.1f us\n", order.size(), double(bench.now() - start) / kUs);

  // every key holds one open vector with all its members
  unsigned open = 0;
  uint64_t handles = 0;
  unsigned per_slice[4] = {};
  uint64_t handles_per_slice[4] = {};
  for (const eva::VectorRecord& vector : board.model().vectors())
    if (vector.state == eva::VectorState::open) {
      ++open;
      handles += vector.handles.size();
      ++per_slice[vector.slice & 3];
      handles_per_slice[vector.slice & 3] += vector.handles.size();
    }
  printf("    %u open vectors holding %llu handles, per slice %u, %u, %u, %u vectors and %llu, %llu, %llu, %llu handles\n",
         open, (unsigned long long)handles, per_slice[0], per_slice[1], per_slice[2], per_slice[3],
         (unsigned long long)handles_per_slice[0], (unsigned long long)handles_per_slice[1],
         (unsigned long long)handles_per_slice[2], (unsigned long long)handles_per_slice[3]);

  // rows of four handles that the fill asks of each slice's 2,560, from the keys' slices
  unsigned rows[4] = {};
  for (unsigned dest = 0; dest < 16; ++dest)
    for (unsigned index = 0; index < flow_count; ++index) {
      unsigned size = sizes.empty() ? members : sizes[dest * flow_count + index];
      rows[eva::slice_of(flows[index], dest) & 3] += (size + 3) / 4;
    }
  printf("    rows asked per slice %u, %u, %u, %u, %u in all against 10240\n", rows[0], rows[1], rows[2], rows[3],
         rows[0] + rows[1] + rows[2] + rows[3]);
  if (open != 16 * flow_count || handles != uint64_t(order.size()))
    bench.report().fail(bench.now(), Check::capacity,
                        format("%u open vectors with %llu handles, %u and %zu expected", open,
                               (unsigned long long)handles, 16 * flow_count, order.size()));
  static const char* const kinds[5] = {"slot full", "chunk full", "lookup full", "slot cap", "handle cap"};
  for (unsigned kind = 0; kind < 5; ++kind)
    if (slice_drops(bench, kind) != drops_before[kind])
      bench.report().fail(bench.now(), kind == 1 ? Check::chunk_full_drop : Check::drop,
                          format("%llu events dropped as %s",
                                 (unsigned long long)(slice_drops(bench, kind) - drops_before[kind]),
                                 kinds[kind]));

  // one more member seals every vector by count, or the timeout does
  std::vector<FlowSpec> last;
  if (!timeout_ticks)
    for (unsigned dest = 0; dest < 16; ++dest)
      for (uint32_t flow : flows)
        last.push_back(FlowSpec{flow, dest, 64, 1.0});
  Sequence seal(bench, last);
  seal.start(bench.now());
  bench.run_while_not([&]() { return seal.done(); }, bench.now() + 200 * kUs, 5 * kUs);
  if (timeout_ticks)
    bench.run_until(start + Time(double(timeout_ticks) * 16 * double(bench.core_period())) + 20 * kUs);
  drain(bench, 10 * kUs, bench.now() + limit);
  set_timeout_register(bench, 3, 5859);
  if (board.vectors().size() != 16 * flow_count)
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("%zu of %u vectors left", board.vectors().size(), 16 * flow_count));

  // every timeout seal checked
  if (timeout_ticks) {
    const eva::ModelSummary& summary = board.model().summary();
    const eva::ModelConfig& config = board.model().config();
    printf("    %llu timeout seals checked against one seal per %llu cycles per slice and %llu cycles, worst %llu "
           "cycles after the deadline and %llu after the slice's turn\n",
           (unsigned long long)summary.timeout_seals_checked, (unsigned long long)config.timeout_seal_interval_cycles,
           (unsigned long long)config.timeout_seal_bound_cycles, (unsigned long long)summary.timeout_seal_worst_cycles,
           (unsigned long long)summary.timeout_backlog_worst_cycles);
    if (summary.seals[unsigned(eva::SealReason::timeout)] != 16 * flow_count ||
        summary.timeout_seals_checked != 16 * flow_count)
      bench.report().fail(bench.now(), Check::seal_reason,
                          format("%llu vectors sealed by timeout and %llu checked, %u expected",
                                 (unsigned long long)summary.seals[unsigned(eva::SealReason::timeout)],
                                 (unsigned long long)summary.timeout_seals_checked, 16 * flow_count));
  }
  check_none_lost(bench);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// 4,096 open vectors holding 32,768 handles
// Because 4,096 vectors of 9 members would pass the 32,768 handles, these are sealed by
// a timeout of 3,600 ticks (614 us).
static void capacity(Bench& bench) { fill_and_seal(bench, 256, eva::FlowClass::parallel, 8, 3600, 1500 * kUs); }

// 64 atomic flows on every destination, 496 handles each
static void capacity_atomic(Bench& bench) { fill_and_seal(bench, 64, eva::FlowClass::atomic, 31, 0, 1500 * kUs); }

// 1,024 vectors of 5 members and 3,072 of 9, which hold 32,768 handles in 11,264 rows
static void capacity_mix(Bench& bench) {
  std::vector<unsigned> sizes(4096);
  for (unsigned key = 0; key < sizes.size(); ++key)
    sizes[key] = key % 4 == 0 ? 5 : 9;
  fill_and_seal(bench, 256, eva::FlowClass::parallel, 9, 3600, 1500 * kUs, sizes);
}

// 4,096 vectors, 273 of each size from 1 to 15 members and one of 8, which hold 32,768 handles in 9,830 rows
static void capacity_mix_spread(Bench& bench) {
  std::vector<unsigned> sizes(4096);
  for (unsigned key = 0; key < sizes.size(); ++key)
    sizes[key] = key < 4095 ? 1 + key % 15 : 8;
  fill_and_seal(bench, 256, eva::FlowClass::parallel, 15, 3600, 1500 * kUs, sizes);
}

// One destination never answers, and its cap keeps the other destinations whole
static void stalled_destination(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned stalled = 5;
  set_dest_cap(bench, stalled, 8, 64);
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 12; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = index < 4 ? stalled : (index * 3) % 16 == stalled ? 15 : (index * 3) % 16;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 4));
    flows.push_back(spec);
  }
  board.worker().rule = [&](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (header.dest == stalled)
      answer.hold = true;
  };
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.4);
  Time start = bench.now();
  traffic.start(start, start + 40 * kUs);
  bench.run_until(start + 40 * kUs);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  // the stalled destination sent its credit and dropped at its cap
  unsigned sent = 0;
  for (const SeenVector& vector : board.vectors())
    sent += vector.frame.header.dest == stalled;
  uint32_t live = outstanding(bench, stalled);
  uint64_t drops[6] = {};
  unsigned other_drops = 0;
  for (const auto& entry : board.dropped()) {
    const SentEvent* event = board.sent_event(entry.first);
    ++drops[std::min(entry.second, 5u)];
    other_drops += event && event->event.dest != stalled;
  }
  printf("    destination %u sent %u vectors with %u outstanding, dropped %llu at the slot cap and %llu at the "
         "handle cap\n", stalled, sent, live, (unsigned long long)drops[4], (unsigned long long)drops[5]);
  if (sent != 16 || live != 16)
    bench.report().fail(bench.now(), Check::credit,
                        format("stalled destination sent %u vectors with %u outstanding", sent, live));
  if (drops[4] + drops[5] == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "the stalled destination never reached its cap");
  if (drops[1] + drops[2] + drops[3] || other_drops)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu slot, chunk or lookup full drops and %u drops of other "
                               "destinations", (unsigned long long)(drops[1] + drops[2] + drops[3]),
                               other_drops));
  for (const SentEvent& event : lost_events(bench))
    if (event.event.dest != stalled) {
      bench.report().fail(bench.now(), Check::not_delivered,
                          format("event %08x of destination %u not delivered", event.event.handle,
                                 event.event.dest));
      break;
    }

  // the held releases let it drain
  board.worker().rule = nullptr;
  board.release_held();
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  set_dest_cap(bench, stalled, 320, 2560);
  check_none_lost(bench);
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Egress link 0 is offered about twice its rate, and only its destinations lose events
static void egress_overload(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  for (unsigned dest = 0; dest < 16; ++dest)
    set_dest_cap(bench, dest, 16, 128);
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 20; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = index < 8 ? index % 4 : 4 + (index - 8);
    spec.weight = index < 8 ? 3.0 : 1.0;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 8));
    flows.push_back(spec);
  }
  printf("    spread: 8 flows on the destinations of egress link 0 with two thirds of the events, 12 flows on the "
         "others\n");
  board.worker().delay = 300 * kNs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 1.0);
  Time start = bench.now();
  traffic.start(start, start + 150 * kUs);
  bench.run_until(start + 150 * kUs);
  drain(bench, 5 * kUs, bench.now() + 200 * kUs);

  uint64_t bits[4] = {};
  for (const SeenVector& vector : board.vectors())
    if (Time(vector.frame.header_ps) * kPs >= start + 20 * kUs && Time(vector.frame.header_ps) * kPs < start + 150 * kUs)
      bits[vector.link] += 128 + 32 * vector.frame.handles.size();
  for (unsigned link = 0; link < 4; ++link)
    printf("    egress link %u carried %.3f Gb/s during the overload\n", link, double(bits[link]) / 130e3);
  uint64_t overloaded_drops = 0;
  unsigned other_drops = 0;
  unsigned wrong_kind = 0;
  for (const auto& entry : board.dropped()) {
    const SentEvent* event = board.sent_event(entry.first);
    if (event && eva::link_of(event->event.dest) == 0)
      ++overloaded_drops;
    else
      ++other_drops;
    wrong_kind += entry.second != 4 && entry.second != 5;
  }
  printf("    %llu events of the overloaded link dropped at their caps\n", (unsigned long long)overloaded_drops);
  if (overloaded_drops == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "egress link 0 was never overloaded to its caps");
  if (other_drops || wrong_kind)
    bench.report().fail(bench.now(), Check::drop,
                        format("%u drops of other links, %u drops other than caps", other_drops,
                               wrong_kind));
  if (bits[0] < uint64_t(0.9 * 130e3))
    bench.report().fail(bench.now(), Check::rate, "egress link 0 ran below 0.9 Gb/s while overloaded");
  for (unsigned dest = 0; dest < 16; ++dest)
    set_dest_cap(bench, dest, 320, 2560);
  check_none_lost(bench);
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration credit_burst_registration("credit_burst", "ci", 300, true, credit_burst);
static Registration readout_contention_registration("readout_contention", "ci", 300, true, readout_contention);
static Registration release_lost_registration("release_lost", "ci", 300, true, release_lost);
static Registration release_duplicate_registration("release_duplicate", "ci", 300, true, release_duplicate);
static Registration release_late_registration("release_late", "ci", 600, true, release_late);
static Registration egress_down_atomic_registration("egress_down_atomic", "ci", 300, true, egress_down_atomic);
static Registration egress_down_parked_registration("egress_down_parked", "ci", 300, true, egress_down_parked);
static Registration seal_release_offsets_registration("seal_release_offsets", "ci", 600, true, seal_release_offsets);
static Registration back_to_back_key_registration("back_to_back_key", "ci", 300, true, back_to_back_key);
static Registration timeouts_registration("timeouts", "ci", 300, true, timeouts);
static Registration capacity_registration("capacity", "ci", 900, true, capacity);
static Registration capacity_atomic_registration("capacity_atomic", "ci", 900, true, capacity_atomic);
static Registration capacity_mix_registration("capacity_mix", "ci", 900, true, capacity_mix);
static Registration capacity_mix_spread_registration("capacity_mix_spread", "ci", 900, true, capacity_mix_spread);
static Registration stalled_destination_registration("stalled_destination", "ci", 300, true, stalled_destination);
static Registration egress_overload_registration("egress_overload", "ci", 600, true, egress_overload);

}  // namespace tb
