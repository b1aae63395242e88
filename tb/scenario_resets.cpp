// Domain reset scenarios

#include <memory>

#include "common.h"
#include "scenarios.h"
#include "traffic.h"

namespace tb {

static std::vector<FlowSpec> reset_flows(Bench& bench, unsigned count) {
  std::vector<FlowSpec> flows;
  for (unsigned index = 0; index < count; ++index) {
    FlowSpec spec;
    spec.flow = flow_in_bank(bench, index & 1);
    spec.dest = (index * 5 + 3) & 15;
    eva::FlowClass flow_class = index % 3 == 2 ? eva::FlowClass::atomic : eva::FlowClass::parallel;
    bench.scoreboard().define_flow(spec.flow, make_context(flow_class, 3));

    // an atomic flow gets few events, so it stays below one vector per release round trip
    if (flow_class == eva::FlowClass::atomic)
      spec.weight = 0.1;
    flows.push_back(spec);
  }
  return flows;
}

// cycles in which a domain reset probe is high
static Probe reset_probe(Bench& bench, const char* name) {
  Probe probe = bench.design(name);
  if (!probe.valid())
    bench.report().fail(bench.now(), Check::cannot_run, format("no %s signal in the design", name));
  return probe;
}

static bool pulse_reset(Bench& bench, uint32_t bits) {
  return host_write(bench, 0x0010, bits);
}

// One ingress link reset alone in mid-traffic
static void reset_rx(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = reset_flows(bench, 9);
  const unsigned link = 5;
  Probe rst_rx = reset_probe(bench, "rst_rx");
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.25);
  Time start = bench.now();
  traffic.start(start, start + 40 * kUs);
  bench.run_until(start + 10 * kUs);
  uint64_t drops_before = occurrences(bench, 6 * link + 5);
  pulse_reset(bench, 1u << link);

  // the partner keeps sending events, so an event frame is on the pins in the first rx cycle after the reset
  if (!bench.run_while_not([&]() { return (rst_rx.read() >> link) & 1; }, bench.now() + 5 * kUs, 1 * kNs))
    bench.report().fail(bench.now(), Check::reset, "rst_rx of link 5 never asserted");
  for (unsigned index = 0; index < 16; ++index)
    board.send_event(link, flows[index % flows.size()].flow, flows[index % flows.size()].dest, 64);
  bench.run_while_not([&]() { return !((rst_rx.read() >> link) & 1); }, bench.now() + 5 * kUs, 1 * kNs);
  IngressMessage first = bench.ingress(link).current();
  uint32_t first_handle = first.event.handle;
  if (first.type != eva::FrameType::event)
    bench.report().fail(bench.now(), Check::reset, "no event frame on link 5 in the first rx cycle after its reset");
  else
    printf("    event %08x on link 5 in the first rx cycle after the reset at %.3f us\n", first_handle,
           double(bench.now()) / kUs);
  for (unsigned other = 0; other < 8; ++other)
    if (other != link && !board.ingress_up(other))
      bench.report().fail(bench.now(), Check::link, format("link %u went down with the reset of link 5", other));
  if (!bench.run_while_not([&]() { return board.ingress_up(link); }, bench.now() + 1400 * kUs, 1 * kUs))
    bench.report().fail(bench.now(), Check::link, "link 5 did not retrain after its reset");
  Traffic again(bench, flows, {link}, 0.5);
  again.start(bench.now(), bench.now() + 10 * kUs);
  bench.run_until(bench.now() + 10 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  uint64_t drops = occurrences(bench, 6 * link + 5) - drops_before;
  if (drops != 1)
    bench.report().fail(bench.now(), Check::drop,
                        format("%llu link drops signalled for the reset link", (unsigned long long)drops));

  // that frame is lost with the link
  if (first.type == eva::FrameType::event && (board.traced(first_handle) || !board.sent_event(first_handle) ||
                                              board.sent_event(first_handle)->delivered))
    bench.report().fail(bench.now(), Check::reset,
                        format("event %08x sent in the first rx cycle after the reset was taken",
                               first_handle));
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// The left transmit side reset alone in mid-traffic
static void reset_tx(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = reset_flows(bench, 12);
  Probe rst_tx = reset_probe(bench, "rst_tx");
  board.worker().delay = 1 * kUs;
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.25);
  Time start = bench.now();
  traffic.start(start, start + 40 * kUs);
  bench.run_until(start + 10 * kUs);

  // single-member vectors of link 0 queue up faster than a down link drains them, so
  // heads wait for a grant in the first core cycle after the reset
  std::vector<uint32_t> burst_flows;
  for (unsigned index = 0; index < 8; ++index) {
    burst_flows.push_back(flow_in_bank(bench, index & 1));
    board.define_flow(burst_flows.back(), make_context(eva::FlowClass::parallel, 1));
  }
  std::vector<Probe> heads = bench.design_all("head_valid");
  Probe tx_in_reset = reset_probe(bench, "tx_in_reset");
  Probe egress_up = reset_probe(bench, "egress_up");
  Probe link_grant = reset_probe(bench, "link_grant");
  if (heads.size() != 4)
    bench.report().fail(bench.now(), Check::reset, format("%zu slices show head_valid, 4 expected", heads.size()));
  struct FirstCycle {
    bool was_in_reset = false;
    Time time = -1;
    unsigned heads = 0;
    bool link_up = false;
    Time early_grant = -1;
  };
  auto first = std::make_shared<FirstCycle>();
  bench.add_core_hook([first, heads, tx_in_reset, egress_up, link_grant](uint64_t cycle, Time time) {
    (void)cycle;
    bool in_reset = tx_in_reset.read() & 1;
    bool up = egress_up.read() & 1;
    if (first->was_in_reset && !in_reset && first->time < 0) {
      first->time = time;
      first->link_up = up;
      for (const Probe& head : heads)
        first->heads += __builtin_popcountll(head.read() & 0xF);
    }
    if (first->time >= 0 && !up && (link_grant.read() & 1) && first->early_grant < 0)
      first->early_grant = time;
    first->was_in_reset = in_reset;
  });
  uint64_t queued_flushed_before = occurrences(bench, 107);
  Time burst_start = bench.now() + 800 * kNs;
  bench.at(burst_start, [&bench, &board, burst_flows]() {
    for (unsigned index = 0; index < 64; ++index)
      board.send_event(index % 8, burst_flows[(index + index / 8) % 8], (index / 8) % 4, 64);
  });
  pulse_reset(bench, 1u << 8);
  if (!bench.run_while_not([&]() { return rst_tx.read() & 1; }, bench.now() + 5 * kUs, 10 * kNs))
    bench.report().fail(bench.now(), Check::reset, "rst_tx of the left side never asserted");
  if (!bench.egress(2).link_up() || !bench.egress(3).link_up())
    bench.report().fail(bench.now(), Check::link, "the right side went down with the left side's reset");
  bench.run_while_not([&]() { return !(rst_tx.read() & 1); }, bench.now() + 5 * kUs, 10 * kNs);

  // the receivers notice a stopped clock only when it runs again, so the design's link state comes first
  if (!bench.run_while_not([&]() {
        return (egress_up.read() & 3) == 3 && bench.egress(0).link_up() && bench.egress(1).link_up();
      }, bench.now() + 20 * kUs, 100 * kNs))
    bench.report().fail(bench.now(), Check::link, "egress links 0 and 1 did not come back after the reset");
  Time link_back = bench.now();
  bench.run_until(start + 40 * kUs);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  // check the heads and the records
  uint64_t queued_flushed = occurrences(bench, 107) - queued_flushed_before;
  printf("    first core cycle after the reset at %.3f us: %u heads of link 0 waiting, link %s, %llu queued vectors "
         "flushed, link 0 back at %.3f us\n", double(first->time) / kUs, first->heads, first->link_up ? "up" : "down",
         (unsigned long long)queued_flushed, double(link_back) / kUs);
  if (first->time < 0 || first->heads == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no head of link 0 waited in the first core cycle after the transmit reset");
  if (first->link_up)
    bench.report().fail(bench.now(), Check::link,
                        "egress link 0 was up in the first core cycle after its transmit reset");
  if (first->early_grant >= 0)
    bench.report().fail(first->early_grant, Check::reset, "link 0 got a grant with a record before it came up again");
  if (first->heads && queued_flushed == 0)
    bench.report().fail(bench.now(), Check::case_not_reached,
                        "no queued vector was dropped and counted while link 0 was down");
  for (unsigned dest = 0; dest < 4; ++dest) {
    uint32_t live = 0;
    host_read(bench, uint16_t(0x00C0 + 4 * dest), live);
    if ((live & 0xFFF) != 0)
      bench.report().fail(bench.now(), Check::records,
                          format("destination %u keeps %u outstanding records after the drain", dest,
                                 live & 0xFFF));
  }

  // events for the right side are all delivered, the left side loses at most its flushed vectors
  unsigned right_missing = 0;
  for (const SentEvent& event : board.undelivered(bench.now()))
    right_missing += eva::link_of(event.event.dest) >= 2;
  if (right_missing)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events for the right side not delivered", right_missing));
  board.print_summary(stdout);
  check_clean_links(bench);
}

// SRAM PHY of bank A reset alone in mid-traffic, with releases flowing
static void reset_sram(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = reset_flows(bench, 12);
  Probe bank_ready = reset_probe(bench, "bank_ready");
  std::vector<FlowSpec> bank_a;
  std::vector<FlowSpec> bank_b;
  for (const FlowSpec& spec : flows)
    (eva::bank_of(spec.flow) ? bank_b : bank_a).push_back(spec);
  uint64_t replayed_before = occurrences(bench, 64);
  uint64_t not_ready_before = occurrences(bench, 60);

  Traffic traffic_a(bench, bank_a, {0, 1, 2, 3, 4, 5, 6, 7}, 0.2);
  Traffic traffic_b(bench, bank_b, {0, 1, 2, 3, 4, 5, 6, 7}, 0.2);
  Time start = bench.now();
  traffic_a.start(start, start + 80 * kUs);
  traffic_b.start(start, start + 80 * kUs);
  bench.run_until(start + 10 * kUs);
  Probe rst_sram = reset_probe(bench, "rst_sram");
  pulse_reset(bench, 1u << 10);
  Time reset_time = bench.now();

  // calibration comes first after the reset
  if (!bench.run_while_not([&]() { return rst_sram.read() & 1; }, bench.now() + 5 * kUs, 1 * kNs))
    bench.report().fail(bench.now(), Check::reset, "rst_sram of bank A never asserted");
  bench.run_while_not([&]() { return !(rst_sram.read() & 1); }, bench.now() + 5 * kUs, 1 * kNs);
  Time released = bench.now();
  if (bank_ready.read() & 1)
    bench.report().fail(bench.now(), Check::link, "bank A stayed ready through its PHY reset");
  int64_t first_address = -1;
  Time first_request = -1;
  bench.sram(0).on_request = [&](Time time, bool write, uint32_t address) {
    (void)write;
    if (first_address < 0) {
      first_address = address;
      first_request = time;
    }
  };
  for (unsigned index = 0; index < 8; ++index)
    board.send_event(index, bank_a[index % bank_a.size()].flow, bank_a[index % bank_a.size()].dest, 64);
  bench.run_while_not([&]() { return first_address >= 0; }, bench.now() + 20 * kUs, 10 * kNs);
  bench.sram(0).on_request = nullptr;
  if (first_address < 0)
    bench.report().fail(bench.now(), Check::reset, "bank A issued no SRAM request within 20 us of its PHY reset");
  else
    printf("    first SRAM A request %.1f ns after the PHY reset, at word %05llx\n",
           double(first_request - released) / kNs, (unsigned long long)first_address);
  if (first_address >= 0 && uint32_t(first_address) != eva::kCalibrationAddress)
    bench.report().fail(bench.now(), Check::reset,
                        format("the first SRAM A request after the PHY reset is at word %05llx, not the "
                               "calibration word", (unsigned long long)first_address));
  if (!(bank_ready.read() & 2))
    bench.report().fail(bench.now(), Check::link, "bank B lost readiness with the reset of bank A");

  // the bank comes back after calibration, and its first events are taken at once
  if (!bench.run_while_not([&]() { return bank_ready.read() & 1; }, bench.now() + 200 * kUs, 20 * kNs))
    bench.report().fail(bench.now(), Check::link, "bank A did not calibrate again");
  Time ready_time = bench.now();
  printf("    bank A ready again %.1f us after the reset\n", double(ready_time - reset_time) / kUs);
  bench.run_until(start + 80 * kUs);
  drain(bench, 5 * kUs, bench.now() + 40 * kUs);

  // events of bank A that no slice committed around the reset were dropped, and counted
  std::vector<uint32_t> window;
  for (const SentEvent& event : board.undelivered(bench.now()))
    if (eva::bank_of(event.event.flow) == 0 && event.sent >= reset_time - 2 * kUs && event.sent <= ready_time + 2 * kUs)
      window.push_back(event.event.handle);
  uint64_t dropped = board.resolve_untraced(window);
  bench.run_until(bench.now() + 3 * kUs);
  uint64_t replayed = occurrences(bench, 64) - replayed_before;
  uint64_t not_ready = occurrences(bench, 60) - not_ready_before;
  printf("    %llu events dropped while bank A was not ready, %llu signalled, %llu writes replayed\n",
         (unsigned long long)dropped, (unsigned long long)not_ready, (unsigned long long)replayed);
  if (not_ready != dropped)
    bench.report().fail(bench.now(), Check::drop,
                        format("bank A not-ready drops signalled %llu, events dropped %llu",
                               (unsigned long long)not_ready, (unsigned long long)dropped));
  if (dropped == 0)
    bench.report().fail(bench.now(), Check::case_not_reached, "no event met the bank in reset");
  check_all_delivered(bench, bench.now());
  board.print_summary(stdout);
  check_clean_links(bench);
}

// Core reset in mid-traffic, with a host access in the first cycles after it ends and
// the releases of the vectors before it held across it
static void reset_core(Bench& bench) {
  Scoreboard& board = bench.scoreboard();
  set_watchdog_register(bench, 120);
  std::vector<FlowSpec> flows = reset_flows(bench, 9);
  Probe rst_core = reset_probe(bench, "rst_core");
  board.worker().rule = [](const eva::VectorHeader& header, WorkerAnswer& answer) {
    (void)header;
    answer.hold = true;
  };
  Traffic traffic(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.5);
  Time start = bench.now();
  traffic.start(start, start + 15 * kUs);
  bench.run_until(start + 10 * kUs);

  // traffic goes on while the reset lands, so SRAM writes are in flight
  pulse_reset(bench, 1u << 16);
  if (!bench.run_while_not([&]() { return rst_core.read() & 1; }, bench.now() + 5 * kUs, 1 * kNs))
    bench.report().fail(bench.now(), Check::reset, "rst_core never asserted");
  bench.run_while_not([&]() { return !(rst_core.read() & 1); }, bench.now() + 5 * kUs, 1 * kNs);

  // a write whose select and first clock come in the first core cycles after the reset
  uint32_t value = 0;
  bench.qspi().start_next_at_once();
  host_write(bench, 0x0024, 77);
  host_read(bench, 0x0024, value);
  if (value != 77)
    bench.report().fail(bench.now(), Check::register_value,
                        format("TIMEOUT[1] written right after the core reset reads %u", value));
  set_timeout_register(bench, 1, 59);
  if (host_read(bench, 0x0030, value) && value != 58594)
    bench.report().fail(bench.now(), Check::register_value, format("WATCHDOG %u after the core reset", value));
  set_watchdog_register(bench, 120);
  if (host_read(bench, 0x0040, value) && value != 16)
    bench.report().fail(bench.now(), Check::register_value, format("CREDIT_LIMIT[0] %u after the core reset", value));

  // counters read zero after the reset, as the register table gives
  for (unsigned counter : {0u, 6u, 109u}) {
    if (read_counter(bench, counter, value) && value != 0)
      bench.report().fail(bench.now(), Check::register_value,
                          format("COUNTER[%u] reads %u after the core reset", counter, value));
  }

  // everything retrains and carries traffic again
  if (!wait_ready(bench, bench.now() + 1400 * kUs))
    return;
  Traffic again(bench, flows, {0, 1, 2, 3, 4, 5, 6, 7}, 0.25);
  board.worker().rule = nullptr;
  again.start(bench.now(), bench.now() + 15 * kUs);
  bench.run_until(bench.now() + 3 * kUs);

  // releases from before the reset match no record, whatever record their tags name
  size_t vectors_before = board.vectors().size();
  uint64_t matched_before = occurrences(bench, 104);
  uint64_t unmatched_before = occurrences(bench, 105);
  size_t held = board.held_releases();
  board.release_held();
  bench.run_until(bench.now() + 12 * kUs);
  drain(bench, 3 * kUs, bench.now() + 40 * kUs);
  uint64_t unmatched = occurrences(bench, 105) - unmatched_before;
  uint64_t matched = occurrences(bench, 104) - matched_before;
  printf("    %zu releases held across the reset, %llu unmatched, %llu matched for %zu vectors after it\n", held,
         (unsigned long long)unmatched, (unsigned long long)matched, board.vectors().size() - vectors_before);
  if (held == 0 || unmatched != held)
    bench.report().fail(bench.now(), Check::counter,
                        format("%zu releases held across the reset, %llu counted unmatched", held,
                               (unsigned long long)unmatched));
  Time after = bench.now() - 60 * kUs;
  unsigned missing = 0;
  for (const SentEvent& event : board.undelivered(bench.now()))
    missing += event.sent > after;
  if (missing)
    bench.report().fail(bench.now(), Check::not_delivered,
                        format("%u events sent after the core reset not delivered", missing));
  board.print_summary(stdout);
  check_clean_links(bench);
}

static Registration reset_rx_registration("reset_rx", "ci", 500, true, reset_rx);
static Registration reset_tx_registration("reset_tx", "ci", 400, true, reset_tx);
static Registration reset_sram_registration("reset_sram", "ci", 400, true, reset_sram);
static Registration reset_core_registration("reset_core", "ci", 500, true, reset_core);

}  // namespace tb
