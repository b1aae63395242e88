// Link fault scenarios

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

static std::vector<FlowSpec> spread_flows(Bench& bench, unsigned count, eva::FlowClass flow_class, unsigned limit) {
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < count; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 7) & 15;
    bench.scoreboard().define_flow(spec.flow, make_context(flow_class, limit));
    flows.push_back(spec);
  }
  return flows;
}

static bool wait_ingress(Bench& bench, unsigned link, bool up, Time limit) {
  return bench.run_while_not([&]() { return bench.scoreboard().ingress_up(link) == up; }, bench.now() + limit,
                             1 * kUs);
}

// CRC errors on link 3: isolated ones are dropped and counted, a burst drops the link
static void crc(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = spread_flows(bench, 8, eva::FlowClass::parallel, 4);
  const unsigned link = 3;
  uint64_t crc_before = occurrences(bench, 6 * link + 2);
  uint64_t drops_before = occurrences(bench, 6 * link + 5);

  Traffic others(bench, flows, {0, 1, 2, 4, 5, 6, 7}, 0.5);
  Time start = bench.now();
  others.start(start, start + 40 * kUs);

  // three isolated bad frames among good ones
  for (unsigned index = 0; index < 30; ++index)
    board.send_event(link, flows[index % 8].flow, flows[index % 8].dest, 64, index % 10 == 5);
  bench.run_until(bench.now() + 10 * kUs);
  uint64_t crc_count = occurrences(bench, 6 * link + 2) - crc_before;
  uint64_t drop_count = occurrences(bench, 6 * link + 5) - drops_before;
  if (crc_count != 3 || drop_count != 0)
    bench.report().fail(bench.now(), Check::drop,
                        format("3 bad frames gave %llu CRC errors and %llu link drops",
                               (unsigned long long)crc_count, (unsigned long long)drop_count));

  // fifteen bad frames in a row drop the link, which then retrains
  // The bad frames are counted in fixed windows of 64 frames, so a run of fewer than 15 can be split
  // by a window boundary into two parts of seven or less and leave the link up.
  for (unsigned index = 0; index < 15; ++index)
    board.send_event(link, flows[index % 8].flow, flows[index % 8].dest, 64, true);
  if (!wait_ingress(bench, link, false, 20 * kUs))
    bench.report().fail(bench.now(), Check::link, "link 3 stayed up after fifteen bad frames");
  Time down = bench.now();
  if (!wait_ingress(bench, link, true, 1400 * kUs))
    bench.report().fail(bench.now(), Check::link, "link 3 did not retrain");
  printf("    link 3 retrained in %.1f us\n", double(bench.now() - down) / kUs);
  drop_count = occurrences(bench, 6 * link + 5) - drops_before;
  if (drop_count != 1)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu link drops signalled, 1 expected", (unsigned long long)drop_count));

  // the link carries traffic again
  Traffic again(bench, flows, {link}, 0.5);
  again.start(bench.now(), bench.now() + 10 * kUs);
  others.stop();
  bench.run_until(bench.now() + 10 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Link 6 loses its forwarded clock for 10 us
static void lost_clock(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = spread_flows(bench, 8, eva::FlowClass::ordered, 4);
  const unsigned link = 6;
  uint64_t drops_before = occurrences(bench, 6 * link + 5);
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.5);
  Time start = bench.now();
  Time loss = start + 10 * kUs;
  traffic.start(start, loss + 30 * kUs);
  bench.ingress(link).stop_clock(loss, loss + 10 * kUs);
  bench.run_until(loss + 5 * kUs);
  if (board.ingress_up(link))
    bench.report().fail(bench.now(), Check::link, "link 6 still up 5 us after its clock stopped");
  if (!wait_ingress(bench, link, true, 1400 * kUs))
    bench.report().fail(bench.now(), Check::link, "link 6 did not retrain after its clock returned");
  printf("    link 6 up again %.1f us after the clock returned\n", double(bench.now() - loss - 10 * kUs) / kUs);
  Traffic again(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.5);
  again.start(bench.now(), bench.now() + 10 * kUs);
  bench.run_until(bench.now() + 10 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  uint64_t drops = occurrences(bench, 6 * link + 5) - drops_before;
  if (drops != 1)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu link drops signalled for the lost clock", (unsigned long long)drops));
  for (unsigned other = 0; other < 8; ++other)
    if (board.ingress_drops(other) != (other == link ? 1u : 0u))
      bench.report().fail(bench.now(), Check::drop,
                          format("link %u dropped %llu times", other,
                                 (unsigned long long)board.ingress_drops(other)));
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Egress link 2 fails with atomic vectors queued and parked behind held releases
static void egress_down(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < 4; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = 8 + index;
    board.define_flow(spec.flow, make_context(eva::FlowClass::atomic, 2));
    spec.weight = 0.05;
    flows.push_back(spec);
    FlowSpec elsewhere = spec;
    elsewhere.dest = index;
    flows.push_back(elsewhere);
  }
  std::vector<FlowSpec> parallel = spread_flows(bench, 6, eva::FlowClass::parallel, 3);
  flows.insert(flows.end(), parallel.begin(), parallel.end());
  uint64_t queued_before = occurrences(bench, 107);
  uint64_t granted_before = occurrences(bench, 108);

  // releases come late, so vectors queue and park
  board.worker().delay = 3 * kUs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.25);
  Time start = bench.now();
  traffic.start(start, start + 50 * kUs);
  bench.run_until(start + 12 * kUs);
  bench.egress(2).set_ready(false);
  Time failed = bench.now();
  bench.run_until(failed + 20 * kUs);
  if (bench.egress(2).link_up())
    bench.report().fail(bench.now(), Check::link, "egress 2 still sends idle words 20 us after tx_ready fell");
  bench.egress(2).set_ready(true);
  bench.run_until(start + 50 * kUs);
  if (!bench.egress(2).link_up())
    bench.report().fail(bench.now(), Check::link, "egress 2 did not come back up");
  drain(bench, 5 * kUs, bench.now() + 60 * kUs);

  uint64_t queued = occurrences(bench, 107) - queued_before;
  uint64_t granted = occurrences(bench, 108) - granted_before;
  printf("    flushed: %llu queued, %llu granted\n", (unsigned long long)queued, (unsigned long long)granted);
  if (queued + granted == 0)
    bench.report().fail(bench.now(), Check::link, "no vector was flushed at the failed link");

  // every event for a healthy link is delivered
  std::vector<SentEvent> missing = board.undelivered(bench.now());
  unsigned healthy_missing = 0;
  for (const SentEvent& event : missing)
    healthy_missing += eva::link_of(event.event.dest) != 2;
  if (healthy_missing)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events for healthy links not delivered", healthy_missing));
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration crc_registration("crc", "ci", 500, true, crc);
static Registration lost_clock_registration("lost_clock", "ci", 500, true, lost_clock);
static Registration egress_down_registration("egress_down", "ci", 400, true, egress_down);

}  // namespace tb
