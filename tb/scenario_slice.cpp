// Slice pipeline scenarios

#include <algorithm>
#include <memory>
#include <set>

#include "common.h"
#include "scenarios.h"
#include "slice_storm.h"
#include "traffic.h"

namespace tb {

static void end_checks(Bench& bench) {
  check_all_delivered(bench, bench.now());
  bench.scoreboard().print_summary(stdout);
  check_clean_links(bench);
}

static uint64_t fifo_drops(Bench& bench) { return occurrences(bench, 4, 6, 8); }

// Atomic vectors of one slice time out while releases hand parked locks to the slice
static void lock_path_storm(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  SliceWatch watch(bench);
  const uint16_t timeout = 40;
  Time tick = tick_time(bench);
  set_watchdog_register(bench, 240);
  for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class)
    set_timeout_register(bench, timeout_class, timeout);
  Occurrences counters(bench, {106, 109});
  uint64_t fifo_before = fifo_drops(bench);
  uint64_t accepted_before = occurrences(bench, 0, 6, 8);

  // flows whose releases are lost, so that the watchdog retires their records
  std::set<uint32_t> retired;
  std::vector<FlowSpec> retired_order;
  for (unsigned index = 0; index < 8; ++index) {
    unsigned dest = 4 + index;
    uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 1));
    retired.insert(flow);
    retired_order.push_back(FlowSpec{flow, dest, 64, 1.0});
  }
  std::vector<FlowSpec> twice = retired_order;
  twice.insert(twice.end(), retired_order.begin(), retired_order.end());

  LockStorm storm(bench, 0, 48, 10, dests_between(4, 15));
  storm.other = [&retired](const eva::VectorHeader& header, WorkerAnswer& answer) {
    if (retired.count(header.flow))
      answer.send = false;
  };
  Sequence lost(bench, twice);
  lost.start(bench.now());
  if (!storm.fill(40 * kUs))
    return;

  // expiring atomic vectors of one class, then of all four classes at once
  std::vector<FlowSpec> one_class, four_classes;
  std::set<uint32_t> expiring;
  for (unsigned index = 0; index < 24; ++index) {
    unsigned dest = index % 4;
    uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 32, 0, 1));
    one_class.push_back(FlowSpec{flow, dest, 64, 1.0});
    expiring.insert(flow);
  }
  for (unsigned index = 0; index < 32; ++index) {
    unsigned dest = index % 4;
    uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
    board.define_flow(flow, make_context(eva::FlowClass::atomic, 32, 0, index % 4));
    four_classes.push_back(FlowSpec{flow, dest, 64, 1.0});
    expiring.insert(flow);
  }

  // light parallel traffic on every slice shows whether the design still takes events
  std::vector<FlowSpec> probes;
  for (unsigned index = 0; index < 8; ++index) {
    uint32_t flow = flow_in_bank(bench, index & 1);
    board.define_flow(flow, make_context(eva::FlowClass::parallel, 1));
    probes.push_back(FlowSpec{flow, (index * 5 + 1) & 15, 64, 1.0});
  }
  Time start = bench.now();
  const unsigned bursts = 9;
  Traffic probe_traffic(bench, probes, {0, 1, 2, 3, 4, 5, 6, 7}, 0.05);
  probe_traffic.start(start, start + (bursts + 1) * kPeriod);

  // opened so that their deadlines fall in bursts 2 and 5
  Sequence first(bench, one_class);
  Sequence second(bench, four_classes);
  first.start(start + 2 * kPeriod - Time(timeout) * tick);
  second.start(start + 5 * kPeriod - Time(timeout) * tick);

  uint64_t granted = counters.since(109);
  uint64_t accepted = occurrences(bench, 0, 6, 8);
  uint64_t storm_first_cycle = 0;
  for (unsigned index = 1; index <= bursts; ++index) {
    bench.run_until(start + Time(index) * kPeriod);
    if (index == 1)
      storm_first_cycle = bench.core_cycle();
    storm.burst();

    // every period grants vectors and takes events
    if (index > 1) {
      uint64_t now_granted = counters.since(109);
      uint64_t now_accepted = occurrences(bench, 0, 6, 8);
      if (now_granted == granted || now_accepted == accepted)
        bench.report().fail(bench.now(), Check::progress,
                            format("no vector granted or no event accepted in the %.1f us before burst %u "
                                   "(%llu grants, %llu events)", double(kPeriod) / kUs, index,
                                   (unsigned long long)(now_granted - granted),
                                   (unsigned long long)(now_accepted - accepted)));
      granted = now_granted;
      accepted = now_accepted;
    }
  }
  uint64_t storm_last_cycle = bench.core_cycle();
  bench.run_until(start + (bursts + 1) * kPeriod);
  uint64_t retirements_in_storm = counters.since(106);
  storm.end();

  // the lost releases leave their records to the watchdog, once per vector
  bench.run_while_not([&]() {
    unsigned out = 0;
    for (uint32_t flow : retired)
      out += unsigned(board.vectors_of(flow).size());
    return out == 2 * retired.size();
  }, bench.now() + 150 * kUs, 1 * kUs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  printf("    lock decisions to slice 0: %llu, at most %u in 64 cycles; %llu watchdog retirements during the "
         "storm, %llu in all\n", (unsigned long long)watch.total_decisions(0), watch.densest(0, 64),
         (unsigned long long)retirements_in_storm, (unsigned long long)counters.since(106));
  printf("    slice 0 left an event waiting for up to %llu cycles in a row, storm from cycle %llu to %llu\n",
         (unsigned long long)watch.longest_stall(0), (unsigned long long)storm_first_cycle,
         (unsigned long long)storm_last_cycle);
  printf("    %llu events accepted, %llu messages dropped at full ingress FIFOs\n",
         (unsigned long long)(occurrences(bench, 0, 6, 8) - accepted_before),
         (unsigned long long)(fifo_drops(bench) - fifo_before));
  if (fifo_drops(bench) != fifo_before)
    bench.report().fail(bench.now(), Check::drop, "ingress FIFOs dropped messages, so the ingress backed up");
  unsigned expired = 0;
  for (uint32_t flow : expiring)
    for (const SeenVector* vector : board.vectors_of(flow))
      expired += vector->frame.header.reason == eva::SealReason::timeout;
  printf("    %u of %zu expiring atomic vectors left sealed by timeout\n", expired, expiring.size());
  if (expired != expiring.size())
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("%u of %zu expiring atomic vectors left", expired, expiring.size()));
  if (watch.densest(0, 64) < 24)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "the releases never handed 24 locks to slice 0 within 64 cycles");
  storm.check_delivered();
  end_checks(bench);
}

// Eight keys of one class open in one tick, one more key some ticks later, and nothing else
static void chained_timeout_deadline(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const uint16_t timeout = 20;
  Time tick = tick_time(bench);
  set_timeout_register(bench, 2, timeout);
  const unsigned gaps[8] = {5, 1, 5, 2, 5, 3, 5, 4};
  const unsigned round_count = 24;
  std::uniform_int_distribution<int> phase(0, 15);
  std::set<uint32_t> flows;
  std::vector<std::vector<uint32_t>> rounds;
  auto send_round = [&](unsigned round) {
    std::vector<uint32_t> keys;
    for (unsigned index = 0; index < 9; ++index) {
      unsigned dest = (round + index) % 16;
      uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
      board.define_flow(flow, make_context(eva::FlowClass::parallel, 32, 0, 2));
      flows.insert(flow);
      keys.push_back(flow);
      board.send_event(index < 8 ? index : round % 8, flow, dest, 64);
      if (index == 7)
        bench.run_until(bench.now() + Time(gaps[round % 8]) * tick);
    }
    rounds.push_back(keys);
    bench.run_until(bench.now() + Time(timeout + 14) * tick);
  };

  // whether the eight keys of the round opened in one tick
  auto one_tick = [&](unsigned round, bool print) {
    uint64_t low = UINT64_MAX, high = 0, last = 0;
    for (const eva::VectorRecord& vector : board.model().vectors())
      for (unsigned index = 0; index < 9; ++index)
        if (vector.flow == rounds[round][index]) {
          if (index < 8) {
            low = std::min(low, vector.open_tick);
            high = std::max(high, vector.open_tick);
          } else {
            last = vector.open_tick;
          }
        }
    if (print && bench.options().verbose && low != UINT64_MAX)
      printf("    round %u: eight keys opened in ticks %llu to %llu, the ninth in tick %llu\n", round,
             (unsigned long long)low, (unsigned long long)high, (unsigned long long)last);
    return low != UINT64_MAX && high == low;
  };
  for (unsigned round = 0; round < round_count; ++round) {
    bench.run_until(bench.now() + Time(phase(bench.random())) * bench.core_period());
    send_round(round);
  }

  // Eight openings fill a tick only when the frames of the eight links start in the right order against the
  // tick, which the random phases can miss on a seed. More rounds then sweep the send over the 48 cycles in
  // which ticks and frames repeat, one cycle a round, until one opens its keys in one tick.
  bool reached = false;
  for (unsigned round = 0; round < round_count; ++round)
    reached = one_tick(round, false) || reached;
  const uint64_t origin = board.model().config().tick_origin_cycle;
  for (unsigned offset = 0; offset < 48 && !reached; ++offset) {
    uint64_t cycle = bench.core_cycle() + 48;
    cycle -= (cycle - origin) % 48;
    bench.run_until(bench.now() + Time(cycle + offset - bench.core_cycle()) * bench.core_period());
    send_round(unsigned(rounds.size()));
    reached = one_tick(unsigned(rounds.size()) - 1, false);
  }
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  // opening ticks of each round
  std::vector<Deadline> deadlines = timed_out(bench, flows, timeout);
  unsigned opened = 0;
  for (unsigned round = 0; round < rounds.size(); ++round)
    opened += one_tick(round, true);
  printf("    %u of %zu rounds opened their eight keys in one tick\n", opened, rounds.size());
  if (deadlines.size() != flows.size())
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("%zu of %zu vectors sealed by timeout", deadlines.size(), flows.size()));
  if (opened == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no round opened its eight keys in one tick");
  check_timeout_seals(bench, deadlines);
  end_checks(bench);
}

// Sixteen deadlines over two ticks of one slice while events and sealing lock decisions wait
static void timeout_two_ticks(Bench& bench) {
  SliceWatch watch(bench);
  const uint16_t timeout = 30;
  set_timeout_register(bench, 2, timeout);
  SealStream stream(bench);
  TwoTickRounds rounds(bench, watch, 2, timeout);
  bool ran = rounds.run(6, stream);

  // whether a round so far reached the worst mix
  auto reached_any = [&rounds]() {
    rounds.measure();
    for (const TwoTickRounds::Round& round : rounds.rounds())
      if (round.reached())
        return true;
    return false;
  };

  // The six rounds are timed from the calibration round with phases of -1 to 2 cycles, and on some seeds the
  // link frames fall so that none of them opens eight keys in each tick. The held vectors then leave, probes
  // find a send offset that does, and up to ten more rounds use it until one reaches the worst mix.
  if (ran && !reached_any()) {
    stream.end();
    drain(bench, 5 * kUs, bench.now() + 200 * kUs);
    if (rounds.sweep({0, 1, 2, 3})) {
      stream.resume();
      stream.set_limit = 4;
      for (unsigned more = 0; more < 10 && !reached_any(); ++more)
        rounds.more(1, stream);
    }
  }
  stream.end();
  drain(bench, 5 * kUs, bench.now() + 200 * kUs);
  if (!ran)
    return;

  // openings per tick and decisions in the slots from the first deadline to the last seal of each round
  // At the worst mix timeouts take every second slot and sealing lock decisions and events one in four each
  // (pipeline chapter, slot positions), so a lock decision in one slot of four is the most a round can show.
  rounds.measure();
  std::vector<Deadline> all = timed_out(bench, rounds.calibration(), timeout);
  double best_share = 0;
  unsigned reached = 0;
  for (size_t index = 0; index < rounds.rounds().size(); ++index) {
    const TwoTickRounds::Round& round = rounds.rounds()[index];
    std::vector<Deadline> deadlines = timed_out(bench, round.keys, timeout);
    if (deadlines.size() != 16)
      bench.report().fail(bench.now(), Check::seal_reason,
                          format("round %zu: %zu of 16 vectors sealed by timeout", index,
                                 deadlines.size()));
    double share = round.slots ? double(round.decisions) / round.slots : 0;
    best_share = std::max(best_share, share);
    reached += round.reached();
    printf("    round %zu: phase %+d, %u and %u opened in ticks %llu and %llu, seals for %llu cycles after the first "
           "deadline, %u lock decisions in %u slots%s\n", index, round.phase, round.first_count, round.second_count,
           (unsigned long long)round.first_tick, (unsigned long long)round.first_tick + 1,
           (unsigned long long)(round.last_seal - round.first_deadline), round.decisions, round.slots,
           round.reached() ? ", worst mix reached" : "");
    all.insert(all.end(), deadlines.begin(), deadlines.end());
  }
  if (best_share < 0.25)
    bench.report().fail(bench.now(), Check::case_not_reached, "no round had a lock decision in a quarter of its slots");
  if (!reached)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no round opened eight keys in each of two ticks and sealed them at one per four "
                        "cycles, so the worst mix was not reached");
  check_timeout_seals(bench, all);

  // each leaves within 1.94 us of its deadline, plus the frames that went ahead of it on its link
  Time worst = 0;
  for (const Deadline& deadline : all) {
    const eva::VectorRecord& vector = *deadline.vector;
    if (!vector.header_ps)
      continue;
    Time ahead = frames_between(bench, eva::link_of(vector.dest), deadline.ps, vector.header_ps);
    Time latency = Time(int64_t(vector.header_ps) - deadline.ps) * kPs;
    worst = std::max(worst, latency - ahead);
    if (bench.options().verbose)
      printf("      flow %05x dest %u: deadline cycle %llu, sealed %llu, %.3f us to the header with %.3f us of frames "
             "ahead\n", vector.flow, vector.dest, (unsigned long long)deadline.cycle,
             (unsigned long long)vector.seal_cycle, double(latency) / kUs, double(ahead) / kUs);
    if (latency > kDeadlineToPins + ahead)
      bench.report().fail(Time(vector.header_ps) * kPs, Check::latency,
                          format("flow %05x dest %u left %.3f us after its deadline, bound %.3f us with %.3f us of "
                                 "frames ahead", vector.flow, vector.dest, double(latency) / kUs,
                                 double(kDeadlineToPins + ahead) / kUs, double(ahead) / kUs));
  }
  printf("    deadline to header less the frames ahead, worst %.3f us against %.3f us\n", double(worst) / kUs,
         double(kDeadlineToPins) / kUs);
  end_checks(bench);
}

// A flow at link rate completes count-sealed vectors while releases send lock decisions to its slice
static void count_seal_storm(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  SliceWatch watch(bench);
  board.worker().avoid_link = 0;
  LockStorm storm(bench, 0, 48, 7, dests_between(4, 15));
  uint32_t flow = flow_for_slice(bench, 0, 0, 0);
  board.define_flow(flow, make_context(eva::FlowClass::parallel, 32, 0, 3));
  if (!storm.fill(40 * kUs))
    return;

  // the 32nd member of each round reaches the slice at a different point of a burst
  const unsigned rounds = 6;
  Time start = bench.now() + kPeriod;
  for (unsigned round = 0; round < rounds; ++round) {
    Time burst = start + Time(round + 1) * kPeriod;
    Time queue = burst + Time(round) * 150 * kNs + 100 * kNs - 32 * kFrame;
    bench.at(queue, [&board, flow]() {
      for (unsigned member = 0; member < 32; ++member)
        board.send_event(0, flow, 0, 64);
    });
  }
  for (unsigned round = 1; round <= rounds; ++round) {
    bench.run_until(start + Time(round) * kPeriod);
    storm.burst();
  }
  bench.run_until(bench.now() + kPeriod);
  storm.end();
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // each vector's latency and the decisions of the 40 cycles before its seal
  std::vector<const SeenVector*> vectors = board.vectors_of(flow);
  if (vectors.size() != rounds)
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("%zu of %u vectors of the link-rate flow left", vectors.size(), rounds));
  unsigned most = 0;
  unsigned index = 0;
  for (const eva::VectorRecord& record : board.model().vectors()) {
    if (record.flow != flow)
      continue;
    unsigned before = watch.decisions(0, record.seal_cycle > 40 ? record.seal_cycle - 40 : 0, record.seal_cycle);
    most = std::max(most, before);
    Time latency = record.header_ps ? Time(record.header_ps - record.last_member_ps) * kPs : -1;
    printf("    vector %u: %zu members, %u lock decisions to slice 0 in the 40 cycles before its seal, latency %.3f us\n",
           index++, record.handles.size(), before, double(latency) / kUs);
    if (record.reason != eva::SealReason::count)
      bench.report().fail(bench.now(), Check::seal_reason, "a vector of the link-rate flow was not sealed by count");
    if (latency < 0 || latency > kBound)
      bench.report().fail(bench.now(), Check::latency,
                          format("count-sealed vector left %.3f us after its last member, bound 2 us",
                                 double(latency) / kUs));
  }
  if (most < 16)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("at most %u lock decisions in the 40 cycles before a seal, 16 needed", most));
  storm.check_delivered();
  end_checks(bench);
}

// Slice 0 takes no event for several cycles while events keep arriving
static void slice_stall_events(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  SliceWatch watch(bench);
  const uint16_t timeout = 30;
  Time tick = tick_time(bench);
  for (unsigned timeout_class = 0; timeout_class < 4; ++timeout_class)
    set_timeout_register(bench, timeout_class, timeout);
  uint64_t accepted_before = occurrences(bench, 0, 6, 8);
  uint64_t fifo_before = fifo_drops(bench);
  uint64_t full_before[8];
  for (unsigned link = 0; link < 8; ++link)
    full_before[link] = occurrences(bench, 6 * link + 4);
  uint64_t bank_before = occurrences(bench, 60, 1, 4) + occurrences(bench, 65, 1, 4);
  uint64_t slice_before = 0;
  for (unsigned kind = 0; kind < 5; ++kind)
    slice_before += slice_drops(bench, kind);
  uint64_t traced_before = board.trace_events();

  LockStorm storm(bench, 0, 48, 6, dests_between(4, 15));
  if (!storm.fill(40 * kUs))
    return;

  // full-rate events, most of them for slice 0
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 32; ++index) {
    unsigned dest = index % 16;
    uint32_t flow = index < 24 ? flow_for_slice(bench, index & 1, dest, 0) : flow_in_bank(bench, index & 1);
    board.define_flow(flow, make_context(eva::FlowClass::parallel, 8, 0, 3));
    flows.push_back(FlowSpec{flow, dest, 64, 1.0});
  }
  Time start = bench.now();
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.9);
  traffic.start(start, start + 5 * kPeriod);

  // vectors of all four classes in slice 0 reach their deadlines during bursts 1 and 2
  for (unsigned round = 0; round < 2; ++round) {
    std::vector<FlowSpec> expiring;
    for (unsigned index = 0; index < 64; ++index) {
      unsigned dest = index % 16;
      uint32_t flow = flow_for_slice(bench, index & 1, dest, 0);
      board.define_flow(flow, make_context(eva::FlowClass::parallel, 32, 0, index % 4));
      expiring.push_back(FlowSpec{flow, dest, 64, 1.0});
    }
    Time open = start + Time(1 + round) * kPeriod - Time(timeout) * tick - 600 * kNs;
    bench.at(open, [&board, expiring]() {
      for (size_t index = 0; index < expiring.size(); ++index)
        board.send_event(unsigned(index % 8), expiring[index].flow, expiring[index].dest, 64);
    });
  }
  for (unsigned index = 1; index <= 5; ++index) {
    bench.run_until(start + Time(index) * kPeriod);
    storm.burst();
  }
  bench.run_until(bench.now() + kPeriod);
  storm.end();
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  // every accepted event traced once by a slice or dropped by a bank, every drop counted
  uint64_t accepted = occurrences(bench, 0, 6, 8) - accepted_before;
  uint64_t fifo = fifo_drops(bench) - fifo_before;
  uint64_t bank = occurrences(bench, 60, 1, 4) + occurrences(bench, 65, 1, 4) - bank_before;
  uint64_t slice = 0;
  for (unsigned kind = 0; kind < 5; ++kind)
    slice += slice_drops(bench, kind);
  slice -= slice_before;
  uint64_t traced = board.trace_events() - traced_before;
  std::vector<SentEvent> lost = lost_events(bench);
  printf("    slice 0 left events waiting for %llu cycles in a row at most, %llu times for 8 cycles or more\n",
         (unsigned long long)watch.longest_stall(0), (unsigned long long)watch.stalls(0));
  printf("    %llu events accepted, %llu traced, %llu dropped by the banks, %llu by the slices, %llu messages at full "
         "ingress FIFOs, %zu events neither delivered nor dropped by a slice\n", (unsigned long long)accepted,
         (unsigned long long)traced, (unsigned long long)bank, (unsigned long long)slice, (unsigned long long)fifo,
         lost.size());
  if (watch.longest_stall(0) < 8)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "slice 0 never left events waiting for 8 cycles, the stall was not reached");
  if (traced + bank != accepted)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu events accepted into the ingress FIFOs, but %llu traced by the slices "
                               "and %llu dropped by the banks", (unsigned long long)accepted,
                               (unsigned long long)traced, (unsigned long long)bank));
  if (slice != board.dropped().size())
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu slice drops counted against %zu traced", (unsigned long long)slice,
                               board.dropped().size()));
  if (lost.size() > fifo)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%zu events lost against %llu messages counted at full ingress FIFOs",
                               lost.size(), (unsigned long long)fifo));

  // An event lost at a full ingress FIFO must be counted once by its link in COUNTER 6i+4, whose register
  // the host reads. Only when every link's count matches its lost events is the reference model told of
  // them, so that any other loss stays an untraced event there.
  std::vector<uint32_t> lost_on[8];
  for (const SentEvent& event : lost)
    if (event.link < 8)
      lost_on[event.link].push_back(event.event.handle);
  bool counted_once = true;
  for (unsigned link = 0; link < 8; ++link) {
    unsigned index = 6 * link + 4;
    uint64_t counted = occurrences(bench, index) - full_before[link];
    uint32_t value = 0;
    if (!host_read(bench, uint16_t(0x1000 + 4 * index), value) || value != uint32_t(occurrences(bench, index))) {
      counted_once = false;
      bench.report().fail(bench.now(), Check::drop,
                          format("COUNTER %u reads %u against %llu increments", index, value,
                                 (unsigned long long)occurrences(bench, index)));
    }
    if (counted || !lost_on[link].empty())
      printf("    link %u: COUNTER %u counted %llu messages dropped at a full FIFO, %zu of its events lost\n", link,
             index, (unsigned long long)counted, lost_on[link].size());
    if (counted != lost_on[link].size()) {
      counted_once = false;
      bench.report().fail(bench.now(), Check::drop,
                          format("link %u: COUNTER %u counted %llu messages dropped at a full FIFO against %zu "
                                 "of its events lost", link, index, (unsigned long long)counted,
                                 lost_on[link].size()));
    }
  }
  if (counted_once)
    for (unsigned link = 0; link < 8; ++link)
      board.resolve_untraced(lost_on[link]);
  storm.check_delivered();
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Tops up every open vector of the flows to its count limit, again where a cap dropped
// some of the members, so that none of them is left to a timeout
static bool complete_open(Bench& bench, const std::set<uint32_t>& flows, Time limit) {
  Scoreboard& board = bench.scoreboard();
  Time end = bench.now() + limit;
  while (bench.now() < end) {
    std::vector<FlowSpec> missing;
    for (const eva::VectorRecord& vector : board.model().vectors())
      if (vector.state == eva::VectorState::open && flows.count(vector.flow))
        for (size_t member = vector.handles.size(); member < vector.count_limit; ++member)
          missing.push_back(FlowSpec{vector.flow, vector.dest, 64, 1.0});
    if (missing.empty())
      return true;
    for (size_t index = 0; index < missing.size(); ++index) {
      FlowSpec spec = missing[index];
      unsigned link = unsigned(index % 8);
      bench.at(bench.now() + Time(index / 8) * kFrame,
               [&board, spec, link]() { board.send_event(link, spec.flow, spec.dest, spec.bytes); });
    }
    bench.run_until(bench.now() + Time(missing.size() / 8 + 1) * kFrame + 1 * kUs);
  }
  return false;
}

// Read-outs of one destination release slots and handles while new vectors of it open
static void dest_cap_churn(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  const unsigned dest = 5;
  const unsigned slice = 1;
  const unsigned slot_counter = 70 + 8 * slice + 3;
  const unsigned handle_counter = 70 + 8 * slice + 4;
  set_timeout_register(bench, 3, 600);
  Occurrences counters(bench, {slot_counter, handle_counter});

  // many short vectors keep the destination at its slot cap, then at its handle cap, then
  // light loads keep it below its caps, where an opening and a read-out can meet
  struct Phase {
    unsigned slot_cap, handle_cap, count_limit;
    double load;
    Time length;
  };
  const Phase phases[4] = {{8, 28, 4, 0.8, 60 * kUs}, {16, 40, 3, 0.8, 60 * kUs}, {16, 40, 1, 0.03, 200 * kUs},
                           {16, 40, 2, 0.05, 200 * kUs}};
  unsigned slot_cap = 0, handle_cap = 0;
  uint64_t slot_drops = 0, handle_drops = 0;
  for (const Phase& phase : phases) {
    slot_cap = phase.slot_cap;
    handle_cap = phase.handle_cap;
    set_dest_cap(bench, dest, slot_cap, handle_cap);
    std::vector<FlowSpec> flows;
    std::set<uint32_t> churned;
    for (unsigned index = 0; index < 24; ++index) {
      uint32_t flow = flow_for_slice(bench, index & 1, dest, slice);
      board.define_flow(flow, make_context(eva::FlowClass::parallel, phase.count_limit, 0, 3));
      flows.push_back(FlowSpec{flow, dest, 64, 1.0});
      churned.insert(flow);
    }
    size_t vectors_before = board.vectors().size();
    Time start = bench.now();
    Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, phase.load);
    uint64_t sent = 0;
    if (phase.load >= 0.5) {
      traffic.start(start, start + phase.length);
    } else {
      // scatter the light load at random times, so that openings fall at every offset to the read-outs
      sent = uint64_t(phase.load * 8 * double(phase.length) / double(kFrame));
      std::uniform_int_distribution<Time> when(0, phase.length - 1);
      std::uniform_int_distribution<unsigned> pick(0, unsigned(flows.size()) - 1);
      for (uint64_t index = 0; index < sent; ++index) {
        FlowSpec spec = flows[pick(bench.random())];
        unsigned link = unsigned(index % 8);
        bench.at(start + when(bench.random()), [&board, spec, link]() {
          board.send_event(link, spec.flow, spec.dest, spec.bytes);
        });
      }
    }
    bench.run_until(start + phase.length + 2 * kUs);
    sent += traffic.sent();
    if (!complete_open(bench, churned, 40 * kUs))
      bench.report().fail(bench.now(), Check::progress, "open vectors of the churn still lack members after 40 us");
    drain(bench, 5 * kUs, bench.now() + 60 * kUs);
    uint64_t slots = counters.since(slot_counter) - slot_drops, handles = counters.since(handle_counter) - handle_drops;
    slot_drops += slots;
    handle_drops += handles;
    printf("    churn at caps of %u slots and %u handles, count limit %u, load %.2f: %llu events sent, %zu vectors, "
           "%llu slot cap and %llu handle cap drops\n", slot_cap, handle_cap, phase.count_limit, phase.load,
           (unsigned long long)sent,
           board.vectors().size() - vectors_before, (unsigned long long)slots, (unsigned long long)handles);
  }

  uint64_t traced[6] = {};
  for (const auto& entry : board.dropped())
    ++traced[std::min(entry.second, 5u)];
  if (slot_drops == 0 || handle_drops == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "the destination never reached one of its caps");
  if (traced[4] != slot_drops || traced[5] != handle_drops)
    bench.report().fail(bench.now(), Check::drop,
                        format("cap drops traced %llu and %llu, counted %llu and %llu",
                               (unsigned long long)traced[4], (unsigned long long)traced[5],
                               (unsigned long long)slot_drops, (unsigned long long)handle_drops));
  uint32_t live = outstanding(bench, dest);
  if (live != 0)
    bench.report().fail(bench.now(), Check::records,
                        format("destination %u keeps %u records after the drain", dest, live));

  // after the drain the destination takes exactly its caps again
  std::vector<uint32_t> probes;
  for (unsigned index = 0; index <= slot_cap; ++index) {
    probes.push_back(flow_for_slice(bench, index & 1, dest, slice));
    board.define_flow(probes.back(), make_context(eva::FlowClass::parallel, 32, 0, 3));
  }
  std::set<uint32_t> probed(probes.begin(), probes.end());
  for (unsigned index = 0; index < slot_cap; ++index)
    board.send_event(index % 8, probes[index], dest, 64);
  bench.run_until(bench.now() + 2 * kUs);
  uint64_t opened_drops = counters.since(slot_counter) - slot_drops;
  board.send_event(7, probes[slot_cap], dest, 64);
  bench.run_until(bench.now() + 2 * kUs);
  uint64_t extra_drops = counters.since(slot_counter) - slot_drops - opened_drops;
  for (unsigned index = slot_cap; index < handle_cap; ++index)
    board.send_event(index % 8, probes[index % slot_cap], dest, 64);
  bench.run_until(bench.now() + 2 * kUs);
  uint64_t filled_drops = counters.since(handle_counter) - handle_drops;
  board.send_event(0, probes[0], dest, 64);
  bench.run_until(bench.now() + 2 * kUs);
  uint64_t over_drops = counters.since(handle_counter) - handle_drops - filled_drops;
  printf("    after the drain: %llu of %u openings and %llu of %u handles dropped at the caps, then %llu and %llu "
         "drops one past each cap\n", (unsigned long long)opened_drops, slot_cap, (unsigned long long)filled_drops,
         handle_cap, (unsigned long long)extra_drops, (unsigned long long)over_drops);
  if (opened_drops || filled_drops)
    bench.report().fail(bench.now(), Check::credit,
                        "the destination stayed at its cap with fewer slots or handles held");
  if (extra_drops != 1 || over_drops != 1)
    bench.report().fail(bench.now(), Check::drop,
                        format("one past each cap dropped %llu and %llu events, 1 each expected",
                               (unsigned long long)extra_drops, (unsigned long long)over_drops));
  set_dest_cap(bench, dest, 320, 2560);
  if (!complete_open(bench, probed, 40 * kUs))
    bench.report().fail(bench.now(), Check::progress, "the probe vectors still lack members after 40 us");
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);
  check_none_lost(bench);
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration lock_path_storm_registration("lock_path_storm", "ci", 600, true, lock_path_storm);
static Registration chained_timeout_deadline_registration("chained_timeout_deadline", "ci", 300, true,
                                                          chained_timeout_deadline);
static Registration timeout_two_ticks_registration("timeout_two_ticks", "ci", 300, true, timeout_two_ticks);
static Registration count_seal_storm_registration("count_seal_storm", "ci", 300, true, count_seal_storm);
static Registration slice_stall_events_registration("slice_stall_events", "ci", 300, true, slice_stall_events);
static Registration dest_cap_churn_registration("dest_cap_churn", "ci", 300, true, dest_cap_churn);

}  // namespace tb
