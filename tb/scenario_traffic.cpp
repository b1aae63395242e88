// Traffic scenarios

#include <algorithm>
#include <cmath>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

// counts of vectors of one flow by seal reason
static unsigned vectors_of(Bench& bench, uint32_t flow, eva::SealReason reason) {
  unsigned count = 0;
  for (const SeenVector& vector : bench.scoreboard().vectors())
    if (vector.frame.header.flow == flow && vector.frame.header.reason == reason)
      ++count;
  return count;
}

// A few parallel and ordered flows on every link, sealed by count
static void smoke(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 8; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 5) & 15;
    spec.bytes = 64;
    unsigned limit = index < 4 ? 4 : 8;
    board.define_flow(spec.flow, make_context(index < 6 ? eva::FlowClass::parallel : eva::FlowClass::ordered, limit));
    flows.push_back(spec);
  }
  std::vector<unsigned> links = {0, 1, 2, 3, 4, 5, 6, 7};
  bool internal = !bench.options().netlist;
  uint64_t events_before = internal ? occurrences(bench, 0, 6, 8) : 0;
  uint64_t granted_before = internal ? occurrences(bench, 109) : 0;
  uint64_t count_before = internal ? occurrences(bench, 75, 8, 4) : 0;
  CounterCheck counters(bench, {0, 6, 12, 18, 24, 30, 36, 42, 48, 51, 54, 57, 75, 83, 91, 99, 104, 109});

  Traffic traffic(bench, flows, links, 0.5);
  Time start = bench.now();
  traffic.start(start, start + 20 * kUs);
  bench.run_until(start + 20 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);

  // every event delivered, counted seals at the limit
  check_all_delivered(bench, bench.now());
  uint64_t count_seals = board.vectors_by_reason(eva::SealReason::count);
  if (count_seals < 20)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        format("only %llu count seals", (unsigned long long)count_seals));
  if (internal) {
    uint64_t events = occurrences(bench, 0, 6, 8) - events_before;
    uint64_t granted = occurrences(bench, 109) - granted_before;
    uint64_t count_counter = occurrences(bench, 75, 8, 4) - count_before;
    if (events != board.events_sent())
      bench.report().fail(bench.now(), Check::counter,
                          format("ingress events signalled %llu, sent %llu", (unsigned long long)events,
                                 (unsigned long long)board.events_sent()));
    if (granted != board.vectors().size())
      bench.report().fail(bench.now(), Check::counter,
                          format("vectors granted signalled %llu, seen %zu", (unsigned long long)granted,
                                 board.vectors().size()));
    if (count_counter != count_seals)
      bench.report().fail(bench.now(), Check::counter,
                          format("count seals signalled %llu, seen %llu",
                                 (unsigned long long)count_counter, (unsigned long long)count_seals));
  } else {
    printf("    occurrence checks on stat_increment left to the host counters, the netlist keeps no stat_increment\n");
  }

  // The pin counts of releases and grants assume one release per vector and no flush.
  if (board.releases_sent() != board.vectors().size() || board.truncated())
    bench.report().fail(bench.now(), Check::dispatch,
                        format("%llu releases for %zu vectors and %llu truncated frames, the counter "
                               "check assumes one release per vector and none truncated",
                               (unsigned long long)board.releases_sent(), board.vectors().size(),
                               (unsigned long long)board.truncated()));

  // the host port counters agree with the pins and the occurrences
  counters.check();
  board.print_summary(stdout);
  board.latency().print(stdout, "latency from last member to header");
  check_clean_links(bench);
}

// Byte seals, timeout seals, a count limit of one and a timeout changed in mid-traffic
static void seals(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  uint32_t bytes_flow = flow_in_bank(bench, 0);
  uint32_t timeout_flow = flow_in_bank(bench, 1);
  uint32_t single_flow = flow_in_bank(bench, 0);
  uint32_t changed_flow = flow_in_bank(bench, 1);
  board.define_flow(bytes_flow, make_context(eva::FlowClass::parallel, 32, 1, 3));
  board.define_flow(timeout_flow, make_context(eva::FlowClass::ordered, 32, 0, 1));
  board.define_flow(single_flow, make_context(eva::FlowClass::parallel, 1, 0, 0));
  board.define_flow(changed_flow, make_context(eva::FlowClass::parallel, 32, 0, 2));

  // 300-byte events seal at the fourth member, 1,200 bytes against 1 KiB
  for (unsigned index = 0; index < 16; ++index)
    board.send_event(index % 8, bytes_flow, 2, 300);
  // five events, then 59 ticks (10 us) of silence
  for (unsigned index = 0; index < 5; ++index)
    board.send_event(1 + index % 2, timeout_flow, 6, 64);
  for (unsigned index = 0; index < 6; ++index)
    board.send_event(3, single_flow, 9, 64);
  // class 2 is 586 ticks (100 us) until the register is lowered
  for (unsigned index = 0; index < 3; ++index)
    board.send_event(4, changed_flow, 13, 64);
  bench.run_until(bench.now() + 5 * kUs);
  set_timeout_register(bench, 2, 20);
  bench.run_until(bench.now() + 25 * kUs);
  set_timeout_register(bench, 2, 586);

  unsigned bytes_seals = vectors_of(bench, bytes_flow, eva::SealReason::bytes);
  if (bytes_seals != 4)
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("flow %05x: %u byte seals, 4 expected", bytes_flow, bytes_seals));
  if (vectors_of(bench, timeout_flow, eva::SealReason::timeout) != 1)
    bench.report().fail(bench.now(), Check::seal_reason, format("flow %05x: no single timeout seal", timeout_flow));
  if (vectors_of(bench, single_flow, eva::SealReason::count) != 6)
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("flow %05x: count limit 1 did not give 6 vectors", single_flow));
  if (vectors_of(bench, changed_flow, eva::SealReason::timeout) != 1)
    bench.report().fail(bench.now(), Check::seal_reason,
                        format("flow %05x: lowered timeout did not seal", changed_flow));
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Atomic flows with releases, one of them on two destinations, and a hot flow whose
// releases land at every offset from its seals. The run is 80 us long, because the meetings of seals and
// releases within 8 cycles are a matter of chance, and 40 us gave 3 to 9 of them as the grant timing moved.
static void atomic(Bench& bench) {
  Scoreboard& board = bench.scoreboard();

  // atomic flows stay below one vector per release round trip, so their parked lists stay short
  std::vector<FlowSpec> atomic_flows;
  for (unsigned index = 0; index < 6; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 3 + 1) & 15;
    board.define_flow(spec.flow, make_context(eva::FlowClass::atomic, 3 + index % 2));
    atomic_flows.push_back(spec);
  }
  FlowSpec second = atomic_flows[0];
  second.dest = (atomic_flows[0].dest + 8) & 15;
  atomic_flows.push_back(second);
  std::vector<FlowSpec> parallel_flows;
  for (unsigned index = 0; index < 4; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 4 + 2) & 15;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 4));
    parallel_flows.push_back(spec);
  }
  FlowSpec hot;
  hot.flow = flow_in_bank(bench, 0);
  hot.dest = 7;
  board.define_flow(hot.flow, make_context(eva::FlowClass::atomic, 2));

  // spread the worker delay, so releases meet seals at many offsets
  board.worker().delay = 150 * kNs;
  board.worker().late = 0.5;
  board.worker().late_delay = 700 * kNs;
  Traffic atomic_traffic(bench, atomic_flows, {0, 1, 2, 3, 4, 5}, 0.07);
  Traffic parallel_traffic(bench, parallel_flows, {0, 1, 2, 3, 4, 5}, 0.3);

  // the hot flow seals about once per release round trip, so they meet
  Traffic hot_traffic(bench, {hot}, {6, 7}, 0.08);
  Time start = bench.now();
  Time length = 80 * kUs;
  atomic_traffic.start(start, start + length);
  parallel_traffic.start(start, start + length);
  hot_traffic.start(start, start + length);
  for (Time step = start; step < start + length; step += 2 * kUs) {
    std::uniform_int_distribution<int> delay(100, 1300);
    bench.run_until(step + 2 * kUs);
    board.worker().delay = delay(bench.random()) * kNs;
  }
  drain(bench, 5 * kUs, bench.now() + 80 * kUs);

  unsigned atomic_vectors = 0;
  for (const SeenVector& vector : board.vectors())
    atomic_vectors += vector.frame.header.flow_class == eva::FlowClass::atomic;
  if (atomic_vectors < 50)
    bench.report().fail(bench.now(), Check::case_not_reached, format("only %u atomic vectors", atomic_vectors));
  printf("    %llu seals and releases of one flow reached the lock table within 8 cycles of each other\n",
         (unsigned long long)board.close_lock_pairs());
  if (board.close_lock_pairs() < 5)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "fewer than 5 seals met a release of their flow within 8 cycles");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Withheld credit: the workers of destination 5 hold their releases back
static void stall(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 4; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = 5;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 4));
    flows.push_back(spec);
  }
  FlowSpec other;
  other.flow = flow_in_bank(bench, 0);
  other.dest = 12;
  board.define_flow(other.flow, make_context(eva::FlowClass::ordered, 4));

  // events at 4 M/s per destination, well within one egress link
  Time start = bench.now();
  board.worker().hold_until = start + 45 * kUs;
  for (unsigned index = 0; index < 25 * 4; ++index)
    bench.at(start + Time(index) * 250 * kNs, [&board, &flows, index]() {
      board.send_event(index % 8, flows[index % 4].flow, 5, 64);
    });
  for (unsigned index = 0; index < 40; ++index)
    bench.at(start + Time(index) * 250 * kNs, [&board, &other, index]() {
      board.send_event((index + 3) % 8, other.flow, 12, 64);
    });
  bench.run_until(start + 35 * kUs);

  // sixteen vectors of destination 5 left, the rest waited for credit
  unsigned dest5 = 0;
  unsigned dest12 = 0;
  for (const SeenVector& vector : board.vectors()) {
    dest5 += vector.frame.header.dest == 5;
    dest12 += vector.frame.header.dest == 12;
  }
  uint32_t outstanding = 0;
  host_read(bench, 0x00C0 + 4 * 5, outstanding);
  if (dest5 != 16 || outstanding != 16)
    bench.report().fail(bench.now(), Check::credit,
                        format("destination 5 sent %u vectors with %u outstanding, credit limit 16",
                               dest5, outstanding));
  if (dest12 != 10)
    bench.report().fail(bench.now(), Check::vector_missing,
                        format("destination 12 sent %u of 10 vectors while 5 stalled", dest12));
  bench.run_until(board.worker().hold_until + 1 * kUs);
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);
  check_all_delivered(bench, bench.now());
  host_read(bench, 0x00C0 + 4 * 5, outstanding);
  if (outstanding != 0)
    bench.report().fail(bench.now(), Check::records,
                        format("destination 5 has %u outstanding after every release", outstanding));
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Drifting partner clocks with traffic on every link
static void drift(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  for (unsigned link = 0; link < 8; ++link) {
    IngressPartner::Config config = bench.ingress(link).config();
    config.drift_ppm = 150;
    config.drift_period = Time(10 + 3 * link) * kUs;
    config.ppm = (link & 1) ? 200 : -200;
    bench.ingress(link).configure(config);
  }
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 16; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = index;
    board.define_flow(spec.flow, make_context(eva::FlowClass::parallel, 5));
    flows.push_back(spec);
  }
  uint64_t drops_before = occurrences(bench, 5, 6, 8);
  uint64_t crc_before = occurrences(bench, 2, 6, 8);
  uint64_t seen_before = 0;
  for (unsigned link = 0; link < 8; ++link)
    seen_before += board.ingress_drops(link);
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.7);
  Time start = bench.now();
  traffic.start(start, start + 60 * kUs);
  bench.run_until(start + 60 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  check_all_delivered(bench, bench.now());
  uint64_t drops = occurrences(bench, 5, 6, 8) - drops_before;
  uint64_t crc = occurrences(bench, 2, 6, 8) - crc_before;
  uint64_t seen = 0;
  for (unsigned link = 0; link < 8; ++link)
    seen += board.ingress_drops(link);
  seen -= seen_before;
  if (seen)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu ingress link drops seen on link_up with drifting clocks",
                               (unsigned long long)seen));
  if (drops || crc)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu link drops and %llu CRC errors signalled with drifting clocks",
                               (unsigned long long)drops, (unsigned long long)crc));
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration smoke_registration("smoke", "ci", 300, true, smoke);
static Registration seals_registration("seals", "ci", 300, true, seals);
static Registration atomic_registration("atomic", "ci", 400, true, atomic);
static Registration stall_registration("stall", "ci", 300, true, stall);
static Registration drift_registration("drift", "ci", 400, true, drift);

}  // namespace tb

namespace tb {

// Dropped, duplicated and late releases against a short watchdog
static void releases(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 60);
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 8; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 3) & 15;
    board.define_flow(spec.flow, make_context(index < 3 ? eva::FlowClass::atomic : eva::FlowClass::parallel, 3));
    flows.push_back(spec);
  }
  uint64_t before[3] = {};
  for (unsigned index = 0; index < 3; ++index)
    before[index] = occurrences(bench, 104 + index);

  // one release in ten lost, one duplicated, one after the watchdog time
  board.worker().drop = 0.1;
  board.worker().duplicate = 0.1;
  board.worker().late = 0.1;
  board.worker().late_delay = 15 * kUs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.3);
  Time start = bench.now();
  traffic.start(start, start + 40 * kUs);
  bench.run_until(start + 40 * kUs);
  board.worker().drop = 0;
  board.worker().duplicate = 0;
  board.worker().late = 0;
  drain(bench, 15 * kUs, bench.now() + 80 * kUs);

  // every record is gone once the watchdog has passed
  bench.run_until(bench.now() + 15 * kUs);
  for (unsigned dest = 0; dest < 16; ++dest) {
    uint32_t outstanding = 0;
    if (host_read(bench, uint16_t(0x00C0 + 4 * dest), outstanding) && outstanding != 0)
      bench.report().fail(bench.now(), Check::lock,
                          format("destination %u has %u outstanding records after the watchdog time",
                                 dest, outstanding));
  }
  uint64_t after[3] = {};
  for (unsigned index = 0; index < 3; ++index)
    after[index] = occurrences(bench, 104 + index);
  printf("    releases matched %llu, unmatched %llu, watchdog retirements %llu\n",
         (unsigned long long)(after[0] - before[0]), (unsigned long long)(after[1] - before[1]),
         (unsigned long long)(after[2] - before[2]));
  if (after[2] == before[2] || after[1] == before[1])
    bench.report().fail(bench.now(), Check::counter, "no watchdog retirement or no unmatched release counted");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration releases_registration("releases", "ci", 400, true, releases);

}  // namespace tb
